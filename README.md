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

No release is signed off yet. Releases 1.0 (c0427f1) and 1.1 (dab6917)
passed sign-off only in an incremental checkout, and run 29, a fresh
clone of dab6917, ended in SIGNOFF FAIL on `rebuilt` and `record`
([runs/r28](runs/r28_fresh_clones.rst)), because the flow did not repeat
itself until 4539a3c. The views and the record in this checkout are
those of the layout that runs 30, 30b and 31 built bit for bit (views and
record of run 30b), and `signoff/pending` is empty. Release 1.2 is the
commit that holds them once `make signoff SIGNOFF_FLAGS=--release` from a
fresh clone of it ends in SIGNOFF PASS. RTL freeze is at 36a6a73, and a
later RTL change needs a reason from a report, a review or a failing
test. The run history is in [runs/](runs/README.rst).

## Results

The figures come from run 26b (the layout of the flow at c35dfea), which
runs 26c and 26d judged again unchanged. Clock figures are read without
derate from sign-off's extracted parasitics. The statement of work
planned about 32,000 placed cells. The routed block holds about 44,000,
because every flop of the kit has a reset pin and its fanout limit of 8
buffers the wide control nets (plan, section 10.1).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at 133.12 MHz, slow corner, 5% OCV | WNS >= 0 | +0.272 ns | sign-off, run 26b |
| Hold at slow, typical and fast corners | >= 0 | +0.074 ns worst (fast, func) | sign-off, run 26b |
| Swap time (`bench_swap_cycles`) | <= 22 cycles | 18 | sign-off bench, run 26b |
| Stall cycles (`bench_stall_cycles`) | 0 | 0 | sign-off bench, run 26b |
| Die area | <= 2,630,000 um2 | 2,629,360 um2 | sign-off goals, run 26b |
| Placed cells | about 32,000 planned, about 44,000 at 48 taps (ceiling 64,000) | 43,374 standard cells + 7 SRAMs, 784,790 um2 | hold-area script, run 26b |
| Keep-out, pin sides, macros, routing layers, chains | plan | pass | floorplan check, run 26b |
| Insertion delay, each clock | <= 2.7 ns | core_clk 2.380, smp_clk 1.845, host_clk 0.996; scan_clk 2.569 in shift (slow) | clock script, run 26b |
| Skew | <= 0.6 ns | core_clk 0.485, smp_clk 0.104, host_clk 0.019; scan_clk 0.485 in shift (slow) | clock script, run 26b |
| Scheduled SRAM offset | 0.60 / 0.42 / 0.30 ns +- 0.15 (slow / typ / fast) | 33 of 33 within; worst error -0.088 ns ([views/mra_offsets.rst](views/mra_offsets.rst)) | offset table, run 26b |
| Clock-tree slew | <= 0.30 ns (SDC) | 0.267 ns worst (slow), none of 6,649 tree pins over | clock script, run 26b |
| Clock pins and clocks (sign-off) | insertion, skew, 150 ps pin slew (typical) | pass (pin slew 80.5 ps worst, typical) | sign-off, run 26b |
| Clock trees on the global route | limits above | pass at every corner and mode: core_clk skew 0.447, scan_clk 2.538 ns (slow) | clock script, run 26 |
| Setup before the ECO against the global route | within 0.3 ns | +0.119 against +0.190 ns (0.071 ns lost) | flow, run 26 |
| Hold buffers | < 8% of cell area | 2.51% (1,208 cells, 19,726 um2) | own script, run 26b |
| Static IR drop | <= 3% per rail | 0.153% worst (VDD) | sign-off, run 26b |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | no line wider than 5 um; pass | own script, run 26b |
| Scan shift through every chain | all bits | 8 chains, 87 to 849 flops, no error | own script, run 26b |
| Control outputs after reset | never unknown | pass | own script, run 26b |
| Routing, LVS | clean | clean (0 violations, 0 opens, 0 shorts) | sign-off, run 26b |
| DRC (kit deck), antennas | clean | clean | sign-off, run 26b |
| Crossings | each listed | pass | sign-off, run 26b |
| Faults planted in the design | each caught | 5 of 5 caught, sram_offset_lost included | sign-off, run 26b |
| Abstract against pin plan, GDS and keep-out | pass | pass | own script, run 26b |
| Liberty models against the flat block | -20 / +40 ps | pass at every corner, 51 groups each; the earliest clock-to-output of res_data waived, the models' single arc 1.687 ns later than the flat block's earliest path (slow; doc/integration.rst, section 2) | own script, run 26b |
| Mutants | 85% of 30, 70% of 20 | 86.7% (26 of 30), 80% (16 of 20) | sign-off, run 26b |
| Coverage, lines and branches | 90% | 99.70%, 99.70% | sign-off, run 26b |

## Release

Release 1.1 is commit dab6917 (tag `mra-1.1`), not signed off (see
Status). The views below are written by `make views` into `build/views/`
from the final database. The text views are committed in `views/` by
`make release-views`, and sign-off's `rebuilt` check holds them equal to
the built ones.

| View | Committed | Built by `make views` | Check |
|---|---|---|---|
| Abstract (L-shaped footprint round the keep-out, antenna areas at the signal pins) | `views/mra.lef` | `build/views/mra.lef` | `scripts/check_lef.py`, `[[rebuilt]]` |
| Liberty, slow, typical and fast | `views/mra_{slow,typ,fast}.lib` | `build/views/` | `scripts/check_liberty.sh`, `[[rebuilt]]` |
| SDC, functional and shift | `views/mra_{func,shift}.sdc` | `build/views/` | `[[rebuilt]]` |
| Scheduled SRAM offsets | `views/mra_offsets.rst` | written by the own checks | `scripts/offset_table.py` |
| GDS, netlist, SPEF (and one per corner) | not committed | `build/views/mra.gds`, `mra.v`, `mra.spef`, `parasitics/` | sign-off |

The tests that show each project check failing on a bad input run on a
built layout: `scripts/test_check_lef.sh`,
`scripts/test_check_liberty.sh`, `scripts/test_offset_table.sh` and
`scripts/test_check_floorplan.sh`.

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
| `make grt` | global routing, slew, capacitance and setup repair on its parasitics with each corner's wire capacitance, once more after its incremental route, and the clock check on them (`reports/.../clock_tree_grt`) |
| `make route` | detailed routing with antenna repair |
| `make eco` | extraction, repair and a route of the changed nets only on the routed database (flow/eco.tcl), no clock cell changed; the clock trunks are held out of its router (`flow/eco_protect.tcl`) and keep the route stage's double-width wires, a trunk in a routing fault is released from its rule in a new attempt, and nets that `flow/route_check.py` finds open are routed again; a second and a third round on the new extraction while anything still fails, then fill cells |
| `make fix` | every net within minimum spacing of a kept trunk's minimum-area patch routed again with the trunks and their patches held (`flow/eco_fix.tcl`, `flow/def_patches.py`) |
| `make final` | extraction, final database, netlist, SPEF and GDS |
| `make views` | hand-off views in `build/views`: GDS, LEF (with antenna areas at the signal pins), Liberty per corner, netlist, SPEF (and one per corner), SDC per mode |
| `make release-views` | copies the text views (LEF, Liberty, SDC) into `views/`, which sign-off holds equal to the built ones |
| `make pictures` | final layout, core_clk's tree nets and the global route's congestion map, 1,600 pixels wide |
| `make signoff` | everything above from the checkout, then `signoff run signoff/mra.toml` and the project's own checks (`scripts/own_checks.sh` on sign-off's parasitics); fails unless both pass |
| `make own-checks` | scan shift simulation, four-state reset check, clock trees at each corner and mode (on `build/views/parasitics`), SRAM offset table (`views/mra_offsets.rst`), hold-buffer area, TopMetal2 spacing, floorplan check, abstract check, Liberty models against the flat block |
| `make early` | early sign-off of the constraints on the placed database |
| `make check-floorplan` | utilization, keep-out, pin sides, macros, routing layers and scan chains |
| `make xcheck` | four-state simulation of the control outputs after reset (Icarus) |

`build/` holds every result and may be a link to a cache folder. Each flow
stage runs again only when the content of its inputs changes.
