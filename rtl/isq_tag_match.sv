// Source tag comparators of one uop against one set of result broadcasts.
module isq_tag_match
  import isq_pkg::*;
(
  input  logic [SOURCES-1:0][TAG_W-1:0]    source_tag,
  input  logic [SLOTS-1:0]                 alu_valid,
  input  logic [SLOTS-1:0][TAG_W-1:0]      alu_tag,
  input  logic [LOAD_PORTS-1:0]            load_valid,
  input  logic [LOAD_PORTS-1:0][TAG_W-1:0] load_tag,
  output logic [SOURCES-1:0]               match
);

  localparam int REGISTER_SOURCES = 2;

  logic [SOURCES-1:0][SLOTS-1:0]               alu_hit;
  logic [REGISTER_SOURCES-1:0][LOAD_PORTS-1:0] load_hit;

  // ALU RESULTS
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      for (int a = 0; a < SLOTS; a++) begin
        alu_hit[s][a] = alu_valid[a] && alu_tag[a] == source_tag[s];
      end
    end
  end

  // LOAD RETURNS
  always_comb begin
    for (int s = 0; s < REGISTER_SOURCES; s++) begin
      for (int l = 0; l < LOAD_PORTS; l++) begin
        load_hit[s][l] = load_valid[l] && load_tag[l] == source_tag[s];
      end
    end
  end

  // Flag sources see only the ALU results, because every flag writer is single-cycle.
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      if (s < REGISTER_SOURCES)
        match[s] = |alu_hit[s] || |load_hit[s];
      else
        match[s] = |alu_hit[s];
    end
  end

endmodule
