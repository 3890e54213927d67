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

The design is **not signed off**. The block is routed and streamed to GDS at full size
(48 taps, seven SRAMs), and `make signoff` has run once from the flow to a
verdict in both modes (run 6). DRC, antennas, grid, equivalence, gate-level
simulation, IR drop, the bench, coverage and mutants pass. Open are setup
and hold, electrical limits and the clock trees after routing (the flow's
repair on global-route parasitics was skipped and the long wires it would
have buffered remain), one VDD to VSS short at the ring's notch, and the
crossing list of the sign-off configuration.

RTL freeze is declared at commit 36a6a73, the last change of the RTL:
48 taps, 42,391 placed standard cells and seven SRAMs in run 6, core area
1571.52 x 1572.48 um (2.471 mm2).
Later RTL changes need a reason from a report, a review or a failing test.

Figures below come from commit c5faece (run 6 in [runs/](runs/README.rst))
unless the source says otherwise. Clock figures are read without derate
from sign-off's extracted parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at 133.12 MHz, slow corner, 5% OCV | WNS >= 0 | -4.028 ns, 343 of 12,154 endpoints | sign-off, run 6 |
| Hold at slow and fast corners | >= 0 | -0.106 ns slow, -0.158 ns fast (func); -0.027 / -0.158 ns (shift) | sign-off, run 6 |
| Swap time (`bench_swap_cycles`) | <= 22 cycles | 18 | bench workload |
| Stall cycles (`bench_stall_cycles`) | 0 | 0 | bench workload |
| Placed cells | about 32,000 (ceiling 64,000) | 42,391 standard cells + 7 SRAMs | run 6 |
| Utilization at global placement | 53% | 53.1% | floorplan check |
| Keep-out, pin sides, macros, routing layers, chains | plan | 44 of 44 items pass | floorplan check |
| Insertion delay, each clock | <= 2.7 ns | core_clk 2.550, smp_clk 1.934, host_clk 0.994; scan_clk 2.894 in shift (slow, extracted) | clock script, run 6 |
| Skew | <= 0.6 ns | core_clk 0.637, smp_clk 0.113, host_clk 0.031; scan_clk 1.025 in shift (slow) | clock script, run 6 |
| Scheduled SRAM offset | 0.60 / 0.42 / 0.30 ns +- 0.15 (slow / typ / fast) | five SRAMs within; u_cir0 and u_cir1 at 0.36 to 0.38 slow, 0.13 to 0.14 fast | clock script, run 6 |
| Clock-tree slew | <= 0.30 ns (SDC) | 0.498 ns at 4 pins (slow) | clock script, run 6 |
| Hold buffers | < 8% of cell area | 1.19% (559 cells, 9,128 um2) | own script, run 6 |
| Static IR drop | <= 3% per rail | 0.18% on VDD | sign-off, run 6 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | no line wider than 5 um; pass | own script, run 6 |
| Scan shift through every chain | all bits | 8 chains, 87 to 849 flops, no error | own script, run 6 |
| Control outputs after reset | never unknown | 800 of 800 samples known | `make xcheck` |
| DRC (kit deck), antennas | clean | clean, clean | sign-off, run 6 |
| LVS | clean | one VDD to VSS short (TopMetal2, ring notch) | sign-off, run 6 |
| Mutants | 85% of 30, 70% of 20 | pass | `make function` |
| Coverage, lines and branches | 90% | 99.70%, 99.70% (lines, branches) | `signoff --only coverage`, commit 5974191 |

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
| `make signoff` | everything above from the checkout, then `signoff run signoff/mra.toml` and the project's own checks (`scripts/own_checks.sh`); fails unless both pass |
| `make own-checks` | scan shift simulation, four-state reset check, clock trees at each corner and mode, hold-buffer area, TopMetal2 spacing, floorplan check |
| `make early` | early sign-off of the constraints on the placed database |
| `make check-floorplan` | utilization, keep-out, pin sides, macros, routing layers and scan chains |
| `make xcheck` | four-state simulation of the control outputs after reset (Icarus) |

`build/` holds every result and may be a link to a cache folder. Each flow
stage runs again only when the content of its inputs changes.
