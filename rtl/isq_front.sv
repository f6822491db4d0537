// Front end of the scheduler: west-edge registers, rename, free list, ready table and checkpoints.
module isq_front
  import isq_pkg::*;
#(
  parameter int ENTRIES = 12
) (
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_en,

  // UOP INPUT
  input  logic [SLOTS-1:0]                        uop_valid,
  input  logic [SLOTS*UOP_W-1:0]                  uop_data,
  output logic [SLOTS-1:0]                        uop_ready,

  // RETIRE AND RECOVERY
  input  logic [RETIRE_PORTS-1:0]                 retire_valid,
  input  logic [RETIRE_PORTS*TAG_W-1:0]           retire_tag,
  input  logic                                    recover_valid,
  input  logic [CKPT_W-1:0]                       recover_ckpt,
  input  logic [RELEASE_PORTS-1:0]                recover_release_valid,
  input  logic [RELEASE_PORTS*CKPT_W-1:0]         recover_release_ckpt,

  // SCHEDULER
  input  logic [SLOTS-1:0]                        wake_valid,
  input  logic [SLOTS-1:0][TAG_W-1:0]             wake_tag,
  input  logic [LOAD_PORTS-1:0]                   load_wake_valid,
  input  logic [LOAD_PORTS-1:0][TAG_W-1:0]        load_wake_tag,
  input  logic [SLOTS-1:0][4:0]                   occupancy,
  output logic [SLOTS-1:0]                        disp_valid,
  output renamed_uop_t [SLOTS-1:0]                disp_uop,
  output logic                                    squash_valid,
  output logic [CKPT_W-1:0]                       squash_ckpt,
  output logic [CKPT_W-1:0]                       ckpt_head,
  output logic [CKPTS-1:0]                        ckpt_live,

  // CONTROL
  input  logic [SLOTS-1:0][4:0]                   queue_limit,
  input  logic                                    hold_ready,
  output logic                                    empty,
  output logic                                    stall,
  output logic                                    recovery,
  input  bist_access_t                            bist,
  output logic [3:0][SRAM_W-1:0]                  checkpoint_bist_data
);

  logic [RETIRE_PORTS-1:0]                   retire_registered;
  logic [RETIRE_PORTS-1:0][TAG_W-1:0]        retire_registered_tag;
  logic                                      recover_registered;
  logic [RELEASE_PORTS-1:0]                  release_registered;
  logic [RELEASE_PORTS-1:0][CKPT_W-1:0]      release_registered_ckpt;
  logic                                      restore;

  logic [SLOTS-1:0]                          group_valid;
  logic [SLOTS*UOP_W-1:0]                    group_data;
  logic                                      take;
  logic                                      input_empty;
  logic                                      rename_empty;

  logic [SLOTS-1:0]                          credit_ok;
  logic [SLOTS-1:0]                          rename2_valid;
  logic [SLOTS-1:0]                          dispatch_valid;

  logic [2:0]                                pop_count;
  logic [SLOTS-1:0][TAG_W-1:0]               free_tags;
  logic [8:0]                                free_head;
  logic [7:0]                                free_count;

  logic [2:0]                                allocate_count;
  logic [CKPT_W-1:0]                         allocate_ckpt;
  logic [CKPT_W:0]                           ckpt_free;

  logic                                      snapshot_load;
  logic [SLOTS-1:0]                          snapshot_branch;
  logic [SLOTS-1:0][CKPT_W-1:0]              snapshot_ckpt;
  logic [MAP_W-1:0]                          snapshot_map;
  logic [SLOTS-1:0]                          snapshot_dst_en;
  logic [SLOTS-1:0][3:0]                     snapshot_dst_reg;
  logic [SLOTS-1:0][FLAG_GROUPS-1:0]         snapshot_flag_wr;
  logic [SLOTS-1:0][TAG_W-1:0]               snapshot_dst_tag;
  logic                                      snapshot_busy;
  logic [MAP_W-1:0]                          restore_map;
  logic [8:0]                                restore_head;

  logic [SLOTS-1:0]                          clear_valid;
  logic [SLOTS-1:0][TAG_W-1:0]               clear_tag;
  logic [SLOTS-1:0][SOURCES-1:0][TAG_W-1:0]  read_tag;
  logic [SLOTS-1:0][SOURCES-1:0]             read_ready;

  // WEST EDGE REGISTERS
  // Retire, release and recovery are ignored while the core is in reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_registered <= '0;
      recover_registered <= 1'b0;
      release_registered <= '0;
    end else begin
      retire_registered <= retire_valid;
      recover_registered <= recover_valid;
      release_registered <= recover_release_valid;
    end
    retire_registered_tag <= retire_tag;
    squash_ckpt <= recover_ckpt;
    release_registered_ckpt <= recover_release_ckpt;
  end

  // RECOVERY
  // A recovery counts only when its checkpoint is live in the cycle after the pins. The snapshot is read
  // in that cycle and restored at the end of the next one.
  assign squash_valid = recover_registered && ckpt_live[squash_ckpt];
  assign recovery = squash_valid;

  always_ff @(posedge clk) begin
    if (reset)
      restore <= 1'b0;
    else
      restore <= squash_valid;
  end

  // INPUT AND SKID REGISTERS
  isq_input_stage u_input (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .uop_valid  (uop_valid),
    .uop_data   (uop_data),
    .uop_ready  (uop_ready),
    .hold_ready (hold_ready),
    .flush      (squash_valid),
    .take       (take),
    .group_valid(group_valid),
    .group_data (group_data),
    .stall      (stall),
    .empty      (input_empty)
  );

  // QUEUE CREDITS
  isq_credits u_credits (
    .clk          (clk),
    .reset        (reset),
    .occupancy    (occupancy),
    .queue_limit  (queue_limit),
    .dispatch_now (dispatch_valid),
    .dispatch_next(squash_valid ? '0 : rename2_valid),
    .rename2_next (take ? group_valid : '0),
    .credit_ok    (credit_ok)
  );

  // RENAME
  isq_rename u_rename (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .group_valid     (group_valid),
    .group_data      (group_data),
    .take            (take),
    .credit_ok       (credit_ok),
    .free_count      (free_count),
    .ckpt_free       (ckpt_free),
    .snapshot_busy   (snapshot_busy),
    .squash_valid    (squash_valid),
    .free_tags       (free_tags),
    .pop_count       (pop_count),
    .allocate_ckpt   (allocate_ckpt),
    .ckpt_live       (ckpt_live),
    .allocate_count  (allocate_count),
    .snapshot_load   (snapshot_load),
    .snapshot_branch (snapshot_branch),
    .snapshot_ckpt   (snapshot_ckpt),
    .snapshot_map    (snapshot_map),
    .snapshot_dst_en (snapshot_dst_en),
    .snapshot_dst_reg(snapshot_dst_reg),
    .snapshot_flag_wr(snapshot_flag_wr),
    .snapshot_dst_tag(snapshot_dst_tag),
    .restore         (restore),
    .restore_map     (restore_map),
    .clear_valid     (clear_valid),
    .clear_tag       (clear_tag),
    .read_tag        (read_tag),
    .read_ready      (read_ready),
    .rename2_valid   (rename2_valid),
    .dispatch_valid  (dispatch_valid),
    .disp_valid      (disp_valid),
    .disp_uop        (disp_uop),
    .empty           (rename_empty)
  );

  // FREE LIST
  isq_free_list u_free_list (
    .clk         (clk),
    .reset       (reset),
    .pop_count   (pop_count),
    .head_tags   (free_tags),
    .head        (free_head),
    .free_count  (free_count),
    .push_valid  (retire_registered),
    .push_tag    (retire_registered_tag),
    .restore     (restore),
    .restore_head(restore_head)
  );

  // READY TABLE
  isq_ready_table u_ready_table (
    .clk            (clk),
    .reset          (reset),
    .wake_valid     (wake_valid),
    .wake_tag       (wake_tag),
    .load_wake_valid(load_wake_valid),
    .load_wake_tag  (load_wake_tag),
    .clear_valid    (clear_valid),
    .clear_tag      (clear_tag),
    .read_tag       (read_tag),
    .read_ready     (read_ready)
  );

  // CHECKPOINT NUMBERS
  isq_checkpoint_ring u_ring (
    .clk           (clk),
    .reset         (reset),
    .allocate_count(allocate_count),
    .allocate_ckpt (allocate_ckpt),
    .free_count    (ckpt_free),
    .release_valid (release_registered),
    .release_ckpt  (release_registered_ckpt),
    .squash_valid  (squash_valid),
    .squash_ckpt   (squash_ckpt),
    .head          (ckpt_head),
    .live          (ckpt_live)
  );

  // CHECKPOINT SNAPSHOTS
  isq_checkpoints u_checkpoints (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .load        (snapshot_load),
    .branch      (snapshot_branch),
    .own_ckpt    (snapshot_ckpt),
    .base_map    (snapshot_map),
    .base_head   (free_head),
    .dst_en      (snapshot_dst_en),
    .dst_reg     (snapshot_dst_reg),
    .flag_wr     (snapshot_flag_wr),
    .dst_tag     (snapshot_dst_tag),
    .busy        (snapshot_busy),
    .recover     (recover_registered),
    .squash_valid(squash_valid),
    .squash_ckpt (squash_ckpt),
    .restore_map (restore_map),
    .restore_head(restore_head),
    .bist        (bist),
    .bist_data   (checkpoint_bist_data)
  );

  // IDLE
  assign empty = input_empty && rename_empty && ckpt_live == '0;

  // CHECKS
  // The reset synchronizer powers up at random and may hold reset low for the first edges, so the checks
  // wait for an edge in reset. Only an assertion sets the flag, which leaves synthesis nothing to build.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      assert (1'b1) reset_seen <= 1'b1;
    end else if (reset_seen) begin
      for (int q = 0; q < SLOTS; q++) begin
        assert (!(take && group_valid[q]) || (queue_limit[q] != '0 && 32'(queue_limit[q]) <= ENTRIES))
          else $error("uop renamed for queue %0d with limit %0d outside 1 to %0d", q, queue_limit[q], ENTRIES);
      end
    end
  end

endmodule
