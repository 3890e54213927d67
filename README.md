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

**Not signed off.** The RTL at this commit mends the resets: each
domain's reset asserts and releases on an edge of its own clock, the SRAM
write controls and the core's read data register have no reset, and the
abort of an smp reset outranks the pulse of its cycle (plan, section 7.3;
datasheet, section 10). Run 37 laid it out again, and `make signoff
SIGNOFF_FLAGS=--record` in its checkout at af618b9 ended in **SIGNOFF FAIL
mra: 27 passed; failed: clocks, electrical, faults; not applicable: lock,
frozen, levels, record** (its checkout had no lock folder beside it, and
the record was being written), with the own checks
`clock_tree` and `reset_timing` failing. Setup, hold, routing, DRC, LVS,
IR drop, crossings, equivalence and the benches pass. The misses stand in
[signoff/pending](signoff/pending) with their figures and causes: the
soft blockages that cleared the CIR channels for the global route moved
the bank write-data registers and the SRAMs' BIST tie cells out of the
channels, so one bank clock leaf and one tie net run about 500 um, and
the core reset's assertion reaches the load enable of the host read data
0.776 ns late. The views in `views/` are run 37's. Release 1.2 is commit
7163f16 (tag `mra-1.2`), signed off by run 32 with the earlier RTL, whose
README gives its figures. The run history is in
[runs/](runs/README.rst), and this layout's runs in
[runs/r34](runs/r34_reset_mend.rst). The flow's ECO and fix stages are
part of every layout, run 37's included. The trial scripts and patches
in `runs/` stay outside the build and CI, and each runs at the commit that
its record names.

## Results

The figures come from run 37, `make signoff SIGNOFF_FLAGS=--record` at
af618b9 on run 37's final database. Clock figures are read without derate
from sign-off's extracted parasitics. The statement of work planned about
32,000 placed cells. The routed block holds about 44,000, because every
flop of the kit has a reset pin and its fanout limit of 8 buffers the wide
control nets (plan, section 10.1).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at 133.12 MHz, slow corner, 5% OCV | WNS >= 0 | +0.160 ns (u_cir0 B_DOUT[15] to u_regs.cir_capture_q[15]) | sign-off |
| Hold at slow, typical and fast corners, both modes | >= 0 | +0.078 ns worst (fast, func) | sign-off |
| Shift mode with scan_en and capture paths timed | >= 0 | setup +24.48 ns, hold +0.091 ns worst (fast) | sign-off |
| Swap time (`bench_swap_cycles`) | <= 22 cycles | 18 | sign-off bench |
| Stall cycles (`bench_stall_cycles`) | 0 | 0 | sign-off bench |
| Die area | <= 2,630,000 um2 | 2,624,689 um2 (1,618.56 x 1,621.62 um) | sign-off goals |
| Placed cells | about 32,000 planned, about 44,000 at 48 taps (ceiling 64,000) | 43,822 standard cells + 7 SRAMs, 793,156 um2 | sign-off, hold-area script |
| Keep-out, pin sides, macros, routing layers, chains | plan | pass | floorplan check |
| Insertion delay and skew, each clock | <= 2.7 ns, <= 0.6 ns | **fail**: core_clk skew 0.708 ns; scan_clk skew 0.708 ns and insertion 2.767 ns in shift (slow); all at the bank clock leaf of u_corr.cir_wdata[71] and [73]; smp_clk and host_clk pass | clock script |
| Scheduled SRAM offset | 0.60 / 0.42 / 0.30 ns +- 0.15 (slow / typ / fast) | 33 of 33 within; worst error -0.137 ns, typical ([views/mra_offsets.rst](views/mra_offsets.rst)) | offset table |
| Clock-tree slew | <= 0.30 ns (SDC) | **fail**: 4 tree pins over (slow), the same leaf | clock script |
| Clock pins and clocks (sign-off) | insertion, skew, 150 ps pin slew (typical) | **fail**: 409.97 ps at u_corr.cir_wdata[73] (typical), 7 pins over | sign-off |
| Slew at every pin (sign-off) | Liberty and SDC limits | **fail**: 0.630 ns at u_cir2's BIST address pins against 0.595 ns (slow) | sign-off |
| Reset assertion paths (clear to output arcs) | >= 0 | **fail**: -0.776 ns at u_regs.response_rdata (slow); smp and host pass | own script |
| Hold buffers | < 8% of cell area | 2.44% (1,184 cells, 19,334 um2) | own script |
| Static IR drop | <= 3% per rail | 0.142% worst | sign-off |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | no line wider than 5 um; pass | own script |
| Scan shift through every chain | all bits | pass | own script |
| Control outputs after reset | never unknown | pass | own script |
| Mid-cycle resets | no SRAM input, crossing source or flop outside the asserting reset changes between edges; dead registers' unknowns reach nothing | pass (61 resets, 10,061 changes; 28 core resets with unknowns set) | own script |
| Routing, LVS | clean | clean (0 violations, 0 opens, 0 shorts) | sign-off |
| DRC (kit deck), antennas | clean | clean | sign-off |
| Crossings | each listed | pass | sign-off |
| Faults planted in the design | each caught | 6 of 7 caught; sram_offset_lost not judged, since the clock script fails on the clean layout (`signoff run --only faults` at 8e59626) | sign-off |
| Abstract against pin plan, GDS and keep-out | pass | pass | own script |
| Liberty models against the flat block, both modes | -20 / +40 ps, late and early arcs | pass at every corner, 51 groups (func) and 44 (shift) each, no waiver | own script |
| Mutants | 85% of 30, 70% of 20 | 86.7% (26 of 30), 85% (17 of 20); the seven survivors listed in the plan, section 11.1 | sign-off |
| Coverage, lines and branches | 90% | 99.7% (the top bench; an extra bench does not count at a release) | sign-off |

## Views

The views are written by `make views` into `build/views/` from the final
database, and the text views are committed in `views/` by `make
release-views`, where sign-off's `rebuilt` check holds them equal to the
built ones. The committed views are run 37's, which is not signed off.
Release 1.2's views are at tag `mra-1.2`.

| View | Committed | Built by `make views` | Check |
|---|---|---|---|
| Abstract (L-shaped footprint and obstructions round the keep-out, antenna areas at the signal pins) | `views/mra.lef` | `build/views/mra.lef` | `scripts/check_lef.py`, `[[rebuilt]]` |
| Liberty, functional mode, slow, typical and fast (late and early arcs) | `views/mra_{slow,typ,fast}.lib` | `build/views/` | `scripts/check_liberty.sh`, `[[rebuilt]]` |
| Liberty, shift mode, slow, typical and fast (late and early arcs) | `views/mra_shift_{slow,typ,fast}.lib` | `build/views/` | `scripts/check_liberty.sh`, `[[rebuilt]]` |
| SDC, functional and shift | `views/mra_{func,shift}.sdc` | `build/views/` | `[[rebuilt]]` |
| Scheduled SRAM offsets | `views/mra_offsets.rst` | written by the own checks | `scripts/offset_table.py` |
| GDS, netlist, SPEF (and one per corner) | not committed | `build/views/mra.gds`, `mra.v`, `mra.spef`, `parasitics/` | sign-off |

For the chip, run 37's views differ from release 1.2's in these points.
The die is 1,618.56 x 1,621.62 um (2.88 um narrower), so the east-edge
pins move with the edge and the north and south pins by up to 1 um (245 of
368 pins, the supply pins among them), and the keep-out at the north-west
corner is 242.88 um wide (243.36 before), still 15% of the width and 20%
of the height. The pin sides and order, the supply pins' layers and the
ports are unchanged. Each reset
takes effect two or three cycles of its clock after its pin falls
(datasheet, section 10). The build products of run 37 are the following
(size in bytes, first 16 hex digits of the SHA-256). The GDS and the SPEF
files hold the time at which they were written, so their checksums differ
from build to build.

| Product | Bytes | SHA-256 |
|---|---|---|
| `build/views/mra.gds` | 54,439,016 | d8149484f23f146b |
| `build/views/mra.v` | 5,519,061 | 37f275a43a6bccd6 |
| `build/views/mra.spef` (typical) | 46,627,664 | 1a9fa4d4ae3b3f41 |
| `build/views/parasitics/slow_1p08V_125C.spef` | 46,627,667 | ccd4d98077de1a10 |
| `build/views/parasitics/fast_1p32V_m40C.spef` | 46,627,667 | 4b22efc33bb96122 |
| `build/views/mra.lef` | 79,914 | f6eded3659c55436 |
| `build/views/mra_slow.lib` | 349,715 | 75017d6b9dac6474 |
| `build/views/mra_typ.lib` | 349,697 | edea04ab973dab56 |
| `build/views/mra_fast.lib` | 349,661 | b893414618bafcc4 |
| `build/views/mra_shift_slow.lib` | 349,146 | 084829c2d8f6dbdb |
| `build/views/mra_shift_typ.lib` | 349,163 | f7d3fe96eb4b29cc |
| `build/views/mra_shift_fast.lib` | 349,196 | 1639be8779ef39d1 |
| `build/views/mra_func.sdc` | 142,292 | 8760426b155c4590 |
| `build/views/mra_shift.sdc` | 156,141 | d9b6b228e7a9f24b |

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
