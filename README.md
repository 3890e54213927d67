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
at full size (48 taps, seven SRAMs), and `make signoff` has run twice from
the flow to a verdict in both modes: run 6 from the working build, and
run 7 in a fresh clone with an empty `build/` (its stages at commits
ea2ac91, 83a4c7c and f77d855, each from the files of its commit). Run 7
added an ECO on the routed database (`make eco`): extraction at sign-off's
corners, clock buffer clones, repair and a new route of the whole design.
Setup went from -4.028 to -0.229 ns, the ring's VDD to VSS short is gone
and LVS, crossings, structure, antennas, grid, equivalence, gate-level
simulation, IR drop, the bench, coverage and mutants pass. Open are setup
and hold (-0.229 and -0.108 ns), eight slew and one capacitance misses,
seven clock pins over 150 ps of slew, the router's minimum-area patches
that the ECO's last extraction dropped (routing and DRC), and the clock
trees after the ECO (core_clk skew 1.242 ns, u_cir1's offset 0.18 ns
short).

RTL freeze is declared at commit 36a6a73, the last change of the RTL:
48 taps, 42,391 placed standard cells and seven SRAMs in run 6, core area
1571.52 x 1572.48 um (2.471 mm2).
Later RTL changes need a reason from a report, a review or a failing test.

Figures below come from commit f77d855 (run 7 in [runs/](runs/README.rst))
unless the source says otherwise. Clock figures are read without derate
from sign-off's extracted parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at 133.12 MHz, slow corner, 5% OCV | WNS >= 0 | -0.229 ns, 61 of 12,154 endpoints | sign-off, run 7 |
| Hold at slow and fast corners | >= 0 | met slow; -0.108 ns fast, -0.076 ns typical (func and shift) | sign-off, run 7 |
| Swap time (`bench_swap_cycles`) | <= 22 cycles | 18 | bench workload |
| Stall cycles (`bench_stall_cycles`) | 0 | 0 | bench workload |
| Placed cells | about 32,000 (ceiling 64,000) | 43,163 standard cells + 7 SRAMs | hold-area script, run 7 |
| Utilization at global placement | 53% | 53.1% | floorplan check |
| Keep-out, pin sides, macros, routing layers, chains | plan | pass | floorplan check, run 7 |
| Insertion delay, each clock | <= 2.7 ns | core_clk 2.958, smp_clk 1.904, host_clk 1.032; scan_clk 3.196 in shift (slow, extracted) | clock script, run 7 |
| Skew | <= 0.6 ns | core_clk 1.242, smp_clk 0.112, host_clk 0.026; scan_clk 2.486 in shift (slow) | clock script, run 7 |
| Scheduled SRAM offset | 0.60 / 0.42 / 0.30 ns +- 0.15 (slow / typ / fast) | u_cir1 at 0.423 / 0.224 / 0.121; the others within at the slow corner | clock script, run 7 |
| Clock-tree slew | <= 0.30 ns (SDC) | 0.335 ns at 3 pins (slow) | clock script, run 7 |
| Clock pin slew (sign-off) | <= 150 ps, typical | 171 ps at 7 pins | sign-off, run 7 |
| Hold buffers | < 8% of cell area | 1.47% (699 cells, 11,414 um2) | own script, run 7 |
| Static IR drop | <= 3% per rail | 0.18% on VDD, 0.17% on VSS | sign-off, run 7 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | no line wider than 5 um; pass | own script, run 7 |
| Scan shift through every chain | all bits | 8 chains, 87 to 849 flops, no error | own script, run 7 |
| Control outputs after reset | never unknown | 800 of 800 samples known | own script, run 7 |
| DRC (kit deck), antennas | clean | 38,940 faults, of which all but 5 are minimum area; antennas clean | sign-off, run 7 |
| LVS | clean | pass | sign-off, run 7 |
| Mutants | 85% of 30, 70% of 20 | 86.7% (26 of 30), 80% (16 of 20) | sign-off, run 7 |
| Coverage, lines and branches | 90% | 99.70%, 99.70% | sign-off, run 7 |

Each miss and each check not yet passed stands in
[signoff/pending](signoff/pending).

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout with
its Python module (`$PYTHON_EXE`), the IHP SG13G2 kit
(`$PDK_ROOT/ihp-sg13g2`), Verilator, Icarus Verilog, Python 3 with pytest,
and GNU make. `.ci/run` installs the Debian packages that it uses.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants,coverage,goals`, the four-state reset check, the flow through placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make place` | synthesis, scan replacement, floorplan, power grid, placement, scan stitching and setup repair |
| `make cts` | clock trees, scan_clk balance, SRAM clock offset, setup and hold repair |
| `make route` | global routing, detailed routing with antenna repair |
| `make eco` | extraction, clock fixes, repair and reroute on the routed database (flow/eco.tcl), then fill cells |
| `make final` | extraction, final database, netlist, SPEF and GDS |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty per corner, netlist, SPEF (and one per corner), SDC per mode |
| `make signoff` | everything above from the checkout, then `signoff run signoff/mra.toml` and the project's own checks (`scripts/own_checks.sh` on sign-off's parasitics); fails unless both pass |
| `make own-checks` | scan shift simulation, four-state reset check, clock trees at each corner and mode (on `build/views/parasitics`), hold-buffer area, TopMetal2 spacing, floorplan check |
| `make early` | early sign-off of the constraints on the placed database |
| `make check-floorplan` | utilization, keep-out, pin sides, macros, routing layers and scan chains |
| `make xcheck` | four-state simulation of the control outputs after reset (Icarus) |

`build/` holds every result and may be a link to a cache folder. Each flow
stage runs again only when the content of its inputs changes.
