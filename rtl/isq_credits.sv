// Registered queue credits for rename: room for one more uop in each queue and its dispatch buffer.
module isq_credits
  import isq_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic [SLOTS-1:0][4:0]  occupancy,        // queue entries and buffered uops, this cycle
  input  logic [SLOTS-1:0][4:0]  queue_limit,
  input  logic [SLOTS-1:0]       dispatch_now,     // dispatch register, this cycle
  input  logic [SLOTS-1:0]       dispatch_next,    // rename 2 register moving to dispatch
  input  logic [SLOTS-1:0]       rename2_next,     // group leaving rename 1
  output logic [SLOTS-1:0]       credit_ok         // for the group in rename 1 next cycle
);

  // CREDIT
  // The occupancy of the next cycle is not known yet. It can grow only by the uop dispatched now, so
  // that uop is counted as if it were already held, and the count stays an upper bound.
  always_ff @(posedge clk) begin
    for (int q = 0; q < SLOTS; q++) begin
      logic [5:0] held;
      held = 6'(occupancy[q]) + 6'(dispatch_now[q]) + 6'(dispatch_next[q]) + 6'(rename2_next[q]);
      if (reset)
        credit_ok[q] <= 1'b0;
      else
        credit_ok[q] <= held < 6'(queue_limit[q]) + 6'(BUFFER_DEPTH);
    end
  end

endmodule
