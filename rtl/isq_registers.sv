// Register file of the AXI4-Lite slave: decode, responses, AXI-domain registers and read data.
module isq_registers #(
  parameter int ENTRIES = 12
) (
  input  logic                  axi_clk,
  input  logic                  axi_reset,

  // REGISTER ACCESS
  input  logic                  access_valid,
  input  logic                  access_write,
  input  logic [11:0]           access_address,
  input  logic [31:0]           access_write_data,
  input  logic [3:0]            access_strobe,
  output logic [1:0]            access_response,
  output logic [31:0]           access_read_data,

  // CORE STATE
  input  logic                  core_reset,
  input  logic                  core_idle,
  input  logic                  bist_busy,
  input  logic                  bist_done,
  input  logic                  bist_fail,
  input  logic [11:0]           bist_fail_mask,
  input  logic [3:0][31:0]      issued_count,
  input  logic [31:0]           stall_count,
  input  logic [31:0]           recovery_count,

  // CONTROLS
  output logic [3:0][4:0]       queue_limit,
  output logic                  hold,
  output logic                  start_request,
  output logic                  clear_request
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam logic [7:0] ENTRIES_VALUE = 8'(ENTRIES);
  localparam logic [4:0] LIMIT_RESET = 5'(ENTRIES);

  logic [9:0]  word;
  logic [1:0]  index;
  logic        select_id;
  logic        select_status;
  logic        select_limit;
  logic        select_bist_control;
  logic        select_bist_status;
  logic        select_counter_clear;
  logic        select_issued;
  logic        select_stalls;
  logic        select_recoveries;
  logic        mapped;
  logic        core_register;
  logic        read_only;
  logic        aligned;
  logic [31:0] new_limit;
  logic        limit_legal;
  logic        start_written;
  logic        start_allowed;
  logic        write_accepted;
  logic        low_byte_written;
  logic [31:0] limit_value;
  logic [31:0] status_value;
  logic [31:0] bist_control_value;
  logic [31:0] bist_status_value;
  logic [31:0] register_value;

  // DECODE
  assign word = access_address[11:2];
  assign aligned = access_address[1:0] == 2'd0;
  assign index = word[1:0];
  assign select_id = word == 10'd0;
  assign select_status = word == 10'd1;
  assign select_limit = word[9:2] == 8'd1;
  assign select_bist_control = word == 10'd8;
  assign select_bist_status = word == 10'd9;
  assign select_counter_clear = word == 10'd12;
  assign select_issued = word[9:2] == 8'd4;
  assign select_stalls = word == 10'd20;
  assign select_recoveries = word == 10'd21;

  assign mapped = aligned & (select_id | select_status | select_limit | select_bist_control
                          | select_bist_status | select_counter_clear | select_issued | select_stalls
                          | select_recoveries);
  assign core_register = select_bist_status | select_counter_clear | select_issued | select_stalls
                       | select_recoveries;
  assign read_only = select_id | select_status | select_bist_status | select_issued | select_stalls
                   | select_recoveries;

  // WRITE CHECKS
  assign limit_value = {27'd0, queue_limit[index]};
  assign low_byte_written = access_strobe[0];

  // The whole register is checked, so a value with bits set above the field is refused as well.
  for (genvar b = 0; b < 4; b++) begin : g_new_limit
    assign new_limit[8*b+7:8*b] = access_strobe[b] ? access_write_data[8*b+7:8*b] : limit_value[8*b+7:8*b];
  end

  assign limit_legal = (new_limit != 32'd0) & (new_limit <= 32'(ENTRIES));
  assign start_written = low_byte_written & access_write_data[1];
  assign start_allowed = hold & core_idle & !core_reset & !bist_busy;

  // RESPONSE
  always_comb begin
    if (!mapped)
      access_response = DECERR;
    else if (core_register & core_reset)
      access_response = SLVERR;
    else if (access_write & read_only)
      access_response = SLVERR;
    else if (!access_write & select_counter_clear)
      access_response = SLVERR;
    else if (access_write & select_limit & !limit_legal)
      access_response = SLVERR;
    else if (access_write & select_bist_control & start_written & !start_allowed)
      access_response = SLVERR;
    else
      access_response = OKAY;
  end

  assign write_accepted = access_valid & access_write & (access_response == OKAY);

  // AXI-DOMAIN REGISTERS
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      queue_limit <= {4{LIMIT_RESET}};
      hold <= 1'b0;
      start_request <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (write_accepted & select_limit & (index == 2'(q)))
          queue_limit[q] <= new_limit[4:0];
      end

      if (write_accepted & select_bist_control & low_byte_written)
        hold <= access_write_data[0];

      // Each request is high for one AXI cycle, which is two core cycles, so the core side acts on its
      // rising edge.
      start_request <= write_accepted & select_bist_control & start_written;
      clear_request <= write_accepted & select_counter_clear & low_byte_written & access_write_data[0];
    end
  end

  // READ DATA
  assign status_value = {29'd0, bist_busy & !core_reset, core_idle & !core_reset, core_reset};
  assign bist_control_value = {31'd0, hold};
  assign bist_status_value = {16'd0, bist_fail_mask, 1'b0, bist_fail, bist_done, bist_busy};

  assign register_value = ({32{select_id}} & {24'h495351, ENTRIES_VALUE})
                        | ({32{select_status}} & status_value)
                        | ({32{select_limit}} & limit_value)
                        | ({32{select_bist_control}} & bist_control_value)
                        | ({32{select_bist_status}} & bist_status_value)
                        | ({32{select_issued}} & issued_count[index])
                        | ({32{select_stalls}} & stall_count)
                        | ({32{select_recoveries}} & recovery_count);

  assign access_read_data = (access_response == OKAY) ? register_value : 32'd0;

endmodule
