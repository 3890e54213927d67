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
at full size (48 taps, seven SRAMs). Run 14 is `make signoff` from a
fresh clone of commit e81d3a1 with an empty `build/`: every stage from
synthesis through the repair on the global route, the detailed route and
the ECO to the views, then `signoff run signoff/mra.toml` in both modes at
every corner and the own checks ([runs/r14](runs/r14_closure_run.rst)).
Commits after e81d3a1 change documents, records, released views and
picture scripts only; the flow that builds the layout is e81d3a1's.

In run 14 setup is met at the slow corner, no pin is over an electrical
limit, and the clock trees, now routed on Metal4 and Metal5 with their
trunks at double width and spacing, meet insertion and skew on every
clock. Run 14 fails where the ECO's router, which reads back every wire
that it keeps, lost the pin connections and minimum-area patches of the
200 clock trunk nets under the double-width rule: sign-off's routing,
LVS and parasitics checks find 200 opens, and its DRC 420 minimum-area
faults on Metal3 to Metal5 and one Metal2 spacing fault, all on those
nets. The route stage's database of the same run passes the routing
check. Also open are two register clock pins at 181.5 ps at the typical
corner (limit 150) on a leaf that crosses u_cir3, a hold miss of 2 ps on
host_wdata[21] in shift mode at the fast corner, and a crossing from a
host_clk register to scan_out[3], since scan chain 3 now ends on one,
and the slow Liberty model's setup at host_rst_n, 45.1 ps pessimistic
against a limit of 40 ps.
Each stands in [signoff/pending](signoff/pending) with its cause. Two
further checks failed in run 14 for reasons outside the layout: `rebuilt`,
because `views/` still held run 10's views (run 14's are committed now),
and `lock`, which compared the project with a stale copy of the locked
files beside the clone (`signoff run --only lock` against the current
ones passes). Every planted fault was caught, sram_offset_lost included.

Run 12 made the ECO route only its changed nets, in place of the whole
design ([runs/r12](runs/r12_eco_incremental.rst)). Run 13 judged clock
tree trials on the global route; its last trial, which gives the clock
loads across an SRAM a driver on their side, passed every clock check
there but came after run 14 had started
([runs/r13](runs/r13_clock_trials.rst)).

RTL freeze is declared at commit 36a6a73, the last change of the RTL:
48 taps and seven SRAMs, 42,434 synthesized cells. The statement of work
planned about 32,000 placed cells; the routed block holds about 44,000,
because every flop of the kit has a reset pin (ties for flops without
reset) and its fanout limit of 8 buffers the wide control nets (plan,
section 10.1).
Later RTL changes need a reason from a report, a review or a failing test.

Figures below come from run 14 (commit e81d3a1, [runs/](runs/README.rst))
unless the source says otherwise. Clock figures are read without derate
from sign-off's extracted parasitics; the 200 open clock trunk nets have
partial parasitics there, so the insertion delays and skews of run 14 are
lower than the routed tree's would be.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at 133.12 MHz, slow corner, 5% OCV | WNS >= 0 | +0.129 ns | sign-off, run 14 |
| Hold at slow, typical and fast corners | >= 0 | -0.002 ns in shift at the fast corner (1 endpoint); +0.061 ns worst in func | sign-off, run 14 |
| Swap time (`bench_swap_cycles`) | <= 22 cycles | 18 | sign-off bench, run 14 |
| Stall cycles (`bench_stall_cycles`) | 0 | 0 | sign-off bench, run 14 |
| Die area | <= 2,630,000 um2 | 2,629,360 um2 | sign-off goals, run 14 |
| Placed cells | about 32,000 planned, about 44,000 at 48 taps (ceiling 64,000) | 43,063 standard cells + 7 SRAMs, 780,629 um2 | hold-area script, run 14 |
| Keep-out, pin sides, macros, routing layers, chains | plan | pass | floorplan check, run 14 |
| Insertion delay, each clock | <= 2.7 ns | core_clk 2.010, smp_clk 1.789, host_clk 0.843; scan_clk 2.098 in shift (slow) | clock script, run 14 |
| Skew | <= 0.6 ns | core_clk 0.352, smp_clk 0.131, host_clk 0.032; scan_clk 0.352 in shift (slow) | clock script, run 14 |
| Scheduled SRAM offset | 0.60 / 0.42 / 0.30 ns +- 0.15 (slow / typ / fast) | all 11 pins within, error -0.103 to 0.000 ns ([views/mra_offsets.rst](views/mra_offsets.rst)) | offset table, run 14 |
| Clock-tree slew | <= 0.30 ns (SDC) | 0.256 ns worst (slow) | clock script, run 14 |
| Clock pin slew (sign-off) | <= 150 ps, typical | 181.5 ps worst, 2 pins over | sign-off, run 14 |
| Clock trees on the global route | limits above | insertion and skew met; 27 tree pins over 0.30 ns, u_cir3 offset short | clock script, run 14 |
| Setup before the ECO against the global route | within 0.3 ns | -1.930 against -0.225 ns | flow, run 14 |
| Hold buffers | < 8% of cell area | 2.34% (1,117 cells, 18,240 um2) | own script, run 14 |
| Static IR drop | <= 3% per rail | 0.160% worst (VDD) | sign-off, run 14 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | no line wider than 5 um; pass | own script, run 14 |
| Scan shift through every chain | all bits | 8 chains, 87 to 849 flops, no error | own script, run 14 |
| Control outputs after reset | never unknown | pass | own script, run 14 |
| Routing, LVS | clean | 200 open clock trunk nets | sign-off, run 14 |
| DRC (kit deck), antennas | clean | 421 faults on the open clock trunk nets; antennas clean | sign-off, run 14 |
| Faults planted in the design | each caught | all caught, sram_offset_lost included | sign-off, run 14 |
| Abstract against pin plan, GDS and keep-out | pass | pass | own script, run 14 |
| Liberty models against the flat block | -20 / +40 ps | typical and fast pass; slow: host_rst_n setup +45.1 ps | own script, run 14 |
| Mutants | 85% of 30, 70% of 20 | 86.7% (26 of 30), 80% (16 of 20) | sign-off, run 14 |
| Coverage, lines and branches | 90% | 99.70%, 99.70% | sign-off, run 14 |

Each miss and each check not yet passed stands in
[signoff/pending](signoff/pending).

## Release

Release 1.0 is not made: `signoff run signoff/mra.toml --release` admits
no open item, and run 14 has the open items above, so it was not run.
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

The committed views are run 14's. The tests that show each project check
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
| `make place` | synthesis, scan replacement, floorplan, power grid, placement, scan stitching and setup repair |
| `make cts` | clock trees (clock nets on Metal4 and Metal5, double width and spacing on the trunks), scan_clk port buffer and balance, clock gate buffers and delay trimming, SRAM clock offset, setup and hold repair |
| `make grt` | global routing, slew, capacitance and setup repair on its parasitics, and the clock check on them (`reports/.../clock_tree_grt`) |
| `make route` | detailed routing with antenna repair |
| `make eco` | extraction, repair and a route of the changed nets only on the routed database (flow/eco.tcl), no clock change, then a second round on the new extraction if anything still fails, then fill cells |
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
