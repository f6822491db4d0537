// AXI4-Lite slave that serves one register access at a time.
module isq_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_reset,

  // AXI4-LITE PINS
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // REGISTER ACCESS
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  output logic [3:0]  access_strobe,
  input  logic [1:0]  access_response,
  input  logic [31:0] access_read_data
);

  logic        write_address_full;
  logic [11:0] write_address;
  logic        write_data_full;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_address_full;
  logic [11:0] read_address;
  logic        write_response_valid;
  logic [1:0]  write_response;
  logic        read_response_valid;
  logic [1:0]  read_response;
  logic [31:0] read_data;

  logic        write_address_taken;
  logic        write_data_taken;
  logic        read_address_taken;
  logic        response_pending;
  logic        write_start;
  logic        read_start;

  // HANDSHAKES
  assign write_address_taken = s_axi_awvalid & s_axi_awready;
  assign write_data_taken = s_axi_wvalid & s_axi_wready;
  assign read_address_taken = s_axi_arvalid & s_axi_arready;

  // ACCESS ORDER
  // A read waits while any part of a write is held, so a write and a read that meet are served write
  // first and the read returns the written value.
  assign response_pending = write_response_valid | read_response_valid;
  assign write_start = !response_pending & write_address_full & write_data_full;
  assign read_start = !response_pending & read_address_full & !write_address_full & !write_data_full;

  assign access_valid = write_start | read_start;
  assign access_write = write_start;
  assign access_address = write_start ? write_address : read_address;
  assign access_write_data = write_data;
  assign access_strobe = write_strobe;

  // CHANNEL STATE
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
      read_address_full <= 1'b0;
      write_response_valid <= 1'b0;
      read_response_valid <= 1'b0;
    end else begin
      if (write_start)
        write_address_full <= 1'b0;
      else if (write_address_taken)
        write_address_full <= 1'b1;

      if (write_start)
        write_data_full <= 1'b0;
      else if (write_data_taken)
        write_data_full <= 1'b1;

      if (read_start)
        read_address_full <= 1'b0;
      else if (read_address_taken)
        read_address_full <= 1'b1;

      if (write_start)
        write_response_valid <= 1'b1;
      else if (s_axi_bready)
        write_response_valid <= 1'b0;

      if (read_start)
        read_response_valid <= 1'b1;
      else if (s_axi_rready)
        read_response_valid <= 1'b0;
    end
  end

  // HELD REQUESTS
  always_ff @(posedge axi_clk) begin
    if (write_address_taken)
      write_address <= s_axi_awaddr;
    if (write_data_taken) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (read_address_taken)
      read_address <= s_axi_araddr;
  end

  // RESPONSES
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_response <= 2'b00;
      read_response <= 2'b00;
      read_data <= 32'd0;
    end else begin
      if (write_start)
        write_response <= access_response;
      if (read_start) begin
        read_response <= access_response;
        read_data <= access_read_data;
      end
    end
  end

  // OUTPUTS
  // Ready and valid are forced low by the reset itself, so that no transfer is taken or answered in the
  // first cycle of a reset and every channel takes one in the first cycle after it.
  assign s_axi_awready = !write_address_full & !axi_reset;
  assign s_axi_wready = !write_data_full & !axi_reset;
  assign s_axi_arready = !read_address_full & !axi_reset;
  assign s_axi_bvalid = write_response_valid & !axi_reset;
  assign s_axi_bresp = write_response;
  assign s_axi_rvalid = read_response_valid & !axi_reset;
  assign s_axi_rresp = read_response;
  assign s_axi_rdata = read_data;

endmodule
