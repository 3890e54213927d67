.. ----------------------------------------------------------------------------
.. r26_closure_run.rst: make signoff from a fresh clone, trunks held through the ECO
.. ----------------------------------------------------------------------------

=====================================================================
Run 26: make signoff from a fresh clone, trunks held through the ECO
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone with an empty
``build/``, 8 threads: every stage from synthesis to the views,
``signoff run signoff/mra.toml`` in both modes at every corner, and the
own checks. The stages through the detailed route ran at fd4dcd6; make
was then stopped as the ECO began and started again at a3ba520 in the
same checkout, where every stage before the ECO found its inputs
unchanged (the commits between change only ``flow/eco.tcl`` and the
``Makefile``'s ECO loop). Its sign-off found three routing faults and
failed LVS, and was stopped there (below). Run 26b is ``make signoff
SIGNOFF_FLAGS=--record`` at c35dfea in the same checkout: every stage
through the ECO found its inputs unchanged, and the new fix stage
(``flow/eco_fix.tcl``), the final stage, the views, sign-off and the own
checks ran. The figures of the README are run 26b's. Against run 22 the
flow changed in five places, each at a cause that an earlier run found:

- ``flow/clock_channels.tcl`` (run 23): a stretched clock input net
  with two or more loads beyond the tree's buffer distance (300 um) on
  one side of the CIR column hands them to a repeater on that side, for
  u_corr's bank clock root, whose far pins were over the slew cap in
  run 22.
- ``flow/gate_latency.tcl`` (run 25): a clock gate whose registers are
  0.03 ns late on placement estimates (was 0.06 ns) leaves its delay
  cell, for u_corr's bank gate, which kept its cell at 0.060 ns in run
  23 and left core_clk's skew at 0.666 ns.
- ``flow/grt_repair.tcl`` and ``flow/grt_parasitics.tcl``: the repairs
  on the global route see each corner's wire capacitance (1.12 times the
  platform's values at the slow corner and 0.88 at the fast, the factors
  of sign-off's extraction). On run 22's global route the same netlist
  timed with the estimate so scaled read -0.219 ns against the flow's
  +0.209 ns, so more than half of run 22's loss to detailed routing was
  this factor.
- ``flow/eco.tcl`` and ``flow/eco_protect.tcl`` (runs 24 and 27): the
  kept clock trunks are held out of the ECO's router as special shapes,
  so that their double-width wires come through; a held trunk that a
  routing fault names, with every held trunk within 2 um of the fault,
  is released from its rule at the start of a new attempt of the stage.
- ``flow/eco_fix.tcl`` and ``flow/def_patches.py`` (run 26b): after the
  ECO, every net within its layer's minimum spacing of a kept trunk's
  minimum-area patch is routed again with the trunks and their patches
  held (below).

.. table:: Stage times (8 threads)

   ====================  ========
   Stage                 Minutes
   ====================  ========
   synthesis to place    8
   clock tree            18
   global route          37
   detailed route        59
   ECO, attempt 1        15
   ECO, attempt 2        56
   fix (run 26b)         7
   final and views       7
   sign-off              57
   own checks            8
   ====================  ========

Timing through the flow
=======================

.. table:: Timing through the flow (ns)

   ===================================  =======  =======  ====================
   Step                                 Setup    Hold     Parasitics
   ===================================  =======  =======  ====================
   after the tree stage                 -0.020   -0.008   placement
   after the global route's repairs     +0.190   -0.015   global route, scaled
   after detailed routing (ECO before)  +0.119   -0.036   extracted
   ECO, round 1 routed                  +0.152   +0.074   extracted
   ECO, round 2 routed                  +0.150   +0.074   extracted
   ECO, round 3 routed (kept)           +0.272   +0.074   extracted
   sign-off (run 26b)                   +0.272   +0.074   sign-off
   ===================================  =======  =======  ====================

The tree and global-route figures are read from ``4_cts.odb`` (placement
estimates) and ``5_1_grt.odb`` with the global route's estimate scaled
to each corner (``clock_tree_grt/parasitics``), with
``constraints/mra_func.sdc``; the others are the ECO's own. The flow's
own figure after its second repair on the global route was +0.176 ns.
The detailed route loses 0.071 ns against the global route (run 22:
0.755 ns, run 21: 1.58 ns; target within 0.3 ns and not below -0.3
ns): the target is met. With the scaled capacitance the first design
repair on the global route found 398 slew and 15 capacitance violations
and inserted 395 buffers on 261 nets (run 22: 361, 9 and 373), and the
stage took 37 minutes (run 22: 36).

The ECO's first attempt stopped after its first route's 20 iterations
with two faults against held trunks; it released four trunks
(clknet_1_0__leaf_scan_clk, net11782, net11783 and
scan_balance_host_clk_1_net, the last three at host_clk's root mux) and
the second attempt ran to its end. Its first round gave 55 long nets a
buffer at their driver and changed 1,729 nets, none of them a clock net,
with 368 trunk nets (11,593 shapes) held; its route ended with 0 faults
and the route check found every net joined to its pins. Each of its
three rounds ended with one electrical violation on the ECO's own count
(a slew, a fanout and a capacitance limit on one net, mended by the
next round's design repair and found again on another); rounds 2 and 3
changed 14 and 8 nets and were kept. Sign-off's electrical check
passed on the final layout.

.. table:: Clock wire on each layer and width, all clock nets (mm)

   =======  ==========================  ==========================
   Layer    After detailed route        After the ECO
   =======  ==========================  ==========================
   Metal2   59.7 at 0.2, 0.4 at 0.4     59.6 at 0.2, 0.4 at 0.4
   Metal3   65.2 at 0.2, 2.2 at 0.4     65.2 at 0.2, 2.2 at 0.4
   Metal4   36.4 at 0.2, 62.7 at 0.4    37.8 at 0.2, 61.4 at 0.4
   Metal5   1.0 at 0.2, 53.5 at 0.4     2.2 at 0.2, 52.0 at 0.4
   =======  ==========================  ==========================

The trunks keep their width through the ECO: 116.0 of the 118.7 mm of
double-width clock wire remain, the rest being the four released
trunks, routed again at 0.2 um (runs 18 to 22: none remained).

Run 26's sign-off and the fix stage
===================================

Run 26's ``signoff run`` passed every check that it reached (lock,
design, structure, bench, antenna, placement, crossings, grid, equiv,
coverage, parasitics, electrical, slack, corners, exceptions,
constrained, clocks, power, sdc, macros, gatesim, ir, rtl, mutants) but
``rebuilt`` (``views/`` held run 22's views), ``routing`` and ``lvs``,
and was stopped during DRC. The routing check found three faults, each
between a net that the ECO routed and a kept trunk:

.. code-block:: text

   Metal Spacing/Metal2: clknet_2_3_0_u_fifo.g_entry[0].u_entry_gate.gated_clk and u_fifo.g_entry[6].word_q[51] at 174.720 504.207 um
   Metal Spacing/Metal2: net13432 and smp_root_clk_regs at 180.000 550.385 um
   Short/Metal3: _31427_ and clknet_3_3__leaf_u_corr.g_group[1].u_group_gate.gated_clk at 825.605 598.920 um

Each lies at a trunk's via stack down to a sink pin, beside the router's
minimum-area patch on the via's landing, a RECT entry of the trunk's
wire (``NEW Metal3 ( 826080 598920 ) RECT ( -570 -100 0 100 )`` in the
DEF for the short). OpenDB's path iterator, which
``flow/eco_protect.tcl`` uses to copy a trunk's wire into held shapes,
does not return such entries, so the router did not see the patches and
reported no fault. Run 26b's fix stage reads the patches from a DEF of
the design (3,743 patches on 368 trunk nets), finds every other net with
a shape within the layer's minimum spacing of one (the same three nets,
and no other), removes their wires and routes them again with the
trunks and their patches held: 0 routing faults, and no net within
minimum spacing of a patch on both axes afterwards. The ECO itself
still copies the trunks without their patches; the fix stage follows
it in every run.


Global route: no overflow on any layer (Metal2 50.4%, Metal3 34.6%,
Metal4 21.5%, Metal5 7.0% of resources used). The clock check on the
global route passes at every corner and mode: core_clk skew 0.447 ns,
scan_clk insertion 2.538 ns, offsets within 0.034 ns of their targets
at the slow corner.

Sign-off (run 26b)
==================

``signoff run signoff/mra.toml --record``: **SIGNOFF FAIL, 30 passed;
failed: faults; not applicable: frozen, levels, record.** ``faults``
caught all five planted faults, ``sram_offset_lost`` included (the clock
script exited with 1 and printed ``FAIL offset``), and failed on its
pending row alone: nothing failed under ``mra:faults`` any more, and a
row under which nothing fails must be removed (c0427f1). Every check of
the layout passes, ``rebuilt`` included (run 26's views equal the ones
built from the fixed layout): setup, hold, electrical, clocks,
crossings, routing (0 violations, 0 opens, 0 shorts), DRC (862 rules of
the kit's deck, 0 markers), LVS (131,561 instances, 43,934 nets), antennas,
parasitics, IR drop, goals. ``record`` wrote runs/signoff.csv.

.. code-block:: text

   setup  func slow  +0.2719  u_regs.cir_bank_q[1] -> u_regs.response_rdata[5]
   setup  func slow  +0.5417  u_result.rd_ptr_q[1] -> res_data[4] (output)
   hold   func slow  +0.1363  smp_data[57] -> u_ingress.data_q[57]
   hold   func typ   +0.1097  u_keystream.mem_wdata[48] -> u_ks1.u_mem/A_DIN[48]
   hold   func fast  +0.0737  u_keystream.mem_wdata[48] -> u_ks1.u_mem/A_DIN[48]
   hold   shift fast +0.1100  u_timestamp.time_q[0] -> u_result.g_entry[3].record_q[0]
   slew   worst data pin u_cir3.u_mem/A_DIN[14] 0.416 ns (limit 0.595, slow)
   clock  pin slew 80.5 ps worst (typical, limit 150)
   IR     VDD 0.153%, VSS 0.149% (limit 3%)
   cells  43,374 standard cells, 784,790 um2; 1,208 hold buffers (2.51%)

The worst setup path is the CIR bank read multiplexer into the response
register, as in run 22 (+0.115 ns there). Fast-corner hold is thinnest
at the keystream SRAM's data inputs, which DR-10's schedule covers.

Own checks (run 26b)
====================

Every own check passes: scan shift (8 chains, no error), four-state
reset, the clock script, the offset table, hold-buffer area, TopMetal2
spacing, floorplan, abstract and Liberty models (51 groups a corner,
none outside -20/+40 ps; the earliest clock-to-output of res_data
waived, as in earlier runs).

.. table:: Clock script on sign-off's parasitics (ns)

   ===============================  ===========  ===========  ===========
   Figure                           Slow         Typical      Fast
   ===============================  ===========  ===========  ===========
   core_clk insertion               1.895-2.380  1.230-1.560  0.854-1.094
   core_clk skew (0.6)              0.485        0.331        0.240
   scan_clk insertion, shift (2.7)  2.083-2.569  1.348-1.679  0.937-1.176
   smp_clk insertion                1.741-1.845  1.096-1.179  0.742-0.803
   host_clk insertion               0.976-0.996  0.629-0.646  0.429-0.444
   worst offset error (0.15)        +0.051       -0.087       -0.088
   worst tree pin slew (0.30)       0.267        0.216        0.182
   ===============================  ===========  ===========  ===========

core_clk's skew is 0.447 ns on the global route, 0.487 ns after the
detailed route (the clock script on ``5_2_route_dr.odb`` with the ECO's
first extraction, a probe after the run, not in the flow) and 0.485 ns
at sign-off: the ECO adds no skew now that the trunks keep their width
(run 22: 0.464, 0.530 and 0.577 ns). The worst tree pin is the input of
u_corr's bank clock repeater on the upper side of the CIR column
(clkbuf_0_u_corr.bank_clk_repeat_up/A), 0.267 ns at the slow corner;
run 22's two pins over the cap on that net's far loads are now behind
the repeaters of each side.

What is not covered: the ECO itself still holds the trunks without
their patches, so the fix stage must follow it; its own electrical
count ended at one violation in each round while sign-off's electrical
check passes; the four released trunks run at the default width.

Release run (run 26c)
=====================

``make signoff SIGNOFF_FLAGS=--release`` at c0427f1, where the stale
faults row is removed from ``signoff/pending`` and run 26b's figures and
offset table are committed, in the same checkout: every flow stage found
its inputs unchanged, the views were built again, and sign-off ran with
the release bars (nothing may be open). It ended in **SIGNOFF PASS mra:
32 passed; not applicable: frozen, levels**, with ``rebuilt``,
``faults`` (5 of 5 caught) and ``record`` (17 figures within 2% of
run 26b's) passing, and every own check passed. Its figures are run
26b's (setup +0.2719 ns, hold +0.0737 ns, IR 0.153%, 43,374 cells,
0 DRC markers, 0 router violations). It took 46 minutes in all, views,
sign-off and own checks.

Pictures
========

Made by ``MRA_PICTURE_WIDTH=1602 make pictures`` on run 26b's database
(the congestion map is run 26's global route).

- ``pictures/r26_final.png``: the routed layout, 1,602 pixels wide.
- ``pictures/r26_clock.png``: core_clk's tree nets over the floorplan.
- ``pictures/r26_congestion.png``: the global route's congestion map.
