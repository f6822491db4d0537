#!/usr/bin/env python3
import argparse
from pathlib import Path

TOP = "isq"
WIDTH = 30.0
HEIGHT = 20.0
CLOCK_TO_OUTPUT = {"slow": 450.0, "fast": 230.0}

# A few ports of each edge, one bit wide, with the pin centre on that edge
PORTS = [
    ("clk", "input", "north", 15.0),
    ("rst_n", "input", "north", 16.0),
    ("s_axi_awvalid", "input", "north", 20.0),
    ("xbus_out_data[0]", "output", "north", 10.0),
    ("xbus_in_data[0]", "input", "south", 10.0),
    ("scan_en", "input", "south", 20.0),
    ("uop_valid[0]", "input", "west", 8.0),
    ("issue_valid[0]", "output", "east", 8.0),
]
DEFECTS = ("missing_view", "lef_no_obs", "lef_pin_edge", "lef_supply_use", "lib_missing_pin", "lib_fast_slow",
           "spef_missing_port", "sdc_source", "sdc_missing_object", "sdc_slow_library", "gds_top")


def base(name):
    return name.split("[")[0]


def netlist():
    buses = {base(name): direction for name, direction, _, _ in PORTS if "[" in name}
    plain = [(name, direction) for name, direction, _, _ in PORTS if "[" not in name]
    lines = [f"module {TOP} ({', '.join(dict.fromkeys(base(name) for name, _, _, _ in PORTS))});"]
    lines += [f"  {direction} {name};" for name, direction in plain]
    lines += [f"  {direction} [0:0] {name};" for name, direction in buses.items()]
    lines += [
        "  wire issue_flop_n;",
        "  wire xbus_flop_n;",
        "  DFFHQNx1_ASAP7_75t_R issue_flop (.CLK(clk), .D(uop_valid[0]), .QN(issue_flop_n));",
        "  INVx1_ASAP7_75t_R issue_driver (.A(issue_flop_n), .Y(issue_valid[0]));",
        "  DFFHQNx1_ASAP7_75t_R xbus_flop (.CLK(clk), .D(xbus_in_data[0]), .QN(xbus_flop_n));",
        "  INVx1_ASAP7_75t_R xbus_driver (.A(xbus_flop_n), .Y(xbus_out_data[0]));",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def pin_box(edge, offset):
    return {"north": (offset - 0.1, HEIGHT - 0.1, offset + 0.1, HEIGHT),
            "south": (offset - 0.1, 0.0, offset + 0.1, 0.1),
            "west": (0.0, offset - 0.1, 0.1, offset + 0.1),
            "east": (WIDTH - 0.1, offset - 0.1, WIDTH, offset + 0.1)}[edge]


def lef(defect):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "", f"MACRO {TOP}", "  CLASS BLOCK ;",
             f"  SIZE {WIDTH} BY {HEIGHT} ;"]
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if defect == "lef_supply_use" and supply == "VSS":
            use = "POWER"
        lines += [f"  PIN {supply}", f"    USE {use} ;", "    DIRECTION INOUT ;", "    PORT", "      LAYER M9 ;",
                  f"        RECT 0 {2 if supply == 'VDD' else 6} {WIDTH} {3 if supply == 'VDD' else 7} ;",
                  "    END", f"  END {supply}"]
    for name, direction, edge, offset in PORTS:
        if defect == "lef_pin_edge" and name == "uop_valid[0]":
            edge = "east"
        box = " ".join(f"{value:g}" for value in pin_box(edge, offset))
        lines += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {'M4' if edge in ('east', 'west') else 'M5'} ;", f"        RECT {box} ;",
                  "    END", f"  END {name}"]
    if defect != "lef_no_obs":
        lines += ["  OBS"]
        for layer in range(1, 10):
            lines += [f"    LAYER M{layer} ;", f"      RECT 0 0 {WIDTH} {HEIGHT} ;"]
        lines += ["  END"]
    lines += [f"END {TOP}", "", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def liberty(corner, defect):
    delay = CLOCK_TO_OUTPUT["slow" if defect == "lib_fast_slow" else corner]
    lines = [f"library ({TOP}_{corner}) {{", '  time_unit : "1ps";', "  capacitive_load_unit (1,fF);",
             f'  cell ("{TOP}") {{', '    pin("clk") {', "      direction : input;", "      clock : true;", "    }"]
    for name, direction, _, _ in PORTS:
        if name == "clk" or (defect == "lib_missing_pin" and corner == "slow" and name == "issue_valid[0]"):
            continue
        lines += [f'    pin("{name}") {{', f"      direction : {direction};"]
        if direction == "output":
            lines += ["      timing() {", '        related_pin : "clk";', "        timing_type : rising_edge;",
                      f'        cell_rise(scalar) {{\n          values("{delay:g}");\n        }}', "      }"]
        elif name in ("uop_valid[0]", "xbus_in_data[0]"):
            for kind in ("setup_rising", "hold_rising"):
                lines += ["      timing() {", '        related_pin : "clk";', f"        timing_type : {kind};",
                          '        rise_constraint(scalar) {\n          values("10");\n        }', "      }"]
        lines += ["    }"]
    lines += ["  }", "}"]
    return "\n".join(lines) + "\n"


def spef(corner, defect):
    lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{TOP}"', "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "",
             "*PORTS"]
    for name, direction, _, _ in PORTS:
        if not (defect == "spef_missing_port" and corner == "fast" and name == "scan_en"):
            lines.append(f"{name} {'I' if direction == 'input' else 'O'}")
    lines += ["", "*D_NET issue_flop_n 0.001", "*CONN", "*I issue_flop:QN O", "*I issue_driver:A I", "*CAP",
              "1 issue_flop:QN 0.001", "*END", ""]
    return "\n".join(lines) + "\n"


def sdc(mode, defect):
    period = 1111 if mode == "func" else 10000
    reference = "-reference_pin [get_pins {issue_flop/CLK}]"
    lines = [f"create_clock -name clk -period {period} [get_ports {{clk}}]",
             "set_clock_uncertainty -setup 35 [get_clocks {clk}]",
             "set_propagated_clock [get_clocks {clk}]",
             f"set_input_delay 500 -clock [get_clocks {{clk}}] -max {reference} [get_ports {{uop_valid[0]}}]",
             f"set_output_delay 555 -clock [get_clocks {{clk}}] -max {reference} [get_ports {{issue_valid[0]}}]",
             f"set_case_analysis {0 if mode == 'func' else 1} [get_ports {{scan_en}}]",
             "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} [get_ports {uop_valid[0]}]",
             "set_load -pin_load 5 [get_ports {issue_valid[0]}]"]
    if mode == "shift" and defect == "sdc_source":
        lines[3:5] = ["source /opt/signoff/sdc.tcl", "set core [at_mean_arrival clk]",
                      "set_input_delay {*}$core -max 500 [get_ports {uop_valid[0]}]"]
    if mode == "func" and defect == "sdc_missing_object":
        lines[3] = lines[3].replace("issue_flop/CLK", "retired_flop/CLK")
    if mode == "func" and defect == "sdc_slow_library":
        lines[6] = lines[6].replace("-lib_cell", "-library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell")
    return "\n".join(lines) + "\n"


def gds(path, defect):
    import klayout.db

    layout = klayout.db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("block" if defect == "gds_top" else TOP)
    cell.shapes(layout.layer(235, 5)).insert(klayout.db.DBox(0, 0, WIDTH, HEIGHT))
    labels = layout.layer(40, 2)
    for name, _, edge, offset in PORTS:
        box = pin_box(edge, offset)
        cell.shapes(labels).insert(klayout.db.DText(name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    layout.write(str(path))


def write_case(folder, defect=None):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / f"{TOP}.v").write_text(netlist())
    (folder / f"{TOP}.lef").write_text(lef(defect))
    (folder / f"{TOP}.odb").write_bytes(b"routed database stand-in\n")
    (folder / f"{TOP}.def").write_text(f"VERSION 5.8 ;\nDESIGN {TOP} ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                                       f"DIEAREA ( 0 0 ) ( {int(WIDTH * 1000)} {int(HEIGHT * 1000)} ) ;\n"
                                       "END DESIGN\n")
    gds(folder / f"{TOP}.gds", defect)
    for corner in ("slow", "fast"):
        (folder / f"{TOP}_{corner}.lib").write_text(liberty(corner, defect))
        (folder / f"{TOP}_{corner}.spef").write_text(spef(corner, defect))
    for mode in ("func", "shift"):
        if not (defect == "missing_view" and mode == "shift"):
            (folder / f"{TOP}_{mode}.sdc").write_text(sdc(mode, defect))
    return folder


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--defect", choices=DEFECTS)
    args = parser.parse_args()
    write_case(args.folder, args.defect)


if __name__ == "__main__":
    main()
