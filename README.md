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
at full size (48 taps, seven SRAMs), and `make signoff` has run to a
verdict in both modes four times. Run 7 ran in a fresh clone with an
empty `build/` (its stages at commits ea2ac91, 83a4c7c and f77d855, each
from the files of its commit) and added an ECO on the routed database
(`make eco`): extraction at sign-off's corners, clock buffer clones,
repair and a new route of the whole design. Runs 8 and 9 repeated the ECO
on run 7's routed build; run 9 (commit 5a20abb) ran sign-off and the own
checks in one `make signoff`. In run 9, 24 checks pass, among them lock,
LVS, DRC, routing (the last two fail only on their stale pending rows),
crossings, structure, antennas, grid, equivalence, gate-level simulation,
IR drop, the bench, coverage and mutants; hold is met everywhere and every
SRAM offset is within its tolerance. Open are setup at -0.322 ns on 7
endpoints whose nets the ECO's new route made slow, nine SRAM address pins
up to 52 ps over their slew limit, one clock pin at 155.7 ps (limit 150),
and the clock trees (core_clk skew 0.920 ns and insertion 3.006 ns, behind
the u_swap.act_clk gate).

RTL freeze is declared at commit 36a6a73, the last change of the RTL:
48 taps, 42,391 placed standard cells and seven SRAMs in run 6, core area
1571.52 x 1572.48 um (2.471 mm2).
Later RTL changes need a reason from a report, a review or a failing test.

Figures below come from commit 5a20abb (run 9 in [runs/](runs/README.rst))
unless the source says otherwise. Clock figures are read without derate
from sign-off's extracted parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at 133.12 MHz, slow corner, 5% OCV | WNS >= 0 | -0.322 ns, 7 of 12,154 endpoints | sign-off, run 9 |
| Hold at slow and fast corners | >= 0 | +0.006 ns worst (func and shift) | sign-off, run 9 |
| Swap time (`bench_swap_cycles`) | <= 22 cycles | 18 | sign-off bench, run 9 |
| Stall cycles (`bench_stall_cycles`) | 0 | 0 | sign-off bench, run 9 |
| Placed cells | about 32,000 (ceiling 64,000) | 43,683 standard cells + 7 SRAMs | hold-area script, run 9 |
| Utilization at global placement | 53% | 53.1% | floorplan check |
| Keep-out, pin sides, macros, routing layers, chains | plan | pass | floorplan check, run 9 |
| Insertion delay, each clock | <= 2.7 ns | core_clk 3.006, smp_clk 1.889, host_clk 1.025; scan_clk 3.203 in shift (slow, extracted) | clock script, run 9 |
| Skew | <= 0.6 ns | core_clk 0.920, smp_clk 0.112, host_clk 0.029; scan_clk 0.920 in shift (slow) | clock script, run 9 |
| Scheduled SRAM offset | 0.60 / 0.42 / 0.30 ns +- 0.15 (slow / typ / fast) | all 11 pins within, error -0.104 to +0.116 ns | clock script, run 9 |
| Clock-tree slew | <= 0.30 ns (SDC) | 0.347 ns at 4 pins (slow) | clock script, run 9 |
| Clock pin slew (sign-off) | <= 150 ps, typical | 155.7 ps at 1 pin | sign-off, run 9 |
| Hold buffers | < 8% of cell area | 2.31% (1,114 cells, 18,191 um2) | own script, run 9 |
| Static IR drop | <= 3% per rail | 0.19% on VDD, 0.17% on VSS | sign-off, run 9 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | no line wider than 5 um; pass | own script, run 9 |
| Scan shift through every chain | all bits | 8 chains, 87 to 849 flops, no error | own script, run 9 |
| Control outputs after reset | never unknown | 800 of 800 samples known | own script, run 9 |
| DRC (kit deck), antennas | clean | clean, clean | sign-off, run 9 |
| LVS | clean | clean | sign-off, run 9 |
| Mutants | 85% of 30, 70% of 20 | 86.7% (26 of 30), 80% (16 of 20) | sign-off, run 9 |
| Coverage, lines and branches | 90% | 99.70%, 99.70% | sign-off, run 9 |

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
