// Event counters of the core clock domain, cleared by the core reset or a register write.
module isq_counters (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic [3:0]      issued,
  input  logic            stall,
  input  logic            recovery,
  input  logic            clear_request,
  output logic [3:0][31:0] issued_count,
  output logic [31:0]     stall_count,
  output logic [31:0]     recovery_count
);

  logic            clear_previous;
  logic            clear;
  logic [5:0]      events;
  logic [5:0][31:0] count;

  // CLEAR EDGE
  always_ff @(posedge clk) begin
    if (reset)
      clear_previous <= 1'b0;
    else
      clear_previous <= clear_request;
  end

  assign clear = clear_request & !clear_previous;

  // COUNTERS
  // Each counter is clocked only on its event, a clear or the reset, so it simply adds one.
  assign events = {recovery, stall, issued};

  for (genvar i = 0; i < 6; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    isq_clock_gate u_gate (
      .clk        (clk),
      .enable     (events[i] | clear | reset),
      .test_enable(scan_en),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset | clear)
        value <= 32'd0;
      else
        value <= value + 32'd1;
    end

    assign count[i] = value;
  end

  // OUTPUTS
  assign issued_count = count[3:0];
  assign stall_count = count[4];
  assign recovery_count = count[5];

endmodule
