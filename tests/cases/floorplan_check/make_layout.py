#!/usr/bin/env python3
import argparse
import json
import math
from pathlib import Path

DBU = 1000
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
ROWS = 444
SITES = ROWS * 15 // 2
MARGIN_X = 1.62
MARGIN_Y = 1.08

CHECKPOINT = ("fakeram_32x46", 6.08, 11.2)
PAYLOAD = ("fakeregfile_32x46", 6.08, 16.8)
FLOP = ("SDFHx1_ASAP7_75t_R", 1.35)
LARGE = ("AND5x2_ASAP7_75t_R", 1.08)
SMALL = ("INVx1_ASAP7_75t_R", 0.162)
GATE = ("ICGx2_ASAP7_75t_L", 1.026)
CHAINS = 16
CHAIN_LENGTH = 100
LARGE_CELLS = 26000
SMALL_CELLS = 22717
KEEP_OUT = 2.5

PORTS = {
    "west": [("uop_valid", 4, "INPUT"), ("uop_data", 384, "INPUT"), ("uop_ready", 4, "OUTPUT"),
             ("retire_valid", 4, "INPUT"), ("retire_tag", 32, "INPUT"), ("recover_valid", 1, "INPUT"),
             ("recover_ckpt", 5, "INPUT"), ("recover_release_valid", 4, "INPUT"),
             ("recover_release_ckpt", 20, "INPUT")],
    "east": [("issue_valid", 4, "OUTPUT"), ("issue_data", 440, "OUTPUT"), ("load_valid", 2, "INPUT"),
             ("load_tag", 16, "INPUT")],
    "north": [("clk", 1, "INPUT"), ("rst_n", 1, "INPUT"), ("s_axi_aclk", 1, "INPUT"), ("s_axi_aresetn", 1, "INPUT"),
              ("s_axi_awaddr", 12, "INPUT"), ("s_axi_awvalid", 1, "INPUT"), ("s_axi_awready", 1, "OUTPUT"),
              ("s_axi_wdata", 32, "INPUT"), ("s_axi_wstrb", 4, "INPUT"), ("s_axi_wvalid", 1, "INPUT"),
              ("s_axi_wready", 1, "OUTPUT"), ("s_axi_bresp", 2, "OUTPUT"), ("s_axi_bvalid", 1, "OUTPUT"),
              ("s_axi_bready", 1, "INPUT"), ("s_axi_araddr", 12, "INPUT"), ("s_axi_arvalid", 1, "INPUT"),
              ("s_axi_arready", 1, "OUTPUT"), ("s_axi_rdata", 32, "OUTPUT"), ("s_axi_rresp", 2, "OUTPUT"),
              ("s_axi_rvalid", 1, "OUTPUT"), ("s_axi_rready", 1, "INPUT"), ("xbus_out_data", 256, "OUTPUT"),
              ("xbus_out_ctrl", 32, "OUTPUT")],
    "south": [("xbus_in_data", 256, "INPUT"), ("xbus_in_ctrl", 32, "INPUT"), ("scan_en", 1, "INPUT"),
              ("test_mode", 1, "INPUT"), ("scan_in", 16, "INPUT"), ("scan_out", 16, "OUTPUT")],
}
DEFECTS = ("payload_orientation", "chain_end", "pin_edge", "mixed_domain", "keep_out")


def dbu(value):
    return int(round(value * DBU))


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


def outline(rows):
    core = (MARGIN_X, MARGIN_Y, MARGIN_X + SITES * SITE_WIDTH, MARGIN_Y + rows * ROW_HEIGHT)
    return core, (0.0, 0.0, core[2] + MARGIN_X, core[3] + MARGIN_Y)


def macros(defect, core):
    placed = []
    column_height = 4 * CHECKPOINT[2] + 3 * 1.08
    top = core[1] + ((core[3] - core[1]) + column_height) / 2
    for index in range(4):
        y = top - (index + 1) * CHECKPOINT[2] - index * 1.08
        placed.append((f"u_front.u_checkpoints.bank_{index}.u_macro", CHECKPOINT, core[0] + 18.0, y, "FN"))
    outer_x = core[2] - 16.0 - KEEP_OUT - PAYLOAD[1]
    inner_x = outer_x - 8.1 - PAYLOAD[1]
    band = (core[3] - core[1]) / 4
    for queue in range(4):
        y = core[3] - (queue + 0.5) * band - PAYLOAD[2] / 2
        outer_orient = "N" if defect == "payload_orientation" else "FN"
        placed.append((f"u_sched.queue_{queue}.payload_0.u_macro", PAYLOAD, inner_x, y, "N"))
        placed.append((f"u_sched.queue_{queue}.payload_1.u_macro", PAYLOAD, outer_x, y, outer_orient))
    return placed


def cells(defect):
    """Flops in sixteen chains (chain 15 on the AXI4-Lite clock), then the other cells."""
    chains = []
    for index in range(CHAINS):
        if index == 0:
            names = ["u_core_reset.first_stage", "u_core_reset.second_stage", "u_axi_clock.aclk_sampled"]
        elif index == CHAINS - 1:
            names = ["u_axi_reset.first_stage", "u_axi_reset.second_stage"]
        else:
            names = []
        domain = "axi" if index == CHAINS - 1 else "core"
        names += [f"u_{domain}_flops.chain{index}_{position}" for position in range(CHAIN_LENGTH - len(names))]
        chains.append(names)
    if defect == "chain_end":
        chains[0].append(chains[0].pop(0))
    if defect == "mixed_domain":
        chains[14][5], chains[15][5] = chains[15][5], chains[14][5]
    others = [(f"u_logic.large_{index}", LARGE) for index in range(LARGE_CELLS)]
    others += [(f"u_logic.small_{index}", SMALL) for index in range(SMALL_CELLS)]
    others += [("u_axi_clock.u_gate.u_icg", GATE), ("u_core_reset.invert", SMALL), ("u_axi_reset.invert", SMALL)]
    return chains, others


def place_rows(instances, blocked, core):
    """Packs cells into the rows from the south-west, around the blocked boxes."""
    rows = round((core[3] - core[1]) / ROW_HEIGHT)
    placed = []
    row = 0
    x = core[0]
    for name, (master, width) in instances:
        while True:
            if row >= rows:
                raise SystemExit("make_layout.py: the cells do not fit")
            y = core[1] + row * ROW_HEIGHT
            hit = [box for box in blocked if x < box[2] and x + width > box[0] and y < box[3] and y + ROW_HEIGHT > box[1]]
            if hit:
                x = round(max(box[2] for box in hit) + SITE_WIDTH, 3)
            elif x + width > core[2]:
                row += 1
                x = core[0]
            else:
                break
        x = round(round((x - core[0]) / SITE_WIDTH) * SITE_WIDTH + core[0], 3)
        placed.append((name, master, x, core[1] + row * ROW_HEIGHT, "N" if row % 2 == 0 else "FS"))
        x += width
    return placed


def row_pieces(blocked, core):
    """Rows as the flow cuts them, without the sites that a blocked box covers."""
    pieces = []
    for row in range(round((core[3] - core[1]) / ROW_HEIGHT)):
        y = core[1] + row * ROW_HEIGHT
        start = 0
        for box in sorted(box for box in blocked if box[1] < y + ROW_HEIGHT and box[3] > y):
            end = math.floor((box[0] - core[0]) / SITE_WIDTH)
            if end > start:
                pieces.append((row, start, end - start))
            start = max(start, math.ceil((box[2] - core[0]) / SITE_WIDTH))
        if start < SITES:
            pieces.append((row, start, SITES - start))
    return pieces


def pins(defect, die):
    entries = []
    for edge, groups in PORTS.items():
        names = [(bit, direction) for name, width, direction in groups for bit in bits(name, width)]
        length = (die[3] - die[1]) if edge in ("west", "east") else (die[2] - die[0])
        step = length / (len(names) + 1)
        for index, (name, direction) in enumerate(names):
            place = edge
            if defect == "pin_edge" and name == "uop_valid[0]":
                place = "east"
            along = (index + 1) * step
            x, y, layer = {"west": (die[0], along, "M4"), "east": (die[2], along, "M4"),
                           "south": (along, die[1], "M5"), "north": (along, die[3], "M5")}[place]
            entries.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                           f"  + PORT\n    + LAYER {layer} ( -12 -12 ) ( 12 12 )\n"
                           f"    + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    for net in ("VDD", "VSS"):
        direction = "INPUT"
        entries.append(f"- {net} + NET {net} + SPECIAL + DIRECTION {direction} + USE {'POWER' if net == 'VDD' else 'GROUND'}\n"
                       f"  + PORT\n    + LAYER M9 ( -8000 -8000 ) ( 8000 8000 )\n"
                       f"    + FIXED ( {dbu(die[2] / 2)} {dbu(die[3] / 2)} ) N ;")
    return entries


def nets(chains):
    connections = {"clk": [("PIN", "clk"), ("u_axi_clock.u_gate.u_icg", "CLK")],
                   "axi_clk": [("u_axi_clock.u_gate.u_icg", "GCLK")],
                   "scan_en": [("PIN", "scan_en"), ("u_axi_clock.u_gate.u_icg", "SE")],
                   "rst_n": [("PIN", "rst_n"), ("u_core_reset.invert", "A")],
                   "s_axi_aresetn": [("PIN", "s_axi_aresetn"), ("u_axi_reset.invert", "A")],
                   "core_reset_pin": [("u_core_reset.invert", "Y"), ("u_core_reset.first_stage", "D")],
                   "axi_reset_pin": [("u_axi_reset.invert", "Y"), ("u_axi_reset.first_stage", "D")]}
    outputs = {}
    for index, chain in enumerate(chains):
        previous = f"scan_in[{index}]"
        connections[previous] = [("PIN", previous)]
        for flop in chain:
            connections[previous].append((flop, "SI"))
            clock = "axi_clk" if flop.startswith(("u_axi_flops", "u_axi_reset")) else "clk"
            connections[clock].append((flop, "CLK"))
            connections["scan_en"].append((flop, "SE"))
            previous = f"{flop}.q"
            connections[previous] = [(flop, "QN")]
            outputs[flop] = previous
        connections[previous].append(("PIN", f"scan_out[{index}]"))
    connections[outputs["u_core_reset.first_stage"]].append(("u_core_reset.second_stage", "D"))
    connections[outputs["u_axi_reset.first_stage"]].append(("u_axi_reset.second_stage", "D"))
    connections[outputs["u_axi_clock.aclk_sampled"]].append(("u_axi_clock.u_gate.u_icg", "ENA"))
    return connections


def write_case(folder, defect=None, rows=ROWS):
    if defect not in (None,) + DEFECTS:
        raise SystemExit(f"make_layout.py: no defect {defect}")
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    core, die = outline(rows)
    placed_macros = macros(defect, core)
    chains, others = cells(defect)
    keep_out = 0.5 if defect == "keep_out" else KEEP_OUT
    blocked = [(x - keep_out, y - keep_out, x + width + keep_out, y + height + keep_out)
               for _, (_, width, height), x, y, _ in placed_macros]
    flops = [(name, FLOP) for chain in chains for name in chain]
    placed_cells = place_rows(flops + others, blocked, core)
    halos = [(x - KEEP_OUT, y - KEEP_OUT, x + width + KEEP_OUT, y + height + KEEP_OUT)
             for _, (_, width, height), x, y, _ in placed_macros]

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN isq ;",
             f"UNITS DISTANCE MICRONS {DBU} ;",
             f"DIEAREA ( {dbu(die[0])} {dbu(die[1])} ) ( {dbu(die[2])} {dbu(die[3])} ) ;"]
    for index, (row, start, count) in enumerate(row_pieces(halos, core)):
        lines.append(f"ROW ROW_{index} asap7sc7p5t {dbu(core[0] + start * SITE_WIDTH)} "
                     f"{dbu(core[1] + row * ROW_HEIGHT)} {'N' if row % 2 == 0 else 'FS'} "
                     f"DO {count} BY 1 STEP {dbu(SITE_WIDTH)} 0 ;")
    components = [f"- {name} {master} + FIXED ( {dbu(x)} {dbu(y)} ) {orient} ;"
                  for name, (master, _, _), x, y, orient in placed_macros]
    components += [f"- {name} {master} + PLACED ( {dbu(x)} {dbu(y)} ) {orient} ;"
                   for name, master, x, y, orient in placed_cells]
    lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    pin_entries = pins(defect, die)
    lines += [f"PINS {len(pin_entries)} ;"] + pin_entries + ["END PINS"]
    lines += ["SPECIALNETS 2 ;"]
    for net in ("VDD", "VSS"):
        lines.append(f"- {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}\n"
                     f"  + ROUTED M1 18 + SHAPE FOLLOWPIN ( {dbu(core[0])} {dbu(core[1])} ) ( {dbu(core[2])} * )\n"
                     f"    NEW M8 1000 + SHAPE STRIPE ( {dbu(10)} {dbu(core[1])} ) ( * {dbu(core[3])} )\n"
                     f"    NEW M9 4000 + SHAPE STRIPE ( {dbu(core[0])} {dbu(20)} ) ( {dbu(core[2])} * ) ;")
    lines.append("END SPECIALNETS")
    connections = nets(chains)
    lines.append(f"NETS {len(connections)} ;")
    for net, pairs in connections.items():
        lines.append(f"- {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in pairs) + " ;")
    lines += ["END NETS", "END DESIGN"]
    (folder / "isq.def").write_text("\n".join(lines) + "\n")

    netlist = ["module isq ();"]
    netlist += [f"  {master} \\{name} ( );" for name, (master, _, _), _, _, _ in placed_macros]
    netlist += [f"  DFFHQNx1_ASAP7_75t_R \\{name} ( );" for name, _ in flops]
    netlist += [f"  {master} \\{name} ( );" for name, (master, _) in others]
    (folder / "isq.v").write_text("\n".join(netlist + ["endmodule"]) + "\n")

    (folder / "config.mk").write_text(
        f"export CORE_AREA = {core[0]} {core[1]} {core[2]:.4f} {core[3]:.4f}\n"
        f"export DIE_AREA = {die[0]} {die[1]} {die[2]:.4f} {die[3]:.4f}\n"
        "export MIN_ROUTING_LAYER = M2\nexport MAX_ROUTING_LAYER = M7\n")
    listed = [{"scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]",
               "clock": "s_axi_aclk" if index == CHAINS - 1 else "clk", "length": len(chain), "flops": chain}
              for index, chain in enumerate(chains)]
    if defect == "mixed_domain":
        listed[14]["clock"] = listed[15]["clock"] = None
    (folder / "scan_chains.json").write_text(json.dumps({"chains": listed}, indent=1) + "\n")
    return folder


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--defect", choices=DEFECTS)
    parser.add_argument("--rows", type=int, default=ROWS)
    args = parser.parse_args()
    write_case(args.folder, args.defect, args.rows)


if __name__ == "__main__":
    main()
