import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from isq_stub import write_stub  # noqa: E402

CHAINS = 16
FLOPS = ["SDFHx1_ASAP7_75t_R", "SDFHx2_ASAP7_75t_L", "SDFHx1_ASAP7_75t_SL"]


def chain_length(index):
    return 3 + index % 4


def write_case(folder, defect=None):
    """A netlist of 16 short scan chains with the ports of isq, and its chain list."""
    folder = Path(folder)
    lines = ["  wire [15:0] chain_end;", "  assign scan_out = chain_end;"]
    chains = []
    for index in range(CHAINS):
        previous = f"scan_in[{index}]"
        names = []
        for stage in range(chain_length(index)):
            name = f"u_chain{index}.stage{stage}"
            # broken_link: the second stage of chain 5 shifts from the neighbouring chain's input.
            source = "scan_in[6]" if defect == "broken_link" and index == 5 and stage == 1 else previous
            output = f"chain{index}_q{stage}"
            lines.append(f"  wire {output};")
            lines.append(f"  {FLOPS[stage % len(FLOPS)]} \\{name}  (.CLK(clk), .D(1'b0), .SE(scan_en), "
                         f".SI({source}), .QN({output}));")
            names.append(name)
            previous = output
        lines.append(f"  BUFx2_ASAP7_75t_R scan_out_buffer_{index} (.A({previous}), .Y(chain_end[{index}]));")
        chains.append({"scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]", "clock": "clk",
                       "length": len(names), "flops": names})

    if defect == "long_entry":
        chains[3]["length"] += 1
        chains[3]["flops"].append("u_chain3.missing")
    if defect == "missing_chain":
        chains.pop(9)
    listing = {"generated_by": "tests/cases/scan_shift/make_netlist.py", "scan_enable": "scan_en",
               "inverting_stages": defect != "true_outputs", "chains": chains}

    write_stub(folder / "isq.v", "\n".join(lines))
    (folder / "scan_chains.json").write_text(json.dumps(listing, indent=1) + "\n")
    return folder
