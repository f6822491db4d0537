// One register stage of the crossing bus from the south edge to the north edge.
module isq_xbus (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [255:0] xbus_in_data,
  input  logic [31:0]  xbus_in_ctrl,
  output logic [255:0] xbus_out_data,
  output logic [31:0]  xbus_out_ctrl
);

  logic         valid;
  logic         transfer_clk;
  logic [255:0] data;
  logic [31:1]  control;

  // VALID BIT
  // The valid bit stays on the free-running clock with reset. Gated on itself it would hold 1 after a
  // transfer and never leave X in reset.
  always_ff @(posedge clk) begin
    if (reset)
      valid <= 1'b0;
    else
      valid <= xbus_in_ctrl[0];
  end

  // GATED PAYLOAD
  isq_clock_gate u_gate (
    .clk        (clk),
    .enable     (xbus_in_ctrl[0]),
    .test_enable(scan_en),
    .gated_clk  (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    data <= xbus_in_data;
    control <= xbus_in_ctrl[31:1];
  end

  // OUTPUTS
  assign xbus_out_data = data;
  assign xbus_out_ctrl = {control, valid};

endmodule
