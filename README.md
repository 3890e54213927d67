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

**Signed off.** Run 39, a fresh clone of 7ce01eb laid out through
`make final`, ran `make signoff SIGNOFF_FLAGS=--release` at 406e016 in the
same checkout, which ran the fix and final stages again with the flow of
this commit, and ended in **SIGNOFF PASS**, with every own check passing.
Its layout equals run 38's bit for bit from the detailed route on, and its
views equal the committed ones (sign-off's `rebuilt` check). The RTL mends the resets: each domain's
reset asserts and releases on an edge of its own clock, the SRAM write
controls and the core's read data register have no reset, and the abort
of an smp reset outranks the pulse of its cycle (plan, section 7.3;
datasheet, section 10). Nothing stands in [signoff/pending](signoff/pending),
and every check of the project's own passes. The run history is in
[runs/](runs/README.rst), and this layout's runs in
[runs/r38](runs/r38_reset_mend_closure.rst) (runs 38 and 39). Release 1.2 is commit
7163f16, signed off by run 32 with the earlier RTL, whose README gives
its figures. The flow's ECO and fix stages are part of every layout. The
trial and measurement scripts and patches in `runs/` stay outside the
build and CI, and each runs at the commit that its record names.

## Results

The figures come from run 38, `make signoff SIGNOFF_FLAGS=--record` at 1fc1909 on run 38's final database, which run 39 rebuilt bit for bit and signed off at 406e016 with the same figures. Clock figures are read without derate from sign-off's
extracted parasitics. The statement of work planned about 32,000 placed
cells. The routed block holds about 44,000, because every flop of the kit
has a reset pin and its fanout limit of 8 buffers the wide control nets
(plan, section 10.1).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at 133.12 MHz, slow corner, 5% OCV | WNS >= 0 | +0.362 ns (u_cir1 B_DOUT[23] to u_regs.cir_capture_q[55]) | sign-off |
| Hold at slow, typical and fast corners, both modes | >= 0 | +0.022 ns worst (fast, func, u_keystream.mem_wdata[58] to u_ks0 A_DIN[58]) | sign-off |
| Shift mode with scan_en and capture paths timed | >= 0 | setup +25.10 ns, hold +0.090 ns worst (fast) | sign-off |
| Swap time (`bench_swap_cycles`) | <= 22 cycles | 18 | sign-off bench |
| Stall cycles (`bench_stall_cycles`) | 0 | 0 | sign-off bench |
| Die area | <= 2,630,000 um2 | 2,627,803 um2 (1,620.48 x 1,621.62 um) | sign-off goals |
| Placed cells | about 32,000 planned, about 44,000 at 48 taps (ceiling 64,000) | 43,994 standard cells + 7 SRAMs, 797,469 um2 | sign-off, hold-area script |
| Keep-out, pin sides, macros, routing layers, chains | plan | pass | floorplan check |
| Insertion delay and skew, each clock | <= 2.7 ns, <= 0.6 ns | core_clk 1.827 to 2.363 ns, skew 0.536 ns; smp_clk skew 0.184 ns; host_clk skew 0.018 ns; scan_clk in shift 2.066 to 2.602 ns, skew 0.536 ns (slow) | clock script |
| Scheduled SRAM offset | 0.60 / 0.42 / 0.30 ns +- 0.15 (slow / typ / fast) | 33 of 33 within; worst error +0.111 ns, slow ([views/mra_offsets.rst](views/mra_offsets.rst)) | offset table |
| Clock-tree slew | <= 0.30 ns (SDC) | 0.202 ns worst (slow) | clock script |
| Clock pins and clocks (sign-off) | insertion, skew, 150 ps pin slew (typical) | 113.04 ps worst, at u_regs.cir_capture_q[46] (typical) | sign-off |
| Slew at every pin (sign-off) | Liberty and SDC limits | 0.223 ns at u_ctx A_DIN[23] against 0.595 ns (slow) | sign-off |
| Reset assertion paths (clear to output arcs) | >= 0 | core +0.655 ns (u_regs.ctx_wmask[62], slow), smp +4.089 ns, host +5.075 ns | own script |
| Hold buffers | < 8% of cell area | 2.62% (1,279 cells, 20,886 um2) | own script |
| Static IR drop | <= 3% per rail | 0.192% worst (VDD) | sign-off |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | no line wider than 5 um; pass | own script |
| Scan shift through every chain | all bits | pass | own script |
| Control outputs after reset | never unknown | pass | own script |
| Mid-cycle resets | no SRAM input, crossing source or flop outside the asserting reset changes between edges; dead registers' unknowns reach nothing | pass (61 resets, 10,057 changes) | own script |
| Routing, LVS | clean | clean (0 violations, 0 opens, 0 shorts) | sign-off |
| DRC (kit deck), antennas | clean | clean | sign-off |
| Crossings | each listed | pass | sign-off |
| Faults planted in the design | each caught | 7 of 7 caught | sign-off |
| Abstract against pin plan, GDS and keep-out | pass | pass | own script |
| Liberty models against the flat block, both modes | -20 / +40 ps, late and early arcs | pass at every corner, 51 groups (func) and 44 (shift) each, no waiver | own script |
| Mutants | 85% of 30, 70% of 20 | 86.7% (26 of 30), 85% (17 of 20); the seven survivors listed in the plan, section 11.1 | sign-off |
| Coverage, lines and branches | 90% | 99.7% lines and branches in run 39 (the top bench; an extra bench does not count at a release), 100% in run 38 | sign-off |

## Views

The views are written by `make views` into `build/views/` from the final
database, and the text views are committed in `views/` by `make
release-views`, where sign-off's `rebuilt` check holds them equal to the
built ones. The committed views are run 38's, which run 39 rebuilt.

| View | Committed | Built by `make views` | Check |
|---|---|---|---|
| Abstract (L-shaped footprint and obstructions round the keep-out, antenna areas at the signal pins) | `views/mra.lef` | `build/views/mra.lef` | `scripts/check_lef.py`, `[[rebuilt]]` |
| Liberty, functional mode, slow, typical and fast (late and early arcs) | `views/mra_{slow,typ,fast}.lib` | `build/views/` | `scripts/check_liberty.sh`, `[[rebuilt]]` |
| Liberty, shift mode, slow, typical and fast (late and early arcs) | `views/mra_shift_{slow,typ,fast}.lib` | `build/views/` | `scripts/check_liberty.sh`, `[[rebuilt]]` |
| SDC, functional and shift | `views/mra_{func,shift}.sdc` | `build/views/` | `[[rebuilt]]` |
| Scheduled SRAM offsets | `views/mra_offsets.rst` | written by the own checks | `scripts/offset_table.py` |
| GDS, netlist, SPEF (and one per corner) | not committed | `build/views/mra.gds`, `mra.v`, `mra.spef`, `parasitics/` | sign-off |

For the chip, these views differ from release 1.2's in these points.
The die is 1,620.48 x 1,621.62 um (0.96 um narrower), so the east-edge
pins move with the edge and the north and south pins by up to 0.96 um
(199 of 368 pins). The keep-out at the north-west corner is 243.36 um
wide, as in release 1.2, 15% of the width and 20% of the height. The pin sides and order, the supply pins' layers and the
ports are unchanged. Each reset takes effect two or three cycles of its
clock after its pin falls (datasheet, section 10). The core's read data
and its acknowledge level change at the same core_clk edge, and the host
takes the data two or more host_clk edges later. The build products of run 38 are
the following (size in bytes, first 16 hex digits of the SHA-256). The
GDS and the SPEF files hold the time at which they were written, so their
checksums differ from build to build.

| Product | Bytes | SHA-256 |
|---|---|---|
| `build/views/mra.gds` | 53,896,570 | f2a6ebb5e8567e70 |
| `build/views/mra.v` | 5,557,851 | f5132a6427135881 |
| `build/views/mra.spef` (typical) | 45,950,933 | 76d9188058aafbb7 |
| `build/views/parasitics/slow_1p08V_125C.spef` | 45,950,936 | bfb07490cedeb353 |
| `build/views/parasitics/fast_1p32V_m40C.spef` | 45,950,936 | c00fbf66b84ccb11 |
| `build/views/mra.lef` | 79,908 | deefa0ddca84716b |
| `build/views/mra_slow.lib` | 349,716 | d084359afdfa4418 |
| `build/views/mra_typ.lib` | 349,700 | 4cb51201781c1ada |
| `build/views/mra_fast.lib` | 349,677 | aa4f1e073fc771cb |
| `build/views/mra_shift_slow.lib` | 349,148 | 86ef2113c13ccb2b |
| `build/views/mra_shift_typ.lib` | 349,164 | 945880bed09b07eb |
| `build/views/mra_shift_fast.lib` | 349,191 | 443c2482483f8da6 |
| `build/views/mra_func.sdc` | 142,770 | 19b53fae605aaecc |
| `build/views/mra_shift.sdc` | 160,473 | 977c0423fa5dba0e |

The chip-level notes are in the integration notes: the models' arcs and
derate (section 2), the keep-out, which the chip holds with its own
routing blockage (section 3), and the antenna areas at the pins. The
tests that show each project check failing on a bad input run on a built
layout: `scripts/test_check_lef.sh`, `scripts/test_check_liberty.sh`,
`scripts/test_offset_table.sh`, `scripts/test_check_floorplan.sh` and
`scripts/test_reset_timing.sh`.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout with
its Python module (`$PYTHON_EXE`), the IHP SG13G2 kit
(`$PDK_ROOT/ihp-sg13g2`), Verilator, Icarus Verilog, Python 3 with pytest,
and GNU make. `.ci/run` installs the Debian packages that it uses.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the four-state reset check, the mid-cycle reset check, the flow through placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make place` | synthesis, scan replacement, floorplan, power grid, placement, scan stitching, the reset ports' input buffers held at their pins, and setup repair |
| `make cts` | clock trees (clock nets on Metal4 and Metal5, double width and spacing on the trunks), scan_clk port buffer and balance, clock gate buffers and delay trimming, SRAM clock offset from taps below the root mux, setup and hold repair |
| `make grt` | global routing, slew, capacitance and setup repair on its parasitics with each corner's wire capacitance, once more after its incremental route |
| `make grt-clocks` | the clock check on the global route's parasitics (`reports/.../clock_tree_grt`), a stage of its own since it reads sign-off's mode SDCs; `make route` runs it |
| `make route` | detailed routing with antenna repair |
| `make eco` | extraction, repair and a route of the changed nets only on the routed database (flow/eco.tcl), no clock cell changed; the clock trunks are held out of its router (`flow/eco_protect.tcl`) and keep the route stage's double-width wires, a trunk in a routing fault is released from its rule in a new attempt, and nets that `flow/route_check.py` finds open are routed again; a second and a third round on the new extraction while anything still fails |
| `make fix` | fill cells on the ECO's database, every net within minimum spacing of a kept trunk's minimum-area patch routed again with the trunks and their patches held (`flow/eco_fix.tcl`, `flow/def_patches.py`), then the antenna rules checked on the whole design, with diodes and a new route where a net breaks one |
| `make final` | extraction, final database, netlist, SPEF and GDS |
| `make views` | hand-off views in `build/views`: GDS, LEF (obstructions cut to the footprint, antenna areas at the signal pins), Liberty per corner in both modes with late and early arcs, netlist, SPEF (and one per corner), SDC per mode |
| `make release-views` | copies the text views (LEF, Liberty of both modes, SDC) into `views/`, which sign-off holds equal to the built ones |
| `make pictures` | final layout, core_clk's tree nets and the global route's congestion map, 1,600 pixels wide |
| `make signoff` | everything above from the checkout, then `signoff run signoff/mra.toml` and the project's own checks (`scripts/own_checks.sh` on sign-off's parasitics); fails unless both pass |
| `make own-checks` | scan shift simulation, four-state reset check, mid-cycle reset check (`tests/resets/run.sh`), clock trees at each corner and mode (on `build/views/parasitics`), SRAM offset table (`views/mra_offsets.rst`), hold-buffer area, TopMetal2 spacing, floorplan check, abstract check, Liberty models against the flat block, reset assertion paths through the clear arcs (`scripts/reset_timing.sh`) |
| `make early` | early sign-off of the constraints on the placed database |
| `make check-floorplan` | utilization, keep-out, pin sides, macros, routing layers and scan chains |
| `make xcheck` | four-state simulation of the control outputs after reset (Icarus) |
| `make resets` | the mid-cycle reset check and the unknowns set in registers dead after a core reset (Icarus) |

`build/` holds every result and may be a link to a cache folder. Each flow
stage runs again only when the content of its inputs changes.
