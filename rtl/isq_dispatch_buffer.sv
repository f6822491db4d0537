// Dispatch buffer of one queue, holding renamed uops in order until an entry is free.
module isq_dispatch_buffer
  import isq_pkg::*;
#(
  parameter int DEPTH = BUFFER_DEPTH
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  // FIFO
  input  logic                             push,
  input  queued_uop_t                      push_uop,
  input  logic                             pop,
  output queued_uop_t                      head_uop,
  output logic [$clog2(DEPTH+1)-1:0]       count,

  // BROADCASTS OF THE LAST CYCLE
  input  logic [SLOTS-1:0]                 alu_valid,
  input  logic [SLOTS-1:0][TAG_W-1:0]      alu_tag,
  input  logic [LOAD_PORTS-1:0]            load_valid,
  input  logic [LOAD_PORTS-1:0][TAG_W-1:0] load_tag,

  // RECOVERY
  input  logic [CKPTS-1:0]                 ckpt_live,
  input  logic [CKPT_W-1:0]                ckpt_head,
  input  logic                             squash_valid,
  input  logic [CKPT_W-1:0]                squash_distance
);

  localparam int POINTER_W = $clog2(DEPTH);     // DEPTH is a power of two, so the pointers wrap
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [POINTER_W-1:0]  head;
  logic [POINTER_W-1:0]  tail;
  logic [COUNT_W-1:0]    kept;
  logic [COUNT_W-1:0]    survivors;
  logic [DEPTH-1:0]      occupied;
  logic [DEPTH-1:0]      has_younger;
  logic [DEPTH-1:0]      slot_write;
  logic [DEPTH-1:0]      slot_squashed;
  queued_uop_t [DEPTH-1:0] slot_now;          // stored slot with ready and nonspec brought up to date

  // SLOTS
  // A slot compares only against the registered broadcasts. Its uop is then one cycle behind on
  // wakeups, which the entry write makes up by comparing against both the registered and the
  // live broadcasts, so the buffer stays out of the wakeup loop.
  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic                 slot_clk;
    logic [PAYLOAD_W-1:0] payload;
    logic [CKPT_W-1:0]    ckpt;
    logic                 broadcast;
    logic                 branch;
    logic [2:0]           flag_wr;
    logic                 dst_en;
    logic [TAG_W-1:0]     dst_tag;
    logic [SOURCES-1:0]   ready;
    logic                 nonspec;
    logic [SOURCES-1:0]   match;

    isq_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (slot_write[k]),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      payload <= push_uop.payload;
      ckpt <= push_uop.fields.ckpt;
      broadcast <= push_uop.fields.broadcast;
      branch <= push_uop.fields.branch;
      flag_wr <= push_uop.fields.flag_wr;
      dst_en <= push_uop.fields.dst_en;
      dst_tag <= push_uop.fields.dst_tag;
    end

    // WAKEUP AND NONSPEC
    isq_tag_match u_match (
      .source_tag(payload[SOURCES*TAG_W-1:0]),
      .alu_valid (alu_valid),
      .alu_tag   (alu_tag),
      .load_valid(load_valid),
      .load_tag  (load_tag),
      .match     (match)
    );

    assign slot_now[k].fields.nonspec = nonspec | ~ckpt_live[ckpt];

    isq_squash_check u_squash (
      .ckpt           (ckpt),
      .nonspec        (slot_now[k].fields.nonspec),
      .ckpt_head      (ckpt_head),
      .squash_valid   (squash_valid),
      .squash_distance(squash_distance),
      .squashed       (slot_squashed[k])
    );

    always_ff @(posedge clk) begin
      if (slot_write[k]) begin
        ready <= push_uop.fields.ready;
        nonspec <= push_uop.fields.nonspec;
      end
      else begin
        ready <= slot_now[k].fields.ready;
        nonspec <= slot_now[k].fields.nonspec;
      end
    end

    assign slot_now[k].payload = payload;
    assign slot_now[k].fields.ready = ready | match;
    assign slot_now[k].fields.ckpt = ckpt;
    assign slot_now[k].fields.broadcast = broadcast;
    assign slot_now[k].fields.branch = branch;
    assign slot_now[k].fields.flag_wr = flag_wr;
    assign slot_now[k].fields.dst_en = dst_en;
    assign slot_now[k].fields.dst_tag = dst_tag;

    assign occupied[k] = COUNT_W'(POINTER_W'(k - head)) < count;
    assign has_younger[k] = COUNT_W'(POINTER_W'(k - head)) + 1'b1 < count;
  end

  assign head_uop = slot_now[head];

  // RECOVERY
  // Younger uops sit behind older ones, so the squashed slots are the youngest and the survivors
  // keep their places.
  always_comb begin
    survivors = '0;
    for (int k = 0; k < DEPTH; k++) begin
      survivors = survivors + COUNT_W'(occupied[k] && !slot_squashed[k]);
    end
  end

  assign kept = squash_valid ? survivors : count;

  // POINTERS
  assign tail = head + POINTER_W'(kept);

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      slot_write[k] = push && tail == POINTER_W'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      count <= '0;
    end
    else begin
      head <= head + POINTER_W'(pop);
      count <= kept - COUNT_W'(pop) + COUNT_W'(push);
    end
  end

  // CHECKS
  // The reset synchronizer powers up at random and may hold reset low for the first edges, so the checks
  // wait for an edge in reset. Only an assertion sets the flag, which leaves synthesis nothing to build.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      assert (1'b1) reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(push && !pop && kept == COUNT_W'(DEPTH)))
        else $error("dispatch buffer overflow");
      assert (!(pop && kept == '0))
        else $error("dispatch buffer underflow");
      for (int k = 0; k < DEPTH; k++) begin
        assert (!(squash_valid && slot_squashed[k] && !slot_squashed[(k + 1) % DEPTH] && has_younger[k]))
          else $error("dispatch buffer squash leaves an older uop behind a younger one");
      end
    end
  end

endmodule
