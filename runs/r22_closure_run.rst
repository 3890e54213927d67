.. ----------------------------------------------------------------------------
.. r22_closure_run.rst: make signoff from a fresh clone of bce5228
.. ----------------------------------------------------------------------------

==================================================
Run 22: make signoff from a fresh clone of bce5228
==================================================

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of bce5228
with an empty ``build/``, 8 threads: every stage from synthesis to the
views, ``signoff run signoff/mra.toml`` in both modes at every corner,
and the own checks. Against run 21 the flow changed in two places, each
at a cause that run 21 found:

- ``flow/clock_channels.tcl``: an input net that the moves of the
  channel step stretch, with loads beyond 450 um (1.5 times the tree's
  buffer distance of 300 um) of its driver, hands those loads to a
  repeater beside the nearest of them. Run 21's clknet_4_8_0 of core_clk,
  whose far pins were at 0.372 and 0.359 ns at sign-off, is one such
  net. Six repeaters were added.
- ``flow/grt_repair.tcl`` and ``flow/grt_parasitics.tcl``: both design
  repairs on the global route hold data nets to 40% of the kit's
  transition limit (1.0 ns) and 70% of its capacitance limit (0.21 pF),
  for the size-1 gates that drove long nets at 2.1 ns of slew through
  every repair in run 21.

Run 22b is ``make signoff`` at 1c9aa84, where run 22's views were
released, in a copy of run 22's build: every flow stage found its inputs
unchanged and did not run again.

.. table:: Stage times (8 threads)

   ==================  ========
   Stage               Minutes
   ==================  ========
   synthesis to place  7
   clock tree          18
   global route        36
   detailed route      62
   ECO (two rounds)    34
   final and views     6
   sign-off            38
   own checks          8
   ==================  ========

The global route's first design repair, with the margins, found 361 slew
and 9 capacitance violations, inserted 373 buffers on 251 nets, resized
137 cells and took 25 minutes (it routes again after each change); the
second, after the setup repair, found 19. The detailed route took 20
minutes longer than run 21's.

.. table:: Timing through the flow (ns)

   ===================================  =======  =======  =================
   Step                                 Setup    Hold     Parasitics
   ===================================  =======  =======  =================
   after the tree stage                 -0.020   -0.026   placement
   after the global route's repairs     +0.209   -0.085   global route
   after detailed routing (ECO before)  -0.546   -0.071   extracted
   ECO, round 1 routed                  +0.049   +0.077   extracted
   ECO, round 2 routed (kept)           +0.115   +0.070   extracted
   sign-off                             +0.115   +0.070   sign-off
   ===================================  =======  =======  =================

The tree and global-route figures are read from ``4_cts.odb`` (placement
estimates) and ``5_1_grt.odb`` with its SPEF for each corner, with
``constraints/mra_func.sdc``, as in run 21; the others are the ECO's own.
The detailed route loses 0.755 ns against the global route (run 21:
1.58 ns; target 0.3 ns), and the flow's count of electrical violations
before the ECO fell from 80 to 5. The worst path before the ECO,
u_swap.flush_group[0] to u_corr.flush_data[94] (-0.546 ns), again ends
on one long net behind a size-1 gate: an o21ai_1 driving 0.093 pF at
1.40 ns of slew once routed (1.18 ns for the gate), over the repair's
1.0 ns bar, which the global route's parasitics had kept it under. The
next worst endpoints are at -0.08 and -0.07 ns. The ECO's first round
gave 85 long nets a buffer at their driver and changed 1,634 nets, none
of them a clock net; the route check found three trunk nets open
(delaynet_1_core_clk and two of u_fifo's gated-clock trunks), routed
again once at the default width. The second round changed 24 nets; no
third was needed.

Global route: no overflow on any layer (Metal2 50.5%, Metal3 34.6%,
Metal4 21.4%, Metal5 7.1% of resources used). The clock check on the
global route passes at every corner and mode: core_clk skew 0.464 ns,
scan_clk insertion 2.557 ns, offsets within 0.071 ns of their targets,
worst tree pin slew 0.275 ns at the slow corner (a result-entry gate's
clone, as in run 21).

Sign-off
========

``signoff run signoff/mra.toml --record``: **SIGNOFF FAIL, 29 passed;
failed: rebuilt; open: faults.** ``rebuilt`` failed because ``views/``
held run 21's views; ``faults`` is open on its pending row. Every check
of the layout passes: setup, hold, electrical, clocks, crossings,
routing (0 router violations), DRC, LVS, antennas, parasitics, IR drop,
goals. Run 22b, at 1c9aa84 with run 22's views released, ended in
**SIGNOFF OPEN, 31 passed, none failed; open: faults**, with ``rebuilt``
and ``record`` passing; its own checks fail as run 22's do, on the clock
script alone.

.. code-block:: text

   setup  func slow  +0.1155  u_regs.cir_bank_q[0] -> u_regs.response_rdata[4]
   hold   func slow  +0.1504  smp_time[37] -> u_ingress.time_q[37]
   hold   func typ   +0.1084  u_keystream.mem_wdata[61] -> u_ks0.u_mem/A_DIN[61]
   hold   func fast  +0.0699  u_keystream.mem_wdata[61] -> u_ks0.u_mem/A_DIN[61]
   hold   shift fast +0.0988  u_corr.flush_data[61] -> u_corr.cir_wdata[61]
   IR     VDD 0.154%, VSS 0.150% (limit 3%)
   cells  43,168 standard cells, 780,548 um2; 1,120 hold buffers (2.34%)

The worst setup path is the read-data multiplexer of run 21's worst path
before the ECO (u_regs.cir_bank_q[0] to the response register), now
met by the ECO with 0.115 ns to spare. Fast-corner hold is thinnest at
the keystream SRAM's data inputs, which DR-10's schedule covers.

Own checks
==========

Every own check passes but the clock script: scan shift, four-state
reset, offset table, hold-buffer area, TopMetal2 spacing, floorplan,
abstract and Liberty models (51 groups a corner, none outside -20/+40
ps). The clock script fails on two tree pins alone.

.. table:: Clock script on sign-off's parasitics (ns)

   ===============================  ===========  ===========  ===========
   Figure                           Slow         Typical      Fast
   ===============================  ===========  ===========  ===========
   core_clk insertion               1.850-2.427  1.192-1.608  0.823-1.136
   core_clk skew (0.6)              0.577        0.417        0.313
   scan_clk insertion, shift (2.7)  2.061-2.638  1.332-1.749  0.923-1.236
   smp_clk insertion                1.719-1.800  1.083-1.156  0.733-0.790
   host_clk insertion               0.977-0.999  0.630-0.653  0.431-0.455
   worst offset error (0.15)        +0.065       -0.084       -0.085
   worst tree pin slew (0.30)       0.322        0.269        0.240
   ===============================  ===========  ===========  ===========

Run 21's two pins are within the cap: behind their repeater, the far
loads of clknet_4_8_0 are no longer among the tree pins over 0.22 ns at
any stage. The two pins over the cap are new ones,
clkbuf_2_3_0_u_corr.bank_clk_far/A (0.322 ns) and
clkbuf_2_2_0_u_corr.bank_clk_far/A (0.316 ns), loads of
clknet_0_u_corr.bank_clk, the root of u_corr's bank clock. That net
drove those copies, made by the channel step, 335 and 428 um above its
driver and a third 427 um below it, with four near loads: 2,118 um of
wire after the detailed route, all on Metal4 and Metal5 at 0.4 um. Under
450 um, none got a repeater. Their slews were under 0.22 ns on the
global route, 0.302 and 0.308 ns after the detailed route, and 0.316 and
0.322 ns at sign-off; in run 21 the same net, on the same placement,
came out of the detailed route with 0.228 and 0.224 ns: the detailed
route's topology of a 2 mm net moves its far pins by 0.08 ns from run to
run.

core_clk's skew rose from 0.464 ns on the global route to 0.577 ns at
sign-off (run 21: 0.429 to 0.518 ns), within 0.023 ns of the limit. The
clock script on the detailed route's database with the ECO's first
extraction (a probe after the run, not in the flow) gives 0.530 ns of
skew and the same two pins over the cap at 0.308 and 0.302 ns: the
detailed route adds 0.066 ns of skew, and the ECO 0.047 ns more. The
ECO again wrote every clock wire at the default width:

.. table:: Clock wire on each layer and width, all clock nets (mm)

   =======  ==========================  ============
   Layer    After detailed route        Final
   =======  ==========================  ============
   Metal2   58.6 at 0.2, 0.3 at 0.4     59.0 at 0.2
   Metal3   64.5 at 0.2, 2.2 at 0.4     66.8 at 0.2
   Metal4   37.4 at 0.2, 62.8 at 0.4    100.2 at 0.2
   Metal5   1.3 at 0.2, 52.8 at 0.4     53.8 at 0.2
   =======  ==========================  ============

The rise of skew and slew from the global route to sign-off is the
detailed route's and the ECO's (the trunks' resistance doubles), and
neither is seen by the clock check on the global route, which therefore
passes trees that fail at sign-off by up to 0.11 ns of skew and 0.1 ns
of slew.

Pictures
========

The pictures were made by ``MRA_PICTURE_WIDTH=1602 make pictures``:
at the default width of 1,600 pixels the die's aspect gives 1,599 (runs
18 to 21).

- ``pictures/r22_final.png``: the routed layout, 1,602 pixels wide.
- ``pictures/r22_clock.png``: core_clk's tree nets over the floorplan.
- ``pictures/r22_congestion.png``: the global route's congestion map.
