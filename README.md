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

**No release is signed off yet.** The statement of work signs a design
off when one `make signoff` from a clean checkout ends in SIGNOFF PASS
with every own check passing. Releases 1.0 (c0427f1, run 26c) and 1.1
(dab6917, run 26d) ended in SIGNOFF PASS only in an incremental
checkout, whose flow stages had run at three commits (fd4dcd6, a3ba520
and c35dfea), so neither is signed off by that rule. The one fresh clone
of dab6917, run 29, ended in **SIGNOFF FAIL, 30 passed, failed `rebuilt`
and `record`**: its Liberty models come from another layout than the
committed ones, and 482 endpoints fall under exceptions against run
26b's 470 ([runs/r28](runs/r28_fresh_clones.rst)). The cause, clock
clones made in the order of their handles, is fixed at 4539a3c. Both
checks stand in [signoff/pending](signoff/pending) with run 29's figures
until a clean-checkout run passes them. Every other check of run 29
passed: setup +0.209 ns, hold +0.068 ns, routing, DRC, LVS, IR drop
0.154%, and every own check.

In run 26b every check of the layout passes at sign-off: setup at the
slow corner (+0.272 ns), hold at every corner in both modes (+0.074 ns
worst), electrical limits, the clock checks (insertion, skew, port skew,
clock-pin slew), crossings, routing (0 violations, 0 opens, 0 shorts),
DRC (862 rules, 0 markers), LVS, antennas, parasitics, IR drop (0.153%),
the goals (die area 2,629,360 um2, swap 18 cycles, no stall) and
`rebuilt`; `faults` caught all five faults, and failed only on the stale
row. Its verdict was SIGNOFF FAIL with 30 checks passing (`frozen`,
`levels` and `record` do not apply; `record` wrote runs/signoff.csv).
Every own check of run 26b passes: the clock trees meet every limit
(core_clk skew 0.485 ns, scan_clk insertion 2.569 ns in shift mode,
worst tree pin slew 0.267 ns, at the slow corner), the SRAM offsets are
within their tolerance at every corner (worst error -0.088 ns), and scan
shift, four-state reset, hold-buffer area, TopMetal2 spacing, floorplan,
abstract and Liberty models pass. Setup after the detailed route, before
the ECO, is +0.119 ns against +0.190 ns on the global route, within the
target of 0.3 ns. A copy of the kit's antenna deck in which only a net
with its own antenna diode is exempt, and every other net is held to the
ratio without a diode, found no marker in run 26b's GDS (a probe of 28
minutes, not part of `make signoff`; [runs/r28](runs/r28_fresh_clones.rst)).

The closure work that led here, each step at a cause that a run found:

- Routed timing. The repairs on the global route see each corner's wire
  capacitance, as sign-off's extraction does (1.12 at the slow corner):
  without it, run 22's netlist read +0.209 ns on the global route and
  -0.219 ns with the estimate scaled. Run 26 lost 0.071 ns from the
  global route (+0.190 ns) to the detailed route (+0.119 ns), against
  0.755 ns in run 22 and 1.58 ns in run 21 (target 0.3 ns).
- Clock trees. Repeaters on each side of the CIR column for the clock
  nets that the channel step stretches (run 23), and u_corr's bank gate
  off its delay cell at a clock gate step of 0.03 ns (run 25): core_clk's
  skew is 0.447 ns on the global route, 0.487 ns after the detailed
  route and 0.485 ns at sign-off (run 22: 0.464, 0.530 and 0.577 ns).
- The ECO holds the kept clock trunks out of its router as special
  shapes, so that their double-width wires come through (runs 24 and
  27): 116.0 of 118.7 mm of trunk stay at 0.4 um, and the ECO adds no
  skew, where in runs 18 to 22 it wrote every clock wire at the default
  width. A trunk in a routing fault is released from its rule at the
  start of a new attempt (run 26: four trunks, three of them at host_clk's
  root mux). The held shapes lack the trunks' minimum-area patches,
  which the fix stage mends after the ECO (run 26: three nets).

Earlier runs are indexed in [runs/](runs/README.rst): run 22 met every
check of the layout but two tree pins over the slew cap; runs 18 to 21
kept the trunks through the ECO and scheduled the SRAM offsets; runs 12
to 17 made the ECO route only its changed nets.

RTL freeze is declared at commit 36a6a73, the last change of the RTL:
48 taps and seven SRAMs, 42,434 synthesized cells. The statement of work
planned about 32,000 placed cells; the routed block holds about 44,000,
because every flop of the kit has a reset pin (ties for flops without
reset) and its fanout limit of 8 buffers the wide control nets (plan,
section 10.1).
Later RTL changes need a reason from a report, a review or a failing test.

Figures below come from run 26b (the layout of the flow at c35dfea,
[runs/](runs/README.rst)), which runs 26c at c0427f1 and 26d at dab6917
judged again unchanged, unless the source says otherwise. Clock figures
are read without derate from sign-off's extracted parasitics.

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

[signoff/pending](signoff/pending) holds `rebuilt` and `record` from
run 29, the fresh clone of dab6917. The `--release` sign-offs of runs
26c at c0427f1 and 26d at dab6917 passed with the list empty, in an
incremental checkout.

## Release

Release 1.1 is commit dab6917 (tag `mra-1.1`). It is not signed off:
run 26d (`make signoff SIGNOFF_FLAGS=--release`, SIGNOFF PASS, 32 checks
passed) ran in an incremental checkout, and run 29 from a fresh clone of
it ended in SIGNOFF FAIL (see Status). It is release 1.0 (commit c0427f1, tag `mra-1.0`, run
26c, SIGNOFF PASS in the same incremental checkout) with antenna areas at the abstract's signal pins
(doc/integration.rst, section 3.3) and the check of them. It holds the
views below, each checked against the
signed-off layout, with doc/interface.rst, doc/plan.rst,
doc/integration.rst and the constraints in `constraints/`. After `make
views` the built views lie in `build/views/`; the text views are
committed in `views/`, where sign-off's `rebuilt` check holds them equal
to the built ones.

| View | Committed | Built by `make views` | Check |
|---|---|---|---|
| Abstract (L-shaped footprint round the keep-out, antenna areas at the signal pins) | `views/mra.lef` | `build/views/mra.lef` | `scripts/check_lef.py`, `[[rebuilt]]` |
| Liberty, slow, typical and fast | `views/mra_{slow,typ,fast}.lib` | `build/views/` | `scripts/check_liberty.sh`, `[[rebuilt]]` |
| SDC, functional and shift | `views/mra_{func,shift}.sdc` | `build/views/` | `[[rebuilt]]` |
| Scheduled SRAM offsets | `views/mra_offsets.rst` | written by the own checks | `scripts/offset_table.py` |
| GDS, netlist, SPEF (and one per corner) | not committed | `build/views/mra.gds`, `mra.v`, `mra.spef`, `parasitics/` | sign-off |

The committed Liberty models and SDCs are run 26's (the layout of the
flow at a3ba520, before the fix stage), released at c35dfea, and the
`rebuilt` checks of runs 26b to 26d held them equal to the ones that
they built from the fixed layout. The abstract was built at dab6917 from
run 26b's final database, and run 26d's `rebuilt` check held it equal.
The build products of run 26b are the following (size in bytes, first 16
hex digits of the SHA-256); run 26d built the same five files. Each
build writes them anew.

| Product | Bytes | SHA-256 |
|---|---|---|
| `build/views/mra.gds` | 53,429,318 | 4e9cbabd855103c0 |
| `build/views/mra.v` | 5,477,559 | 4a3c972a368e4b64 |
| `build/views/mra.spef` (typical) | 45,491,064 | a1f2f795430891f8 |
| `build/views/parasitics/slow_1p08V_125C.spef` | 45,491,067 | 5cf9ebbd79ba5f92 |
| `build/views/parasitics/fast_1p32V_m40C.spef` | 45,491,067 | a492e85234b36cbe |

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
