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
at full size (48 taps, seven SRAMs). Run 10 is `make signoff` from a fresh
clone of commit 0dd4150 with an empty `build/`: every stage from synthesis
through the ECO on the routed database to the views, then `signoff run
signoff/mra.toml` in both modes at every corner and the own checks, in 3
hours 15 minutes to the sign-off verdict. In run 10, setup is met
(+0.117 ns at the slow corner) and hold is met everywhere (+0.035 ns), no
pin is over an electrical limit, and 26 checks pass, among them lock,
LVS, DRC, routing, crossings, structure, antennas, grid, equivalence,
gate-level simulation, IR drop, the bench, coverage and mutants; the
slack and electrical checks fail only because their pending rows of that
commit name nothing that fails. Open are the clock trees: four register
clock pins over 150 ps at the typical corner (worst 168.1 ps), core_clk
skew 0.682 ns (limit 0.6), scan_clk insertion 2.934 ns in shift mode
(limit 2.7) and four tree pins up to 0.416 ns (cap 0.30); the tree pins
and three of the slow clock pins lie on one u_corr.bank_clk branch that
the ECO's clones and its new route made slow;
and the SRAM offset fault, which cannot be judged while the clock check
fails without it. The own checks of run 10 ran in a second `make signoff`
in the same clone, with every stage up to date, after the first was
stopped by hand during them ([runs/r10](runs/r10_fresh_signoff.rst)).
Run 11 tried two further ECO clock fixes on run 10's routed build and
was worse (setup -0.635 ns, hold misses, one clock pin at 221.5 ps); both
were reverted, and the flow files of the current commit are those of
0dd4150 ([runs/r11](runs/r11_eco_clock_rounds.rst)).

RTL freeze is declared at commit 36a6a73, the last change of the RTL:
48 taps, 42,391 placed standard cells and seven SRAMs in run 6, core area
1571.52 x 1572.48 um (2.471 mm2).
Later RTL changes need a reason from a report, a review or a failing test.

Figures below come from commit 0dd4150 (run 10 in [runs/](runs/README.rst))
unless the source says otherwise. Clock figures are read without derate
from sign-off's extracted parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at 133.12 MHz, slow corner, 5% OCV | WNS >= 0 | +0.117 ns | sign-off, run 10 |
| Hold at slow and fast corners | >= 0 | +0.035 ns worst (func and shift) | sign-off, run 10 |
| Swap time (`bench_swap_cycles`) | <= 22 cycles | 18 | sign-off bench, run 10 |
| Stall cycles (`bench_stall_cycles`) | 0 | 0 | sign-off bench, run 10 |
| Placed cells | about 32,000 (ceiling 64,000) | 43,812 standard cells + 7 SRAMs | hold-area script, run 10 |
| Utilization at global placement | 53% | 53.1% | floorplan check |
| Keep-out, pin sides, macros, routing layers, chains | plan | pass | floorplan check, run 10 |
| Insertion delay, each clock | <= 2.7 ns | core_clk 2.621, smp_clk 1.895, host_clk 1.014; scan_clk 2.934 in shift (slow, extracted) | clock script, run 10 |
| Skew | <= 0.6 ns | core_clk 0.682, smp_clk 0.116, host_clk 0.028; scan_clk 0.682 in shift (slow) | clock script, run 10 |
| Scheduled SRAM offset | 0.60 / 0.42 / 0.30 ns +- 0.15 (slow / typ / fast) | all 11 pins within, error -0.113 to +0.075 ns | clock script, run 10 |
| Clock-tree slew | <= 0.30 ns (SDC) | 0.416 ns at 4 pins (slow) | clock script, run 10 |
| Clock pin slew (sign-off) | <= 150 ps, typical | 168.1 ps worst, 4 pins over | sign-off, run 10 |
| Hold buffers | < 8% of cell area | 2.31% (1,114 cells, 18,191 um2) | own script, run 10 |
| Static IR drop | <= 3% per rail | 0.185% worst | sign-off, run 10 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | no line wider than 5 um; pass | own script, run 10 |
| Scan shift through every chain | all bits | 8 chains, 87 to 849 flops, no error | own script, run 10 |
| Control outputs after reset | never unknown | 800 of 800 samples known | own script, run 10 |
| DRC (kit deck), antennas | clean | clean, clean | sign-off, run 10 |
| LVS | clean | clean | sign-off, run 10 |
| Mutants | 85% of 30, 70% of 20 | 86.7% (26 of 30), 80% (16 of 20) | sign-off, run 10 |
| Coverage, lines and branches | 90% | 99.70%, 99.70% | sign-off, run 10 |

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
| `make cts` | clock trees, scan_clk balance, clock gate buffers and delay trimming, SRAM clock offset, setup and hold repair |
| `make route` | global routing, detailed routing with antenna repair |
| `make eco` | extraction, clock fixes, repair and a new route of the whole design on the routed database (flow/eco.tcl), then a second round of clock fixes and repair on the new route's extraction with only the changed nets routed again, then fill cells |
| `make final` | extraction, final database, netlist, SPEF and GDS |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty per corner, netlist, SPEF (and one per corner), SDC per mode |
| `make signoff` | everything above from the checkout, then `signoff run signoff/mra.toml` and the project's own checks (`scripts/own_checks.sh` on sign-off's parasitics); fails unless both pass |
| `make own-checks` | scan shift simulation, four-state reset check, clock trees at each corner and mode (on `build/views/parasitics`), hold-buffer area, TopMetal2 spacing, floorplan check |
| `make early` | early sign-off of the constraints on the placed database |
| `make check-floorplan` | utilization, keep-out, pin sides, macros, routing layers and scan chains |
| `make xcheck` | four-state simulation of the control outputs after reset (Icarus) |

`build/` holds every result and may be a link to a cache folder. Each flow
stage runs again only when the content of its inputs changes.
