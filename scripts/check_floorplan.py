#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py : placed layout against the floorplan and scan targets
# -----------------------------------------------------------------------------
"""Hold a placed DEF and the flow's settings to the floorplan.

Checks the utilisation of the core less the SRAMs, the SRAM keep-outs, the
pin sides, the macro orientations, the scan chains (count and length) and the
routing layers. Prints each violation and exits 1 if there is any; a check
that cannot read its input fails too.
"""
import argparse
import json
import re
import sys

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
UTILISATION = 0.50          # placed cells over the core less the SRAMs, at most
PLAN_TOLERANCE = 0.02       # estimated placed cells against the flow's planned share
PLACED_FLOOR = 0.40         # below this the outline is oversized
MAX_CHAIN = 300
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FILL = re.compile(r"sg13g2_(fill|decap)_")

SIDES = {
    "hist_part": [
        (r"pix_.*", "south"),
        (r"clk|rst_n|scan_en|test_mode|scan_(in|out)\[.*|(pk|st|cfg)_.*", "north"),
    ],
    "hist_top": [
        (r"pix_.*", "south"),
        (r"clk|hclk|rst_n|hresetn|dl_.*|h(sel|addr|trans|write|size|wdata|ready|rdata|readyout|resp).*|irq", "north"),
        (r"scan_en|test_mode|scan_in\[([0-9]|[1-5][0-9]|6[0-3]|12[89]|13[0-9]|14[0-3])\]|scan_out\[([0-9]|[1-5][0-9]|6[0-3])\]", "west"),
        (r"scan_(in|out)\[.*", "east"),
    ],
}
CHAINS = {"hist_part": 32, "hist_top": 16}
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SRAM_ORIENT = {"hist_part": ["N", "FS", "N", "FS"], "hist_top": ["N", "N", "N", "N"]}
HALO = 10.0


def read_lef(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for found in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            body = found.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                macros[found.group(1)] = (float(size.group(1)), float(size.group(2)),
                                          kind.group(1) if kind else "CORE")
    return macros


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    design = re.search(r"DESIGN\s+(\S+)\s*;", text).group(1)
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = []
    block = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in block.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if found:
            name, master, _, x, y, orient = found.groups()
            components.append((name, master, float(x) / units, float(y) / units, orient))
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)", entry).group(1)
            components.append((name, None, None, None, None))

    pins = []
    block = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    for entry in (block.group(1).split(";") if block else []):
        if re.search(r"USE\s+(POWER|GROUND)", entry):
            continue
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if name and place:
            pins.append((name.group(1).replace("\\", ""), layer.group(1) if layer else None,
                         float(place.group(1)) / units, float(place.group(2)) / units))
        elif name:
            pins.append((name.group(1).replace("\\", ""), None, None, None))
    return design, die, components, pins


def read_config(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


def size_of(master, orient, macros):
    width, height, _ = macros[master]
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not legalized yet, so the keep-outs hold only macros")
    args = parser.parse_args()

    failures = []
    try:
        macros = read_lef(args.lef)
        design, die, components, pins = read_def(args.def_file)
        settings = read_config(args.config)
        plan = json.load(open(args.plan))
        chains = [line.split() for line in open(args.chains) if line.strip()]
    except (OSError, AttributeError, ValueError) as error:
        print("check_floorplan: cannot read the inputs: %s" % error)
        return 1
    if design not in SIDES:
        print("check_floorplan: no targets for design %s" % design)
        return 1

    core = plan["core_um"]
    left, bottom, right, top = die

    # Placement status
    for name, master, x, y, orient in components:
        if master is None:
            failures.append("instance %s is not placed" % name)
        elif master not in macros:
            failures.append("instance %s has no LEF master %s" % (name, master))

    placed = [c for c in components if c[1] in macros]
    srams = sorted([c for c in placed if c[1] == SRAM], key=lambda c: (c[3], c[2]))
    blocks = [c for c in placed if macros[c[1]][2] == "BLOCK"]
    cells = [c for c in placed if macros[c[1]][2] != "BLOCK" and not FILL.match(c[1])]

    # Utilisation of the core less the SRAMs
    sram_area = sum(macros[c[1]][0] * macros[c[1]][1] for c in srams)
    block_area = sum(macros[c[1]][0] * macros[c[1]][1] for c in blocks)
    free = (core[2] - core[0]) * (core[3] - core[1]) - (sram_area if design == "hist_part" else block_area)
    cell_area = sum(macros[c[1]][0] * macros[c[1]][1] for c in cells)
    placed_util = cell_area / free
    # The outline is planned for the target with the growth that placement,
    # the tree and repair bring, and the placed share must stay within it
    if design == "hist_part":
        planned = float(settings.get("PLAN_UTILISATION", "nan"))
        if not planned <= UTILISATION:
            failures.append("PLAN_UTILISATION %s is missing or above %.2f" % (settings.get("PLAN_UTILISATION"), UTILISATION))
        elif abs(plan["utilisation_placed_estimate"] - planned) > PLAN_TOLERANCE:
            failures.append("planned utilisation %.3f is not %.2f +- %.2f" % (
                plan["utilisation_placed_estimate"], planned, PLAN_TOLERANCE))
        if not PLACED_FLOOR <= placed_util <= UTILISATION:
            failures.append("placed utilisation %.3f is not within %.2f to %.2f" % (placed_util, PLACED_FLOOR, UTILISATION))

    # SRAM orientation and keep-outs
    orients = [c[4] for c in srams]
    if orients != SRAM_ORIENT[design]:
        failures.append("SRAM orientations from the south %s, expected %s" % (orients, SRAM_ORIENT[design]))
    for name, master, x, y, orient in blocks:
        width, height = size_of(master, orient, macros)
        if x < core[0] - 1e-3 or y < core[1] - 1e-3 or x + width > core[2] + 1e-3 or y + height > core[3] + 1e-3:
            failures.append("macro %s leaves the core" % name)
    for name, master, x, y, orient in ([] if args.global_placement else srams):
        width, height = size_of(master, orient, macros)
        box = (x - HALO, y - HALO, x + width + HALO, y + height + HALO)
        intruders = []
        for cell in cells:
            cell_w, cell_h = size_of(cell[1], cell[4], macros)
            if cell[2] < box[2] and cell[2] + cell_w > box[0] and cell[3] < box[3] and cell[3] + cell_h > box[1]:
                intruders.append(cell[0])
        if intruders:
            failures.append("%d cells inside the %.0f um keep-out of %s, such as %s" % (len(intruders), HALO, name, intruders[0]))

    # Pin sides and layers
    for name, layer, x, y in pins:
        if x is None:
            failures.append("pin %s is not placed" % name)
            continue
        if layer not in SIGNAL_LAYERS:
            failures.append("pin %s is on %s, outside %s..%s" % (name, layer, SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]))
        gaps = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        side = min(gaps, key=gaps.get)
        for pattern, wanted in SIDES[design]:
            if re.fullmatch(pattern, name):
                if side != wanted:
                    failures.append("pin %s is on the %s edge, expected %s" % (name, side, wanted))
                break

    # Scan chains
    lengths = [int(entry[2]) for entry in chains]
    if len(lengths) != CHAINS[design]:
        failures.append("%d scan chains, expected %d" % (len(lengths), CHAINS[design]))
    for entry in chains:
        if int(entry[2]) > MAX_CHAIN:
            failures.append("scan chain %s holds %s flops, over %d" % (entry[0], entry[2], MAX_CHAIN))
    clocks = {}
    for entry in chains:
        clocks.setdefault(entry[1], []).append(entry[0])

    # Routing layers
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if settings.get(key) not in SIGNAL_LAYERS:
            failures.append("%s is %s, outside %s..%s" % (key, settings.get(key), SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]))

    print("check_floorplan: %s, placed utilisation %.3f (plan %.3f), %d scan chains, longest %d, clocks %s" % (
        design, placed_util, plan["utilisation_synth"], len(lengths), max(lengths or [0]),
        " ".join(sorted(clocks))))
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("check_floorplan: %d violations" % len(failures))
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
