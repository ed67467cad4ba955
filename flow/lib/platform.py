#!/usr/bin/env python3
# Technology set-up from the installed ASAP7 kit. Every 7.5-track LVT, RVT and
# SLVT cell is approved except the flops other than DFFHQNx1 (they have no scan
# twin, or clock on the falling edge, or carry an asynchronous set and reset),
# the falling-edge scan flops SDFL*, and the latches DHL* and DLL* (the ICG cells
# stay). Fill, tap and decap cells go on a list of their own. SRAM-Vt cells are
# never read. Signals route on M2 to M7, and M8 and M9 carry only the power grid.

import argparse
import gzip
import os
import re
import sys

VTS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
GROUPS = {"AO": "211120.lib.gz", "OA": "211120.lib.gz", "SIMPLE": "211120.lib.gz", "INVBUF": "220122.lib.gz", "SEQ": "220123.lib"}
MACROS = ["fakeram_256x64", "fakeram_256x128", "fakeram7_64x256"]

REMOVED = [
    (r"DFFHQNx[23]|DFFHQx4|DFFLQNx\d|DFFLQx4|DFFASRHQNx1", "flop without a scan twin"),
    (r"SDFLx\d", "falling-edge scan flop"),
    (r"DHLx\d|DLLx\d", "latch"),
]
PHYSICAL = r"TAPCELL.*|FILLER.*|DECAP.*"
CLOCK = r"BUFx\d+f?|INVx\d+|CKINVDCx[\dp]+"


def kit_file(directory, pattern):
    names = [name for name in sorted(os.listdir(directory)) if re.fullmatch(pattern, name)]
    if len(names) != 1:
        sys.exit(f"platform: expected one kit file for {pattern}, found {names}")
    return os.path.join(directory, names[0])


def liberty_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read(), re.M)


def lef_macros(path):
    with open(path) as handle:
        return re.findall(r"^MACRO\s+(\w+)", handle.read(), re.M)


def base_name(cell):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", cell)


def tcl_list(items):
    return " \\\n    ".join(items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = os.path.abspath(args.kit)
    lib_dir = os.path.join(kit, "lib", "NLDM")
    lef_dir = os.path.join(kit, "lef")
    if not os.path.isdir(lib_dir):
        sys.exit(f"platform: no kit at {kit}")

    # liberty by corner
    libs = {corner: [] for corner in CORNERS}
    for corner, tag in CORNERS.items():
        for vt in VTS.values():
            for group, release in GROUPS.items():
                libs[corner].append(kit_file(lib_dir, re.escape(f"asap7sc7p5t_{group}_{vt}_{tag}_nldm_{release}")))
    macro_libs = [kit_file(lib_dir, rf"{name}\.lib") for name in MACROS]

    tech_lef = kit_file(lef_dir, r"asap7_tech_1x_\d+\.lef")
    cell_lefs = [kit_file(lef_dir, rf"asap7sc7p5t_28_{vt}_1x_\d+a?\.lef") for vt in VTS]
    macro_lefs = [kit_file(lef_dir, rf"{name}\.lef") for name in MACROS]

    # cells by class
    cells = []
    for path in libs["slow"]:
        cells += liberty_cells(path)
    physical = []
    for path in cell_lefs:
        physical += [name for name in lef_macros(path) if re.fullmatch(PHYSICAL, base_name(name))]
    if len(cells) != len(set(cells)):
        sys.exit("platform: a cell appears in two slow-corner libraries")

    approved = []
    removed = []
    for cell in sorted(cells):
        reason = next((why for pattern, why in REMOVED if re.fullmatch(pattern, base_name(cell))), None)
        if reason:
            removed.append((cell, reason))
        else:
            approved.append(cell)
    clock = [cell for cell in approved if re.fullmatch(CLOCK, base_name(cell))]

    for corner in ("typical", "fast"):
        other = set()
        for path in libs[corner]:
            other.update(liberty_cells(path))
        if other != set(cells):
            sys.exit(f"platform: the {corner} libraries hold other cells than the slow ones")

    # cells the later stages rely on
    for needed in ("DFFHQNx1", "SDFHx1", "ICGx1", "TIELOx1", "TIEHIx1", "BUFx2"):
        for vt in VTS:
            if f"{needed}_ASAP7_75t_{vt}" not in approved:
                sys.exit(f"platform: {needed}_ASAP7_75t_{vt} is missing from the approved cells")
    if len(removed) != 3 * 18:
        sys.exit(f"platform: expected 54 removed cells, found {len(removed)}")

    out = args.out
    os.makedirs(out, exist_ok=True)

    with open(os.path.join(out, "cells.txt"), "w") as handle:
        handle.write("\n".join(approved) + "\n")
    with open(os.path.join(out, "clock_cells.txt"), "w") as handle:
        handle.write("\n".join(clock) + "\n")
    with open(os.path.join(out, "physical_cells.txt"), "w") as handle:
        handle.write("\n".join(sorted(physical)) + "\n")
    with open(os.path.join(out, "dont_use.txt"), "w") as handle:
        handle.write("".join(f"{cell} {reason}\n" for cell, reason in removed))

    with open(os.path.join(out, "platform.tcl"), "w") as handle:
        handle.write(f"set kit_dir {kit}\n")
        handle.write(f"set tech_lef {tech_lef}\n")
        handle.write(f"set cell_lefs [list \\\n    {tcl_list(cell_lefs)}]\n")
        handle.write(f"set macro_lefs [list \\\n    {tcl_list(macro_lefs)}]\n")
        handle.write(f"set macro_libs [list \\\n    {tcl_list(macro_libs)}]\n")
        handle.write(f"set macros [list {' '.join(MACROS)}]\n")
        for corner in CORNERS:
            handle.write(f"set cell_libs({corner}) [list \\\n    {tcl_list(libs[corner])}]\n")
        handle.write(f"set dont_use [list \\\n    {tcl_list(cell for cell, _ in removed)}]\n")
        handle.write(f"set clock_cells [list \\\n    {tcl_list(clock)}]\n")
        handle.write(f"set tap_cell TAPCELL_ASAP7_75t_R\n")
        handle.write(f"set tie_low_cell TIELOx1_ASAP7_75t_R\n")
        handle.write(f"set tie_high_cell TIEHIx1_ASAP7_75t_R\n")

    with open(os.path.join(out, "dont_use.tcl"), "w") as handle:
        handle.write(f"set_dont_use [get_lib_cells [list \\\n    {tcl_list(cell for cell, _ in removed)}]]\n")

    with open(os.path.join(out, "rc.tcl"), "w") as handle:
        handle.write(f"source {os.path.join(kit, 'setRC.tcl')}\n")
        handle.write("\n# M2 to M7 as fitted to this block's sign-off extraction\n")
        handle.write("source flow/jmd/rc_fit.tcl\n")
        handle.write("\n# M8 and M9 carry only the grid, and the kit gives them no resistance\n")
        handle.write("set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10\n")
        handle.write("set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10\n")
        handle.write("\n# the clock tree is routed on M4 and above, not at the kit's 51 ohm/um\n")
        handle.write("set_wire_rc -clock -layer M5\n")
        handle.write("\n# the block's signal wire for the placement estimate\n")
        handle.write("source flow/jmd/wire_rc.tcl\n")

    with open(os.path.join(out, "layers.tcl"), "w") as handle:
        handle.write("set_routing_layers -signal M2-M7 -clock M4-M7\n")
        handle.write("set_global_routing_layer_adjustment M2-M7 0.25\n")

    print(f"platform: {len(approved)} approved, {len(clock)} clock, {len(physical)} physical, {len(removed)} removed")


if __name__ == "__main__":
    main()
