// West-edge group register, skid register and the registered uop_ready.
module isq_input_stage
  import isq_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic [SLOTS-1:0]         uop_valid,
  input  logic [SLOTS*UOP_W-1:0]   uop_data,
  output logic [SLOTS-1:0]         uop_ready,

  input  logic                     hold_ready,
  input  logic                     flush,          // recovery register, drops both groups
  input  logic                     take,           // rename 1 takes the group this cycle

  output logic [SLOTS-1:0]         group_valid,
  output logic [SLOTS*UOP_W-1:0]   group_data,
  output logic                     stall,
  output logic                     empty
);

  logic                   ready;
  logic [SLOTS-1:0]       accept;
  logic                   accept_any;
  logic                   group_any;
  logic                   group_free;
  logic [SLOTS-1:0]       skid_valid;
  logic [SLOTS*UOP_W-1:0] skid_data;
  logic                   skid_any;
  logic                   skid_any_next;
  logic                   group_load;
  logic                   skid_load;
  logic                   group_clk;
  logic                   skid_clk;

  // ACCEPT
  assign ready = uop_ready[0];
  assign accept = ready ? uop_valid : '0;
  assign accept_any = |accept;
  assign group_any = |group_valid;
  assign skid_any = |skid_valid;
  assign group_free = !group_any || take;

  // The skid register is full only while uop_ready is low, so it never meets an accepted group.
  assign group_load = group_free && (skid_any || accept_any);
  assign skid_load = !group_free && accept_any;
  assign skid_any_next = !reset && !flush && !group_free && (skid_any || accept_any);

  // VALID BITS
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      group_valid <= '0;
      skid_valid <= '0;
    end else if (group_free) begin
      group_valid <= skid_any ? skid_valid : accept;
      skid_valid <= '0;
    end else if (accept_any) begin
      skid_valid <= accept;
    end
  end

  // READY
  always_ff @(posedge clk) begin
    uop_ready <= {SLOTS{!reset && !hold_ready && !flush && !skid_any_next}};
  end

  // GROUP DATA
  isq_clock_gate u_group_gate (
    .clk        (clk),
    .enable     (group_load),
    .test_enable(scan_en),
    .gated_clk  (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_data <= skid_any ? skid_data : uop_data;
  end

  // SKID DATA
  isq_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= uop_data;
  end

  // STALL COUNT
  // The count input is registered here so that the counter sees no path from the uop_valid pins.
  always_ff @(posedge clk) begin
    stall <= !reset && |uop_valid && !ready;
  end

  assign empty = !group_any && !skid_any;

endmodule
