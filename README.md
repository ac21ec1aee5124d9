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

![Placed partition](doc/images/hist_part_placed.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and `doc/integration.rst` holds the integration notes.

## Status

**The block is not signed off.** The RTL of both levels is complete and both
levels are synthesized and placed at the real clock. The table below compares
the targets with what has been measured so far; each figure names the run in
`runs/` that produced it, and a dash means the figure does not exist yet.

| Target | Limit | hist_part | hist_top | Run |
|---|---|---|---|---|
| Clock `clk` | 8.695 ns (115 MHz) | | | |
| Setup slack, slow corner, placed, ideal clocks | >= -0.43 ns at placement | +0.433 ns | +0.004 ns | place_first |
| Hold slack, slow corner, placed | >= 0 | +0.090 ns | +0.087 ns | place_first |
| Cells after synthesis | 36,000 planned (partition), 28,000 (top) | 37,128 | 12,230 | place_first |
| Utilization, core less SRAMs | 50 % | 53.9 % | - | place_first |
| Scan chains, longest | 300 flops | 32, 217 | 16, 240 | place_first |
| Updates per cycle (bench) | 16 | - | - | - |
| Pin-to-histogram latency (bench) | 9 cycles | - | - | - |
| Clock insertion / skew | 2.7 / 0.3 ns (partition), 5.1 / 0.6 ns (block) | - | - | - |
| Static IR drop per rail | 1.5 % per level, 3 % summed | - | - | - |
| DRC, LVS, antennas | clean | - | - | - |

Open items are listed in `signoff/pending`, each with its figure.

## Test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the sign-off command's lock, design and
bench checks at both levels, the partition's flow through placement with the
floorplan and scan check, the equivalence check of that netlist against the
RTL, and the early sign-off of both levels. `make model` runs the Murphi
models of the bank path (Debian package `rumur`), `make bench` runs every
bench test, and `make own-checks` runs the project's own sign-off scripts on
the routed layouts.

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
