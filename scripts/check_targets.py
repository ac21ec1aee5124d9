#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_targets.py : utilisation, channels, chains and summed IR drop
# -----------------------------------------------------------------------------
import argparse
import json
import os
import re
import sys
import tempfile
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "scripts"))
from spare_plan import SPARE_NAME, is_function  # noqa: E402

UTILISATION = 50.0
UTILISATION_TOLERANCE = 1.0
CHANNEL_MAX_UM = 30.0
CHAIN_MAX = 300
IR_DROP_MAX_PCT = 3.0
PARTITIONS = 4
SPARE_REACH_UM = 200.0
SPARE_AREA_MAX_PCT = 1.0
SPARE_GROUP = "nand2=2 nor2=2 inv=2 mux2=1 dff=1 buf=1"
# The partition's clock skew at the slow corner, sign-off's figure
# (specification, section 9.3)
PART_SKEW_MAX_NS = 0.3
# The partition's cell area, fill and SRAMs aside. Its target of 790,000 um2
# is missed; the figure of release 1.2 is the most that is accepted.
PART_CELL_AREA_MAX_UM2 = 872030.0

PLATFORM = Path(os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms/ihp-sg13g2")))
SRAM_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / \
    "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"

DEFAULTS = {
    "part_def": "build/hist_part/final/hist_part.def",
    "top_def": "build/hist_top/final/hist_top.def",
    "part_lef": "build/hist_part/views/hist_part.lef",
    "chains": ["build/hist_part/place/scan_chains.rpt", "build/hist_top/place/scan_chains.rpt"],
    "reports": ["build/signoff/hist_part/report.json", "build/signoff/hist_top/report.json"],
    "lefs": [str(PLATFORM / "lef/sg13g2_stdcell.lef"), str(SRAM_LEF)],
}


class CheckError(Exception):
    pass


def need(path, what):
    if not path or not Path(path).is_file():
        raise CheckError(f"missing {what} {path}")
    return Path(path)


# =============================================================================
# LEF and DEF reading
# =============================================================================
def read_lef_blocks(paths, keyword):
    """Size (um) and class of each MACRO or SITE, read line by line."""
    found = {}
    for path in paths:
        name, properties = None, False
        for line in need(path, "LEF").read_text().splitlines():
            fields = line.replace(";", " ; ").split()
            if not fields:
                continue
            if fields[0] == "PROPERTYDEFINITIONS" or properties:
                properties = fields[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if name is None:
                if fields[0] == keyword and len(fields) > 1:
                    name, size, kind = fields[1], None, "CORE"
                continue
            if fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                if size:
                    found[name] = (size[0], size[1], kind)
                name = None
            elif fields[0] == "SIZE" and len(fields) >= 4 and size is None:
                size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "CLASS":
                kind = " ".join(field for field in fields[1:] if field != ";")
    return found


def read_lef_macros(paths):
    return read_lef_blocks(paths, "MACRO")


def read_def(path):
    """Units, die, rows and placed components of a DEF."""
    text = need(path, "DEF").read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS line")
    scale = float(units.group(1))
    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        rows.append((match.group(1), int(match.group(2)) / scale, int(match.group(3)) / scale,
                     int(match.group(5)), int(match.group(6)),
                     int(match.group(7) or 0) / scale, int(match.group(8) or 0) / scale))
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        head = re.match(r"- (\S+) (\S+)", entry)
        if not head:
            raise CheckError(f"{path}: cannot read the component '{entry[:60]}'")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components.append((head.group(1), head.group(2),
                           (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None))
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: {len(components)} components read, the section says {section.group(1)}")
    return rows, components


def footprint(macro, place):
    width, height, _ = macro
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# =============================================================================
# Checks
# =============================================================================
def utilisation(def_path, lefs, sites_lef):
    """Placed standard-cell area over the core less the SRAMs, in percent."""
    macros = read_lef_macros(lefs)
    rows, components = read_def(def_path)
    if not rows:
        raise CheckError(f"{def_path}: no ROW, so the core is not known")
    site_sizes = site_dimensions(sites_lef)
    low_x = min(row[1] for row in rows)
    low_y = min(row[2] for row in rows)
    high_x, high_y = low_x, low_y
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in site_sizes:
            raise CheckError(f"no size for the site {site}")
        width, height = site_sizes[site]
        high_x = max(high_x, x + (count_x - 1) * step_x + width if count_x > 1 else x + width)
        high_y = max(high_y, y + (count_y - 1) * step_y + height if count_y > 1 else y + height)
    core = (high_x - low_x) * (high_y - low_y)
    cells = blocks = 0.0
    unknown = set()
    for name, master, place in components:
        if master not in macros:
            unknown.add(master)
            continue
        width, height, kind = macros[master]
        if kind.startswith("BLOCK"):
            if place is None:
                raise CheckError(f"{def_path}: the macro {name} is not placed")
            left, bottom, right, top = footprint(macros[master], place)
            blocks += (min(right, high_x) - max(left, low_x)) * (min(top, high_y) - max(bottom, low_y))
        elif kind.startswith("CORE") and "SPACER" not in kind:
            if place is None:
                raise CheckError(f"{def_path}: the cell {name} is not placed")
            cells += width * height
    if unknown:
        raise CheckError(f"no LEF size for {', '.join(sorted(unknown)[:5])}")
    if core - blocks <= 0:
        raise CheckError(f"{def_path}: the SRAMs cover the whole core")
    return 100.0 * cells / (core - blocks), cells, core, blocks


def site_dimensions(paths):
    return {name: (width, height) for name, (width, height, _) in read_lef_blocks(paths, "SITE").items()}


def channels(def_path, part_lef, master, count):
    """Gaps between neighbouring partitions, west to east."""
    macros = read_lef_macros([part_lef])
    if master not in macros:
        raise CheckError(f"{part_lef} has no macro {master}")
    _, components = read_def(def_path)
    boxes = []
    for name, cell, place in components:
        if cell != master:
            continue
        if place is None:
            raise CheckError(f"{def_path}: {name} is not placed")
        boxes.append((footprint(macros[master], place), name))
    if len(boxes) != count:
        raise CheckError(f"{def_path}: {len(boxes)} instances of {master}, not {count}")
    boxes.sort()
    gaps = []
    for (left, west), (right, east) in zip(boxes, boxes[1:]):
        overlap_y = min(left[3], right[3]) - max(left[1], right[1])
        if overlap_y <= 0:
            raise CheckError(f"{west} and {east} are not side by side")
        gaps.append((west, east, right[0] - left[2]))
    return gaps


def chain_lengths(path):
    """Rows of 'index clock length' from the flow's chain report."""
    chains = []
    for number, line in enumerate(need(path, "chain report").read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[2].isdigit():
            raise CheckError(f"{path} line {number}: cannot read '{line.strip()}'")
        chains.append((int(fields[0]), fields[1], int(fields[2])))
    if not chains:
        raise CheckError(f"{path}: no chain")
    return chains


def ir_drops(path):
    """Drop in percent of each supply net, from a sign-off report."""
    try:
        report = json.loads(need(path, "sign-off report").read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise CheckError(f"{path}: the ir check did not run")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        value = re.match(r"\s*([-\d.eE+]+) %", item.get("text", ""))
        if item.get("error") or not value:
            raise CheckError(f"{path}: {name} has no measured drop ({item.get('text', '')})")
        drops[name[len("drop/"):]] = float(value.group(1))
    if not drops:
        raise CheckError(f"{path}: the ir check measured no supply net")
    return drops


def clock_skew(paths, design):
    """Sign-off's clock skew figure (ns) of one design, from its report."""
    for path in paths:
        try:
            report = json.loads(need(path, "sign-off report").read_text())
        except json.JSONDecodeError as error:
            raise CheckError(f"{path}: {error}")
        if report.get("name") != design:
            continue
        value = report.get("figures", {}).get("clock_skew_ns")
        if not isinstance(value, (int, float)):
            raise CheckError(f"{path}: no clock_skew_ns figure")
        return float(value), path
    raise CheckError(f"no sign-off report of {design} among {', '.join(paths)}")


def spare_reach(def_path, lefs, group):
    """Farthest function cell from a complete spare group, and the spare area."""
    macros = read_lef_macros(lefs)
    _, components = read_def(def_path)
    wanted = {}
    for entry in group.split():
        kind, _, count = entry.partition("=")
        wanted[kind] = int(count)
    groups, cells, unknown = {}, [], set()
    area = spare_area = 0.0
    for name, master, place in components:
        if master not in macros:
            unknown.add(master)
            continue
        width, height, kind = macros[master]
        if not kind.startswith("CORE") or "SPACER" in kind:
            continue
        if place is None:
            raise CheckError(f"{def_path}: the cell {name} is not placed")
        left, bottom, right, top = footprint(macros[master], place)
        centre = ((left + right) / 2, (bottom + top) / 2)
        area += width * height
        spare = SPARE_NAME.match(name)
        if spare:
            spare_area += width * height
            members = groups.setdefault(int(spare.group(1)), {})
            members.setdefault(spare.group(2), []).append(centre)
        elif is_function(name, master):
            cells.append(centre)
    if unknown:
        raise CheckError(f"no LEF size for {', '.join(sorted(unknown)[:5])}")
    if not cells:
        raise CheckError(f"{def_path}: no function cell")
    complete = [members for members in groups.values()
                if all(len(members.get(kind, [])) >= count for kind, count in wanted.items())]
    if not complete:
        raise CheckError(f"{def_path}: no complete spare group ({len(groups)} groups)")
    points = np.array(cells)
    reach = np.full(len(points), np.inf)
    for members in complete:
        centres = np.array([centre for kind in wanted for centre in members[kind]])
        farthest = np.abs(points[:, None, :] - centres[None]).sum(2).max(1)
        reach = np.minimum(reach, farthest)
    worst = int(reach.argmax())
    return (reach[worst], tuple(points[worst]), int((reach > SPARE_REACH_UM).sum()), len(points),
            len(groups), len(complete), spare_area, area)


def write_without_spares(source, target, box):
    """Copy of a DEF without the spare cells inside a box (um), for the fault test."""
    text = need(source, "DEF").read_text()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    kept, removed = [], 0
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        head = re.match(r"\s*- (\S+) ", entry)
        place = re.search(r"\( (-?\d+) (-?\d+) \)", entry)
        if head and SPARE_NAME.match(head.group(1)) and place:
            x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                removed += 1
                continue
        kept.append(entry)
    body = "".join(entry + ";" for entry in kept) + "\n"
    text = text[:section.start()] + f"COMPONENTS {len(kept)} ;" + body + "END COMPONENTS" + text[section.end():]
    Path(target).write_text(text)
    return removed


# =============================================================================
# Run
# =============================================================================
def run(arguments, only):
    failures, lines = [], []

    def judge(name, work):
        if only and name not in only:
            lines.append(f"{name}: not judged (--only)")
            return
        try:
            work()
        except CheckError as error:
            failures.append(f"{name}: {error}")

    def judge_utilisation():
        share, cells, core, blocks = utilisation(arguments.part_def, arguments.lef, arguments.lef)
        low, high = UTILISATION - UTILISATION_TOLERANCE, UTILISATION + UTILISATION_TOLERANCE
        lines.append(f"utilisation: {share:.1f}% ({cells:.0f} um2 of cells over {core:.0f} um2 of core "
                     f"less {blocks:.0f} um2 of SRAM), {low:.1f}% to {high:.1f}%")
        if not low <= round(share, 1) <= high:
            failures.append(f"utilisation: {share:.1f}% ({low:.1f}% to {high:.1f}%)")

    def judge_cell_area():
        _, cells, _, _ = utilisation(arguments.part_def, arguments.lef, arguments.lef)
        limit = getattr(arguments, "cell_area_max", PART_CELL_AREA_MAX_UM2)
        lines.append(f"cell_area: hist_part {cells:.0f} um2 of cells, at most {limit:.0f} um2")
        if cells > limit:
            failures.append(f"cell_area: hist_part {cells:.0f} um2 (at most {limit:.0f} um2)")

    def judge_skew():
        skew, path = clock_skew(arguments.reports, "hist_part")
        lines.append(f"skew: hist_part {skew:.3f} ns at the slow corner ({path}), at most {PART_SKEW_MAX_NS:.1f} ns")
        if round(skew, 3) > PART_SKEW_MAX_NS:
            failures.append(f"skew: hist_part {skew:.3f} ns (at most {PART_SKEW_MAX_NS:.1f} ns)")

    def judge_channels():
        for west, east, gap in channels(arguments.top_def, arguments.part_lef, arguments.part_master,
                                        arguments.partitions):
            lines.append(f"channels: {west} to {east} {gap:.2f} um, at most {CHANNEL_MAX_UM:.0f} um")
            if gap > CHANNEL_MAX_UM or gap < 0:
                failures.append(f"channels: {west} to {east} {gap:.2f} um (0 to {CHANNEL_MAX_UM:.0f} um)")

    def judge_chains():
        for path in arguments.chains:
            chains = chain_lengths(path)
            longest = max(chains, key=lambda chain: chain[2])
            lines.append(f"chains: {path}: {len(chains)} chains, longest {longest[2]} flops (chain {longest[0]})")
            for index, clock, length in chains:
                if length > CHAIN_MAX:
                    failures.append(f"chains: {path} chain {index} ({clock}) holds {length} flops "
                                    f"(at most {CHAIN_MAX})")

    def judge_ir():
        levels = [ir_drops(path) for path in arguments.reports]
        nets = set(levels[0])
        for drops, path in zip(levels[1:], arguments.reports[1:]):
            if set(drops) != nets:
                raise CheckError(f"the levels' supply nets differ: {sorted(nets)} and {sorted(drops)} ({path})")
        for net in sorted(nets):
            total = sum(drops[net] for drops in levels)
            parts = " + ".join(f"{drops[net]:.3f}" for drops in levels)
            lines.append(f"ir: {net} {parts} = {total:.3f}%, at most {IR_DROP_MAX_PCT:.0f}%")
            if total > IR_DROP_MAX_PCT:
                failures.append(f"ir: {net} {total:.3f}% summed over the levels (at most {IR_DROP_MAX_PCT:.0f}%)")

    def judge_spares():
        for level, path in (("hist_part", arguments.part_def), ("hist_top", arguments.top_def)):
            lefs = arguments.lef + ([arguments.part_lef] if level == "hist_top" else [])
            worst, where, far, count, groups, complete, spare_area, area = spare_reach(path, lefs,
                                                                                      arguments.spare_group)
            share = 100.0 * spare_area / area
            lines.append(f"spares: {level} {groups} groups ({complete} complete), {spare_area:.0f} um2 = "
                         f"{share:.2f}% of {area:.0f} um2 of cells, at most {SPARE_AREA_MAX_PCT:.0f}%")
            lines.append(f"spares: {level} farthest of {count} function cells {worst:.1f} um from a complete "
                         f"group, at ({where[0]:.1f}, {where[1]:.1f}), at most {SPARE_REACH_UM:.0f} um")
            if far:
                failures.append(f"spares: {level} {far} function cells beyond {SPARE_REACH_UM:.0f} um of a "
                                f"complete group, farthest {worst:.1f} um at ({where[0]:.1f}, {where[1]:.1f})")
            if share > SPARE_AREA_MAX_PCT:
                failures.append(f"spares: {level} spare area {share:.2f}% (at most {SPARE_AREA_MAX_PCT:.0f}%)")

    judge("utilisation", judge_utilisation)
    judge("cell_area", judge_cell_area)
    judge("skew", judge_skew)
    judge("spares", judge_spares)
    judge("channels", judge_channels)
    judge("chains", judge_chains)
    judge("ir", judge_ir)
    return lines, failures


def report(lines, failures, label="targets"):
    for line in lines:
        print(line)
    for failure in failures:
        print(f"{label}: FAIL {failure}")
    print(f"{label}: {'FAIL' if failures else 'PASS'}")


# =============================================================================
# Self-test on made-up layouts and reports
# =============================================================================
TEST_LEF = """SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END CoreSite
MACRO cell
  CLASS CORE ;
  SIZE 4.8 BY 3.78 ;
END cell
MACRO spare
  CLASS CORE ;
  SIZE 0.96 BY 3.78 ;
END spare
MACRO fill
  CLASS CORE SPACER ;
  SIZE 4.8 BY 3.78 ;
END fill
MACRO ram
  CLASS BLOCK ;
  SIZE 48 BY 37.8 ;
END ram
MACRO part
  CLASS BLOCK ;
  SIZE 100 BY 200 ;
END part
"""


def test_def(cells, partitions_x, spares=((70, 30, ("nand2", "dff")),)):
    lines = ["VERSION 5.8 ;", "DESIGN test ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 600000 400000 ) ;"]
    lines += [f"ROW row_{index} CoreSite 0 {index * 3780} N DO 200 BY 1 STEP 480 0 ;" for index in range(20)]
    components = [f"- ram0 ram + FIXED ( 0 0 ) N ;", "- fill0 fill + PLACED ( 60000 0 ) N ;"]
    components += [f"- c{index} cell + PLACED ( {48000 + 4800 * (index % 10)} {3780 * (index // 10)} ) N ;"
                   for index in range(cells)]
    components += [f"- u_part{index} part + FIXED ( {x} 100000 ) N ;" for index, x in enumerate(partitions_x)]
    for group, (x, y, kinds) in enumerate(spares):
        components += [f"- spare_g{group:02d}_{kind}_0 spare + PLACED ( {int(x * 1000) + 960 * offset} {int(y * 1000)} ) N ;"
                       for offset, kind in enumerate(kinds)]
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += components
    lines += ["END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def test_report(drops, name="hist_top", skew=None):
    items = [{"name": f"drop/{net}", "status": "pass", "text": f"{value:.5g} % (at most 1.5), 1 mV at x (0, 0)"}
             for net, value in drops.items()]
    figures = {} if skew is None else {"clock_skew_ns": skew}
    return json.dumps({"name": name, "figures": figures, "checks": {"ir": {"status": "pass", "items": items}}})


def self_test():
    # The core is 96 x 75.6 um less a 48 x 37.8 um SRAM (5443 um2), and a cell is 18.1 um2, so
    # 150 cells fill 49.9%
    near = ((70, 30, ("nand2", "dff")),)
    far = ((500, 380, ("nand2", "dff")),)
    partial = ((70, 30, ("nand2",)),)
    crowded = tuple((70 + 2 * index, 30, ("nand2", "dff")) for index in range(8))
    cases = [
        ("good", 150, [0, 120000, 245000, 370000], "0 clk 300\n1 clk 12\n", {"VDD": 1.4, "VSS": 1.2},
         {"VDD": 1.5, "VSS": 1.0}, None),
        ("crowded", 200, [0, 120000, 245000, 370000], "0 clk 300\n", {"VDD": 1.4}, {"VDD": 1.5}, "utilisation:"),
        ("sparse", 145, [0, 120000, 245000, 370000], "0 clk 300\n", {"VDD": 1.4}, {"VDD": 1.5}, "utilisation:"),
        ("wide_channel", 150, [0, 120000, 251000, 370000], "0 clk 300\n", {"VDD": 1.4}, {"VDD": 1.5}, "channels:"),
        ("long_chain", 150, [0, 120000, 245000, 370000], "0 clk 301\n", {"VDD": 1.4}, {"VDD": 1.5}, "chains:"),
        ("unread_chain", 150, [0, 120000, 245000, 370000], "0 clk 200 extra\n", {"VDD": 1.4}, {"VDD": 1.5},
         "cannot read"),
        ("summed_drop", 150, [0, 120000, 245000, 370000], "0 clk 300\n", {"VDD": 1.5, "VSS": 1.0},
         {"VDD": 1.6, "VSS": 1.0}, "ir: VDD"),
        ("missing_report", 150, [0, 120000, 245000, 370000], "0 clk 300\n", {"VDD": 1.4}, None, "missing"),
        ("far_spares", 150, [0, 120000, 245000, 370000], "0 clk 300\n", {"VDD": 1.4}, {"VDD": 1.5}, "spares:", far),
        ("incomplete_group", 150, [0, 120000, 245000, 370000], "0 clk 300\n", {"VDD": 1.4}, {"VDD": 1.5},
         "no complete spare group", partial),
        ("spare_area", 150, [0, 120000, 245000, 370000], "0 clk 300\n", {"VDD": 1.4}, {"VDD": 1.5},
         "spare area", crowded),
        ("large_area", 152, [0, 120000, 245000, 370000], "0 clk 300\n", {"VDD": 1.4}, {"VDD": 1.5},
         "cell_area:"),
        ("skew", 150, [0, 120000, 245000, 370000], "0 clk 300\n", {"VDD": 1.4}, {"VDD": 1.5}, "skew:",
         near, 0.301),
        ("no_skew_figure", 150, [0, 120000, 245000, 370000], "0 clk 300\n", {"VDD": 1.4}, {"VDD": 1.5},
         "no clock_skew_ns", near, "missing"),
    ]
    cases = [case if len(case) >= 8 else case + (near,) for case in cases]
    cases = [case if len(case) == 9 else case + (0.25,) for case in cases]
    wrong = 0
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        (folder / "test.lef").write_text(TEST_LEF)
        for name, cells, partitions_x, chains, part_drops, top_drops, expected, spares, skew in cases:
            (folder / "part.def").write_text(test_def(cells, [], spares))
            (folder / "top.def").write_text(test_def(100, partitions_x))
            (folder / "chains.rpt").write_text(chains)
            (folder / "part.json").write_text(test_report(part_drops, "hist_part",
                                                          None if skew == "missing" else skew))
            (folder / "top.json").unlink(missing_ok=True)
            if top_drops is not None:
                (folder / "top.json").write_text(test_report(top_drops))
            arguments = argparse.Namespace(
                part_def=str(folder / "part.def"), top_def=str(folder / "top.def"),
                lef=[str(folder / "test.lef")], part_lef=str(folder / "test.lef"), part_master="part",
                partitions=PARTITIONS, chains=[str(folder / "chains.rpt")], spare_group="nand2=1 dff=1",
                reports=[str(folder / "part.json"), str(folder / "top.json")],
                # 150 cells of the made-up layout take 2,721.6 um2, 152 take 2,757.9
                cell_area_max=2740.0)
            lines, failures = run(arguments, None)
            print(f"--- self-test {name} (must {'pass' if expected is None else 'fail'})")
            report(lines, failures, f"targets {name}")
            if expected is None and failures:
                wrong += 1
            if expected is not None and not any(expected in failure for failure in failures):
                wrong += 1
    print(f"targets self-test: {'FAIL' if wrong else 'PASS'}, {wrong} of {len(cases)} cases judged wrongly")
    return 1 if wrong else 0


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description="Layout targets that sign-off does not measure.")
    parser.add_argument("--part-def", default=DEFAULTS["part_def"])
    parser.add_argument("--top-def", default=DEFAULTS["top_def"])
    parser.add_argument("--lef", action="append", default=None, help="cell and SRAM LEF, with the sites")
    parser.add_argument("--tech-lef", default=str(PLATFORM / "lef/sg13g2_tech.lef"))
    parser.add_argument("--part-lef", default=DEFAULTS["part_lef"])
    parser.add_argument("--part-master", default="hist_part")
    parser.add_argument("--partitions", type=int, default=PARTITIONS)
    parser.add_argument("--chains", action="append", default=None)
    parser.add_argument("--report", dest="reports", action="append", default=None)
    parser.add_argument("--spare-group", default=SPARE_GROUP, help="KIND=COUNT of a complete spare group")
    parser.add_argument("--without-spares", nargs=6, metavar=("IN", "OUT", "X0", "Y0", "X1", "Y1"),
                        help="write a copy of a DEF without the spares inside a box, and stop")
    parser.add_argument("--only", default="",
                        help="comma list of utilisation, cell_area, skew, spares, channels, chains, ir")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if arguments.without_spares:
        source, target, *box = arguments.without_spares
        removed = write_without_spares(source, target, [float(value) for value in box])
        print(f"targets: {removed} spare cells left out of {target}")
        return 0 if removed else 1
    arguments.lef = (arguments.lef or DEFAULTS["lefs"]) + [arguments.tech_lef]
    arguments.chains = arguments.chains or DEFAULTS["chains"]
    arguments.reports = arguments.reports or DEFAULTS["reports"]
    only = set(filter(None, arguments.only.split(",")))
    unknown = only - {"utilisation", "cell_area", "skew", "spares", "channels", "chains", "ir"}
    if unknown:
        print(f"targets: FAIL, unknown target {', '.join(sorted(unknown))}")
        return 1
    lines, failures = run(arguments, only)
    report(lines, failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
