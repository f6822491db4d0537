import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from isq_stub import write_stub  # noqa: E402

# Every control output comes from a flop that the reset pins clear, and the AXI4-Lite
# outputs answer one transfer at a time on s_axi_aclk.
BODY = """
  logic [3:0] ready_q;
  logic [3:0] issue_q;
  logic       xbus_q;
  logic [15:0] cycle_q;
  logic       bvalid_q;
  logic       rvalid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 4'b0000;
      issue_q <= 4'b0000;
      xbus_q <= 1'b0;
      cycle_q <= 16'd0;
    end else begin
      ready_q <= 4'b1111;
      issue_q <= ISSUE_NEXT;
      xbus_q <= xbus_in_ctrl[0];
      cycle_q <= cycle_q + 16'd1;
    end
  end

  BVALID_FLOP

  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn)
      rvalid_q <= 1'b0;
    else
      rvalid_q <= rvalid_q ? !s_axi_rready : s_axi_arvalid;
  end

  assign uop_ready = ready_q;
  assign issue_valid = issue_q;
  assign issue_data = '0;
  assign s_axi_awready = s_axi_aresetn;
  assign s_axi_wready = s_axi_aresetn;
  assign s_axi_arready = s_axi_aresetn;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rresp = 2'b00;
  assign s_axi_rdata = 32'd0;
  assign xbus_out_data = '0;
  assign xbus_out_ctrl = {31'd0, xbus_q};
  assign scan_out = '0;
"""

BVALID_RESET = """always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn)
      bvalid_q <= 1'b0;
    else
      bvalid_q <= bvalid_q ? !s_axi_bready : s_axi_awvalid & s_axi_wvalid;
  end"""

# unreset_bvalid: the write response flop has no reset. late_issue: issue_valid[2] turns
# unknown for one cycle, 300 cycles after each core reset.
BVALID_NO_RESET = """always_ff @(posedge s_axi_aclk)
    bvalid_q <= bvalid_q ? !s_axi_bready : s_axi_awvalid & s_axi_wvalid;"""


def write_case(folder, defect=None):
    body = BODY.replace("BVALID_FLOP", BVALID_NO_RESET if defect == "unreset_bvalid" else BVALID_RESET)
    late = "cycle_q == 16'd300 ? {1'b0, 1'bx, 2'b00} : uop_valid" if defect == "late_issue" else "uop_valid"
    return write_stub(Path(folder) / "isq_stub.sv", body.replace("ISSUE_NEXT", late))
