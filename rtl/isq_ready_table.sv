// Ready bit of every tag, set by registered broadcasts and cleared when rename allocates the tag.
module isq_ready_table
  import isq_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,

  // BROADCASTS
  input  logic [SLOTS-1:0]                       wake_valid,
  input  logic [SLOTS-1:0][TAG_W-1:0]            wake_tag,
  input  logic [LOAD_PORTS-1:0]                  load_wake_valid,
  input  logic [LOAD_PORTS-1:0][TAG_W-1:0]       load_wake_tag,

  // ALLOCATION
  input  logic [SLOTS-1:0]                       clear_valid,
  input  logic [SLOTS-1:0][TAG_W-1:0]            clear_tag,

  // LOOKUP
  input  logic [SLOTS-1:0][SOURCES-1:0][TAG_W-1:0] read_tag,
  output logic [SLOTS-1:0][SOURCES-1:0]            read_ready
);

  logic [TAGS-1:0]                       ready;
  logic [TAGS-1:0]                       set;
  logic [TAGS-1:0]                       clear;
  logic [SLOTS-1:0]                      alu_valid;
  logic [SLOTS-1:0][TAG_W-1:0]           alu_tag;
  logic [LOAD_PORTS-1:0]                 load_valid;
  logic [LOAD_PORTS-1:0][TAG_W-1:0]      load_tag;

  // BROADCAST REGISTER
  // The table is set one cycle after the broadcast, because the direct set path from select is longer
  // than the wakeup loop. Lookups bypass the registered tags, so nothing is lost.
  always_ff @(posedge clk) begin
    if (reset) begin
      alu_valid <= '0;
      load_valid <= '0;
    end else begin
      alu_valid <= wake_valid;
      load_valid <= load_wake_valid;
    end
    alu_tag <= wake_tag;
    load_tag <= load_wake_tag;
  end

  // SET AND CLEAR DECODE
  always_comb begin
    set = '0;
    clear = '0;
    for (int p = 0; p < SLOTS; p++) begin
      if (alu_valid[p])
        set[alu_tag[p]] = 1'b1;
      if (clear_valid[p])
        clear[clear_tag[p]] = 1'b1;
    end
    for (int p = 0; p < LOAD_PORTS; p++) begin
      if (load_valid[p])
        set[load_tag[p]] = 1'b1;
    end
  end

  // TABLE
  // Allocation wins over a broadcast of the same tag in the same cycle.
  always_ff @(posedge clk) begin
    if (reset)
      ready <= '1;
    else
      ready <= (ready | set) & ~clear;
  end

  // LOOKUP
  // Register sources (0 and 1) also match the load tags. Flag sources match the ALU tags only.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < SOURCES; k++) begin
        read_ready[s][k] = ready[read_tag[s][k]];
        for (int p = 0; p < SLOTS; p++)
          read_ready[s][k] = read_ready[s][k] | (alu_valid[p] && alu_tag[p] == read_tag[s][k]);
        if (k < 2) begin
          for (int p = 0; p < LOAD_PORTS; p++)
            read_ready[s][k] = read_ready[s][k] | (load_valid[p] && load_tag[p] == read_tag[s][k]);
        end
      end
    end
  end

endmodule
