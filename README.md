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

The design is **not signed off**. The block is routed and streamed to GDS
at full size (48 taps, seven SRAMs). Run 15 is `make signoff` from a
fresh clone of commit b594972 with an empty `build/`: every stage from
synthesis through the repair on the global route, the detailed route and
the ECO to the views, then `signoff run signoff/mra.toml` in both modes at
every corner and the own checks ([runs/r15](runs/r15_closure_run.rst)).
Commit bbda08e then released run 15's views into `views/` and removed the
pending rows that run 15 showed passing; run 15b is `make signoff` at
bbda08e in a copy of run 15's build, where every flow stage found its
inputs unchanged and did not run again, so the layout is run 15's.
Commits after bbda08e change documents, records, pictures, the offset
table and the pending rows (the misses of run 15 added) only.

In run 15 every check of the layout passes at sign-off: setup at the
slow corner (+0.237 ns), hold at every corner in both modes (+0.056 ns
worst), electrical limits, the clock checks (insertion, skew, clock-pin
slew), crossings, routing, DRC, LVS, antennas, parasitics, IR drop, the
die area goal and the rest. Run 15's own verdict is SIGNOFF FAIL with
22 checks passing: `rebuilt` failed because `views/` still held run 14's
views, seven checks failed only on a pending row of run 14 that named a
check now passing, and `faults` failed as described next. What fails in
the layout is the clock trees as the
project's own script measures them on sign-off's parasitics: core_clk
skew 0.653 ns against 0.6, scan_clk insertion 2.711 ns against 2.7 in
shift mode, and the SRAM offsets of u_cir0 and u_cir3 short of their
targets by 0.155 to 0.197 ns, all set by the branches of u_corr.bank_clk. The
same trees passed on the global route (core_clk skew 0.447 ns, scan_clk
2.553 ns). The ECO routes the clock trunk nets under the double-width
rule again, which removed run 14's 200 open nets, but its global route
among the kept wires made those trunks longer than the route stage had
(clknet_leaf_3_core_root_clk 1,013 to 1,296 um). Since the fault
`sram_offset_lost` is judged by that script, sign-off's faults check
cannot judge it while the clean layout fails too. Also open: setup
after detailed routing, before the ECO, is 1.1 ns below the global
route's (target 0.3 ns), and the slow Liberty model's setup at
host_rst_n is 47.2 ps pessimistic (limit 40 ps).
Each stands in [signoff/pending](signoff/pending) with its cause.

Run 15b, `make signoff` at bbda08e on run 15's build, ended in
**SIGNOFF FAIL with 30 checks passing and one failing**: `faults`, whose
fault `sram_offset_lost` is judged by the project's clock script and so
cannot be judged while the clean layout fails that script. `rebuilt`,
the pending rows and every check of the layout pass there. The own
checks of run 15b fail as run 15's do (clock trees, offset table,
Liberty model); the rows of signoff/pending name them.

Run 16, a trial on run 15's route, took the rule off the trunk nets
before the ECO's router read them back, keeping their route-stage wires:
4 open nets and 10 area faults remained, against run 14's 200 and 420
([runs/r16](runs/r16_ndr_readback.rst)). It points at the next fix (keep
the trunks, route only the few that fail again); it is not in the flow.

Run 12 made the ECO route only its changed nets, in place of the whole
design ([runs/r12](runs/r12_eco_incremental.rst)). Run 13 judged clock
tree trials on the global route ([runs/r13](runs/r13_clock_trials.rst)),
and run 14 was the first whole run with trees routed on Metal4 and
Metal5 ([runs/r14](runs/r14_closure_run.rst)).

RTL freeze is declared at commit 36a6a73, the last change of the RTL:
48 taps and seven SRAMs, 42,434 synthesized cells. The statement of work
planned about 32,000 placed cells; the routed block holds about 44,000,
because every flop of the kit has a reset pin (ties for flops without
reset) and its fanout limit of 8 buffers the wide control nets (plan,
section 10.1).
Later RTL changes need a reason from a report, a review or a failing test.

Figures below come from run 15 (commit b594972, [runs/](runs/README.rst))
unless the source says otherwise. Clock figures are read without derate
from sign-off's extracted parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at 133.12 MHz, slow corner, 5% OCV | WNS >= 0 | +0.237 ns | sign-off, run 15 |
| Hold at slow, typical and fast corners | >= 0 | +0.056 ns worst (fast, func and shift) | sign-off, run 15 |
| Swap time (`bench_swap_cycles`) | <= 22 cycles | 18 | sign-off bench, run 15 |
| Stall cycles (`bench_stall_cycles`) | 0 | 0 | sign-off bench, run 15 |
| Die area | <= 2,630,000 um2 | 2,629,360 um2 | sign-off goals, run 15 |
| Placed cells | about 32,000 planned, about 44,000 at 48 taps (ceiling 64,000) | 43,195 standard cells + 7 SRAMs, 782,498 um2 | hold-area script, run 15 |
| Keep-out, pin sides, macros, routing layers, chains | plan | pass | floorplan check, run 15 |
| Insertion delay, each clock | <= 2.7 ns | core_clk 2.506, smp_clk 1.821, host_clk 1.005; scan_clk 2.711 in shift (slow) | clock script, run 15 |
| Skew | <= 0.6 ns | core_clk 0.653, smp_clk 0.112, host_clk 0.022; scan_clk 0.653 in shift (slow) | clock script, run 15 |
| Scheduled SRAM offset | 0.60 / 0.42 / 0.30 ns +- 0.15 (slow / typ / fast) | 23 of 33 within; u_cir0 and u_cir3 short by up to 0.197 ns ([views/mra_offsets.rst](views/mra_offsets.rst)) | offset table, run 15 |
| Clock-tree slew | <= 0.30 ns (SDC) | 0.288 ns worst (slow) | clock script, run 15 |
| Clock pins and clocks (sign-off) | insertion, skew, 150 ps pin slew (typical) | pass | sign-off, run 15 |
| Clock trees on the global route | limits above | pass at every corner and mode: core_clk skew 0.447, scan_clk 2.553 ns (slow) | clock script, run 15 |
| Setup before the ECO against the global route | within 0.3 ns | -1.712 against -0.615 ns | flow, run 15 |
| Hold buffers | < 8% of cell area | 2.41% (1,157 cells, 18,893 um2) | own script, run 15 |
| Static IR drop | <= 3% per rail | 0.151% worst (VDD) | sign-off, run 15 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | no line wider than 5 um; pass | own script, run 15 |
| Scan shift through every chain | all bits | 8 chains, 87 to 849 flops, no error | own script, run 15 |
| Control outputs after reset | never unknown | pass | own script, run 15 |
| Routing, LVS | clean | clean | sign-off, run 15 |
| DRC (kit deck), antennas | clean | clean | sign-off, run 15 |
| Crossings | each listed | pass | sign-off, run 15 |
| Faults planted in the design | each caught | 4 of 5; sram_offset_lost not judged, its clean run fails the clock script | sign-off, run 15 |
| Abstract against pin plan, GDS and keep-out | pass | pass | own script, run 15 |
| Liberty models against the flat block | -20 / +40 ps | typical and fast pass; slow: host_rst_n setup +47.2 ps | own script, run 15 |
| Mutants | 85% of 30, 70% of 20 | 86.7% (26 of 30), 80% (16 of 20) | sign-off, run 15 |
| Coverage, lines and branches | 90% | 99.70%, 99.70% | sign-off, run 15 |

Each miss and each check not yet passed stands in
[signoff/pending](signoff/pending).

## Release

Release 1.0 is not made: `signoff run signoff/mra.toml --release` admits
no open item, and run 15 has the open items above, so it was not run.
The release will hold the views below, each checked against the
signed-off layout, with doc/interface.rst, doc/plan.rst,
doc/integration.rst and the constraints in `constraints/`.

| View | Committed | Built by `make views` | Check |
|---|---|---|---|
| Abstract (L-shaped footprint round the keep-out) | `views/mra.lef` | `build/views/mra.lef` | `scripts/check_lef.py`, `[[rebuilt]]` |
| Liberty, slow, typical and fast | `views/mra_{slow,typ,fast}.lib` | `build/views/` | `scripts/check_liberty.sh`, `[[rebuilt]]` |
| SDC, functional and shift | `views/mra_{func,shift}.sdc` | `build/views/` | `[[rebuilt]]` |
| Scheduled SRAM offsets | `views/mra_offsets.rst` | written by the own checks | `scripts/offset_table.py` |
| GDS, netlist, SPEF (and one per corner) | not committed | `build/views/mra.gds`, `mra.v`, `mra.spef`, `parasitics/` | sign-off |

The committed views are run 15's (layout of commit b594972). The tests that show each project check
failing on a bad input run on a built layout: `scripts/test_check_lef.sh`,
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
| `make place` | synthesis, scan replacement, floorplan, power grid, placement, scan stitching and setup repair |
| `make cts` | clock trees (clock nets on Metal4 and Metal5, double width and spacing on the trunks), scan_clk port buffer and balance, clock gate buffers and delay trimming, SRAM clock offset, setup and hold repair |
| `make grt` | global routing, slew, capacitance and setup repair on its parasitics, and the clock check on them (`reports/.../clock_tree_grt`) |
| `make route` | detailed routing with antenna repair |
| `make eco` | extraction, repair and a route of the changed nets only on the routed database (flow/eco.tcl), no clock cell changed (the clock trunk nets under the double-width rule are routed again with the changed nets), then a second round on the new extraction if anything still fails, then fill cells |
| `make final` | extraction, final database, netlist, SPEF and GDS |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty per corner, netlist, SPEF (and one per corner), SDC per mode |
| `make release-views` | copies the text views (LEF, Liberty, SDC) into `views/`, which sign-off holds equal to the built ones |
| `make pictures` | final layout, core_clk's tree nets and the global route's congestion map, 1,600 pixels wide |
| `make signoff` | everything above from the checkout, then `signoff run signoff/mra.toml` and the project's own checks (`scripts/own_checks.sh` on sign-off's parasitics); fails unless both pass |
| `make own-checks` | scan shift simulation, four-state reset check, clock trees at each corner and mode (on `build/views/parasitics`), SRAM offset table (`views/mra_offsets.rst`), hold-buffer area, TopMetal2 spacing, floorplan check, abstract check, Liberty models against the flat block |
| `make early` | early sign-off of the constraints on the placed database |
| `make check-floorplan` | utilization, keep-out, pin sides, macros, routing layers and scan chains |
| `make xcheck` | four-state simulation of the control outputs after reset (Icarus) |

`build/` holds every result and may be a link to a cache folder. Each flow
stage runs again only when the content of its inputs changes.
