// Integer scheduler with flag renaming: four-wide rename, four wakeup queues and four issue ports.
module isq
  import isq_pkg::*;
#(
  parameter int ENTRIES = 8
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axi_aclk,
  input  logic         s_axi_aresetn,

  // UOP INPUT
  input  logic [3:0]   uop_valid,
  input  logic [383:0] uop_data,
  output logic [3:0]   uop_ready,

  // RETIRE AND RECOVERY
  input  logic [3:0]   retire_valid,
  input  logic [31:0]  retire_tag,
  input  logic         recover_valid,
  input  logic [4:0]   recover_ckpt,
  input  logic [3:0]   recover_release_valid,
  input  logic [19:0]  recover_release_ckpt,

  // ISSUE
  output logic [3:0]   issue_valid,
  output logic [439:0] issue_data,

  // LOAD RETURN
  input  logic [1:0]   load_valid,
  input  logic [15:0]  load_tag,

  // AXI4-LITE
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // CROSSING BUS
  input  logic [255:0] xbus_in_data,
  input  logic [31:0]  xbus_in_ctrl,
  output logic [255:0] xbus_out_data,
  output logic [31:0]  xbus_out_ctrl,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic                                reset;
  logic                                axi_clk;
  logic                                axi_reset;

  logic [SLOTS-1:0]                    disp_valid;
  renamed_uop_t [SLOTS-1:0]            disp_uop;
  logic                                squash_valid;
  logic [CKPT_W-1:0]                   squash_ckpt;
  logic [CKPT_W-1:0]                   ckpt_head;
  logic [CKPTS-1:0]                    ckpt_live;
  logic [SLOTS-1:0][4:0]               occupancy;
  logic [SLOTS-1:0]                    wake_valid;
  logic [SLOTS-1:0][TAG_W-1:0]         wake_tag;
  logic [LOAD_PORTS-1:0]               load_wake_valid;
  logic [LOAD_PORTS-1:0][TAG_W-1:0]    load_wake_tag;

  logic [SLOTS-1:0][4:0]               queue_limit;
  logic                                hold_ready;
  logic                                front_empty;
  logic                                sched_empty;
  logic                                stall;
  logic                                recovery;
  bist_access_t                        bist;
  logic [3:0][SRAM_W-1:0]              checkpoint_bist_data;
  logic [7:0][SRAM_W-1:0]              payload_bist_data;

  // RESETS AND AXI CLOCK
  isq_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_pin(rst_n),
    .test_mode  (test_mode),
    .reset      (reset)
  );

  isq_axi_clock u_axi_clock (
    .clk       (clk),
    .s_axi_aclk(s_axi_aclk),
    .scan_en   (scan_en),
    .axi_clk   (axi_clk)
  );

  isq_reset_sync u_axi_reset (
    .clk        (axi_clk),
    .reset_n_pin(s_axi_aresetn),
    .test_mode  (test_mode),
    .reset      (axi_reset)
  );

  // RENAME AND CHECKPOINTS
  isq_front #(
    .ENTRIES(ENTRIES)
  ) u_front (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .uop_valid            (uop_valid),
    .uop_data             (uop_data),
    .uop_ready            (uop_ready),
    .retire_valid         (retire_valid),
    .retire_tag           (retire_tag),
    .recover_valid        (recover_valid),
    .recover_ckpt         (recover_ckpt),
    .recover_release_valid(recover_release_valid),
    .recover_release_ckpt (recover_release_ckpt),
    .wake_valid           (wake_valid),
    .wake_tag             (wake_tag),
    .load_wake_valid      (load_wake_valid),
    .load_wake_tag        (load_wake_tag),
    .occupancy            (occupancy),
    .disp_valid           (disp_valid),
    .disp_uop             (disp_uop),
    .squash_valid         (squash_valid),
    .squash_ckpt          (squash_ckpt),
    .ckpt_head            (ckpt_head),
    .ckpt_live            (ckpt_live),
    .queue_limit          (queue_limit),
    .hold_ready           (hold_ready),
    .empty                (front_empty),
    .stall                (stall),
    .recovery             (recovery),
    .bist                 (bist),
    .checkpoint_bist_data (checkpoint_bist_data)
  );

  // QUEUES, SELECT AND ISSUE
  isq_sched #(
    .ENTRIES(ENTRIES)
  ) u_sched (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .disp_valid       (disp_valid),
    .disp_uop         (disp_uop),
    .queue_limit      (queue_limit),
    .load_valid       (load_valid),
    .load_tag         (load_tag),
    .squash_valid     (squash_valid),
    .squash_ckpt      (squash_ckpt),
    .ckpt_head        (ckpt_head),
    .ckpt_live        (ckpt_live),
    .issue_valid      (issue_valid),
    .issue_data       (issue_data),
    .occupancy        (occupancy),
    .wake_valid       (wake_valid),
    .wake_tag         (wake_tag),
    .load_wake_valid  (load_wake_valid),
    .load_wake_tag    (load_wake_tag),
    .empty            (sched_empty),
    .bist             (bist),
    .payload_bist_data(payload_bist_data)
  );

  // REGISTERS, COUNTERS AND BIST
  isq_control #(
    .ENTRIES(ENTRIES)
  ) u_control (
    .clk                 (clk),
    .axi_clk             (axi_clk),
    .reset               (reset),
    .axi_reset           (axi_reset),
    .scan_en             (scan_en),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .issued              (issue_valid),
    .stall               (stall),
    .recovery            (recovery),
    .front_empty         (front_empty),
    .sched_empty         (sched_empty),
    .queue_limit         (queue_limit),
    .hold_ready          (hold_ready),
    .bist                (bist),
    .payload_bist_data   (payload_bist_data),
    .checkpoint_bist_data(checkpoint_bist_data)
  );

  // CROSSING BUS
  isq_xbus u_xbus (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .xbus_in_data (xbus_in_data),
    .xbus_in_ctrl (xbus_in_ctrl),
    .xbus_out_data(xbus_out_data),
    .xbus_out_ctrl(xbus_out_ctrl)
  );

  // SCAN
  // The chains are stitched into the netlist, which connects scan_in and drives scan_out.
  assign scan_out = '0;

endmodule
