// One wakeup queue: dispatch buffer, entries, age select and issue stages.
module isq_queue
  import isq_pkg::*;
#(
  parameter int ENTRIES = 12
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  // DISPATCH
  input  logic                             disp_valid,
  input  renamed_uop_t                     disp_uop,
  input  logic [4:0]                       queue_limit,

  // BROADCASTS OF THIS CYCLE
  input  logic [SLOTS-1:0]                 alu_valid,
  input  logic [SLOTS-1:0][TAG_W-1:0]      alu_tag,
  input  logic [LOAD_PORTS-1:0]            load_valid,
  input  logic [LOAD_PORTS-1:0][TAG_W-1:0] load_tag,

  // BROADCASTS OF THE LAST CYCLE
  input  logic [SLOTS-1:0]                 last_alu_valid,
  input  logic [SLOTS-1:0][TAG_W-1:0]      last_alu_tag,
  input  logic [LOAD_PORTS-1:0]            last_load_valid,
  input  logic [LOAD_PORTS-1:0][TAG_W-1:0] last_load_tag,

  // RECOVERY
  input  logic [CKPTS-1:0]                 ckpt_live,
  input  logic [CKPT_W-1:0]                ckpt_head,
  input  logic                             squash_valid,
  input  logic [CKPT_W-1:0]                squash_distance,

  // OUTPUTS
  output logic                             wake_valid,
  output logic [TAG_W-1:0]                 wake_tag,
  output logic                             issue_valid,
  output logic [ISSUE_W-1:0]               issue_data,
  output logic [4:0]                       occupancy,
  output logic                             empty,

  // BIST
  input  bist_access_t                     bist,
  output logic [1:0][SRAM_W-1:0]           payload_bist_data
);

  localparam int COUNT_W = $clog2(ENTRIES + 1);
  localparam int BUFFER_COUNT_W = $clog2(BUFFER_DEPTH + 1);

  queued_uop_t                   dispatch_uop;
  logic [SOURCES-1:0]            dispatch_match;
  logic                          dispatch_squashed;
  logic                          dispatch_keep;
  queued_uop_t                   buffer_head;
  logic [BUFFER_COUNT_W-1:0]     buffer_count;
  logic                          buffer_empty;
  logic                          push;
  logic                          pop;
  queued_uop_t                   source;
  logic                          source_valid;
  logic [SOURCES-1:0]            source_match;
  entry_fields_t                 write_fields;
  logic [COUNT_W-1:0]            valid_count;
  logic                          write;
  logic [ENTRIES-1:0]            free;
  logic [ENTRIES-1:0]            lowest_free;
  logic [ENTRIES-1:0]            write_entry;
  logic [SRAM_ADDR_W-1:0]        write_address;
  logic [ENTRIES-1:0]            valid;
  logic [ENTRIES-1:0]            request;
  logic [ENTRIES-1:0]            grant;
  logic [ENTRIES-1:0]            entry_broadcast;
  logic [ENTRIES-1:0][TAG_W-1:0] entry_dst_tag;
  logic [ENTRIES-1:0]            entry_dst_en;
  logic [ENTRIES-1:0][2:0]       entry_flag_wr;
  logic [ENTRIES-1:0]            entry_branch;
  logic [ENTRIES-1:0][CKPT_W-1:0] entry_ckpt;
  logic [ENTRIES-1:0]            entry_nonspec;
  logic [ENTRIES-1:0]            entry_squashed;
  logic                          select_valid;
  logic                          select_squashed;
  logic [SRAM_ADDR_W-1:0]        select_address;
  logic                          select_dst_en;
  logic [2:0]                    select_flag_wr;
  logic                          select_branch;
  logic [CKPT_W-1:0]             select_ckpt;
  logic                          select_nonspec;
  logic                          issue_busy;

  // DISPATCH STAGE
  // Rename covers broadcasts up to two cycles back, and the registered ones cover the last cycle.
  isq_tag_match u_dispatch_match (
    .source_tag(disp_uop.src_tag),
    .alu_valid (last_alu_valid),
    .alu_tag   (last_alu_tag),
    .load_valid(last_load_valid),
    .load_tag  (last_load_tag),
    .match     (dispatch_match)
  );

  assign dispatch_uop.fields.nonspec = disp_uop.nonspec | ~ckpt_live[disp_uop.ckpt];

  isq_squash_check u_dispatch_squash (
    .ckpt           (disp_uop.ckpt),
    .nonspec        (dispatch_uop.fields.nonspec),
    .ckpt_head      (ckpt_head),
    .squash_valid   (squash_valid),
    .squash_distance(squash_distance),
    .squashed       (dispatch_squashed)
  );

  assign dispatch_uop.payload = {disp_uop.imm, disp_uop.ctrl, disp_uop.src_tag};
  assign dispatch_uop.fields.ready = disp_uop.src_ready | dispatch_match;
  assign dispatch_uop.fields.ckpt = disp_uop.ckpt;
  assign dispatch_uop.fields.branch = disp_uop.branch;
  assign dispatch_uop.fields.flag_wr = disp_uop.flag_wr;
  assign dispatch_uop.fields.dst_en = disp_uop.dst_en;
  assign dispatch_uop.fields.dst_tag = disp_uop.dst_tag;

  // A flag writer without fast is taken as fast, so its flag consumers still wake.
  assign dispatch_uop.fields.broadcast = (disp_uop.fast & disp_uop.dst_en) | (|disp_uop.flag_wr);

  assign dispatch_keep = disp_valid & ~dispatch_squashed;

  // DISPATCH BUFFER
  isq_dispatch_buffer u_buffer (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .push           (push),
    .push_uop       (dispatch_uop),
    .pop            (pop),
    .head_uop       (buffer_head),
    .count          (buffer_count),
    .alu_valid      (last_alu_valid),
    .alu_tag        (last_alu_tag),
    .load_valid     (last_load_valid),
    .load_tag       (last_load_tag),
    .ckpt_live      (ckpt_live),
    .ckpt_head      (ckpt_head),
    .squash_valid   (squash_valid),
    .squash_distance(squash_distance)
  );

  assign buffer_empty = buffer_count == '0;

  // ENTRY WRITE
  // The buffer head goes first. Writes wait during a squash, because the uop at hand may be one
  // of those removed, so the squash decision stays off the write enables.
  assign source = buffer_empty ? dispatch_uop : buffer_head;
  assign source_valid = buffer_empty ? disp_valid : 1'b1;

  always_comb begin
    valid_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      valid_count = valid_count + COUNT_W'(valid[i]);
    end
  end

  assign free = ~valid;
  assign write = source_valid & ~squash_valid & (5'(valid_count) < queue_limit) & (|free);
  assign pop = write & ~buffer_empty;
  assign push = dispatch_keep & ~(write & buffer_empty);

  // LOWEST FREE ENTRY
  always_comb begin
    lowest_free = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (free[i])
        lowest_free = ENTRIES'(1) << i;
    end
  end

  assign write_entry = lowest_free & {ENTRIES{write}};

  always_comb begin
    write_address = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      write_address = write_address | ({SRAM_ADDR_W{lowest_free[i]}} & SRAM_ADDR_W'(i));
    end
  end

  // The written uop also compares against this cycle's broadcasts.
  isq_tag_match u_source_match (
    .source_tag(source.payload[SOURCES*TAG_W-1:0]),
    .alu_valid (alu_valid),
    .alu_tag   (alu_tag),
    .load_valid(load_valid),
    .load_tag  (load_tag),
    .match     (source_match)
  );

  always_comb begin
    write_fields = source.fields;
    write_fields.ready = source.fields.ready | source_match;
  end

  // ENTRIES
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    isq_queue_entry u_entry (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .write           (write_entry[i]),
      .write_source_tag(source.payload[SOURCES*TAG_W-1:0]),
      .write_fields    (write_fields),
      .grant           (grant[i]),
      .valid           (valid[i]),
      .request         (request[i]),
      .broadcast       (entry_broadcast[i]),
      .dst_tag         (entry_dst_tag[i]),
      .dst_en          (entry_dst_en[i]),
      .flag_wr         (entry_flag_wr[i]),
      .branch          (entry_branch[i]),
      .ckpt            (entry_ckpt[i]),
      .nonspec_now     (entry_nonspec[i]),
      .squashed        (entry_squashed[i]),
      .alu_valid       (alu_valid),
      .alu_tag         (alu_tag),
      .load_valid      (load_valid),
      .load_tag        (load_tag),
      .ckpt_live       (ckpt_live),
      .ckpt_head       (ckpt_head),
      .squash_valid    (squash_valid),
      .squash_distance (squash_distance)
    );
  end

  // SELECT
  isq_age_select #(
    .ENTRIES(ENTRIES)
  ) u_select (
    .clk    (clk),
    .write  (write_entry),
    .request(request),
    .grant  (grant)
  );

  // TAG BROADCAST
  always_comb begin
    wake_valid = 1'b0;
    wake_tag = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      wake_valid = wake_valid | (grant[i] & entry_broadcast[i]);
      wake_tag = wake_tag | ({TAG_W{grant[i]}} & entry_dst_tag[i]);
    end
  end

  // SELECTED ENTRY
  always_comb begin
    select_squashed = 1'b0;
    select_address = '0;
    select_dst_en = 1'b0;
    select_flag_wr = '0;
    select_branch = 1'b0;
    select_ckpt = '0;
    select_nonspec = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      select_squashed = select_squashed | (grant[i] & entry_squashed[i]);
      select_address = select_address | ({SRAM_ADDR_W{grant[i]}} & SRAM_ADDR_W'(i));
      select_dst_en = select_dst_en | (grant[i] & entry_dst_en[i]);
      select_flag_wr = select_flag_wr | ({3{grant[i]}} & entry_flag_wr[i]);
      select_branch = select_branch | (grant[i] & entry_branch[i]);
      select_ckpt = select_ckpt | ({CKPT_W{grant[i]}} & entry_ckpt[i]);
      select_nonspec = select_nonspec | (grant[i] & entry_nonspec[i]);
    end
  end

  assign select_valid = |grant;

  // PAYLOAD AND ISSUE
  isq_issue_stage u_issue (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .write_enable   (write),
    .write_address  (write_address),
    .write_data     (source.payload),
    .select_valid   (select_valid),
    .select_squashed(select_squashed),
    .select_address (select_address),
    .select_dst_tag (wake_tag),
    .select_dst_en  (select_dst_en),
    .select_flag_wr (select_flag_wr),
    .select_branch  (select_branch),
    .select_ckpt    (select_ckpt),
    .select_nonspec (select_nonspec),
    .ckpt_live      (ckpt_live),
    .ckpt_head      (ckpt_head),
    .squash_valid   (squash_valid),
    .squash_distance(squash_distance),
    .issue_valid    (issue_valid),
    .issue_data     (issue_data),
    .busy           (issue_busy),
    .bist           (bist),
    .bist_data      (payload_bist_data)
  );

  // OCCUPANCY
  assign occupancy = 5'(valid_count) + 5'(buffer_count);
  assign empty = ~(|valid) & buffer_empty & ~issue_busy;

  // CHECKS
  // The reset synchronizer powers up at random and may hold reset low for the first edges, so the checks
  // wait for an edge in reset. Only an assertion sets the flag, which leaves synthesis nothing to build.
  bit reset_seen = 1'b0;

  // The issue port gives a branch its own checkpoint as one after the uop checkpoint.
  always_ff @(posedge clk) begin
    if (reset) begin
      assert (1'b1) reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(disp_valid && disp_uop.branch && disp_uop.own_ckpt != disp_uop.ckpt + 1'b1))
        else $error("branch checkpoint is not one after the uop checkpoint");
    end
  end

endmodule
