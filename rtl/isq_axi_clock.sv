// AXI4-Lite clock made by gating the core clock on the sampled phase of s_axi_aclk.
module isq_axi_clock (
  input  logic clk,
  input  logic s_axi_aclk,
  input  logic scan_en,
  output logic axi_clk
);

  logic aclk_sampled;

  // PHASE SAMPLE
  // The pin changes at clk rising edges, so each edge samples the level of the cycle before it. The
  // pin has twice the period of clk, so a sampled 1 means the pin is low now and rises at the next
  // edge. The sampled level is therefore the gate enable as it stands.
  always_ff @(posedge clk) begin
    aclk_sampled <= s_axi_aclk;
  end

  // CLOCK GATE
  isq_clock_gate u_gate (
    .clk        (clk),
    .enable     (aclk_sampled),
    .test_enable(scan_en),
    .gated_clk  (axi_clk)
  );

endmodule
