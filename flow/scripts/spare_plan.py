#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_plan.py : spare group centres from the placed logic
# -----------------------------------------------------------------------------
import argparse
import re
import sys

import numpy as np

# Cells that carry no function of the level's own: buffers and delay cells
# (port buffers, repeaters, hold and reset trees), clock cells, ties,
# antennas, fill, macros and spares
NON_FUNCTION_MASTERS = re.compile(r"^(sg13g2_(buf|dlygate|dlyb|clkbuf|slgcp|lgcp|tie|antenna|fill|decap|sighold)"
                                  r"|RM_IHPSG13|hist_part$)")
NON_FUNCTION_NAMES = re.compile(r"^(rebuffer|fanout|hold|input|output|load_slew|rstbuf|clkbuf|clkload|clk_|split|"
                                r"wire|max_length|ANTENNA|FILLER|PHY_|TAP_|spare_g)")
SPARE_NAME = re.compile(r"^spare_g(\d+)_([a-z0-9]+?)_(\d+)$")


def is_function(name, master):
    return not NON_FUNCTION_MASTERS.match(master) and not NON_FUNCTION_NAMES.match(name)


def read_cells(path):
    cells = []
    for line in open(path):
        fields = line.split()
        if len(fields) != 4:
            raise SystemExit(f"spare_plan.py: cannot read '{line.strip()}' in {path}")
        cells.append((fields[0], fields[1], float(fields[2]), float(fields[3])))
    return cells


# =============================================================================
# Manhattan k-centre
# =============================================================================
# In u = x + y, v = x - y a Manhattan ball is a square, so the centre of a
# cluster is the middle of its u and v ranges.
def rotate(points):
    return np.c_[points[:, 0] + points[:, 1], points[:, 0] - points[:, 1]]


def unrotate(points):
    return np.c_[(points[:, 0] + points[:, 1]) / 2, (points[:, 0] - points[:, 1]) / 2]


def refine(rotated, centres, iterations=80):
    for _ in range(iterations):
        distance = np.abs(rotated[:, None, :] - centres[None]).max(2)
        label = distance.argmin(1)
        moved = centres.copy()
        for index in range(len(centres)):
            members = rotated[label == index]
            if len(members):
                moved[index] = (members.min(0) + members.max(0)) / 2
        if np.allclose(moved, centres):
            break
        centres = moved
    reach = np.abs(rotated[:, None, :] - centres[None]).max(2).min(1).max()
    return centres, reach


def farthest_first(points, radius):
    chosen = [int(np.abs(points - np.median(points, 0)).sum(1).argmin())]
    distance = np.abs(points - points[chosen[0]]).sum(1)
    while distance.max() > radius:
        index = int(distance.argmax())
        chosen.append(index)
        distance = np.minimum(distance, np.abs(points - points[index]).sum(1))
    return points[chosen]


def best_of(rotated, count, restarts, generator):
    """Smallest reach of COUNT centres over seeded restarts."""
    best, best_reach = None, np.inf
    for _ in range(restarts):
        chosen = [int(generator.integers(len(rotated)))]
        distance = np.abs(rotated - rotated[chosen[0]]).max(1)
        for _ in range(count - 1):
            weight = distance ** 2
            index = int(generator.choice(len(rotated), p=weight / weight.sum()))
            chosen.append(index)
            distance = np.minimum(distance, np.abs(rotated - rotated[index]).max(1))
        centres, reach = refine(rotated, rotated[chosen].astype(float))
        if reach < best_reach:
            best, best_reach = centres, reach
    return best, best_reach


def plan(points, radius, seed, restarts):
    """Fewest centres within the radius of every point, by bisection on the count."""
    generator = np.random.default_rng(seed)
    rotated = rotate(points)
    high_centres = rotate(farthest_first(points, radius))
    low, high = max(1, len(high_centres) // 3), len(high_centres)
    while low < high:
        count = (low + high) // 2
        centres, reach = best_of(rotated, count, restarts, generator)
        if reach <= radius:
            high, high_centres = count, centres
        else:
            low = count + 1
    return unrotate(high_centres)


# =============================================================================
# Top-up after a repair
# =============================================================================
def parse_group(text):
    """KIND MASTER COUNT triples (SPARE_GROUP) as {kind: count}."""
    fields = text.split()
    if not fields or len(fields) % 3:
        raise SystemExit(f"spare_plan.py: cannot read the group '{text}'")
    return {fields[index]: int(fields[index + 2]) for index in range(0, len(fields), 3)}


def top_up(cells, wanted, reach_um, spread_um):
    """Centres of new groups for the function cells beyond REACH_UM of every
    complete group, measured as the sign-off targets measure it: from the cell
    to the farthest cell of the group. A new group is counted SPREAD_UM wider
    than its centre, for its own rows and their legalisation."""
    groups = {}
    for name, _, x, y in cells:
        match = SPARE_NAME.match(name)
        if match:
            groups.setdefault(int(match.group(1)), {}).setdefault(match.group(2), []).append((x, y))
    points = np.array([(cell[2], cell[3]) for cell in cells if is_function(cell[0], cell[1])])
    if len(points) == 0:
        raise SystemExit("spare_plan.py: no function cells")
    reach = np.full(len(points), np.inf)
    complete = 0
    for members in groups.values():
        if not all(len(members.get(kind, [])) >= count for kind, count in wanted.items()):
            continue
        complete += 1
        centres = np.array([centre for kind in wanted for centre in members[kind]])
        reach = np.minimum(reach, np.abs(points[:, None, :] - centres[None]).sum(2).max(1))
    before = float(reach.max())
    beyond = int((reach > reach_um).sum())
    added = []
    while reach.max() > reach_um:
        centre = points[int(reach.argmax())]
        added.append(centre)
        reach = np.minimum(reach, np.abs(points - centre).sum(1) + spread_um)
    next_index = max(groups) + 1 if groups else 0
    return added, before, beyond, complete, len(points), next_index


def main_top_up(arguments):
    wanted = parse_group(arguments.group)
    added, before, beyond, complete, count, next_index = top_up(
        read_cells(arguments.cells), wanted, arguments.reach, arguments.spread)
    with open(arguments.out, "w") as out:
        for x, y in added:
            out.write(f"{x:.3f} {y:.3f}\n")
    print(f"spare_plan.py: top-up, {count} function cells, {complete} complete groups, farthest cell "
          f"{before:.1f} um from one, {beyond} beyond {arguments.reach:.1f} um, {len(added)} groups added "
          f"from number {next_index}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="lines of NAME MASTER X Y (cell centres, um)")
    parser.add_argument("--radius", type=float, help="planned reach, um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--restarts", type=int, default=30)
    parser.add_argument("--unit", action="append", default=[],
                        help="PREFIX=COUNT: extra groups inside a control unit, at its centroid")
    parser.add_argument("--top-up", action="store_true",
                        help="only add groups for function cells beyond --reach of a complete group")
    parser.add_argument("--group", default="", help="SPARE_GROUP: KIND MASTER COUNT ... (with --top-up)")
    parser.add_argument("--reach", type=float, default=198.0, help="reach to keep, um (with --top-up)")
    parser.add_argument("--spread", type=float, default=15.0,
                        help="allowance for a new group's own rows, um (with --top-up)")
    arguments = parser.parse_args()
    if arguments.top_up:
        return main_top_up(arguments)

    if arguments.radius is None:
        raise SystemExit("spare_plan.py: --radius is needed to plan")
    cells = [cell for cell in read_cells(arguments.cells) if is_function(cell[0], cell[1])]
    if not cells:
        raise SystemExit("spare_plan.py: no function cells")
    points = np.array([(cell[2], cell[3]) for cell in cells])

    # One point per 10 um square plans about as well as every cell, and faster
    sample = points[np.unique(np.round(points / 10).astype(int), axis=0, return_index=True)[1]]
    centres = plan(sample, arguments.radius, arguments.seed, arguments.restarts)

    # The sample misses a few cells: each one beyond the radius gets a group
    while True:
        reach = np.abs(points[:, None, :] - centres[None]).sum(2).min(1)
        if reach.max() <= arguments.radius:
            break
        centres = np.vstack([centres, points[int(reach.argmax())]])

    # Control units get groups of their own, at the centroids of their cells
    extra = []
    for entry in arguments.unit:
        prefix, _, count = entry.partition("=")
        members = np.array([(cell[2], cell[3]) for cell in cells if cell[0].startswith(prefix + ".")])
        if len(members) == 0:
            raise SystemExit(f"spare_plan.py: no function cell in the unit {prefix}")
        count = int(count)
        order = np.argsort(members[:, 0])
        # A centroid can fall on an SRAM between a unit's clusters, so the
        # group goes to the unit's cell nearest it
        for chunk in np.array_split(members[order], count):
            extra.append(chunk[int(np.abs(chunk - chunk.mean(0)).sum(1).argmin())])
    if extra:
        centres = np.vstack([centres, np.array(extra)])

    # Legalisation moves a centre that lies over a macro to the nearest row
    snapped = centres
    worst = np.abs(points[:, None, :] - snapped[None]).sum(2).min(1).max()
    with open(arguments.out, "w") as out:
        for x, y in snapped:
            out.write(f"{x:.3f} {y:.3f}\n")
    print(f"spare_plan.py: {len(snapped)} groups ({len(extra)} in control units) over {len(points)} function cells, "
          f"farthest cell {worst:.1f} um from a group centre (planned {arguments.radius:.1f})")


if __name__ == "__main__":
    sys.exit(main())
