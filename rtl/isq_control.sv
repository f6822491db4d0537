// Control unit: AXI4-Lite registers, event counters and memory BIST.
module isq_control
  import isq_pkg::*;
#(
  parameter int ENTRIES = 12
) (
  input  logic                   clk,
  input  logic                   axi_clk,
  input  logic                   reset,
  input  logic                   axi_reset,
  input  logic                   scan_en,

  // AXI4-LITE PINS
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [11:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,

  // CORE EVENTS AND STATE
  input  logic [3:0]             issued,
  input  logic                   stall,
  input  logic                   recovery,
  input  logic                   front_empty,
  input  logic                   sched_empty,

  // CONTROLS
  output logic [3:0][4:0]        queue_limit,
  output logic                   hold_ready,

  // BIST
  output bist_access_t           bist,
  input  logic [7:0][SRAM_W-1:0] payload_bist_data,
  input  logic [3:0][SRAM_W-1:0] checkpoint_bist_data
);

  logic             access_valid;
  logic             access_write;
  logic [11:0]      access_address;
  logic [31:0]      access_write_data;
  logic [3:0]       access_strobe;
  logic [1:0]       access_response;
  logic [31:0]      access_read_data;
  logic             hold;
  logic             start_request;
  logic             clear_request;
  logic             bist_busy;
  logic             bist_done;
  logic             bist_fail;
  logic [11:0]      bist_fail_mask;
  logic [3:0][31:0] issued_count;
  logic [31:0]      stall_count;
  logic [31:0]      recovery_count;

  // AXI4-LITE SLAVE
  isq_axi_slave u_axi_slave (
    .axi_clk          (axi_clk),
    .axi_reset        (axi_reset),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .access_strobe    (access_strobe),
    .access_response  (access_response),
    .access_read_data (access_read_data)
  );

  // REGISTERS
  // Core-domain values are read straight from their flops, since axi_clk is a gated copy of clk.
  isq_registers #(
    .ENTRIES(ENTRIES)
  ) u_registers (
    .axi_clk          (axi_clk),
    .axi_reset        (axi_reset),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .access_strobe    (access_strobe),
    .access_response  (access_response),
    .access_read_data (access_read_data),
    .core_reset       (reset),
    .core_idle        (front_empty & sched_empty),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_fail_mask   (bist_fail_mask),
    .issued_count     (issued_count),
    .stall_count      (stall_count),
    .recovery_count   (recovery_count),
    .queue_limit      (queue_limit),
    .hold             (hold),
    .start_request    (start_request),
    .clear_request    (clear_request)
  );

  // COUNTERS
  isq_counters u_counters (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .issued        (issued),
    .stall         (stall),
    .recovery      (recovery),
    .clear_request (clear_request),
    .issued_count  (issued_count),
    .stall_count   (stall_count),
    .recovery_count(recovery_count)
  );

  // MEMORY BIST
  isq_bist u_bist (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .start_request       (start_request),
    .payload_bist_data   (payload_bist_data),
    .checkpoint_bist_data(checkpoint_bist_data),
    .bist                (bist),
    .busy                (bist_busy),
    .done                (bist_done),
    .fail                (bist_fail),
    .fail_mask           (bist_fail_mask)
  );

  // A write that starts BIST may clear HOLD in the same edge, one cycle before busy rises. The start
  // request covers that cycle, so uop_ready never rises between them.
  assign hold_ready = hold | start_request | bist_busy;

endmodule
