// Checkpoint SRAM model with bit 7 of word 5 stuck at 1, for the BIST simulation's failing cases.
// With +stuck_macro=TEXT only the instances whose path contains TEXT have the fault.
module fakeram_32x46 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [4:0]  addr_in,
  input  wire [45:0] wd_in,
  output reg  [45:0] rd_out
);

  reg [45:0] memory [0:31];
  bit stuck = 1'b1;

  initial begin
    string path, text;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%s", text)) begin
      stuck = 1'b0;
      for (int k = 0; k + text.len() <= path.len(); k++)
        if (path.substr(k, k + text.len() - 1) == text) stuck = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= stuck && addr_in == 5'd5 ? wd_in | 46'h80 : wd_in;
      else
        rd_out <= memory[addr_in];
    end
  end

endmodule
