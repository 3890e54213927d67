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
   1_2_yosys.v            d20dbcc8  d20dbcc8         d20dbcc8  RUN32_1
   2_floorplan.odb        be5fcedf  be5fcedf         be5fcedf  RUN32_2
   3_place.odb            a7adf96a  a7adf96a         a7adf96a  RUN32_3
   4_1_cts_tree.odb       105c0bfa  105c0bfa         105c0bfa  RUN32_4
   4_cts.odb              8715e35e  8715e35e         8715e35e  RUN32_5
   5_2_route_dr.odb       b72928c5  b72928c5         b72928c5  RUN32_6
   5_2_route_3.odb        f6068d64  f6068d64         f6068d64  RUN32_7
   6_final.odb            11c12cf7  11c12cf7         RUN31_8   RUN32_8
   =====================  ========  ===============  ========  ========

Run 30's final database is run 30b's. The global route's database
differs from run to run in its MD5 while its DEF and route guides are
identical (run 30), and the GDS holds the time at which it was written, so
neither is listed. The GDS of every run has the same size (53,392,696
bytes).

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

RUN32_SECTION
