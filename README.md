# KANJIROBA-MRA ranging accumulator

`mra` is the multi-responder ranging accumulator of a UWB anchor chip. It
correlates the STS pulses of up to 16 responders against their keystreams,
stores each responder's channel impulse response and returns one
drift-corrected arrival time per slot. It is implemented in IHP SG13G2 at a
133.12 MHz core clock, flat, with seven SRAM macros, in functional and scan
shift modes.

![Placed design](runs/pictures/place.png)

The datasheet is [doc/interface.rst](doc/interface.rst), the implementation
plan with floorplan and clocking is [doc/plan.rst](doc/plan.rst), the review
table is [doc/design_review.rst](doc/design_review.rst) and the integration
notes are [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. It is taken through placement at the
full size (48 taps, seven SRAMs); clock trees, the scheduled SRAM clock
offset, routing, GDS, the hand-off views and the whole sign-off run have
not been done yet, so `make signoff` does not exist yet.
Figures below come from commit 2e26df3; the run records in
[runs/](runs/README.rst) give their sources.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at 133.12 MHz, slow corner, 5% OCV | WNS >= 0 | +0.097 ns at placement, ideal clocks | run 3 |
| Hold at slow and fast corners | >= 0 | -2.261 / -1.176 ns after the first tree, scan data pins; not signed off | run 4 |
| Swap time (`bench_swap_cycles`) | <= 22 cycles | 18 | bench workload |
| Stall cycles (`bench_stall_cycles`) | 0 | 0 | bench workload |
| Placed cells | about 32,000 | 39,218 standard cells + 7 SRAMs, at placement | run 3 |
| Utilization at global placement | 53% | 53.1% | run 3, floorplan check |
| Keep-out, pin sides, macros, routing layers, chains | plan | 44 of 44 items pass | floorplan check |
| Insertion delay, each clock | <= 2.7 ns | core_clk 3.142, smp_clk 2.002, host_clk 1.437 ns on a first stock tree, not yet in `make` | run 4 |
| Skew, scheduled SRAM offset | 0.6 ns, 0.6 +- 0.15 ns | skew core_clk 0.718, smp_clk 0.288, host_clk 0.178 ns (run 4); offset not built | run 4 |
| Hold buffers | < 8% of cell area | not measured: hold not repaired yet | .. |
| Static IR drop | <= 3% per rail | not measured: not routed | .. |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | `make function` |
| Coverage, lines and branches | 90% | 99.70%, 99.69% (not yet in CI) | `signoff --only coverage` |
| Control outputs after reset | never unknown | 800 of 800 samples known | `make xcheck` |
| DRC, LVS, antennas, routing | clean | not run: not routed | .. |

Each miss and each check not yet run stands in
[signoff/pending](signoff/pending).

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP
SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Verilator, Icarus Verilog, Python 3
with pytest, and GNU make. `.ci/run` installs the Debian packages that it
uses.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants,goals`, the four-state reset check, the flow through placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make place` | synthesis, scan replacement, floorplan, power grid, placement, scan stitching and setup repair |
| `make early` | early sign-off of the constraints on the placed database |
| `make check-floorplan` | utilization, keep-out, pin sides, macros, routing layers and scan chains |
| `make xcheck` | four-state simulation of the control outputs after reset (Icarus) |

`build/` holds every result and may be a link to a cache folder. Each flow
stage runs again only when the content of its inputs changes.
