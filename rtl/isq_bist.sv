// March C- memory BIST over all twelve SRAM macros at once.
module isq_bist
  import isq_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   start_request,
  input  logic [7:0][SRAM_W-1:0] payload_bist_data,
  input  logic [3:0][SRAM_W-1:0] checkpoint_bist_data,
  output bist_access_t           bist,
  output logic                   busy,
  output logic                   done,
  output logic                   fail,
  output logic [11:0]            fail_mask
);

  logic                   start_previous;
  logic                   start;
  logic                   engine_clk;
  logic                   running;
  logic [2:0]             element;
  logic [SRAM_ADDR_W-1:0] count;
  logic                   second;
  logic                   two_operations;
  logic                   descending;
  logic                   operation_write;
  logic                   read_value;
  logic                   operation_value;
  logic                   last_count;
  logic                   check_valid;
  logic                   check_value;
  logic [11:0][SRAM_W-1:0] read_data;
  logic [11:0]            mismatch;

  // START EDGE
  always_ff @(posedge clk) begin
    if (reset)
      start_previous <= 1'b0;
    else
      start_previous <= start_request;
  end

  assign start = start_request & !start_previous;

  // CLOCK GATE
  isq_clock_gate u_gate (
    .clk        (clk),
    .enable     (busy | start | reset),
    .test_enable(scan_en),
    .gated_clk  (engine_clk)
  );

  // MARCH ELEMENTS
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: down r0
  assign two_operations = (element != 3'd0) & (element != 3'd5);
  assign descending = element >= 3'd3;
  assign operation_write = (element == 3'd0) | second;
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign operation_value = read_value ^ second;
  assign last_count = count == 5'd31;

  // SEQUENCE
  always_ff @(posedge engine_clk) begin
    if (reset) begin
      running <= 1'b0;
      element <= 3'd0;
      count <= 5'd0;
      second <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      count <= 5'd0;
      second <= 1'b0;
    end else if (running) begin
      if (two_operations & !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        count <= count + 5'd1;
        if (last_count)
          element <= element + 3'd1;
        if (last_count & (element == 3'd5))
          running <= 1'b0;
      end
    end
  end

  // ACCESS REGISTER
  always_ff @(posedge engine_clk) begin
    if (reset) begin
      bist <= '0;
    end else begin
      bist.enable <= running;
      bist.write <= running & operation_write;
      bist.read <= running & !operation_write;
      bist.address <= count ^ {SRAM_ADDR_W{descending}};
      bist.data <= {SRAM_W{operation_value}};
    end
  end

  // COMPARE
  // Read data leaves the macros one cycle after the access register, so the expected value follows the
  // access by one cycle.
  assign read_data = {checkpoint_bist_data, payload_bist_data};

  for (genvar m = 0; m < 12; m++) begin : g_compare
    assign mismatch[m] = |(read_data[m] ^ {SRAM_W{check_value}});
  end

  always_ff @(posedge engine_clk) begin
    if (reset) begin
      check_valid <= 1'b0;
      check_value <= 1'b0;
    end else begin
      check_valid <= bist.read;
      check_value <= bist.data[0];
    end
  end

  // STATUS
  always_ff @(posedge engine_clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail_mask <= 12'd0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail_mask <= 12'd0;
    end else begin
      if (check_valid)
        fail_mask <= fail_mask | mismatch;
      if (busy & !running & !bist.enable & !check_valid) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  assign fail = |fail_mask;

endmodule
