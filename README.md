# KANJIROBA-MRA ranging accumulator

`mra` is the multi-responder ranging accumulator of a UWB anchor chip. It
correlates the STS pulses of up to 16 responders against their keystreams,
stores each responder's channel impulse response and returns one
drift-corrected arrival time per slot. It is implemented in IHP SG13G2 at a
133.12 MHz core clock, flat, with seven SRAM macros, in functional and scan
shift modes.

![Routed design](runs/pictures/final.png)

The datasheet is [doc/interface.rst](doc/interface.rst), the implementation
plan with floorplan and clocking is [doc/plan.rst](doc/plan.rst), the review
table is [doc/design_review.rst](doc/design_review.rst) and the integration
notes are [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.2 is commit 7163f16 (tag `mra-1.2`), signed off by run 32:**
`make signoff SIGNOFF_FLAGS=--release` from a fresh clone with an empty
`build/` ended in **SIGNOFF PASS mra: 32 passed; not applicable: frozen,
levels**, and every own check passed.
Nothing is open in [signoff/pending](signoff/pending). Releases 1.0 and
1.1 passed only in an incremental checkout and are not signed off. RTL
freeze is at 36a6a73, and a later RTL change needs a reason from a
report, a review or a failing test. The run history is in
[runs/](runs/README.rst), and this release's runs in
[runs/r31](runs/r31_release_12.rst).

## Results

The figures come from run 32, `make signoff SIGNOFF_FLAGS=--release`
from a fresh clone of 7163f16. Clock figures are read without derate from
sign-off's extracted parasitics. The statement of work planned about
32,000 placed cells. The routed block holds about 44,000, because every
flop of the kit has a reset pin and its fanout limit of 8 buffers the wide
control nets (plan, section 10.1).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at 133.12 MHz, slow corner, 5% OCV | WNS >= 0 | +0.150 ns | sign-off |
| Hold at slow, typical and fast corners, both modes | >= 0 | +0.068 ns worst (fast, func) | sign-off |
| Shift mode with scan_en and capture paths timed | >= 0 | setup +24.95 ns, hold +0.110 ns worst (fast) | sign-off |
| Swap time (`bench_swap_cycles`) | <= 22 cycles | 18 | sign-off bench |
| Stall cycles (`bench_stall_cycles`) | 0 | 0 | sign-off bench |
| Die area | <= 2,630,000 um2 | 2,629,360 um2 | sign-off goals |
| Placed cells | about 32,000 planned, about 44,000 at 48 taps (ceiling 64,000) | 43,399 standard cells + 7 SRAMs, 785,053 um2 | hold-area script |
| Keep-out, pin sides, macros, routing layers, chains | plan | pass | floorplan check |
| Insertion delay, each clock | <= 2.7 ns | core_clk 2.384, smp_clk 1.854, host_clk 0.997; scan_clk 2.555 in shift (slow) | clock script |
| Skew | <= 0.6 ns | core_clk 0.487, smp_clk 0.109, host_clk 0.019; scan_clk 0.487 in shift (slow) | clock script |
| Scheduled SRAM offset | 0.60 / 0.42 / 0.30 ns +- 0.15 (slow / typ / fast) | 33 of 33 within; worst error -0.093 ns ([views/mra_offsets.rst](views/mra_offsets.rst)) | offset table |
| Clock-tree slew | <= 0.30 ns (SDC) | 0.268 ns worst (slow), none of 6,649 tree pins over | clock script |
| Clock pins and clocks (sign-off) | insertion, skew, 150 ps pin slew (typical) | pass (pin slew 81.4 ps worst, typical) | sign-off |
| Clock trees on the global route | limits above | pass at every corner and mode: core_clk skew 0.447, scan_clk 2.538 ns (slow) | clock script in the flow |
| Setup before the ECO against the global route | within 0.3 ns | +0.029 against +0.176 ns (0.147 ns lost) | flow |
| Hold buffers | < 8% of cell area | 2.54% (1,221 cells, 19,938 um2) | own script |
| Static IR drop | <= 3% per rail | 0.154% worst (VDD) | sign-off |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | no line wider than 5 um; pass | own script |
| Scan shift through every chain | all bits | 8 chains, 87 to 849 flops, no error | own script |
| Control outputs after reset | never unknown | pass | own script |
| Routing, LVS | clean | clean (0 violations, 0 opens, 0 shorts) | sign-off |
| DRC (kit deck), antennas | clean | clean | sign-off |
| Crossings | each listed | pass | sign-off |
| Faults planted in the design | each caught | 6 of 6 caught | sign-off |
| Abstract against pin plan, GDS and keep-out | pass | pass, no obstruction in the keep-out | own script |
| Liberty models against the flat block, both modes | -20 / +40 ps, late and early arcs | pass at every corner, 51 groups (func) and 44 (shift) each, no waiver | own script |
| Mutants | 85% of 30, 70% of 20 | 86.7% (26 of 30), 80% (16 of 20); the eight survivors listed in the plan, section 11.1 | sign-off |
| Coverage, lines and branches | 90% | 99.70%, 99.70% (the top bench; an extra bench does not count at a release) | sign-off |

## Release

Release 1.2 is commit 7163f16. Its views are written by `make views` into
`build/views/` from the final database, and the text views are committed
in `views/` by `make release-views`, where sign-off's `rebuilt` check
holds them equal to the built ones. Run 32 built the same text views
(`rebuilt`, 9 of 9 items).

| View | Committed | Built by `make views` | Check |
|---|---|---|---|
| Abstract (L-shaped footprint and obstructions round the keep-out, antenna areas at the signal pins) | `views/mra.lef` | `build/views/mra.lef` | `scripts/check_lef.py`, `[[rebuilt]]` |
| Liberty, functional mode, slow, typical and fast (late and early arcs) | `views/mra_{slow,typ,fast}.lib` | `build/views/` | `scripts/check_liberty.sh`, `[[rebuilt]]` |
| Liberty, shift mode, slow, typical and fast (late and early arcs) | `views/mra_shift_{slow,typ,fast}.lib` | `build/views/` | `scripts/check_liberty.sh`, `[[rebuilt]]` |
| SDC, functional and shift | `views/mra_{func,shift}.sdc` | `build/views/` | `[[rebuilt]]` |
| Scheduled SRAM offsets | `views/mra_offsets.rst` | written by the own checks | `scripts/offset_table.py` |
| GDS, netlist, SPEF (and one per corner) | not committed | `build/views/mra.gds`, `mra.v`, `mra.spef`, `parasitics/` | sign-off |

The build products of run 32 are the following (size in bytes, first 16
hex digits of the SHA-256). The GDS and the SPEF files hold the time at
which they were written, so their checksums differ from build to build
while their sizes stay. The netlist repeats (runs 31 and 32 and the run
of 57aacbd on a second machine built the same file), and the text views
are the committed ones.

| Product | Bytes | SHA-256 |
|---|---|---|
| `build/views/mra.gds` | 53,392,696 | 26dbc240f74a3526 |
| `build/views/mra.v` | 5,478,585 | 5b25b652a9e7f89a |
| `build/views/mra.spef` (typical) | 45,460,032 | dffbc5d1b1ea4e75 |
| `build/views/parasitics/slow_1p08V_125C.spef` | 45,460,035 | bc7f03792c703bea |
| `build/views/parasitics/fast_1p32V_m40C.spef` | 45,460,035 | ab578a8c0184f7f8 |
| `build/views/mra.lef` | 80,654 | b2902851ae39079e |
| `build/views/mra_slow.lib` | 349,482 | f4820b525726e7c1 |
| `build/views/mra_typ.lib` | 349,479 | 71ab8d311ba16e2b |
| `build/views/mra_fast.lib` | 349,459 | 2dcc9d12961eb7bb |
| `build/views/mra_shift_slow.lib` | 349,136 | d448e4d2d6dec3ff |
| `build/views/mra_shift_typ.lib` | 349,149 | 6586732f057d66ab |
| `build/views/mra_shift_fast.lib` | 349,192 | 111da165576f70a2 |
| `build/views/mra_func.sdc` | 144,804 | b56016f2fb44990f |
| `build/views/mra_shift.sdc` | 159,029 | 78ba165a1b1ecfb7 |

The chip-level notes are in the integration notes: the models' arcs and
derate (section 2), the keep-out, which the chip holds with its own
routing blockage (section 3), and the antenna areas at the pins. The
tests that show each project check failing on a bad input run on a built
layout: `scripts/test_check_lef.sh`, `scripts/test_check_liberty.sh`,
`scripts/test_offset_table.sh` and `scripts/test_check_floorplan.sh`.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout with
its Python module (`$PYTHON_EXE`), the IHP SG13G2 kit
(`$PDK_ROOT/ihp-sg13g2`), Verilator, Icarus Verilog, Python 3 with pytest,
and GNU make. `.ci/run` installs the Debian packages that it uses.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the four-state reset check, the flow through placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make place` | synthesis, scan replacement, floorplan, power grid, placement, scan stitching, the reset ports' input buffers held at their pins, and setup repair |
| `make cts` | clock trees (clock nets on Metal4 and Metal5, double width and spacing on the trunks), scan_clk port buffer and balance, clock gate buffers and delay trimming, SRAM clock offset from taps below the root mux, setup and hold repair |
| `make grt` | global routing, slew, capacitance and setup repair on its parasitics with each corner's wire capacitance, once more after its incremental route |
| `make grt-clocks` | the clock check on the global route's parasitics (`reports/.../clock_tree_grt`), a stage of its own since it reads sign-off's mode SDCs; `make route` runs it |
| `make route` | detailed routing with antenna repair |
| `make eco` | extraction, repair and a route of the changed nets only on the routed database (flow/eco.tcl), no clock cell changed; the clock trunks are held out of its router (`flow/eco_protect.tcl`) and keep the route stage's double-width wires, a trunk in a routing fault is released from its rule in a new attempt, and nets that `flow/route_check.py` finds open are routed again; a second and a third round on the new extraction while anything still fails, then fill cells |
| `make fix` | every net within minimum spacing of a kept trunk's minimum-area patch routed again with the trunks and their patches held (`flow/eco_fix.tcl`, `flow/def_patches.py`) |
| `make final` | extraction, final database, netlist, SPEF and GDS |
| `make views` | hand-off views in `build/views`: GDS, LEF (obstructions cut to the footprint, antenna areas at the signal pins), Liberty per corner in both modes with late and early arcs, netlist, SPEF (and one per corner), SDC per mode |
| `make release-views` | copies the text views (LEF, Liberty of both modes, SDC) into `views/`, which sign-off holds equal to the built ones |
| `make pictures` | final layout, core_clk's tree nets and the global route's congestion map, 1,600 pixels wide |
| `make signoff` | everything above from the checkout, then `signoff run signoff/mra.toml` and the project's own checks (`scripts/own_checks.sh` on sign-off's parasitics); fails unless both pass |
| `make own-checks` | scan shift simulation, four-state reset check, clock trees at each corner and mode (on `build/views/parasitics`), SRAM offset table (`views/mra_offsets.rst`), hold-buffer area, TopMetal2 spacing, floorplan check, abstract check, Liberty models against the flat block |
| `make early` | early sign-off of the constraints on the placed database |
| `make check-floorplan` | utilization, keep-out, pin sides, macros, routing layers and scan chains |
| `make xcheck` | four-state simulation of the control outputs after reset (Icarus) |

`build/` holds every result and may be a link to a cache folder. Each flow
stage runs again only when the content of its inputs changes.
