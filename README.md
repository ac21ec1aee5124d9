<!-- ------------------------------------------------------------------------
     README.md : what the block is, its status and how to build it
     ------------------------------------------------------------------------ -->
# Pieris-HIST

Pieris-HIST is the photon-timing histogram unit of a 128 x 32-pixel automotive
flash-lidar receiver, on IHP SG13G2 for Grade 1. It takes one pixel row per
cycle of `clk` (115 MHz), 128 lanes of a valid bit and a 12-bit time, masks hot
and saturated pixels, counts every pixel's events and bins the events of each
macropixel (1x1 to 4x4 pixels) into histograms of 512 bins held in 16 two-port
SRAM banks. Between subframes a peak search reads and clears every histogram
and sends up to two peaks per macropixel to the depth processor on a 64-bit
valid/ready link. Software reaches the configuration, windows and pixel
statistics over a 32-bit AHB-Lite port on `hclk` (50 MHz, asynchronous). The
block is built as four identical hardened partitions (`hist_part`, 32 lanes
and 4 SRAM banks each) under a top (`hist_top`) that holds the frame
statistics (4 SRAMs), the peak search, the registers and the clock spine.

![Routed block: four partitions, the logic band and the statistics SRAMs](doc/images/hist_top_routed.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and `doc/integration.rst` holds the integration notes.

## Status

**Release 1.5: the partition, the base top and the top with ECO 1 pass the
sign-off command** (`SIGNOFF PASS hist_part: 29 passed`, `SIGNOFF PASS
hist_top: 30 passed`, `SIGNOFF PASS hist_top_eco_hot: 31 passed`, run
`release_1_5`, built by `make signoff` from a clean clone of commit
91e9aa6, section Release 1.5), and the release bars pass for all three
(30, 31 and 32 passed). Sign-off covers the `func` and `shift`
modes at the slow, typical and fast corners with the automotive grade.
Release 1.5 builds two blocks from one base:

| Build | Function | Layout | Sign-off configuration | Hand-off views |
|---|---|---|---|---|
| Base | the specification (IRQ_STATUS bits 3:0) | `build/hist_top/final` | `signoff/hist_top.toml` | `build/handoff` |
| ECO 1 | base plus IRQ_STATUS and IRQ_ENABLE bit 4, hot pixel | `build/hist_top_eco_hot/final` | `signoff/hist_top_eco_hot.toml` | `build/handoff_eco_hot` |

Both levels carry spare cells in their base layers (specification, section
12): 45 groups in the partition and 27 in the top, paid for in the
partition by shared tie cells. Each spare flop is a sink of the clock tree
and a load of the reset tree from the base. ECO 1 (specification, section
13.1) is a metal-only change of the routed base top: its RTL, bench, model
and case patches are in `eco/`, its layout stage is
`flow/scripts/eco_hot.tcl`, and its sign-off configuration holds the
base's cells, places, pins, outline, clock tree and top metals (0 cells
added, removed, moved or resized).

The flow's final report and sign-off agree to within 2 ps on the setup
slack of every level and mode, and to 0 ps on hold. Each stage of the flow
reads the SDC on its own parasitics, as sign-off does, so that both count
the port budgets from the same register clock pin (run `flow_reference`).

The project's own checks pass in scan shift, the reset X check, the clock
nets, supply reach and edge-fed IR drop, the stricter antenna deck and the
targets (utilisation, cell area, the partition's skew, spare reach and
area, channels, chains and summed IR drop), and for the base also the
hand-off folder and the views against sign-off. The ECO's new test fails
on the base RTL, as it must. **Flat timing fails on one item at both
configurations**: the worst output setup slack (`scan_out[45]`, from a
scan chain of partition 1) reads +2.278 ns in flat timing and +2.244 ns in
the top's sign-off, 34 ps apart against at most 10 ps. The partition's
view times that output about 28 ps later than the flat netlist does: its
lumped pin capacitance gives the weak port buffer 4.5 fF more effective
load than the flat net (run `release_1_5`, section Own checks). The
rest of flat timing passes, with the top's sinks within 0.119 ns (slow) and
0.071 ns (fast) of the partitions' mean leaf arrival. Release 1.4 met this
check, so this is a miss, and `make signoff` ends with exit 2 at its own
checks. The miss is listed in `signoff/pending` with the partition's
cell area: 867,105 um2 against the goal of 790,000 um2 (the targets check
holds it to at most 872,030 um2, the figure of release 1.2). The twelve
density rules are left to the chip's fill. The kit's extra DRC rules pass
on the GDS of the partition, the base top and the ECO'd top with no marker
(run `extra_deck`, section Release 1.5).
The table below
compares the targets with the measured results; each figure names the run
in `runs/` that produced it.

| Target | Limit | hist_part | hist_top (base) | hist_top (ECO 1) | Run |
|---|---|---|---|---|---|
| Clock `clk` | 8.695 ns (115 MHz) | met | met | met | release_1_5 |
| Setup slack, slow corner, sign-off | >= 0 | +0.089 ns | +0.596 ns (func), +3.320 ns (shift) | +0.596 ns (func), +3.319 ns (shift) | release_1_5 |
| Hold slack, fast corner, sign-off | >= 0 | +0.068 ns | +0.097 ns | +0.097 ns | release_1_5 |
| Spare reach, farthest function cell from a complete group | 200 um | 185.8 um | 184.4 um | (not judged, section 12.3) | release_1_5 |
| Spare area, of the level's cell area | 1 % | 0.71 % (6,124 um2) | 0.94 % (3,674 um2) | same cells | release_1_5 |
| Utilization, core less SRAMs | 50 % within 1 point | 50.8 % | - | - | release_1_5 |
| Cell area, fill and SRAMs aside | 790,000 um2 (partition; at most 872,030 accepted) | **867,105 um2 (goal missed)** | 391,713 um2 | same cells | release_1_5 |
| ECO: cells added, removed, moved, resized | 0 | - | - | 0, 0, 0, 0 | release_1_5 |
| ECO: nets routed again, masks changed | as few as the change needs | - | - | 128 nets, 9 masks (Metal1 to Metal5, Via1 to Via4) | release_1_5 |
| Die area | 2,345,000 / 11,450,000 um2 | 2,341,008 um2 | 11,387,838 um2 | same outline | release_1_5 |
| Channels between partitions | 30 um | - | 29.76 um | 29.76 um | release_1_5 |
| Scan chains, longest | 300 flops | 32, 228 | 16 own, 240 | 16 own, 240 (the ECO's 6 registers on none) | release_1_5 |
| Flow against sign-off, binding slack | about 25 ps | 2 ps | 0 ps | 1 ps | release_1_5 |
| Clock insertion / skew, partition (sign-off) | 2.7 / 0.3 ns | 1.677 / 0.189 ns | - | - | release_1_5 |
| Block skew over all `clk` sinks (flat timing) | 0.6 ns | - | 0.399 ns (slow), 0.275 ns (fast) | 0.399 ns (slow), 0.275 ns (fast) | release_1_5 |
| Top sinks from the partitions' mean leaf arrival | 0.2 ns | - | 0.119 ns (slow), 0.071 ns (fast) | 0.120 ns (slow), 0.071 ns (fast) | release_1_5 |
| Clock nets above the leaves on Metal4/5, wide | no exception | 0 of 964 (longest narrow stretch 2.31 um at a pin) | 0 of 177 (2.31 um) | 0 of 177 (2.31 um) | release_1_5 |
| Static IR drop per rail, sign-off | 1.5 % per level, 3 % summed | 0.057 % | 0.078 % | 0.078 % | release_1_5 |
| Power, bench workload, typical corner | 27.7 mW (partition), 124.5 mW (block) | 21.04 mW | 99.60 mW (block) | 99.60 mW (block) | release_1_5 |
| DRC (main deck), LVS, antennas | clean | clean | clean | clean | release_1_5 |
| DRC, the kit's extra rules | clean | pass, 0 markers | pass, 0 markers | pass, 0 markers | release_1_5 |
| Updates per cycle / latency (bench) | 16 / 9 cycles | 16 / 9 | 16 / 9 | 16 / 9 | release_1_5 |
| Coverage, lines and branches | 90 % | 100 %, 100 % | 100 %, 100 % | 100 %, 100 % | release_1_5 |
| Mutants, all and control | 85 %, 70 % | 96.7 %, 90 % | 93.3 %, 100 % | 93.3 %, 100 % | release_1_5 |

### Release 1.5

Release 1.5 is the block as built by `make signoff THREADS=8
SIGNOFF_FLAGS=--record` from a clean clone of commit 91e9aa6 (run
`release_1_5`), which wrote its figures to `runs/signoff.csv`. Its RTL is
that of release 1.4. Its layout flow changes in two ways:

- Every stage that times the layout reads the SDC once its parasitics are
  in place, with no derate set, as sign-off does
  (`flow/scripts/read_constraints.tcl`, specification section 9.4). This
  covers the repair after the clock tree, each timing repair of global
  routing, the routed repair with its tree sizing, hold trim and area
  recovery, and the final report. The port budgets therefore count from
  the register clock pin that sign-off picks. Release 1.4's final report
  took a pin that it chose before its parasitics, 42 ps late. Its global
  route stage repaired against the clock tree stage's pin, which on the
  routed wires lay 30 ps early (run `flow_reference`).
- Each spare flop's reset is on its level's reset tree from the base, as
  its clock is on the clock tree (specification section 12.2). ECO 1 joins
  a base net only at a copy with at least 0.5 ns of setup slack. The
  reason is in run `release_1_5`, section ECO 1: on the first build with
  the new reading, ECO 1's reset joins loaded the trunk of the top's reset
  tree and took the ECO'd top to -0.134 ns.

`make reference-probe` reads the final partition with sign-off's SPEF in
four kinds of session and gives the port budgets' reference of each (run
`flow_reference`). The build is recorded in `runs/release_1_5.rst`.
Release 1.4 stays buildable from commit 740d325.

### Release 1.4

Release 1.4 is the block as built by `make signoff THREADS=8
SIGNOFF_FLAGS=--record` from a clean clone of commit 740d325 (run
`release_1_4`), which wrote its figures to `runs/signoff.csv`. The stages
up to the partition's routing kept the databases of the same clone's first
build, of commit 9b23497, whose inputs were the same. Its RTL is
that of release 1.3; its layout flow sets the partition's skew on the
routed wires and keeps the spare reach after every repair:

- the partition's routed repair sizes the clock tree's own buffers and
  inverters until the latest register arrivals at the slow corner spread
  least, keeping the clock slew limit and the worst setup slack against
  the port budgets of the tree as it is (`flow/scripts/eco_skew.tcl`,
  specification section 7.1);
- after the repair at the clock tree and after each routed repair, both
  levels build a spare group at any function cell beyond 198 um of a
  complete group (`flow/scripts/spare_reach.tcl`, specification section
  12.3);
- the partition's routed stage gives each hold cell the smallest cell
  that keeps 0.03 ns of hold, and the setup slack beyond its margin to
  area (`flow/scripts/eco_hold_trim.tcl`, `flow/scripts/eco_hold.tcl`), and
  mends slew after each of its repairs;
- the targets check also judges the partition's skew and its cell area
  (at most 872,030 um2).

The causes, the trials and the stop of the first release build are
recorded in `runs/layout_targets.rst`, the build in
`runs/release_1_4.rst`. Release 1.3 stays buildable from commit 90e9651.

### Release 1.3

Release 1.3 is the block as built by `make signoff THREADS=8
SIGNOFF_FLAGS=--record` from a clean clone of commit a4e50f2 (run
`release_1_3`), which wrote its figures to `runs/signoff.csv`. It mends
the partition's handling of the configuration at a gap end (run
`gap_end`): the slots sampled at the gap-end edge and the next edge were
aligned, selected, binned and mapped with the configuration of the
previous subframe. The region shift now runs in the slot stage and takes
the region column from the pins, the slot selection decodes the shape from
the pins, and the bin units register the bin width and height from the
pins once. The top-level bench's run `gap_end` and the partition bench of
`make unit-gap-end` fail on the RTL of release 1.2 and pass. Latency,
rates and ports are unchanged.

A change in the partition changes all four instances, so both levels were
laid out again from their sources, with the same scripts and settings, and
ECO 1 ran again on the new base with the same stage and patches. The
partition's outline follows its synthesis (935.52 x 2502.36 um, the die
3892.32 x 2925.72 um). The partition's skew and utilisation and the top's
spare reach, which release 1.2 met, are missed by small margins and listed
in `signoff/pending`. The build, the comparison with release 1.2 and the
open items are recorded in `runs/release_1_3.rst`. Release 1.2 stays
buildable from commit 87100f2.

### Release 1.2

Release 1.2 is the block as built by `make signoff THREADS=8
SIGNOFF_FLAGS=--record` from a clean clone of commit 07b61e9 (run
`release_1_2`), which wrote its figures to `runs/signoff.csv`. Its first
ECO stage failed sign-off's slew check, so the clone took the ECO stage of
commit 80a1cc4 and the sign-off configurations of commit afcf5bc, and the
ECO, its hand-off views and its sign-off ran again on the same base; the
commits differ from 07b61e9 in those files alone. The release adds:

- spare cell groups at both levels, placed by a cover of the function
  cells, with shared ties paying for them (run `spares`);
- ECO 1, the hot-pixel interrupt, as a metal-only stage on the routed top
  with its own sign-off (run `eco_hot`);
- a final report that fails on a clock sink without a clock arrival, at
  both levels and on the ECO'd top (design review, M1);
- the review of both plans (design review, section 9).

The build, the comparison with release 1.1.1 and the open items are
recorded in `runs/release_1_2.rst`. Releases 1.1.1 and 1.1 stay buildable
from their commits (1e0fdca and 96419bd).

### Release 1.1.1

Release 1.1.1 is the block as built by `make signoff THREADS=8
SIGNOFF_FLAGS=--record` from a clean clone of commit 1e0fdca (run
`release_1_1_1`), which wrote its figures to `runs/signoff.csv`. It mends
the findings of the release 1.1 review (design review, sections 7 and 8)
at the same RTL, function and outline:

- The partition's clock trunk is designed in the clock scripts: the root
  is fixed below the pin, the stages that carry the whole clock run down
  the west side channel and turn east below the front region, the
  channels' subtrees hang on a tap beside the bank channel, trunk cells are
  padded, and trunk nets that the router narrowed at a pin are routed
  again after the routed repair. Every clock net above the leaves keeps the
  wide rule, and the partition's skew falls from 0.291 to 0.261 ns (run
  `clock_plan`, which also records the attempts that were dropped).
- The top's tree is built for 0.25 ns clock edges, which keeps its own
  sinks' spread in bounds, and the routed repair may take out a stage that
  it put in ahead of the partition pins' tree.
- `scan_en` is bounded into the `hclk` flops by the 40 ns shift clock; the
  top's binding `shift` setup is now the `rst_n` bound (+3.984 ns), on
  which the flow and sign-off agree within 1 ps.
- The final report stops a build with a negative slack in either mode, and
  the clock-net check reports the longest narrowed stretch and counts
  pieces joined by vias as one.
- The top's 370 extra hold cells of release 1.1 are traced (run
  `hold_cells`); this release takes 191 fewer.

The build, the comparison with release 1.1 and the open items are recorded
in `runs/release_1_1_1.rst`.

### Release 1.1

Release 1.1 is the block as built by `make signoff THREADS=8
SIGNOFF_FLAGS=--record` from a clean clone of commit 96419bd (run
`release_1_1b`), which wrote its figures to `runs/signoff.csv`. It recovers
power at the same function and targets: the data registers of lane input,
slot selection, bin units and merge load only behind their stage's valid
bit, and synthesis turns the enables into 330 clock gates (run
`clock_enables`, with the breakdown of run `power_recovery` that called for
it). The flow also changed: the routed repair reads slews on the extracted
layout with the case values lifted, the partition's outline meets the die
area goal first, the partition pins' tree takes its buffer stages, stage
cells and drives from the arrivals of the layout at both corners (review
J1), and the flow's final reports time both modes (review J2). The outline
is that of release 1.0.1, at 50.9 %.

The release was first built from commit 1c145f1 (run `release_1_1`). Its
repair balanced the partition pins' tree at the slow corner only, and flat
timing put the top's sinks 0.203 ns (slow) and 0.243 ns (fast) from the
partitions' mean leaf arrival. Commit 96419bd times both corners; the
partition of the rebuild is the same layout (its routed DEF is identical),
and the top differs in that tree and the repairs after it (403 fewer hold
cells). The build ended with `make` exit 2, since the partition's clock
net check failed (three stretches of the partition's clock trunk without
the wide rule, which release 1.1.1 mends). Both runs, the comparison with
release 1.0.1 and the misses are recorded in `runs/release_1_1.rst`.

Release 1.1 stays buildable: check out commit 96419bd in a clone of its
own, with an empty `build/`, and run `make signoff THREADS=8`; its figures
are those of `runs/signoff.csv` at commit 264d683.

### Release 1.0.1

Release 1.0.1 is the block as built by `make signoff THREADS=8
SIGNOFF_FLAGS=--record` from a clean clone of commit 658efb3 (run
`release_1_0_1`), which wrote the new figures to `runs/signoff.csv`. It
mends what release 1.0 left for the chip team: flat timing under the
grade, graded Liberty views per mode with late and early outputs,
stand-alone hand-off SDC with the reference pins written out, supply straps
that reach both edges with an edge-fed IR analysis, `scan_en` timed in
`shift` mode, integration notes whose figures come from the released views,
the kit's full DRC deck and density rules, and the scan check in the
team's own simulator (design review, section 6). The first clean-clone
builds of the release showed two more faults, which it also mends: the
top's `clk` pin net ran along the die edge at the default width, and the
top's own clock sinks all arrived later than the partitions' mean leaf
arrival (run `top_balance`). `make handoff` writes the
views to `build/handoff`, and `doc/integration.rst` says how each is made
and what an integrator needs. The run is recorded in
`runs/release_1_0_1.rst`.

Release 1.0.1 stays buildable: check out commit 658efb3 in a clone of its
own, with an empty `build/`, and run `make signoff THREADS=8`; its figures
are those of `runs/signoff.csv` at that commit.

### Release 1.0

Release 1.0 was built from commit 6eac78e (run `release_1_0`). Its flat
timing, views and hand-off constraints had the faults that release 1.0.1
mends.

### RTL freeze

The RTL is frozen at commit a4e50f2, the last commit that changed `rtl/`;
the layouts of release 1.3 were built from it (run `release_1_3`). It moved
from commit ac43e4e (releases 1.1 to 1.2) for the failing bench run
`gap_end` (run `gap_end`), and before that from commit d038d54 (release
1.0.1) for the clock enables of run `clock_enables`, whose reason is the
power breakdown of run `power_recovery`. A later RTL change needs a reason
from a report, a review or a failing test, and is recorded in `runs/`.

## Test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the bin unit's bench (`make unit-bin`, which must also fail on two
mutated copies of the unit), the bank path's bench (`make unit-bank`, which
must also fail on a mutated copy of staging), the partition's gap-end
bench (`make unit-gap-end`), the reference model's tests, the sign-off command's lock, design,
bench, coverage and mutant checks at both levels, the ECO's bench on the patched RTL
(`make eco-bench`), the partition's flow through placement with the
floorplan and scan check, the equivalence check of that netlist against the
RTL, and the early sign-off of both levels. `make model` runs the Murphi
models of the bank path (Debian package `rumur`), `make bench` runs every
bench test, and `make own-checks` runs the project's own sign-off scripts on
the routed layouts. `make density` measures the kit's density rules on both
GDS as delivered; it fails with the twelve rules that the chip's fill must
meet (`signoff/pending`). `make signoff` rebuilds both levels from a clean build
folder to GDS, builds ECO 1 on the routed top (`make final-eco`), writes the
hand-off views of the base and of the ECO'd top (`make handoff`, `make
handoff-eco`), runs the sign-off command on the partition, the base top and
the ECO'd top, and then the own checks of the base (`make own-checks`) and
of the ECO'd top (`make own-checks-eco`); it takes about two and a half hours on 15 cores.

## Tools

The project needs the machine's sign-off command `signoff`, which is the
block's sign-off; its synthesis, router, simulator and equivalence check,
whose versions and roles are listed in `tools/README.rst`; OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Verilator 5, Icarus Verilog,
KLayout, the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Python 3 with pytest,
`jq`, `patch`, NumPy, and, for `make model`, Rumur.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers and package, `part/` the partition, `top/` the top |
| `tb/` | self-checking top-level testbench |
| `eco/` | patches of ECO 1 (RTL, bench, model, cases), applied by `make eco-src` to a copy in `build/eco/src` |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/` | model tests, generated cases, unit benches, reset X check |
| `constraints/` | SDC by level and mode, grade derates, clock routing rule |
| `flow/` | layout configuration and scripts of both levels |
| `tools/` | synthesis script, tool recipes and versions |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review, model check |
| `runs/` | the table of runs and a record of each run that decided something |
