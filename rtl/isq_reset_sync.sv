// Reset synchronizer turning an active-low reset pin into a synchronous active-high reset.
module isq_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // SYNCHRONIZER
  always_ff @(posedge clk) begin
    first_stage <= !reset_n_pin;
    second_stage <= first_stage;
  end

  // The tester drives the reset pin directly in test mode, so scan capture sees no synchronizer delay.
  assign reset = test_mode ? !reset_n_pin : second_stage;

endmodule
