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

**Both levels are signed off** (`SIGNOFF PASS hist_part: 29 passed`,
`SIGNOFF PASS hist_top: 30 passed`, run `release_1_0_1`, built by `make
signoff` from a clean clone of commit 658efb3), and both pass the release
bars (`signoff run --release`). Sign-off covers the `func` and `shift`
modes at the slow, typical and fast corners with the automotive grade, and
the `shift` mode now times `scan_en` at the shift clock. The top is signed
off with the partition's graded views. The project's own checks pass on the
same layouts: scan shift, reset X check, flat timing under the grade, the
hand-off folder timed alone against sign-off, the views against flat
timing, supply reach and edge-fed IR drop, clock nets, targets and a
stricter antenna deck. The kit's extra DRC rules pass on the partition; at
the top they cannot run on this machine, and the block is delivered
without metal fill, so twelve of the kit's density rules are left to the
chip's fill (both listed in `signoff/pending`, run `full_deck`). The table
below compares the targets with the measured results; each figure names
the run in `runs/` that produced it.

| Target | Limit | hist_part | hist_top | Run |
|---|---|---|---|---|
| Clock `clk` | 8.695 ns (115 MHz) | met | met | release_1_0_1 |
| Setup slack, slow corner, sign-off | >= 0 | +0.577 ns | +0.564 ns (func), +0.407 ns (shift) | release_1_0_1 |
| Hold slack, fast corner, sign-off | >= 0 | +0.069 ns | +0.098 ns | release_1_0_1 |
| Hand-off folder timed alone against sign-off | 10 ps | within 2.2 ps | within 6.2 ps | release_1_0_1 |
| Graded views against flat timing, optimistic | 10 ps | 0.011 ps at most, latencies equal | 0.011 ps at most, latencies equal | release_1_0_1 |
| Flow against sign-off, binding slack | about 25 ps | 10 ps | 16 ps | flow_correlation |
| Reset recovery / removal, sign-off | >= 0 | +1.277 / +0.646 ns | +5.319 / +0.531 ns | release_1_0_1 |
| Cells, synthesis and final layout (fill aside) | estimate 18,000 (partition), 14,000 own (top); sign-off ceiling 36,000 and 28,000 at 1.5 x | 38,417 and 48,533 | 12,216 and 23,202 | size_record, release_1_0_1 |
| Utilization, core less SRAMs | 50 % within 1 point | 50.2 % | - | release_1_0_1 |
| Die area | 2,345,000 / 11,450,000 um2 | 2,344,544 um2 (935.52 x 2506.14 um) | 11,402,551 um2 (3892.32 x 2929.50 um) | release_1_0_1 |
| Channels between partitions | 30 um | - | 29.76 um | release_1_0_1 |
| Scan chains, longest | 300 flops | 32, 233 | 16 own, 240 | release_1_0_1 |
| Updates per cycle (bench) | 16 | 16 | 16 | release_1_0_1 |
| Pin-to-histogram latency (bench) | 9 cycles | 9 | 9 | release_1_0_1 |
| Clock insertion / skew, partition | 2.7 / 0.3 ns | 1.579 / 0.212 ns | - | release_1_0_1 |
| Partition clock pins, spread | 0.1 ns | - | 0.035 ns (slow), 0.028 ns (fast) | release_1_0_1 |
| Block insertion / skew (latest arrivals), all `clk` sinks, graded | 5.1 / 0.6 ns | - | 2.733 / 0.412 ns (slow), 1.235 / 0.266 ns (fast) | release_1_0_1 |
| Top sinks from the partitions' mean leaf arrival | 0.2 ns | - | 0.143 ns (slow), 0.111 ns (fast) | release_1_0_1 |
| Clock nets above the leaves on Metal4/5, wide | no exception | 0 of 519 | 0 of 139 | release_1_0_1 |
| Static IR drop per rail, sign-off (ideal supply on the pins) | 1.5 % per level, 3 % summed | 0.066 % | 0.079 %; 0.140 % summed (VDD) | release_1_0_1 |
| Static IR drop, top fed at the strap ends only (own analysis) | 1.5 % | - | 0.460 % (VDD), 0.455 % (VSS) | release_1_0_1 |
| Power, bench workload | - | 30.79 mW | 138.36 mW (block) | release_1_0_1 |
| DRC (main deck), LVS, antennas (and the stricter antenna deck) | clean | clean | clean | release_1_0_1 |
| DRC, the kit's extra rules | clean | clean | no verdict: killed for memory at 22.5 GB | full_deck |
| Coverage, lines and branches | 90 % | 100 %, 100 % | 100 %, 100 % | release_1_0_1 |
| Mutants, all and control | 85 %, 70 % | 96.7 %, 95 % | 90 %, 100 % | mutant_survivors, release_1_0_1 |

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

### Release 1.1, in progress

Release 1.1 is to recover area and power at the same function and
targets. Run `power_recovery` records where the partition's cells and power
go (`scripts/netlist_dump.tcl` and `scripts/cell_origins.py`), the area
trials, none of which reaches the area target, and a trial of clock enables
on the partition's data registers, which took its power from 30.787 mW to
21.461 mW but still fails the electrical check on two pins and is not
signed off. Until release 1.1 is built, main is release 1.0.1.

### Release 1.0

Release 1.0 was built from commit 6eac78e (run `release_1_0`). Its flat
timing, views and hand-off constraints had the faults that release 1.0.1
mends.

### RTL freeze

The RTL is frozen at commit d038d54, the last commit that changed `rtl/`;
both signed-off layouts were built from it. A later RTL change needs a
reason from a report, a review or a failing test, and is recorded in
`runs/`.

## Test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench, coverage and mutant checks at both levels, the partition's flow through placement with the
floorplan and scan check, the equivalence check of that netlist against the
RTL, and the early sign-off of both levels. `make model` runs the Murphi
models of the bank path (Debian package `rumur`), `make bench` runs every
bench test, and `make own-checks` runs the project's own sign-off scripts on
the routed layouts. `make density` measures the kit's density rules on both
GDS as delivered; it fails with the twelve rules that the chip's fill must
meet (`signoff/pending`). `make signoff` rebuilds both levels from a clean build
folder to GDS, writes the hand-off views (`make handoff`), runs the sign-off
command on each level and then the own checks; it takes about two hours.

## Tools

The project needs the machine's sign-off command `signoff`, which is the
block's sign-off; its synthesis, router, simulator and equivalence check,
whose versions and roles are listed in `tools/README.rst`; OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Verilator 5, Icarus Verilog,
KLayout, the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Python 3 with pytest,
`jq`, and, for `make model`, Rumur.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers and package, `part/` the partition, `top/` the top |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/` | model tests, generated cases, unit benches, reset X check |
| `constraints/` | SDC by level and mode, grade derates, clock routing rule |
| `flow/` | layout configuration and scripts of both levels |
| `tools/` | synthesis script, tool recipes and versions |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review, model check |
| `runs/` | the table of runs and a record of each run that decided something |
