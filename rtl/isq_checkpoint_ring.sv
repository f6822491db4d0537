// Ring of 32 checkpoint numbers with in-order allocation, release in any order and in-order freeing.
module isq_checkpoint_ring
  import isq_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,

  // ALLOCATION
  input  logic [2:0]                            allocate_count,
  output logic [CKPT_W-1:0]                     allocate_ckpt,   // number of the next branch
  output logic [CKPT_W:0]                       free_count,

  // RELEASE
  input  logic [RELEASE_PORTS-1:0]              release_valid,
  input  logic [RELEASE_PORTS-1:0][CKPT_W-1:0]  release_ckpt,

  // RECOVERY
  input  logic                                  squash_valid,    // named checkpoint is live
  input  logic [CKPT_W-1:0]                     squash_ckpt,

  output logic [CKPT_W-1:0]                     head,
  output logic [CKPTS-1:0]                      live
);

  logic [CKPT_W:0]    head_pointer;
  logic [CKPT_W:0]    allocate_pointer;
  logic [CKPT_W:0]    head_next;
  logic [CKPT_W:0]    allocate_next;
  logic [CKPTS-1:0]   released;
  logic [CKPTS-1:0]   release_hit;
  logic [CKPTS-1:0]   allocate_mask;
  logic [CKPTS-1:0]   younger;
  logic [CKPTS-1:0]   squash_mask;
  logic [CKPTS-1:0]   run_mask;
  logic [CKPTS-1:0]   free_mask;
  logic [CKPTS-1:0]   ready_to_free;
  logic [2:0]         run_length;
  logic [2:0]         free_run;
  logic [CKPT_W-1:0]  squash_age;
  logic [CKPT_W:0]    free_count_next;

  assign head = head_pointer[CKPT_W-1:0];
  assign allocate_ckpt = allocate_pointer[CKPT_W-1:0];

  // RELEASE HITS
  // A release of a checkpoint that is not live is ignored.
  always_comb begin
    release_hit = '0;
    for (int k = 0; k < RELEASE_PORTS; k++) begin
      if (release_valid[k])
        release_hit[release_ckpt[k]] = 1'b1;
    end
    release_hit = release_hit & live;
  end

  // SQUASH RANGE
  // The recovered checkpoint and every younger live one. The range comes from flops, and the late
  // squash_valid only gates it.
  assign squash_age = squash_ckpt - head;

  always_comb begin
    for (int i = 0; i < CKPTS; i++)
      younger[i] = live[i] && CKPT_W'(CKPT_W'(i) - head) >= squash_age;
  end

  assign squash_mask = squash_valid ? younger : '0;

  // IN-ORDER FREE
  // Up to four released checkpoints from the head. Nothing is freed in a recovery cycle, so the head
  // never passes the restored allocation pointer; the older released ones free in the next cycle.
  assign ready_to_free = live & released;

  always_comb begin
    logic run;
    run = 1'b1;
    run_length = 3'd0;
    run_mask = '0;
    for (int k = 0; k < 4; k++) begin
      logic [CKPT_W-1:0] index;
      index = head + CKPT_W'(k);
      run = run && ready_to_free[index];
      if (run) begin
        run_length = run_length + 3'd1;
        run_mask[index] = 1'b1;
      end
    end
  end

  assign free_run = squash_valid ? 3'd0 : run_length;
  assign free_mask = squash_valid ? '0 : run_mask;

  // ALLOCATION MASK
  always_comb begin
    allocate_mask = '0;
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < allocate_count)
        allocate_mask[allocate_ckpt + CKPT_W'(k)] = 1'b1;
    end
  end

  // POINTERS AND FREE COUNT
  assign head_next = head_pointer + (CKPT_W + 1)'(free_run);
  assign allocate_next = squash_valid ? head_pointer + {1'b0, squash_age} : allocate_pointer + (CKPT_W + 1)'(allocate_count);
  assign free_count_next = squash_valid ? (CKPT_W + 1)'(CKPTS) - {1'b0, squash_age}
                                        : free_count + (CKPT_W + 1)'(free_run) - (CKPT_W + 1)'(allocate_count);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_pointer <= '0;
      allocate_pointer <= '0;
      free_count <= (CKPT_W + 1)'(CKPTS);
      live <= '0;
      released <= '0;
    end else begin
      head_pointer <= head_next;
      allocate_pointer <= allocate_next;
      free_count <= free_count_next;
      live <= (live | allocate_mask) & ~free_mask & ~squash_mask;
      released <= (released | release_hit) & ~free_mask & ~squash_mask;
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
      assert ((CKPT_W + 1)'(allocate_count) <= free_count)
        else $error("checkpoint allocated with %0d free", free_count);
      assert (!(squash_valid && allocate_count != 3'd0))
        else $error("checkpoint allocated during a recovery");
    end
  end

endmodule
