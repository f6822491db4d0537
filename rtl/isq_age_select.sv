// Age matrix of one queue, granting the oldest requesting entry.
module isq_age_select #(
  parameter int ENTRIES = 12
) (
  input  logic               clk,
  input  logic [ENTRIES-1:0] write,     // entry written this cycle, at most one
  input  logic [ENTRIES-1:0] request,
  output logic [ENTRIES-1:0] grant
);

  // One bit per pair of entries (i < j), set when entry i is older than entry j. The other half of
  // the matrix is its complement, so it is not stored.
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  logic [PAIRS-1:0]                  older;
  logic [ENTRIES-1:0][ENTRIES-1:0]   older_than;   // [i][j]: entry j is older than entry i
  logic [ENTRIES-1:0]                blocked;

  // PAIR ORDER
  // A written entry is younger than every other entry, valid or not.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_pair
      localparam int PAIR = i * ENTRIES - i * (i + 1) / 2 + j - i - 1;

      always_ff @(posedge clk) begin
        if (write[i] || write[j])
          older[PAIR] <= write[j];
      end

      assign older_than[j][i] = older[PAIR];
      assign older_than[i][j] = ~older[PAIR];
    end

    assign older_than[i][i] = 1'b0;
  end

  // OLDEST REQUEST
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      blocked[i] = |(request & older_than[i]);
    end
  end

  assign grant = request & ~blocked;

endmodule
