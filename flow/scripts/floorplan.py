#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# floorplan.py : outline, SRAM stack and keep-outs of a level
# -----------------------------------------------------------------------------
"""Derive a level's floorplan from its synthesized netlist.

The partition outline holds the standard cells, with each flop counted as its
scan twin and the area grown by what placement, the tree and repair add, at
the target utilisation of the core less the SRAMs. The SRAM
stack and the channels are fixed by the plan; the front region takes the rest
of the height. The top places the four partitions along the south edge and
its statistics SRAMs along the north edge.

Writes floorplan.tcl (placements and regions, read by the flow's scripts),
floorplan.mk (die and core for the flow) and floorplan.json (the figures).
"""
import argparse
import json
import math
import os
import re
import sys

# -----------------------------------------------------------------------------
# Process grid
# -----------------------------------------------------------------------------
SITE_W = 0.48
ROW_H = 3.78
MFG = 0.005

# -----------------------------------------------------------------------------
# Partition plan, um
# -----------------------------------------------------------------------------
PART_MARGIN_X = 4.80      # die edge to core, room for the pins
PART_MARGIN_Y = 3.78
WEST_CHANNEL = 100.0      # side channel west of the SRAM stack
EAST_CHANNEL = 140.0      # side channel east of the SRAM stack
SRAM_HALO = 10.0          # keep-out around each SRAM
PAIR_GAP = 7.56           # between back-to-back SRAMs
BANK_CHANNEL = 160.0      # C12, pins of B1 and B2 face it
NORTH_CHANNEL = 100.0     # bank 3 and the ports to the top
FRONT_MIN = 200.0
SIDE_DENSITY = 40         # percent allowed in the side channels

# -----------------------------------------------------------------------------
# Top plan, um
# -----------------------------------------------------------------------------
TOP_MARGIN = 30.0         # die edge to the first partition, west and east
PART_SPACING = 30.0       # between partitions
SOUTH_BAND = 20.0         # lane buffers below the partitions
TOP_EDGE_X = 4.80         # die edge to core, room for the pins
TOP_EDGE_Y = 3.78
LOGIC_BAND_MIN = 150.0
STAT_HALO = 10.0

SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def snap(value, step, up=False):
    count = value / step
    count = math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)
    return round(count * step, 3)


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def netlist_cells(path, top):
    counts = {}
    module = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*module\s+(\S+?)\s*\(", line)
            if found:
                module = found.group(1)
                continue
            if module != top:
                continue
            found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$.\[\]]+)\s*\(", line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return counts


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S)
    if not found:
        sys.exit("floorplan.py: no SIZE for %s in %s" % (macro, path))
    return float(found.group(1)), float(found.group(2))


def cell_area(counts, areas, macros):
    total = 0.0
    flops = 0
    for cell, count in counts.items():
        if cell in macros:
            continue
        if cell not in areas:
            sys.exit("floorplan.py: no Liberty area for %s" % cell)
        twin = SCAN_TWIN.get(cell)
        if twin:
            flops += count
        total += count * areas[twin or cell]
    return total, flops


def tcl_list(values):
    return "{" + " ".join("%.3f" % value for value in values) + "}"


# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------
def plan_part(args, counts, areas):
    sram_w, sram_h = lef_size(args.sram_lef, args.sram)
    std_area, flops = cell_area(counts, areas, {args.sram})
    srams = counts.get(args.sram, 0)
    if srams != 4:
        sys.exit("floorplan.py: expected 4 SRAMs, found %d" % srams)

    core_w = snap(WEST_CHANNEL + sram_w + EAST_CHANNEL, SITE_W, up=True)
    free_area = std_area * args.growth / args.utilisation
    core_h_needed = (free_area + srams * sram_w * sram_h) / core_w
    stack_h = 4 * sram_h + 2 * PAIR_GAP + BANK_CHANNEL + NORTH_CHANNEL + 2 * SRAM_HALO
    front_h = max(FRONT_MIN, core_h_needed - stack_h)
    # Rounded down: the SRAM stack's own snapping adds up to a row
    front_h = snap(front_h, ROW_H)

    def outline(front_h):
        # Stack from the south: B0 R0, B1 MX, C12, B2 R0, B3 MX, north channel.
        sram_x = snap(WEST_CHANNEL, SITE_W, up=True)
        b0_y = snap(front_h + SRAM_HALO, ROW_H, up=True)
        b1_y = snap(b0_y + sram_h + PAIR_GAP, MFG, up=True)
        b2_y = snap(b1_y + sram_h + BANK_CHANNEL, ROW_H, up=True)
        b3_y = snap(b2_y + sram_h + PAIR_GAP, MFG, up=True)
        core_h = snap(b3_y + sram_h + SRAM_HALO + NORTH_CHANNEL, ROW_H, up=True)
        stack = [(sram_x, b0_y, "R0"), (sram_x, b1_y, "MX"), (sram_x, b2_y, "R0"), (sram_x, b3_y, "MX")]
        die_w = snap(core_w + 2 * PART_MARGIN_X, SITE_W, up=True)
        die_h = snap(core_h + 2 * PART_MARGIN_Y, ROW_H, up=True)
        return sram_x, b0_y, b1_y, b2_y, b3_y, core_h, stack, die_w, die_h

    sram_x, b0_y, b1_y, b2_y, b3_y, core_h, stack, die_w, die_h = outline(front_h)
    # The die area goal binds before the utilisation target: the front region
    # gives up whole rows until the die meets it, and the utilisation rises.
    rows_given_up = 0
    while args.max_die_area and die_w * die_h > args.max_die_area:
        if front_h - ROW_H < FRONT_MIN:
            sys.exit("floorplan.py: no outline with a front region of %.0f um meets a die of %.0f um2"
                     % (FRONT_MIN, args.max_die_area))
        front_h = snap(front_h - ROW_H, ROW_H)
        rows_given_up += 1
        sram_x, b0_y, b1_y, b2_y, b3_y, core_h, stack, die_w, die_h = outline(front_h)
    if rows_given_up:
        print("floorplan.py: %d rows of the front region given up for the die area goal of %.0f um2"
              % (rows_given_up, args.max_die_area))

    core = (PART_MARGIN_X, PART_MARGIN_Y, PART_MARGIN_X + core_w, PART_MARGIN_Y + core_h)

    # Keep-outs, halos and the side channel, in die coordinates.
    origin_x, origin_y = core[0], core[1]
    halos = []
    for x, y, _ in stack:
        halos.append((max(core[0], origin_x + x - SRAM_HALO), origin_y + y - SRAM_HALO,
                      min(core[2], origin_x + x + sram_w + SRAM_HALO), origin_y + y + sram_h + SRAM_HALO))
    west = (core[0], origin_y + b0_y - SRAM_HALO, origin_x + sram_x - SRAM_HALO, origin_y + b3_y + sram_h + SRAM_HALO)
    east = (origin_x + sram_x + sram_w + SRAM_HALO, west[1], core[2], west[3])
    c12 = (west[2], origin_y + b1_y + sram_h + SRAM_HALO, east[0], origin_y + b2_y - SRAM_HALO)
    north = (west[2], origin_y + b3_y + sram_h + SRAM_HALO, east[0], core[3])

    placed_free = core_w * core_h - srams * sram_w * sram_h
    figures = {
        "level": "part",
        "std_cell_area_um2": round(std_area, 1),
        "flops": flops,
        "utilisation_target": args.utilisation,
        "growth": args.growth,
        "utilisation_synth": round(std_area / placed_free, 4),
        "utilisation_placed_estimate": round(std_area * args.growth / placed_free, 4),
        "die_um": [die_w, die_h],
        "core_um": list(core),
        "front_region_um": front_h,
        "front_rows_given_up": rows_given_up,
        "max_die_area_um2": args.max_die_area,
        "sram_um": [sram_w, sram_h],
    }

    lines = [
        "set fp_die        {0 0 %.3f %.3f}" % (die_w, die_h),
        "set fp_core       %s" % tcl_list(core),
        "set fp_sram       %s" % args.sram,
        "set fp_sram_size  {%.3f %.3f}" % (sram_w, sram_h),
        "set fp_stack      {%s}" % " ".join("{%.3f %.3f %s}" % (origin_x + x, origin_y + y, o) for x, y, o in stack),
        "set fp_halo       %.3f" % SRAM_HALO,
        "set fp_halos      {%s}" % " ".join(tcl_list(box) for box in halos),
        "set fp_partial    {{%s %d} {%s %d}}" % (tcl_list(west)[1:-1], SIDE_DENSITY,
                                                  tcl_list(east)[1:-1], SIDE_DENSITY),
        "set fp_channels   {%s %s}" % (tcl_list(c12), tcl_list(north)),
        "set fp_front_top  %.3f" % (origin_y + front_h),
        "set fp_west_edge  %.3f" % (origin_x + sram_x - SRAM_HALO),
    ]
    return figures, lines


# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
def plan_top(args, counts, areas):
    sram_w, sram_h = lef_size(args.sram_lef, args.sram)
    part_w, part_h = lef_size(args.part_lef, args.part)
    std_area, flops = cell_area(counts, areas, {args.sram, args.part})

    die_w = snap(2 * TOP_MARGIN + 4 * part_w + 3 * PART_SPACING, SITE_W, up=True)
    core_w = die_w - 2 * TOP_EDGE_X
    part_y = TOP_EDGE_Y + snap(SOUTH_BAND, ROW_H, up=True)
    fixed_h = part_y - TOP_EDGE_Y + part_h + STAT_HALO + sram_h + STAT_HALO
    free_needed = std_area / args.utilisation
    channel_area = 3 * PART_SPACING * part_h + 2 * (TOP_MARGIN - TOP_EDGE_X) * part_h
    logic_h = (free_needed + 4 * sram_w * sram_h - channel_area - core_w * (part_y - TOP_EDGE_Y)) / core_w
    logic_h = max(LOGIC_BAND_MIN, logic_h - STAT_HALO - sram_h - STAT_HALO)
    core_h = snap(fixed_h + logic_h, ROW_H, up=True)
    die_h = snap(core_h + 2 * TOP_EDGE_Y, ROW_H, up=True)
    core = (TOP_EDGE_X, TOP_EDGE_Y, die_w - TOP_EDGE_X, TOP_EDGE_Y + core_h)

    # Snap the first corner and the spacing apart, so that every channel
    # keeps the spacing rounded down to whole sites.
    first_x = snap(TOP_MARGIN, SITE_W)
    spacing = snap(PART_SPACING, SITE_W)
    parts = []
    for index in range(4):
        x = round(first_x + index * (part_w + spacing), 3)
        parts.append((x, part_y, "R0"))
    sram_y = snap(core[3] - STAT_HALO - sram_h, MFG)
    west_x = snap(core[0] + STAT_HALO, SITE_W, up=True)
    east_x = snap(core[2] - STAT_HALO - 2 * sram_w, SITE_W)
    stats = [(west_x, sram_y, "R0"), (west_x + sram_w, sram_y, "R0"),
             (east_x, sram_y, "R0"), (east_x + sram_w, sram_y, "R0")]

    halos = []
    for x, y, _ in stats:
        halos.append((max(core[0], x - STAT_HALO), y - STAT_HALO,
                      min(core[2], x + sram_w + STAT_HALO), min(core[3], y + sram_h + STAT_HALO)))

    free = (core[2] - core[0]) * (core[3] - core[1]) - 4 * sram_w * sram_h - 4 * part_w * part_h
    figures = {
        "level": "top",
        "std_cell_area_um2": round(std_area, 1),
        "flops": flops,
        "utilisation_target": args.utilisation,
        "utilisation_synth": round(std_area / free, 4),
        "die_um": [die_w, die_h],
        "core_um": list(core),
        "logic_band_um": round(logic_h, 1),
        "centre_column_um": round(east_x - (west_x + 2 * sram_w), 1),
    }
    lines = [
        "set fp_die        {0 0 %.3f %.3f}" % (die_w, die_h),
        "set fp_core       %s" % tcl_list(core),
        "set fp_part       %s" % args.part,
        "set fp_part_size  {%.3f %.3f}" % (part_w, part_h),
        "set fp_parts      {%s}" % " ".join("{%.3f %.3f %s}" % p for p in parts),
        "set fp_sram       %s" % args.sram,
        "set fp_sram_size  {%.3f %.3f}" % (sram_w, sram_h),
        "set fp_stats      {%s}" % " ".join("{%.3f %.3f %s}" % s for s in stats),
        "set fp_halo       %.3f" % STAT_HALO,
        "set fp_halos      {%s}" % " ".join(tcl_list(box) for box in halos),
        "set fp_partial    {}",
        "set fp_centre     {%.3f %.3f}" % (west_x + 2 * sram_w, east_x),
    ]
    return figures, lines


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sram", default="RM_IHPSG13_2P_512x32_c2_bm_bist")
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--part", default="hist_part")
    parser.add_argument("--part-lef")
    parser.add_argument("--utilisation", type=float, default=0.50)
    parser.add_argument("--growth", type=float, default=1.0)
    parser.add_argument("--max-die-area", type=float, default=0.0,
                        help="partition: largest die in um2 (0: no bound)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    counts = netlist_cells(args.netlist, args.top)
    if args.level == "part":
        figures, lines = plan_part(args, counts, areas)
    else:
        if not args.part_lef:
            sys.exit("floorplan.py: the top needs --part-lef")
        figures, lines = plan_top(args, counts, areas)

    os.makedirs(args.out, exist_ok=True)
    die = figures["die_um"]
    core = figures["core_um"]
    with open(os.path.join(args.out, "floorplan.tcl"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "floorplan.mk"), "w") as handle:
        handle.write("export DIE_AREA  = 0 0 %.3f %.3f\n" % (die[0], die[1]))
        handle.write("export CORE_AREA = %.3f %.3f %.3f %.3f\n" % tuple(core))
    with open(os.path.join(args.out, "floorplan.json"), "w") as handle:
        json.dump(figures, handle, indent=2)
        handle.write("\n")
    print(json.dumps(figures))


if __name__ == "__main__":
    main()
