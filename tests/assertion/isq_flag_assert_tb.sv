`timescale 1ns / 1ps

module isq_flag_assert_tb;

  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic [3:0] uop_valid = '0;
  logic [383:0] uop_data = '0;
  logic [3:0] uop_ready;
  logic [3:0] issue_valid;
  logic [439:0] issue_data;
  logic s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  logic [1:0] s_axi_bresp, s_axi_rresp;
  logic [31:0] s_axi_rdata;
  logic [255:0] xbus_out_data;
  logic [31:0] xbus_out_ctrl;
  logic [15:0] scan_out;

  isq dut (
    .clk, .rst_n, .s_axi_aclk, .s_axi_aresetn,
    .uop_valid, .uop_data, .uop_ready,
    .retire_valid(4'b0), .retire_tag(32'b0), .recover_valid(1'b0), .recover_ckpt(5'b0),
    .recover_release_valid(4'b0), .recover_release_ckpt(20'b0),
    .issue_valid, .issue_data, .load_valid(2'b0), .load_tag(16'b0),
    .s_axi_awaddr(12'b0), .s_axi_awvalid(1'b0), .s_axi_awready, .s_axi_wdata(32'b0), .s_axi_wstrb(4'b0),
    .s_axi_wvalid(1'b0), .s_axi_wready, .s_axi_bresp, .s_axi_bvalid, .s_axi_bready(1'b0),
    .s_axi_araddr(12'b0), .s_axi_arvalid(1'b0), .s_axi_arready, .s_axi_rdata, .s_axi_rresp, .s_axi_rvalid,
    .s_axi_rready(1'b0), .xbus_in_data(256'b0), .xbus_in_ctrl(32'b0), .xbus_out_data, .xbus_out_ctrl,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'b0), .scan_out
  );

  initial forever #0.5555 clk = ~clk;
  always @(posedge clk) s_axi_aclk <= ~s_axi_aclk;

  // uop fields: flag_wr 7:5, flag_rd 20:18, fast 22, imm 74:43
  function automatic logic [95:0] uop(input bit fast, input logic [2:0] flag_wr, input logic [2:0] flag_rd,
                                      input logic [31:0] imm);
    return {21'b0, imm, 20'b0, fast, 1'b0, flag_rd, 5'b0, 5'b0, flag_wr, 5'b0};
  endfunction

  int cycle = 0;
  int producer_cycle = -1;
  int consumer_cycle = -1;
  bit forbidden = 1;

  always @(negedge clk) begin
    cycle++;
    for (int q = 0; q < 4; q++)
      if (issue_valid[q] === 1'b1) begin
        if (issue_data[110 * q + 78 +: 32] == 1) producer_cycle = cycle;
        if (issue_data[110 * q + 78 +: 32] == 2) consumer_cycle = cycle;
      end
  end

  initial begin
    if ($value$plusargs("forbidden=%d", forbidden)) ;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    while (uop_ready !== 4'b1111) @(negedge clk);
    repeat (4) @(negedge clk);

    // a CF writer with fast clear, then a CF reader in the next group
    $display("MARK forbidden uop driven: %0d", forbidden);
    uop_valid = 4'b0001;
    uop_data = {288'b0, uop(!forbidden, 3'b001, 3'b000, 1)};
    @(negedge clk);
    uop_valid = 4'b0010;
    uop_data = {192'b0, uop(1, 3'b000, 3'b001, 2), 96'b0};
    @(negedge clk);
    uop_valid = 4'b0000;
    repeat (20) @(negedge clk);

    // the flag writer is treated as fast, so its reader leaves one cycle later
    if (producer_cycle < 0 || consumer_cycle != producer_cycle + 1)
      $display("RESULT fail: writer left in cycle %0d, reader in %0d", producer_cycle, consumer_cycle);
    else
      $display("RESULT ok: writer left in cycle %0d, reader in %0d", producer_cycle, consumer_cycle);
    $finish;
  end

endmodule
