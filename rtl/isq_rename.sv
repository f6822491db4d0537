// Register and flag rename of a four-uop group in two stages, with the map and the dispatch register.
module isq_rename
  import isq_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     scan_en,

  // GROUP REGISTER
  input  logic [SLOTS-1:0]                         group_valid,
  input  logic [SLOTS*UOP_W-1:0]                   group_data,
  output logic                                     take,

  // STALL SOURCES
  input  logic [SLOTS-1:0]                         credit_ok,
  input  logic [7:0]                               free_count,
  input  logic [CKPT_W:0]                          ckpt_free,
  input  logic                                     snapshot_busy,
  input  logic                                     squash_valid,

  // FREE LIST
  input  logic [SLOTS-1:0][TAG_W-1:0]              free_tags,
  output logic [2:0]                               pop_count,

  // CHECKPOINTS
  input  logic [CKPT_W-1:0]                        allocate_ckpt,
  input  logic [CKPTS-1:0]                         ckpt_live,
  output logic [2:0]                               allocate_count,
  output logic                                     snapshot_load,
  output logic [SLOTS-1:0]                         snapshot_branch,
  output logic [SLOTS-1:0][CKPT_W-1:0]             snapshot_ckpt,
  output logic [MAP_W-1:0]                         snapshot_map,
  output logic [SLOTS-1:0]                         snapshot_dst_en,
  output logic [SLOTS-1:0][3:0]                    snapshot_dst_reg,
  output logic [SLOTS-1:0][FLAG_GROUPS-1:0]        snapshot_flag_wr,
  output logic [SLOTS-1:0][TAG_W-1:0]              snapshot_dst_tag,

  // MAP RESTORE
  input  logic                                     restore,
  input  logic [MAP_W-1:0]                         restore_map,

  // READY TABLE
  output logic [SLOTS-1:0]                         clear_valid,
  output logic [SLOTS-1:0][TAG_W-1:0]              clear_tag,
  output logic [SLOTS-1:0][SOURCES-1:0][TAG_W-1:0] read_tag,
  input  logic [SLOTS-1:0][SOURCES-1:0]            read_ready,

  // DISPATCH
  output logic [SLOTS-1:0]                         rename2_valid,
  output logic [SLOTS-1:0]                         dispatch_valid,   // register state, before the squash
  output logic [SLOTS-1:0]                         disp_valid,
  output renamed_uop_t [SLOTS-1:0]                 disp_uop,
  output logic                                     empty
);

  localparam int ENTRIES_W = ARCH_REGS + FLAG_GROUPS;

  // Rename 2 register of one slot: the uop with its allocated tag and checkpoint fields, and for every
  // source the map tag and the slot of an earlier writer in the same group.
  typedef struct packed {
    logic [IMM_W-1:0]               imm;
    logic [CTRL_W-1:0]              ctrl;
    logic                           fast;
    logic                           branch;
    logic [FLAG_GROUPS-1:0]         flag_wr;
    logic                           dst_en;
    logic [TAG_W-1:0]               dst_tag;
    logic [CKPT_W-1:0]              own_ckpt;
    logic [CKPT_W-1:0]              ckpt;
    logic                           nonspec;
    logic [SOURCES-1:0]             read;
    logic [SOURCES-1:0]             bypass;
    logic [SOURCES-1:0][1:0]        bypass_slot;
    logic [SOURCES-1:0][TAG_W-1:0]  map_tag;
  } stage_t;

  logic [ENTRIES_W-1:0][TAG_W-1:0]        map;
  logic [ENTRIES_W-1:0][TAG_W-1:0]        map_written;

  logic [SLOTS-1:0][UOP_W-1:0]            uop;
  logic [SLOTS-1:0][3:0]                  dst_reg;
  logic [SLOTS-1:0]                       dst_en;
  logic [SLOTS-1:0][FLAG_GROUPS-1:0]      flag_wr;
  logic [SLOTS-1:0][3:0]                  src1_reg;
  logic [SLOTS-1:0][3:0]                  src2_reg;
  logic [SLOTS-1:0][SOURCES-1:0]          source_read;
  logic [SLOTS-1:0]                       branch;
  logic [SLOTS-1:0]                       fast;
  logic [SLOTS-1:0]                       writes;
  logic [SLOTS-1:0][TAG_W-1:0]            dst_tag;
  logic [SLOTS-1:0][2:0]                  writes_before;
  logic [SLOTS-1:0][2:0]                  branches_before;
  logic [2:0]                             write_count;
  logic [2:0]                             branch_count;
  logic                                   stall;
  logic                                   youngest_live;

  stage_t [SLOTS-1:0]                     rename1;
  stage_t [SLOTS-1:0]                     rename2;
  logic                                   rename2_clk;

  renamed_uop_t [SLOTS-1:0]               renamed;
  renamed_uop_t [SLOTS-1:0]               dispatch;
  logic                                   dispatch_clk;

  // UOP FIELDS
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      uop[s] = group_data[s*UOP_W +: UOP_W];
      dst_reg[s] = uop[s][UOP_DST_REG +: 4];
      dst_en[s] = group_valid[s] && uop[s][UOP_DST_EN];
      flag_wr[s] = group_valid[s] ? uop[s][UOP_FLAG_WR +: FLAG_GROUPS] : '0;
      src1_reg[s] = uop[s][UOP_SRC1_REG +: 4];
      src2_reg[s] = uop[s][UOP_SRC2_REG +: 4];
      source_read[s][0] = uop[s][UOP_SRC1_EN];
      source_read[s][1] = uop[s][UOP_SRC2_EN];
      source_read[s][2 +: FLAG_GROUPS] = uop[s][UOP_FLAG_RD +: FLAG_GROUPS];
      branch[s] = group_valid[s] && uop[s][UOP_BRANCH];
      // A flag writer without fast is illegal, and is treated as fast.
      fast[s] = uop[s][UOP_FAST] || uop[s][UOP_FLAG_WR +: FLAG_GROUPS] != '0;
      writes[s] = dst_en[s] || flag_wr[s] != '0;
    end
  end

  // SLOT ORDER COUNTS
  always_comb begin
    write_count = '0;
    branch_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      writes_before[s] = write_count;
      branches_before[s] = branch_count;
      write_count = write_count + 3'(writes[s]);
      branch_count = branch_count + 3'(branch[s]);
    end
  end

  // STALL
  // Every term comes from flops: the group, the registered credits and the free counts.
  assign stall = (group_valid & ~credit_ok) != '0
              || free_count < 8'(write_count)
              || ckpt_free < (CKPT_W + 1)'(branch_count)
              || (branch_count != '0 && snapshot_busy);
  assign take = !reset && group_valid != '0 && !stall && !squash_valid;

  assign pop_count = take ? write_count : '0;
  assign allocate_count = take ? branch_count : '0;

  // TAG ALLOCATION
  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      dst_tag[s] = writes[s] ? free_tags[writes_before[s][1:0]] : '0;
  end

  // RENAME 1
  // The youngest live checkpoint is looked up once, in parallel with the slot counts.
  assign youngest_live = ckpt_live[allocate_ckpt - CKPT_W'(1)];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [CKPT_W-1:0] previous_ckpt;
      previous_ckpt = allocate_ckpt + CKPT_W'(branches_before[s]) - CKPT_W'(1);
      rename1[s].imm = uop[s][UOP_IMM +: IMM_W];
      rename1[s].ctrl = uop[s][UOP_CTRL +: CTRL_W];
      rename1[s].fast = fast[s];
      rename1[s].branch = branch[s];
      rename1[s].flag_wr = flag_wr[s];
      rename1[s].dst_en = dst_en[s];
      rename1[s].dst_tag = dst_tag[s];
      rename1[s].own_ckpt = branch[s] ? allocate_ckpt + CKPT_W'(branches_before[s]) : '0;
      rename1[s].ckpt = previous_ckpt;
      // A uop behind a branch of its own group waits for that branch. Otherwise it is non-speculative
      // when the youngest checkpoint is no longer live.
      rename1[s].nonspec = branches_before[s] == '0 && !youngest_live;
      rename1[s].read = source_read[s];

      // Sources take the map, or the latest earlier writer in the group.
      rename1[s].map_tag[0] = map[src1_reg[s]];
      rename1[s].map_tag[1] = map[src2_reg[s]];
      for (int g = 0; g < FLAG_GROUPS; g++)
        rename1[s].map_tag[2 + g] = map[ARCH_REGS + g];
      rename1[s].bypass = '0;
      rename1[s].bypass_slot = '0;
      for (int w = 0; w < s; w++) begin
        if (dst_en[w] && dst_reg[w] == src1_reg[s]) begin
          rename1[s].bypass[0] = 1'b1;
          rename1[s].bypass_slot[0] = 2'(w);
        end
        if (dst_en[w] && dst_reg[w] == src2_reg[s]) begin
          rename1[s].bypass[1] = 1'b1;
          rename1[s].bypass_slot[1] = 2'(w);
        end
        for (int g = 0; g < FLAG_GROUPS; g++) begin
          if (flag_wr[w][g]) begin
            rename1[s].bypass[2 + g] = 1'b1;
            rename1[s].bypass_slot[2 + g] = 2'(w);
          end
        end
      end
    end
  end

  // MAP WRITE
  // The group's last writers go into the map at the end of rename 1, so the next group reads them.
  always_comb begin
    map_written = map;
    for (int s = 0; s < SLOTS; s++) begin
      if (dst_en[s])
        map_written[dst_reg[s]] = dst_tag[s];
      for (int g = 0; g < FLAG_GROUPS; g++) begin
        if (flag_wr[s][g])
          map_written[ARCH_REGS + g] = dst_tag[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int e = 0; e < ENTRIES_W; e++)
        map[e] <= (e < ARCH_REGS) ? TAG_W'(e) : '0;
    end else if (restore) begin
      map <= restore_map;
    end else if (take) begin
      map <= map_written;
    end
  end

  // CHECKPOINT SNAPSHOT SOURCES
  assign snapshot_load = take && branch_count != '0;
  assign snapshot_branch = branch;
  assign snapshot_map = map;
  assign snapshot_dst_en = dst_en;
  assign snapshot_dst_reg = dst_reg;
  assign snapshot_flag_wr = flag_wr;
  assign snapshot_dst_tag = dst_tag;

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      snapshot_ckpt[s] = rename1[s].own_ckpt;
  end


  // RENAME 2 REGISTER
  always_ff @(posedge clk) begin
    if (reset || squash_valid)
      rename2_valid <= '0;
    else
      rename2_valid <= take ? group_valid : '0;
  end

  isq_clock_gate u_rename2_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (rename2_clk)
  );

  always_ff @(posedge rename2_clk) begin
    rename2 <= rename1;
  end

  // RENAME 2
  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      read_tag[s] = rename2[s].map_tag;
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      renamed[s].imm = rename2[s].imm;
      renamed[s].ctrl = rename2[s].ctrl;
      renamed[s].own_ckpt = rename2[s].own_ckpt;
      renamed[s].ckpt = rename2[s].ckpt;
      renamed[s].nonspec = rename2[s].nonspec || !ckpt_live[rename2[s].ckpt];
      renamed[s].fast = rename2[s].fast;
      renamed[s].branch = rename2[s].branch;
      renamed[s].flag_wr = rename2[s].flag_wr;
      renamed[s].dst_en = rename2[s].dst_en;
      renamed[s].dst_tag = rename2[s].dst_tag;
      for (int k = 0; k < SOURCES; k++) begin
        if (!rename2[s].read[k]) begin
          renamed[s].src_tag[k] = '0;
          renamed[s].src_ready[k] = 1'b1;
        end else if (rename2[s].bypass[k]) begin
          // The producer is in the same group and has not been dispatched.
          renamed[s].src_tag[k] = rename2[rename2[s].bypass_slot[k]].dst_tag;
          renamed[s].src_ready[k] = 1'b0;
        end else begin
          renamed[s].src_tag[k] = rename2[s].map_tag[k];
          renamed[s].src_ready[k] = read_ready[s][k];
        end
      end
    end
  end

  // ALLOCATED TAGS LEAVE THE READY STATE
  // The tags popped in rename 1 are cleared at the end of rename 2, from flops, to keep the free-list read
  // off the table. The next group looks them up one cycle later, so it still finds them cleared.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      clear_valid[s] = rename2_valid[s] && (rename2[s].dst_en || rename2[s].flag_wr != '0);
      clear_tag[s] = rename2[s].dst_tag;
    end
  end

  // DISPATCH REGISTER
  always_ff @(posedge clk) begin
    if (reset || squash_valid)
      dispatch_valid <= '0;
    else
      dispatch_valid <= rename2_valid;
  end

  isq_clock_gate u_dispatch_gate (
    .clk        (clk),
    .enable     (rename2_valid != '0),
    .test_enable(scan_en),
    .gated_clk  (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch <= renamed;
  end

  // DISPATCH OUTPUT
  // The non-speculative bit is brought up to date on the way out. A checkpoint freed at the end of the
  // last cycle can be allocated again in this one, and the queue must not capture the stale bit then.
  // Uops in the register during the recovery cycle are all younger than the branch and are dropped.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      disp_uop[s] = dispatch[s];
      disp_uop[s].nonspec = dispatch[s].nonspec || !ckpt_live[dispatch[s].ckpt];
    end
  end

  assign disp_valid = squash_valid ? '0 : dispatch_valid;
  assign empty = rename2_valid == '0 && dispatch_valid == '0;

  // CHECKS
  // The reset synchronizer powers up at random and may hold reset low for the first edges, so the checks
  // wait for an edge in reset. Only an assertion sets the flag, which leaves synthesis nothing to build.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      assert (1'b1) reset_seen <= 1'b1;
    end else if (reset_seen) begin
      for (int s = 0; s < SLOTS; s++) begin
        assert (!(take && group_valid[s] && uop[s][UOP_FLAG_WR +: FLAG_GROUPS] != '0 && !uop[s][UOP_FAST]))
          else $error("slot %0d writes flags without fast", s);
      end
    end
  end

endmodule
