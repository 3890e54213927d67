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
at full size (48 taps, seven SRAMs). Run 22 is `make signoff` from a
fresh clone of bce5228 with an empty `build/`: every stage from
synthesis through the tree, the repairs on the global route, the
detailed route and the ECO to the views, then `signoff run
signoff/mra.toml` in both modes at every corner and the own checks
([runs/r22](runs/r22_closure_run.rst)). Commit 1c9aa84 then released
run 22's views into `views/`; run 22b is `make signoff` at 1c9aa84 in a
copy of run 22's build, where every flow stage found its inputs
unchanged and did not run again, so the layout is run 22's. Commits
after 1c9aa84 change documents and records only.

In run 22 every check of the layout passes at sign-off: setup at the
slow corner (+0.115 ns), hold at every corner in both modes (+0.070 ns
worst), electrical limits, the clock checks (insertion, skew, clock-pin
slew), crossings, routing (0 router violations), DRC, LVS, antennas,
parasitics, IR drop, the die area goal and the rest. Run 22's own
verdict is SIGNOFF FAIL with 29 checks passing: `rebuilt` failed because
`views/` still held run 21's views, and `faults` is open on its pending
row.

Run 22b, `make signoff` at 1c9aa84 on run 22's build, ended in
**SIGNOFF OPEN with 31 checks passing and none failing**: `faults` is
open on its pending row, `frozen` and `levels` do not apply, and
`rebuilt`, `record` and every check of the layout pass. SIGNOFF OPEN is
not a sign-off. The own checks of run 22b fail as run 22's do (the
clock script alone); the rows of signoff/pending name them.

Every own check of run 22 passes but one: the SRAM offset table passes
at every corner (worst error -0.085 ns at the fast corner, tolerance
0.15 ns), and the clock trees meet their insertion and skew limits
(core_clk skew 0.577 ns, scan_clk insertion 2.638 ns in shift mode, at
the slow corner). What stays open is two core_clk tree pins over the
SDC's slew cap of 0.30 ns, 0.322 and 0.316 ns at the slow corner: both
are loads of u_corr's bank clock root, which drives buffers 335 to 428
um away, above and below it in the CIR column. Run 21's two pins over the
cap (0.372 and 0.359 ns, on another net across the same column) are
within it now, behind the repeater that run 22's flow gives a net
stretched beyond 450 um. From the global route to sign-off the clock
figures still rise (core_clk skew from 0.464 to 0.577 ns), because the
detailed route lays long trunks differently from run to run and the ECO
writes every clock wire at the default width: the final databases of
runs 18, 21 and 22 hold no clock wire of double width.
Since the fault `sram_offset_lost` is judged by the clock script,
sign-off's faults check cannot judge it while the clean layout fails
too. Also open: setup after detailed routing, before the ECO, is -0.546
ns against +0.209 ns on the global route (target within 0.3 ns; run 21:
-1.304 against +0.277 ns); the ECO closes it. Each stands in
[signoff/pending](signoff/pending) with its cause and next step.

Three trials followed run 22, none of them on the main line, and the
figures of this section stay run 22's. Run 23
([runs/r23](runs/r23_repeater_sides.rst)), `make signoff` from a fresh
clone of 6529c67, gave a repeater to each side of the CIR column on the
nets that the channel step stretches: every tree pin was within the slew
cap at sign-off (0.265 ns worst), but core_clk's skew was 0.666 ns and
scan_clk's insertion 2.731 ns, over their limits, because u_corr's bank
gate kept a delay cell ahead of it. Run 25
([runs/r25](runs/r25_gate_step_trial.rst)) took that cell off on run
23's placement and was judged on the global route: 0.451 ns of skew and
2.544 ns of scan_clk insertion, the best of the three runs there. Run 24
([runs/r24](runs/r24_eco_held_trunks.rst)) tried an ECO that holds the
clock trunks out of its router, so that their double-width wires are
kept; its router ran with the trunks held and the changed nets routed
round them, but the trial was not finished, and the
clock figures after such an ECO are not known yet.

Run 22 carries two changes at causes that run 21 found: a repeater on a
clock net that the channel step stretches beyond 450 um, and the
repairs on the global route holding data nets to 1.0 ns of slew and
0.21 pF, which took the loss from the global route to the detailed
route from 1.58 to 0.755 ns. Run 21
([runs/r21](runs/r21_closure_run.rst)) brought the offsets within their
tolerance at every corner, with SRAM branches from taps below the root
mux, a late clock gate taken off a shared delay cell and a second repair
on the global route ([runs/r20](runs/r20_offset_trials.rst)).

Run 18 ([runs/r18](runs/r18_closure_run.rst)) kept the clock trunks
through the ECO and held the reset ports' input buffers at their pins;
run 17 ([runs/r17](runs/r17_eco_trunks_kept.rst)) showed that nets
routed again under the double-width rule break metal spacing; run 16
([runs/r16](runs/r16_ndr_readback.rst)) took the rule off the trunks
before the ECO's router read them back; run 15
([runs/r15](runs/r15_closure_run.rst)) routed every trunk again under
the rule and lengthened them by up to 28%. Run 12 made the ECO route
only its changed nets ([runs/r12](runs/r12_eco_incremental.rst)); run
13 judged clock tree trials on the global route
([runs/r13](runs/r13_clock_trials.rst)).

RTL freeze is declared at commit 36a6a73, the last change of the RTL:
48 taps and seven SRAMs, 42,434 synthesized cells. The statement of work
planned about 32,000 placed cells; the routed block holds about 44,000,
because every flop of the kit has a reset pin (ties for flops without
reset) and its fanout limit of 8 buffers the wide control nets (plan,
section 10.1).
Later RTL changes need a reason from a report, a review or a failing test.

Figures below come from run 22 (the layout of commit bce5228,
[runs/](runs/README.rst)) unless the source says otherwise. Clock figures
are read without derate from sign-off's extracted parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at 133.12 MHz, slow corner, 5% OCV | WNS >= 0 | +0.115 ns | sign-off, run 22 |
| Hold at slow, typical and fast corners | >= 0 | +0.070 ns worst (fast, func) | sign-off, run 22 |
| Swap time (`bench_swap_cycles`) | <= 22 cycles | 18 | sign-off bench, run 22 |
| Stall cycles (`bench_stall_cycles`) | 0 | 0 | sign-off bench, run 22 |
| Die area | <= 2,630,000 um2 | 2,629,360 um2 | sign-off goals, run 22 |
| Placed cells | about 32,000 planned, about 44,000 at 48 taps (ceiling 64,000) | 43,168 standard cells + 7 SRAMs, 780,548 um2 | hold-area script, run 22 |
| Keep-out, pin sides, macros, routing layers, chains | plan | pass | floorplan check, run 22 |
| Insertion delay, each clock | <= 2.7 ns | core_clk 2.427, smp_clk 1.800, host_clk 0.999; scan_clk 2.638 in shift (slow) | clock script, run 22 |
| Skew | <= 0.6 ns | core_clk 0.577, smp_clk 0.081, host_clk 0.022; scan_clk 0.577 in shift (slow) | clock script, run 22 |
| Scheduled SRAM offset | 0.60 / 0.42 / 0.30 ns +- 0.15 (slow / typ / fast) | 33 of 33 within; worst error -0.085 ns (fast) ([views/mra_offsets.rst](views/mra_offsets.rst)) | offset table, run 22 |
| Clock-tree slew | <= 0.30 ns (SDC) | 0.322 ns worst (slow), 2 of 6,647 tree pins over | clock script, run 22 |
| Clock pins and clocks (sign-off) | insertion, skew, 150 ps pin slew (typical) | pass | sign-off, run 22 |
| Clock trees on the global route | limits above | pass at every corner and mode: core_clk skew 0.464, scan_clk 2.557 ns, tree slew 0.275 ns (slow) | clock script, run 22 |
| Setup before the ECO against the global route | within 0.3 ns | -0.546 against +0.209 ns | flow, run 22 |
| Hold buffers | < 8% of cell area | 2.34% (1,120 cells, 18,289 um2) | own script, run 22 |
| Static IR drop | <= 3% per rail | 0.154% worst (VDD) | sign-off, run 22 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | no line wider than 5 um; pass | own script, run 22 |
| Scan shift through every chain | all bits | 8 chains, 87 to 849 flops, no error | own script, run 22 |
| Control outputs after reset | never unknown | pass | own script, run 22 |
| Routing, LVS | clean | clean | sign-off, run 22 |
| DRC (kit deck), antennas | clean | clean | sign-off, run 22 |
| Crossings | each listed | pass | sign-off, run 22 |
| Faults planted in the design | each caught | 4 of 5; sram_offset_lost not judged, its clean run fails the clock script | sign-off, run 22 |
| Abstract against pin plan, GDS and keep-out | pass | pass | own script, run 22 |
| Liberty models against the flat block | -20 / +40 ps | pass at every corner, 51 groups each; the earliest clock-to-output of res_data waived, the models' single arc 1.708 ns later than the flat block's earliest path (slow; doc/integration.rst, section 2) | own script, run 22 |
| Mutants | 85% of 30, 70% of 20 | 86.7% (26 of 30), 80% (16 of 20) | sign-off, run 22 |
| Coverage, lines and branches | 90% | 99.70%, 99.70% | sign-off, run 22 |

Each miss and each check not yet passed stands in
[signoff/pending](signoff/pending).

## Release

Release 1.0 is not made: `signoff run signoff/mra.toml --release` admits
no open item, and run 22b has the open items above, so it was not run.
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

The committed views are run 22's (layout of commit bce5228), and run
22b's `rebuilt` check held them equal to the ones that it built. The build products of run 22 are
the following (size in bytes, first 16 hex digits of the SHA-256). Each
build writes them anew; the figures are run 22's.

| Product | Bytes | SHA-256 |
|---|---|---|
| `build/views/mra.gds` | 53,366,230 | 67e045a9e0c8c861 |
| `build/views/mra.v` | 5,459,951 | 19c93a466fa96103 |
| `build/views/mra.spef` (typical) | 45,345,552 | 8e3ed806d6ebfbe5 |
| `build/views/parasitics/slow_1p08V_125C.spef` | 45,345,555 | 1368505fa55c4ade |
| `build/views/parasitics/fast_1p32V_m40C.spef` | 45,345,555 | a726a28f688f61be |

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
| `make grt` | global routing, slew, capacitance and setup repair on its parasitics, once more after its incremental route, and the clock check on them (`reports/.../clock_tree_grt`) |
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
