// One wakeup queue entry with its source comparators.
module isq_queue_entry
  import isq_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  // WRITE
  input  logic                             write,
  input  logic [SOURCES-1:0][TAG_W-1:0]    write_source_tag,
  input  entry_fields_t                    write_fields,

  // SELECT
  input  logic                             grant,
  output logic                             valid,
  output logic                             request,
  output logic                             broadcast,
  output logic [TAG_W-1:0]                 dst_tag,
  output logic                             dst_en,
  output logic [2:0]                       flag_wr,
  output logic                             branch,
  output logic [CKPT_W-1:0]                ckpt,
  output logic                             nonspec_now,
  output logic                             squashed,

  // BROADCASTS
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

  logic                          write_clk;
  logic [SOURCES-1:0][TAG_W-1:0] source_tag;
  logic [SOURCES-1:0]            ready;
  logic [SOURCES-1:0]            match;
  logic                          nonspec;

  // FIELDS WRITTEN AT DISPATCH
  isq_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    source_tag <= write_source_tag;
    broadcast <= write_fields.broadcast;
    dst_tag <= write_fields.dst_tag;
    dst_en <= write_fields.dst_en;
    flag_wr <= write_fields.flag_wr;
    branch <= write_fields.branch;
    ckpt <= write_fields.ckpt;
  end

  // WAKEUP
  isq_tag_match u_match (
    .source_tag(source_tag),
    .alu_valid (alu_valid),
    .alu_tag   (alu_tag),
    .load_valid(load_valid),
    .load_tag  (load_tag),
    .match     (match)
  );

  always_ff @(posedge clk) begin
    if (write)
      ready <= write_fields.ready;
    else
      ready <= ready | match;
  end

  // Squash is kept out of the request. A squashed entry may still be selected in the recovery
  // cycle, and the payload stage drops it.
  assign request = valid & (&ready);

  // RECOVERY
  // The stored bit lags the live vector by a cycle, so the live bit is taken in too. A uop whose
  // checkpoint was freed in the last cycle would otherwise be measured from the new head.
  assign nonspec_now = nonspec | ~ckpt_live[ckpt];

  isq_squash_check u_squash (
    .ckpt           (ckpt),
    .nonspec        (nonspec_now),
    .ckpt_head      (ckpt_head),
    .squash_valid   (squash_valid),
    .squash_distance(squash_distance),
    .squashed       (squashed)
  );

  always_ff @(posedge clk) begin
    if (write)
      nonspec <= write_fields.nonspec;
    else
      nonspec <= nonspec_now;
  end

  // VALID
  always_ff @(posedge clk) begin
    if (reset)
      valid <= 1'b0;
    else if (write)
      valid <= 1'b1;
    else if (grant || squashed)
      valid <= 1'b0;
  end

endmodule
