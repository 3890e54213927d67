.. ----------------------------------------------------------------------------
.. r31_release_12.rst: release 1.2 from clean checkouts
.. ----------------------------------------------------------------------------

====================================================
Runs 30b to 32: release 1.2 from clean checkouts
====================================================

Three runs on one machine, each with 8 threads:

- Run 30b: copy A of run 30 (stages through the ECO at 4539a3c) taken on
  through the fix and final stages, then shift-mode timing with
  ``scan_en`` timed, the clock script, and ``make views`` and ``make
  signoff SIGNOFF_FLAGS=--record`` at 887581a on the final database
  (``make -o final``, since the checkout's stamps were written by an
  older Makefile). Its views and record were released at 7163f16.
- Run 31: ``make final`` from a fresh clone of 4c22014 with an empty
  ``build/``, then ``make signoff SIGNOFF_FLAGS=--record`` at 7163f16 in
  the same checkout, where every flow stage found its inputs unchanged.
- Run 32: ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of
  7163f16 with an empty ``build/``, the release run.

Between 4c22014, 887581a and 7163f16 no file that a flow stage reads
changed: only ``flow/views.tcl``, the views part of the Makefile,
``constraints/mra_shift.sdc`` (read by the views, sign-off and the global
route's clock report, which is a stage of its own since 4c22014), the
checks, the documents and the committed views.

Stage databases
===============

Each stage's database was compared by MD5 with run 30's and with the run
of 57aacbd on a second machine, whose figures are known from its report.

.. table:: Stage results (first 8 hex digits of MD5)

   =====================  ========  ===============  ========  ========
   Result                 Run 30    Second machine   Run 31    Run 32
   =====================  ========  ===============  ========  ========
   1_2_yosys.v            d20dbcc8  d20dbcc8         d20dbcc8  d20dbcc8
   2_floorplan.odb        be5fcedf  be5fcedf         be5fcedf  be5fcedf
   3_place.odb            a7adf96a  a7adf96a         a7adf96a  a7adf96a
   4_1_cts_tree.odb       105c0bfa  105c0bfa         105c0bfa  105c0bfa
   4_cts.odb              8715e35e  8715e35e         8715e35e  8715e35e
   5_2_route_dr.odb       b72928c5  b72928c5         b72928c5  b72928c5
   5_2_route_3.odb        f6068d64  f6068d64         f6068d64  f6068d64
   6_final.odb            11c12cf7  11c12cf7         11c12cf7  11c12cf7
   =====================  ========  ===============  ========  ========

Run 30's final database is run 30b's. The global route's database
differs from run to run in its MD5 while its DEF and route guides are
identical (run 30), and the GDS holds the time at which it was written, so
neither is listed. The GDS of every run has the same size (53,392,696
bytes).

The run of 57aacbd on a second machine (1 hour 57 minutes with 8
threads) reported the same stage databases through the final one, the
same netlist (``mra.v`` SHA-256 5b25b652a9e7f89a) and a GDS of the same
size, and the same figures: setup +0.150 ns, hold +0.068 ns, IR drop
0.154%, power 63.07 mW, core_clk skew 0.487 ns, tree slew 0.268 ns, worst
offset error -0.093 ns, hold buffers 2.54%, 43,399 cells. Its Liberty
models and abstract differ from release 1.2's, since 57aacbd had neither
the early arcs nor the cut obstructions.

Shift mode and the capture cycles
=================================

Sign-off's shift mode held ``scan_en`` at 1 by case analysis, so neither
the enable's net nor a capture cycle was timed. With ``scan_en`` timed as
an input (4c22014, and 1d41835, which adds it to the timed inputs; the
constrained check of run 30b's first try found 5,837 scan-enable
endpoints untimed), run 30b timed 30,931 endpoints against 25,094 and
passed in both modes at every corner. The flow already timed both modes
with ``scan_en`` free, so nothing needed repair.

.. table:: Shift mode in run 30b (ns, worst slack)

   ====================================  =======  =======
   Paths                                 Slow     Fast
   ====================================  =======  =======
   setup from ``scan_en``                +25.37   +29.31
   hold from ``scan_en``                 +1.359   +0.442
   capture hold, register to register    +0.351   +0.110
   capture hold, core_clk from smp_clk   +0.797   +0.260
   shift hold (scan inputs of flops)     +0.331   +0.111
   ====================================  =======  =======

The worst capture hold is at ``u_result.g_entry[3].record_q[0]`` from
``u_timestamp.time_q[0]`` at the fast corner, and the worst crossing
path at ``u_fifo.rd_beat[31]`` from a FIFO word.

Run 30b
=======

``make -o final views`` and ``make -o views signoff
SIGNOFF_FLAGS=--record`` at 887581a: **SIGNOFF FAIL mra: 30 passed;
failed: record; open: rebuilt; not applicable: frozen, levels**.
``rebuilt`` was open because the committed views were still run 26b's,
and ``record`` failed only because its pending row had nothing left to
fail under (15 figures written to ``runs/signoff.csv``). Every other check
passed: setup +0.150 ns at the slow corner (u_regs.cir_bank_q[1] to
u_regs.response_rdata[5]), hold +0.068 ns (fast, func, into
u_ks1.u_mem/A_DIN[55]), electrical, clocks, crossings, routing, DRC,
LVS, antennas, parasitics, IR drop 0.154%, goals, and faults (6 of 6,
record_drops_bit13 among them). Every own check passed, the Liberty
models in both modes at every corner among them. Its views, offset table
and record were committed at 7163f16 by ``make release-views`` and a
copy.

Run 31
======

The fresh clone of 4c22014 ran ``make final`` from 16:28 to 18:50, beside
run 30b's sign-off and, from 18:28, run 32. Every stage database equals
run 30's (table above). Its ECO ran as run 30's did: attempt 1 stopped on
four trunks in routing faults (before the ECO setup +0.029 ns and hold
-0.037 ns on the ECO's extraction, +0.176 ns of setup on the global
route, so the detailed route lost 0.147 ns), attempt 2 released them
(``clknet_1_0__leaf_scan_clk``, ``net11782``, ``net11783``,
``scan_balance_host_clk_1_net``), and its third round was kept (setup
+0.322 ns, hold +0.068 ns on the ECO's extraction).

In the same checkout at 7163f16 ``make signoff SIGNOFF_FLAGS=--record``
found every flow stage unchanged but the global route's clock report,
which reads the shift SDC, built the views and ran sign-off and the own
checks: **SIGNOFF PASS mra: 31 passed; not applicable: frozen, levels,
record**. ``rebuilt`` passed 9 of 9 items, so the views that the fresh
clone built equal those released at 7163f16 from run 30b, and the record
it wrote is the same file as the released ``runs/signoff.csv``. Its
figures are run 30b's to the last digit (setup +0.150 ns, hold +0.068 ns,
43,399 cells, IR drop 0.154%), and every own check passed.

Run 32: release 1.2
===================

The fresh clone of 7163f16 ran every stage and sign-off at that one
commit, from 18:28 to 21:13 (2 hours 45 minutes, beside run 31 until
19:41). Every stage database equals run 30's and run 31's (table above),
and its ECO ran as theirs did (setup +0.029 ns before it, the same four
trunks released, round 3 kept).

- Sign-off: **SIGNOFF PASS mra: 32 passed; not applicable: frozen,
  levels**. ``lock`` passed 2 of 2, ``rebuilt`` 9 of 9 (every text view
  equal to the committed one, the shift models among them), ``record``
  17 of 17 against run 30b's record, ``faults`` 6 of 6.
- Setup +0.150 ns at the slow corner, hold +0.068 ns (fast, func), shift
  mode setup +24.95 ns and hold +0.110 ns, 30,931 endpoints timed, IR
  drop 0.154%, power 63.07 mW, 0 routing violations, 0 DRC markers.
- Mutants 86.7% (26 of 30) and 80% (16 of 20), the eight survivors of
  the plan, section 11.1. Coverage 99.70% of lines and branches, the top
  bench alone, since an extra bench does not count at a release.
- Own checks: every one passes. core_clk skew 0.487 ns and insertion
  2.384 ns, scan_clk insertion 2.555 ns in shift mode, worst tree pin
  0.268 ns (slow corner), every SRAM offset within 0.15 ns of its target
  (worst error -0.093 ns at u_cir1), hold buffers 2.54% (1,221 cells),
  43,399 standard cells, scan shift through the 8 chains, four-state
  reset, TopMetal2 spacing, floorplan, the abstract (no obstruction in
  the keep-out) and the Liberty models in both modes at every corner
  (51 and 44 groups, no waiver).

Its netlist has run 31's SHA-256, and its GDS and SPEF files the same
sizes (their headers hold the time of writing). Release 1.2 is 7163f16.

Pictures of the final layout, core_clk's tree nets and the global
route's congestion map are in ``pictures/r31_final.png``,
``r31_clock.png`` and ``r31_congestion.png``, drawn from run 31's final
database, which is run 32's.

Not run
=======

The strict antenna probe of r28 was not repeated on this layout. The
derate figures of the integration notes, section 2.3, come from a copy of
the Liberty check outside ``make``.
