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
at full size (48 taps, seven SRAMs). Run 18 is `make signoff` from a
fresh clone with an empty `build/`: every stage from synthesis through
the repair on the global route, the detailed route and the ECO to the
views, then `signoff run signoff/mra.toml` in both modes at every corner
and the own checks ([runs/r18](runs/r18_closure_run.rst)). The clone was
made at a1a234d, where the stages up to the detailed route ran; it was
then moved to 63b978c, whose changes are in the ECO's script alone, and
`make signoff` found those stages' inputs unchanged, so the layout is
that of a clean checkout of 63b978c. Commit 5ffaae0 then released run
18's views into `views/` and wrote its pending rows; run 18b is `make
signoff` at 5ffaae0 in a copy of run 18's build, where every flow stage
found its inputs unchanged and did not run again, so the layout is run
18's. Commits after 5ffaae0 change documents and records only.

In run 18 every check of the layout passes at sign-off: setup at the
slow corner (+0.339 ns), hold at every corner in both modes (+0.080 ns
worst), electrical limits, the clock checks (insertion, skew, clock-pin
slew), crossings, routing (0 router violations), DRC (0), LVS, antennas,
parasitics, IR drop, the die area goal and the rest. Run 18's own
verdict is SIGNOFF FAIL with 29 checks passing: `rebuilt` failed because
`views/` still held run 15's views, and `faults` is open on its pending
row.

Run 18b, `make signoff` at 5ffaae0 on run 18's build, ended in
**SIGNOFF OPEN with 31 checks passing and none failing**: `faults` is
open on its pending row, `frozen` and `levels` do not apply, and
`rebuilt`, `record` and every check of the layout pass. SIGNOFF OPEN is
not a sign-off. The own checks of run 18b fail as run 18's do (clock
trees, offset table); the rows of signoff/pending name them.

What stays open is the clock trees as the project's own script measures
them on sign-off's parasitics, at the slow corner: core_clk skew 0.651
ns against 0.6, scan_clk insertion 2.720 ns against 2.7 in shift mode,
and u_cir3's two SRAM offsets 0.160 ns short of their target (tolerance
0.15 ns; 29 of 33 offsets within). The ECO now keeps the route stage's
clock trunk wires (within 0.3% of their length), so these figures are
the tree's as built: it had 0.041 ns of skew margin on the global route
(core_clk skew 0.559 ns, scan_clk 2.655 ns), and the detailed route adds
about 0.09 ns, on the u_corr.bank_clk branches whose registers are the
latest sinks. Since the fault `sram_offset_lost` is judged by that
script, sign-off's faults check cannot judge it while the clean layout
fails too. Also open: setup after detailed routing, before the ECO, is
1.2 ns below the global route's (-1.794 against -0.567 ns, target 0.3
ns); the ECO closes it. Each stands in [signoff/pending](signoff/pending)
with its cause. The slow Liberty model, 47.2 ps pessimistic at
host_rst_n in run 15, passes in run 18 (within 2.5 ps), now that the
reset ports' input buffers stand at their pins.

Run 19 holds two clock tree trials on run 18's placement, judged on the
global route ([runs/r19](runs/r19_tree_trials.rst)): a late clock gate
taken off a delay cell that it shares with another gate cut core_clk's
skew there from 0.559 to 0.448 ns and scan_clk's insertion from 2.655 to
2.544 ns, but left the SRAM offsets 0.108 ns short; aiming the offsets
past their target fed the SRAM branches from the root nets and slowed
the whole tree by 0.46 ns. Neither is in the flow.

Run 17, a trial of the trunk-keeping ECO on run 15's route, kept the
trunks and passed the offset table, but its nets routed again under the
double-width rule broke metal spacing in 278 places
([runs/r17](runs/r17_eco_trunks_kept.rst)); run 18 routes such nets
again at the default width. Run 16 took the rule off the trunk nets
before the ECO's router read them back: 4 open nets remained
([runs/r16](runs/r16_ndr_readback.rst)). Run 15 routed every trunk again
under the rule and lengthened them by up to 28%
([runs/r15](runs/r15_closure_run.rst)). Run 12 made the ECO route only
its changed nets, in place of the whole design
([runs/r12](runs/r12_eco_incremental.rst)); run 13 judged clock tree
trials on the global route ([runs/r13](runs/r13_clock_trials.rst)).

RTL freeze is declared at commit 36a6a73, the last change of the RTL:
48 taps and seven SRAMs, 42,434 synthesized cells. The statement of work
planned about 32,000 placed cells; the routed block holds about 44,000,
because every flop of the kit has a reset pin (ties for flops without
reset) and its fanout limit of 8 buffers the wide control nets (plan,
section 10.1).
Later RTL changes need a reason from a report, a review or a failing test.

Figures below come from run 18 (the layout of commit 63b978c,
[runs/](runs/README.rst)) unless the source says otherwise. Clock figures
are read without derate from sign-off's extracted parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at 133.12 MHz, slow corner, 5% OCV | WNS >= 0 | +0.339 ns | sign-off, run 18 |
| Hold at slow, typical and fast corners | >= 0 | +0.080 ns worst (fast, func) | sign-off, run 18 |
| Swap time (`bench_swap_cycles`) | <= 22 cycles | 18 | sign-off bench, run 18 |
| Stall cycles (`bench_stall_cycles`) | 0 | 0 | sign-off bench, run 18 |
| Die area | <= 2,630,000 um2 | 2,629,360 um2 | sign-off goals, run 18 |
| Placed cells | about 32,000 planned, about 44,000 at 48 taps (ceiling 64,000) | 43,233 standard cells + 7 SRAMs, 782,924 um2 | hold-area script, run 18 |
| Keep-out, pin sides, macros, routing layers, chains | plan | pass | floorplan check, run 18 |
| Insertion delay, each clock | <= 2.7 ns | core_clk 2.476, smp_clk 1.851, host_clk 1.001; scan_clk 2.720 in shift (slow) | clock script, run 18 |
| Skew | <= 0.6 ns | core_clk 0.651, smp_clk 0.101, host_clk 0.023; scan_clk 0.651 in shift (slow) | clock script, run 18 |
| Scheduled SRAM offset | 0.60 / 0.42 / 0.30 ns +- 0.15 (slow / typ / fast) | 29 of 33 within; u_cir3 short by 0.160 (slow) and 0.152 ns (typical) ([views/mra_offsets.rst](views/mra_offsets.rst)) | offset table, run 18 |
| Clock-tree slew | <= 0.30 ns (SDC) | 0.256 ns worst (slow) | clock script, run 18 |
| Clock pins and clocks (sign-off) | insertion, skew, 150 ps pin slew (typical) | pass | sign-off, run 18 |
| Clock trees on the global route | limits above | pass at every corner and mode: core_clk skew 0.559, scan_clk 2.655 ns (slow) | clock script, run 18 |
| Setup before the ECO against the global route | within 0.3 ns | -1.794 against -0.567 ns | flow, run 18 |
| Hold buffers | < 8% of cell area | 2.48% (1,189 cells, 19,416 um2) | own script, run 18 |
| Static IR drop | <= 3% per rail | 0.153% worst (VDD) | sign-off, run 18 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | no line wider than 5 um; pass | own script, run 18 |
| Scan shift through every chain | all bits | 8 chains, 87 to 849 flops, no error | own script, run 18 |
| Control outputs after reset | never unknown | pass | own script, run 18 |
| Routing, LVS | clean | clean | sign-off, run 18 |
| DRC (kit deck), antennas | clean | clean | sign-off, run 18 |
| Crossings | each listed | pass | sign-off, run 18 |
| Faults planted in the design | each caught | 4 of 5; sram_offset_lost not judged, its clean run fails the clock script | sign-off, run 18 |
| Abstract against pin plan, GDS and keep-out | pass | pass | own script, run 18 |
| Liberty models against the flat block | -20 / +40 ps | pass at every corner; reset ports within 2.5 ps | own script, run 18 |
| Mutants | 85% of 30, 70% of 20 | 86.7% (26 of 30), 80% (16 of 20) | sign-off, run 18 |
| Coverage, lines and branches | 90% | 99.70%, 99.70% | sign-off, run 18 |

Each miss and each check not yet passed stands in
[signoff/pending](signoff/pending).

## Release

Release 1.0 is not made: `signoff run signoff/mra.toml --release` admits
no open item, and run 18 has the open items above, so it was not run.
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

The committed views are run 18's (layout of commit 63b978c). The tests that show each project check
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
| `make place` | synthesis, scan replacement, floorplan, power grid, placement, scan stitching, the reset ports' input buffers held at their pins, and setup repair |
| `make cts` | clock trees (clock nets on Metal4 and Metal5, double width and spacing on the trunks), scan_clk port buffer and balance, clock gate buffers and delay trimming, SRAM clock offset, setup and hold repair |
| `make grt` | global routing, slew, capacitance and setup repair on its parasitics, and the clock check on them (`reports/.../clock_tree_grt`) |
| `make route` | detailed routing with antenna repair |
| `make eco` | extraction, repair and a route of the changed nets only on the routed database (flow/eco.tcl), no clock cell changed; the clock trunks keep the route stage's wires, and nets that `flow/route_check.py` finds open are routed again; a second and a third round on the new extraction while anything still fails, then fill cells |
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
