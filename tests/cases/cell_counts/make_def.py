from pathlib import Path

ROWS = 20
SITES = 400


def write_case(folder, slvt=10, rvt=80, lvt=10, defect=None):
    """A placed DEF on 20 rows of the ASAP7 site with the given cells by threshold, two taps
    a row, four fill cells and one checkpoint macro."""
    components = []
    for count, suffix in ((lvt, "L"), (rvt, "R"), (slvt, "SL")):
        for index in range(count):
            components.append((f"u_cell_{suffix}_{index}", f"INVx1_ASAP7_75t_{suffix}"))
    for row in range(ROWS):
        components += [(f"TAP_{row}_0", "TAPCELL_ASAP7_75t_L"), (f"TAP_{row}_1", "TAPCELL_ASAP7_75t_L")]
    components += [(f"FILLER_{index}", "FILLERxp5_ASAP7_75t_R") for index in range(2)]
    components += [(f"DECAP_{index}", "DECAPx1_ASAP7_75t_R") for index in range(2)]
    components.append(("u_checkpoint", "fakeram_32x46"))
    if defect == "unknown_master":
        components.append(("u_odd", "NOSUCHCELL_ASAP7_75t_R"))

    announced = len(components) + (1 if defect == "count_mismatch" else 0)
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN isq ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 25000 8000 ) ;"]
    for row in range(ROWS):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 1000 {1000 + 270 * row} {'N' if row % 2 == 0 else 'FS'} "
                     f"DO {SITES} BY 1 STEP 54 0 ;")
    if defect != "no_components":
        lines.append(f"COMPONENTS {announced} ;")
        for position, (name, master) in enumerate(components):
            x, y = 1000 + 54 * (position % SITES), 1000 + 270 * (position // SITES % ROWS)
            lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
        lines.append("END COMPONENTS")
    lines.append("END DESIGN")
    path = Path(folder) / "isq.def"
    path.write_text("\n".join(lines) + "\n")
    return path
