// Scheduler: four wakeup queues with their load-tag registers and broadcast network.
module isq_sched
  import isq_pkg::*;
#(
  parameter int ENTRIES = 12
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // DISPATCH
  input  logic [SLOTS-1:0]                     disp_valid,
  input  renamed_uop_t [SLOTS-1:0]             disp_uop,
  input  logic [SLOTS-1:0][4:0]                queue_limit,

  // LOAD RETURN PINS
  input  logic [LOAD_PORTS-1:0]                load_valid,
  input  logic [LOAD_PORTS*TAG_W-1:0]          load_tag,

  // RECOVERY
  input  logic                                 squash_valid,
  input  logic [CKPT_W-1:0]                    squash_ckpt,
  input  logic [CKPT_W-1:0]                    ckpt_head,
  input  logic [CKPTS-1:0]                     ckpt_live,

  // ISSUE PORTS
  output logic [SLOTS-1:0]                     issue_valid,
  output logic [SLOTS*ISSUE_W-1:0]             issue_data,

  // TO RENAME
  output logic [SLOTS-1:0][4:0]                occupancy,
  output logic [SLOTS-1:0]                     wake_valid,
  output logic [SLOTS-1:0][TAG_W-1:0]          wake_tag,
  output logic [LOAD_PORTS-1:0]                load_wake_valid,
  output logic [LOAD_PORTS-1:0][TAG_W-1:0]     load_wake_tag,
  output logic                                 empty,

  // BIST
  input  bist_access_t                         bist,
  output logic [2*SLOTS-1:0][SRAM_W-1:0]       payload_bist_data
);

  logic [SLOTS-1:0]                 last_wake_valid;
  logic [SLOTS-1:0][TAG_W-1:0]      last_wake_tag;
  logic [LOAD_PORTS-1:0]            last_load_wake_valid;
  logic [LOAD_PORTS-1:0][TAG_W-1:0] last_load_wake_tag;
  logic [CKPT_W-1:0]                squash_distance;
  logic [SLOTS-1:0]                 queue_empty;

  // LOAD TAG REGISTERS
  // The load tags are registered at the east edge and broadcast in the next cycle.
  always_ff @(posedge clk) begin
    if (reset)
      load_wake_valid <= '0;
    else
      load_wake_valid <= load_valid;
  end

  always_ff @(posedge clk) begin
    load_wake_tag <= load_tag;
  end

  // BROADCASTS OF THE LAST CYCLE
  always_ff @(posedge clk) begin
    if (reset) begin
      last_wake_valid <= '0;
      last_load_wake_valid <= '0;
    end
    else begin
      last_wake_valid <= wake_valid;
      last_load_wake_valid <= load_wake_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_wake_tag <= wake_tag;
    last_load_wake_tag <= load_wake_tag;
  end

  // SQUASH BOUNDARY
  assign squash_distance = squash_ckpt - ckpt_head;

  // QUEUES
  for (genvar q = 0; q < SLOTS; q++) begin : g_queue
    isq_queue #(
      .ENTRIES(ENTRIES)
    ) u_queue (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .disp_valid       (disp_valid[q]),
      .disp_uop         (disp_uop[q]),
      .queue_limit      (queue_limit[q]),
      .alu_valid        (wake_valid),
      .alu_tag          (wake_tag),
      .load_valid       (load_wake_valid),
      .load_tag         (load_wake_tag),
      .last_alu_valid   (last_wake_valid),
      .last_alu_tag     (last_wake_tag),
      .last_load_valid  (last_load_wake_valid),
      .last_load_tag    (last_load_wake_tag),
      .ckpt_live        (ckpt_live),
      .ckpt_head        (ckpt_head),
      .squash_valid     (squash_valid),
      .squash_distance  (squash_distance),
      .wake_valid       (wake_valid[q]),
      .wake_tag         (wake_tag[q]),
      .issue_valid      (issue_valid[q]),
      .issue_data       (issue_data[q*ISSUE_W+:ISSUE_W]),
      .occupancy        (occupancy[q]),
      .empty            (queue_empty[q]),
      .bist             (bist),
      .payload_bist_data(payload_bist_data[2*q+:2])
    );
  end

  assign empty = &queue_empty;

endmodule
