// Payload SRAM model with bit 7 of word 5 stuck at 1, for the BIST simulation's failing cases.
// With +stuck_macro=TEXT only the instances whose path contains TEXT have the fault.
module fakeregfile_32x46 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [4:0]  raddr_in,
  output reg  [45:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [4:0]  waddr_in,
  input  wire [45:0] wdata_in,
  input  wire [45:0] wmask_in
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

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in)
                          | (stuck && waddr_in == 5'd5 ? 46'h80 : 46'h0);
  end

endmodule
