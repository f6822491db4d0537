// Payload SRAMs, payload stage and issue register of one queue.
module isq_issue_stage
  import isq_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // ENTRY WRITE
  input  logic                    write_enable,
  input  logic [SRAM_ADDR_W-1:0]  write_address,
  input  logic [PAYLOAD_W-1:0]    write_data,

  // SELECT
  input  logic                    select_valid,
  input  logic                    select_squashed,
  input  logic [SRAM_ADDR_W-1:0]  select_address,
  input  logic [TAG_W-1:0]        select_dst_tag,
  input  logic                    select_dst_en,
  input  logic [2:0]              select_flag_wr,
  input  logic                    select_branch,
  input  logic [CKPT_W-1:0]       select_ckpt,
  input  logic                    select_nonspec,

  // RECOVERY
  input  logic [CKPTS-1:0]        ckpt_live,
  input  logic [CKPT_W-1:0]       ckpt_head,
  input  logic                    squash_valid,
  input  logic [CKPT_W-1:0]       squash_distance,

  // ISSUE
  output logic                    issue_valid,
  output logic [ISSUE_W-1:0]      issue_data,
  output logic                    busy,

  // BIST
  input  bist_access_t            bist,
  output logic [1:0][SRAM_W-1:0]  bist_data
);

  logic                   payload_clk;
  logic                   payload_valid;
  logic [TAG_W-1:0]       payload_dst_tag;
  logic                   payload_dst_en;
  logic [2:0]             payload_flag_wr;
  logic                   payload_branch;
  logic [CKPT_W-1:0]      payload_ckpt;
  logic                   payload_nonspec;
  logic                   payload_nonspec_now;
  logic                   payload_squashed;
  logic [PAYLOAD_W-1:0]   payload_word;
  logic [CKPT_W-1:0]      own_ckpt;
  logic                   issue_clk;

  // PAYLOAD SRAMS
  // The read address is the entry granted in the select cycle, sampled by the macros at its end.
  isq_sram_1r1w u_payload_low (
    .clk          (clk),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data[SRAM_W-1:0]),
    .read_enable  (select_valid),
    .read_address (select_address),
    .read_data    (payload_word[SRAM_W-1:0]),
    .bist         (bist)
  );

  isq_sram_1r1w u_payload_high (
    .clk          (clk),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data[PAYLOAD_W-1:SRAM_W]),
    .read_enable  (select_valid),
    .read_address (select_address),
    .read_data    (payload_word[PAYLOAD_W-1:SRAM_W]),
    .bist         (bist)
  );

  assign bist_data[0] = payload_word[SRAM_W-1:0];
  assign bist_data[1] = payload_word[PAYLOAD_W-1:SRAM_W];

  // PAYLOAD STAGE
  // An entry squashed in the recovery cycle can still be granted then, and is dropped here.
  always_ff @(posedge clk) begin
    if (reset)
      payload_valid <= 1'b0;
    else
      payload_valid <= select_valid & ~select_squashed;
  end

  isq_clock_gate u_payload_gate (
    .clk        (clk),
    .enable     (select_valid),
    .test_enable(scan_en),
    .gated_clk  (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload_dst_tag <= select_dst_tag;
    payload_dst_en <= select_dst_en;
    payload_flag_wr <= select_flag_wr;
    payload_branch <= select_branch;
    payload_ckpt <= select_ckpt;
    payload_nonspec <= select_nonspec;
  end

  assign payload_nonspec_now = payload_nonspec | ~ckpt_live[payload_ckpt];

  isq_squash_check u_squash (
    .ckpt           (payload_ckpt),
    .nonspec        (payload_nonspec_now),
    .ckpt_head      (ckpt_head),
    .squash_valid   (squash_valid),
    .squash_distance(squash_distance),
    .squashed       (payload_squashed)
  );

  // A branch carries the checkpoint before its own, so its own number is one more.
  assign own_ckpt = payload_branch ? payload_ckpt + 1'b1 : '0;

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (reset)
      issue_valid <= 1'b0;
    else
      issue_valid <= payload_valid & ~payload_squashed;
  end

  isq_clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (payload_valid),
    .test_enable(scan_en),
    .gated_clk  (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_data[ISSUE_W-1:ISSUE_PAYLOAD] <= payload_word;
    issue_data[ISSUE_CKPT+:CKPT_W] <= own_ckpt;
    issue_data[ISSUE_BRANCH] <= payload_branch;
    issue_data[ISSUE_FLAG_WR+:3] <= payload_flag_wr;
    issue_data[ISSUE_DST_EN] <= payload_dst_en;
    issue_data[ISSUE_DST_TAG+:TAG_W] <= payload_dst_tag;
  end

  assign busy = payload_valid | issue_valid;

endmodule
