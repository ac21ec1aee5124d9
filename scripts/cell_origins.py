#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_origins.py : cells, area and power of a layout by origin, unit and class
# -----------------------------------------------------------------------------
"""Tables of a layout's cells by origin and unit, of its repair buffers by the
net that called for them, and of its power by unit and class.

Inputs are the two files of scripts/netlist_dump.tcl and, for power, the
per-instance table that the sign-off command's power check writes
(power/instances.tsv). The origin of a cell follows from its master and from
the prefix that each layout step gives the cells it adds:

    load_slew   slew or capacitance repair at the loads (repair_design)
    max_cap     capacitance repair at the driver (repair_design)
    fanout      fanout repair (repair_design)
    wire        wire length repair (repair_design)
    rebuffer    setup repair, buffers and inverter pairs (repair_timing)
    split       setup repair, loads split off (repair_timing)
    remap       setup repair, logic rebuilt (repair_timing)
    hold        hold repair
    input/output  port buffers
    clkbuf_     clock tree;  rstbuf_  reset tree;  ANTENNA_  diodes

A cell without a unit in its name (the flat netlist keeps the path only for
registers, clock gates and SRAMs) takes the unit of the named cells that it
loads, found breadth first, or failing that of those that drive it.

Each repair buffer belongs to the tree of buffers on one net of the netlist
before repair. Its root is the first driver upstream that is not a repair
buffer; the tree's span is the half perimeter of the box around the root and
every load that is not a repair buffer.

Any line that cannot be read, an unknown prefix or a master without a class
stops the script with an error.
"""
import argparse
import collections
import csv
import math
import struct
import sys
import zlib

REPAIR = {
    "load_slew": "slew/capacitance (loads)",
    "max_cap": "capacitance (driver)",
    "fanout": "fanout",
    "wire": "wire length",
    "max_length": "wire length",
    "rebuffer": "setup: buffers",
    "split": "setup: split loads",
}
OTHER_PREFIX = {
    "remap": "setup: rebuilt logic",
    "hold": "hold",
    "input": "port buffer",
    "output": "port buffer",
    "clkbuf_": "clock tree",
    "clkload": "clock tree",
    "rstbuf_": "reset tree",
    "ANTENNA_": "antenna diode",
    "FILLER_": "fill",
}

UNITS = [
    ("u_lane_input", "lane input"), ("u_slot_filter", "slot filter"),
    ("u_mask_count", "mask and count"), ("u_slot_select", "slot selection"),
    ("u_bin_unit", "bin unit"), ("u_window_table", "window table"),
    ("u_merge", "merge"), ("u_staging", "staging"), ("u_bank", "bank"),
    ("u_sweep_port", "sweep port"), ("u_drop_counters", "drop counters"),
    ("u_flush", "count flush"), ("u_issue_ctrl", "issue control"),
]
CONFIG_PREFIXES = ("shape_h_q[",)


class Fault(Exception):
    pass


def read_tsv(path, columns):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Fault(f"cannot open {path}: {error}")
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        head = next(reader, None)
        if head is None or head[:len(columns)] != columns:
            raise Fault(f"{path}: header {head} is not {columns}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(head):
                raise Fault(f"{path}:{number}: {len(row)} fields, {len(head)} expected")
            rows.append(row)
    if not rows:
        raise Fault(f"{path}: no rows")
    return rows


def plain(name):
    return name.replace("\\", "")


def prefix_of(name):
    for prefix in list(REPAIR) + list(OTHER_PREFIX):
        if name.startswith(prefix):
            rest = name[len(prefix):]
            if rest == "" or rest[0].isdigit() or prefix.endswith("_"):
                return prefix
    return None


def origin_of(name, master):
    """Returns (origin, is_repair_buffer)."""
    if master.startswith("RM_"):
        return "SRAM", False
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        return "fill", False
    if master.startswith("sg13g2_tie"):
        return "tie cell", False
    if master.startswith("sg13g2_antenna"):
        return "antenna diode", False
    prefix = prefix_of(name)
    if prefix in REPAIR:
        return "repair: " + REPAIR[prefix], True
    if prefix in OTHER_PREFIX:
        return OTHER_PREFIX[prefix], False
    if master.startswith(("sg13g2_sdf", "sg13g2_df")):
        return "register", False
    if master.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
        return "clock gate", False
    if name.startswith("_") or "." in name or "[" in name or name.startswith("u_"):
        return "synthesized logic", False
    raise Fault(f"no origin for {name} ({master})")


def unit_in_name(name):
    if name.startswith(CONFIG_PREFIXES):
        return "applied configuration"
    for key, unit in UNITS:
        if key + "." in name or name.startswith(key + "."):
            return unit
    return None


def power_class(origin):
    if origin in ("clock tree", "clock gate"):
        return "clock tree"
    if origin == "register":
        return "registers"
    if origin == "SRAM":
        return "SRAM"
    if origin.startswith("repair") or origin in ("hold", "port buffer", "reset tree", "setup: rebuilt logic"):
        return "repair and port buffers"
    if origin in ("synthesized logic",):
        return "combinational"
    if origin in ("tie cell", "antenna diode", "fill"):
        return "ties, diodes, fill"
    raise Fault(f"no power class for origin {origin}")


def table(title, head, rows, out):
    widths = [max(len(str(x)) for x in col) for col in zip(head, *rows)] if rows else [len(h) for h in head]
    rule = "  ".join("=" * w for w in widths)
    out.append(title)
    out.append("")
    out.append(rule)
    out.append("  ".join(str(h).ljust(w) for h, w in zip(head, widths)))
    out.append(rule)
    for row in rows:
        out.append("  ".join(str(x).ljust(w) for x, w in zip(row, widths)))
    out.append(rule)
    out.append("")


def png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def analyse(args):
    inst_rows = read_tsv(f"{args.dump}/instances.tsv", ["name", "master", "x", "y", "area"])
    pin_rows = read_tsv(f"{args.dump}/pins.tsv", ["net", "instance", "pin", "direction"])

    inst = {}
    for name, master, x, y, area in inst_rows:
        name = plain(name)
        origin, repair = origin_of(name, master)
        inst[name] = dict(master=master, x=float(x), y=float(y), area=float(area),
                          origin=origin, repair=repair, unit=unit_in_name(name))

    driver = {}
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for net, name, pin, direction in pin_rows:
        name = plain(name)
        if name != "PIN" and name not in inst:
            raise Fault(f"pins.tsv: unknown instance {name}")
        if name == "PIN":
            # a port drives its net when it is an input of the block
            direction = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(direction, direction)
        if direction == "OUTPUT":
            driver[net] = name
            if name != "PIN":
                outputs[name].append(net)
        elif direction in ("INPUT", "INOUT"):
            loads[net].append((name, pin))
            if name != "PIN":
                inputs[name].append(net)
        else:
            raise Fault(f"pins.tsv: direction {direction}")

    # Units: named cells first, then backward (a cell takes the unit of its
    # loads), then forward (of its drivers).
    frontier = [n for n, c in inst.items() if c["unit"]]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for net in inputs[name]:
                d = driver.get(net)
                if d and d != "PIN" and not inst[d]["unit"]:
                    votes[d][inst[name]["unit"]] += 1
        frontier = []
        for d, counter in votes.items():
            inst[d]["unit"] = sorted(counter.items(), key=lambda kv: (-kv[1], kv[0]))[0][0]
            frontier.append(d)
    frontier = [n for n, c in inst.items() if c["unit"]]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for net in outputs[name]:
                for load, _ in loads[net]:
                    if load != "PIN" and not inst[load]["unit"]:
                        votes[load][inst[name]["unit"]] += 1
        frontier = []
        for d, counter in votes.items():
            inst[d]["unit"] = sorted(counter.items(), key=lambda kv: (-kv[1], kv[0]))[0][0]
            frontier.append(d)
    for name, cell in inst.items():
        if not cell["unit"]:
            cell["unit"] = "ports and supplies" if cell["origin"] != "fill" else "fill"

    out = []
    # --- cells by origin
    by_origin = collections.defaultdict(lambda: [0, 0.0])
    for cell in inst.values():
        by_origin[cell["origin"]][0] += 1
        by_origin[cell["origin"]][1] += cell["area"]
    total = [sum(v[0] for k, v in by_origin.items() if k != "fill"),
             sum(v[1] for k, v in by_origin.items() if k != "fill")]
    rows = [(k, f"{v[0]:,}", f"{v[1]:,.0f}") for k, v in sorted(by_origin.items(), key=lambda kv: -kv[1][1])]
    rows.append(("cells, fill aside", f"{total[0]:,}", f"{total[1]:,.0f}"))
    table("Cells by origin", ["Origin", "Cells", "Area (um2)"], rows, out)

    # --- repair buffers by unit and rule
    rules = sorted({c["origin"] for c in inst.values() if c["repair"]})
    per_unit = collections.defaultdict(collections.Counter)
    for cell in inst.values():
        if cell["repair"]:
            per_unit[cell["unit"]][cell["origin"]] += 1
    rows = []
    for unit in sorted(per_unit, key=lambda u: -sum(per_unit[u].values())):
        rows.append([unit] + [f"{per_unit[unit][r]:,}" for r in rules] + [f"{sum(per_unit[unit].values()):,}"])
    rows.append(["all"] + [f"{sum(per_unit[u][r] for u in per_unit):,}" for r in rules]
                + [f"{sum(sum(c.values()) for c in per_unit.values()):,}"])
    table("Repair buffers by unit and rule", ["Unit"] + [r.replace("repair: ", "") for r in rules] + ["All"], rows, out)

    # --- trees of repair buffers
    def root_of(name):
        seen = set()
        while inst[name]["repair"]:
            if name in seen:
                raise Fault(f"loop of buffers at {name}")
            seen.add(name)
            nets = inputs[name]
            if len(nets) != 1:
                raise Fault(f"repair buffer {name} has {len(nets)} input nets")
            d = driver.get(nets[0])
            if d is None:
                raise Fault(f"net {nets[0]} has no driver")
            if d == "PIN":
                return nets[0], "PIN"
            name = d
        return None, name

    trees = {}
    for name, cell in inst.items():
        if not cell["repair"]:
            continue
        net, root = root_of(name)
        if net is None:
            # the net that the root drives into the tree
            cur = name
            while True:
                d = driver[inputs[cur][0]]
                if not inst[d]["repair"]:
                    net = inputs[cur][0]
                    break
                cur = d
        tree = trees.setdefault(net, dict(root=root, buffers=collections.Counter(), leaves=[]))
        tree["buffers"][cell["origin"]] += 1

    def leaves_of(net, acc, depth=0):
        for load, _ in loads[net]:
            if load != "PIN" and inst[load]["repair"]:
                for o in outputs[load]:
                    leaves_of(o, acc, depth + 1)
            else:
                acc.append(load)

    span_rows = collections.defaultdict(lambda: [0, 0, 0])
    fan_rows = collections.defaultdict(lambda: [0, 0])
    drv_rows = collections.defaultdict(lambda: [0, 0])
    listing = []
    for net, tree in trees.items():
        acc = []
        leaves_of(net, acc)
        pts = [(inst[n]["x"], inst[n]["y"]) for n in acc if n != "PIN"]
        root = tree["root"]
        if root != "PIN":
            pts.append((inst[root]["x"], inst[root]["y"]))
        span = (max(p[0] for p in pts) - min(p[0] for p in pts) + max(p[1] for p in pts) - min(p[1] for p in pts)) if pts else 0.0
        nbuf = sum(tree["buffers"].values())
        fan = len(acc)
        bucket = "under 100 um" if span < 100 else "100 to 500 um" if span < 500 else "500 to 1,000 um" if span < 1000 else "over 1,000 um"
        span_rows[bucket][0] += 1
        span_rows[bucket][1] += nbuf
        fb = "1 to 8" if fan <= 8 else "9 to 32" if fan <= 32 else "33 to 128" if fan <= 128 else "over 128"
        fan_rows[fb][0] += 1
        fan_rows[fb][1] += nbuf
        master = "port" if root == "PIN" else inst[root]["master"]
        drv_rows[master][0] += 1
        drv_rows[master][1] += nbuf
        listing.append((nbuf, net, master, fan, span, dict(tree["buffers"]), inst[root]["unit"] if root != "PIN" else "port"))

    order = ["under 100 um", "100 to 500 um", "500 to 1,000 um", "over 1,000 um"]
    table("Trees of repair buffers by span of root and loads", ["Span", "Nets", "Buffers"],
          [(k, f"{span_rows[k][0]:,}", f"{span_rows[k][1]:,}") for k in order if k in span_rows], out)
    order = ["1 to 8", "9 to 32", "33 to 128", "over 128"]
    table("Trees of repair buffers by loads (not repair buffers)", ["Loads", "Nets", "Buffers"],
          [(k, f"{fan_rows[k][0]:,}", f"{fan_rows[k][1]:,}") for k in order if k in fan_rows], out)
    rows = sorted(drv_rows.items(), key=lambda kv: -kv[1][1])[:15]
    table("Trees of repair buffers by the root's cell (15 largest)", ["Root cell", "Nets", "Buffers"],
          [(k, f"{v[0]:,}", f"{v[1]:,}") for k, v in rows], out)
    listing.sort(key=lambda r: (-r[0], r[1]))
    rows = [(f"{n:,}", net[:60], m, f"{fan:,}", f"{span:,.0f}", u,
             ", ".join(f"{k.replace('repair: ', '')} {v}" for k, v in sorted(b.items())))
            for n, net, m, fan, span, b, u in listing[:25]]
    table("Nets with the most repair buffers (25)", ["Buffers", "Net", "Root cell", "Loads", "Span (um)", "Unit", "Rules"], rows, out)

    # --- picture of the repair buffers
    if args.png:
        xs = [c["x"] for c in inst.values()]
        ys = [c["y"] for c in inst.values()]
        scale = args.scale
        width = int(math.ceil(max(xs) / scale)) + 2
        height = int(math.ceil(max(ys) / scale)) + 2
        pixels = bytearray(width * height * 3)
        colours = {"setup": (255, 80, 80), "slew": (80, 160, 255), "fanout": (80, 220, 80),
                   "other": (255, 220, 60)}
        for cell in inst.values():
            x = int(cell["x"] / scale)
            y = height - 1 - int(cell["y"] / scale)
            if cell["master"].startswith("RM_"):
                colour = (70, 70, 70)
            elif cell["repair"]:
                kind = cell["origin"]
                colour = colours["setup"] if "setup" in kind else colours["slew"] if "slew" in kind \
                    else colours["fanout"] if "fanout" in kind else colours["other"]
            elif cell["origin"] == "fill":
                continue
            else:
                colour = (40, 40, 40)
            i = (y * width + x) * 3
            pixels[i:i + 3] = bytes(colour)
        for name, cell in inst.items():
            if cell["master"].startswith("RM_"):
                pass
        png(args.png, width, height, pixels)
        out.append(f"Picture: {args.png}, {scale} um a pixel; red setup repair, blue slew or capacitance, "
                   "green fanout, yellow other repair rules, grey other cells.")
        out.append("")

    # --- power by unit and class
    if args.power:
        prow = read_tsv(args.power, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
        classes = ["registers", "clock tree", "combinational", "repair and port buffers", "SRAM", "ties, diodes, fill"]
        grid = collections.defaultdict(lambda: collections.defaultdict(float))
        leak = collections.defaultdict(float)
        seen = 0
        for name, cell, internal, switching, leakage, total_w in prow:
            name = plain(name)
            if name not in inst:
                raise Fault(f"power table: instance {name} is not in the layout")
            seen += 1
            c = inst[name]
            try:
                value = float(total_w)
                leakw = float(leakage)
            except ValueError:
                raise Fault(f"power table: unreadable figure for {name}")
            grid[c["unit"]][power_class(c["origin"])] += value
            leak[c["unit"]] += leakw
        if seen != len(inst):
            raise Fault(f"power table has {seen} instances, the layout {len(inst)}")
        units = sorted(grid, key=lambda u: -sum(grid[u].values()))
        rows = []
        for unit in units:
            rows.append([unit] + [f"{grid[unit][k] * 1e3:.3f}" for k in classes]
                        + [f"{leak[unit] * 1e3:.3f}", f"{sum(grid[unit].values()) * 1e3:.3f}"])
        rows.append(["all"] + [f"{sum(grid[u][k] for u in units) * 1e3:.3f}" for k in classes]
                    + [f"{sum(leak.values()) * 1e3:.3f}", f"{sum(sum(g.values()) for g in grid.values()) * 1e3:.3f}"])
        table("Power by unit and class (mW; leakage is part of each class and given apart)",
              ["Unit"] + classes + ["of it leakage", "Total"], rows, out)
    return "\n".join(out)


def self_test():
    import os
    import tempfile
    folder = tempfile.mkdtemp(prefix="cell_origins_")
    with open(f"{folder}/instances.tsv", "w") as h:
        h.write("name\tmaster\tx\ty\tarea\n")
        h.write("u_merge.r$_DFF_P_\tsg13g2_sdfrbpq_1\t10\t10\t63.5\n")
        h.write("_1_\tsg13g2_nand2_1\t5\t5\t7.2\n")
        h.write("fanout3\tsg13g2_buf_1\t20\t20\t5.4\n")
    with open(f"{folder}/pins.tsv", "w") as h:
        h.write("net\tinstance\tpin\tdirection\n")
        h.write("a\t_1_\tY\tOUTPUT\na\tfanout3\tA\tINPUT\nb\tfanout3\tX\tOUTPUT\nb\tu_merge.r$_DFF_P_\tD\tINPUT\n")
    good = analyse(argparse.Namespace(dump=folder, power=None, png=None, scale=1.0))
    assert "merge" in good and "fanout" in good, good
    # a bad line must stop the script
    with open(f"{folder}/pins.tsv", "a") as h:
        h.write("c\tnowhere\tA\n")
    try:
        analyse(argparse.Namespace(dump=folder, power=None, png=None, scale=1.0))
    except Fault as error:
        print(f"cell_origins: self-test PASS (a short line is refused: {error})")
        return 0
    print("cell_origins: self-test FAIL, a short line was accepted")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--dump", help="folder of scripts/netlist_dump.tcl")
    parser.add_argument("--power", help="power/instances.tsv of a sign-off power check")
    parser.add_argument("--png", help="picture of the repair buffers")
    parser.add_argument("--scale", type=float, default=2.0, help="um a pixel")
    parser.add_argument("--out", help="write the tables here as well")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.dump:
        parser.error("--dump is needed")
    try:
        text = analyse(args)
    except Fault as error:
        print(f"cell_origins: FAIL, {error}")
        return 1
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
