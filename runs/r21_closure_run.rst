.. ----------------------------------------------------------------------------
.. r21_closure_run.rst: make signoff from a fresh clone of 7c5e084
.. ----------------------------------------------------------------------------

==================================================
Run 21: make signoff from a fresh clone of 7c5e084
==================================================

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of 7c5e084
with an empty ``build/``, 8 threads: every stage from synthesis to the
views, ``signoff run signoff/mra.toml`` in both modes at every corner,
and the own checks. Against run 18 the flow changed in three places
(run 20's trials):

- ``flow/gate_latency.tcl``: a late clock gate leaves a delay cell that
  it shares with another gate and joins the cell's input net (u_corr's
  bank gate, off delaybuf_0_core_clk).
- ``flow/sram_offset.tcl``: SRAM branches tap below the root mux, may
  be one buffer per 500 um as well as per 300 um, aim 0.08 ns past the
  target offset, and the register mean is taken again after each.
- ``flow/grt_parasitics.tcl``: a second design and setup repair on the
  global route after its incremental route.

The tree stage and the global route came out as run 20's trial with a
bias of 0.08 ns (same clock check report, same SPEF), at the same thread
count on the same placement.

Run 21b is ``make signoff`` at 3135d3f, where run 21's views were
released, in a copy of run 21's build: every flow stage found its inputs
unchanged and did not run again.

.. table:: Stage times (8 threads)

   ==================  ========
   Stage               Minutes
   ==================  ========
   synthesis to place  9
   clock tree          20
   global route        24
   detailed route      42
   ECO (three rounds)  52
   final and views     7
   sign-off            45
   own checks          8
   ==================  ========

The tree stage ran beside run 20's trials and is 8 minutes longer than
run 18's: the SRAM offset tries up to six branches a SRAM and takes the
register mean again after each.

.. table:: Timing through the flow (ns)

   ===================================  =======  =======  =================
   Step                                 Setup    Hold     Parasitics
   ===================================  =======  =======  =================
   after the tree stage                 -0.020   -0.008   placement
   after the global route's repairs     +0.277   -0.017   global route
   after detailed routing (ECO before)  -1.304   -0.042   extracted
   ECO, round 1 routed                  -0.607   +0.044   extracted
   ECO, round 2 routed (kept)           +0.228   +0.051   extracted
   ECO, round 3 routed (kept)           +0.229   +0.075   extracted
   sign-off                             +0.229   +0.075   sign-off
   ===================================  =======  =======  =================

The tree and global-route figures are read from ``4_cts.odb`` (placement
estimates) and ``5_1_grt.odb`` with its SPEF for each corner, with
``constraints/mra_func.sdc``; the others are the ECO's own. The second
repair took the global route from -0.567 ns (run 18) to +0.277 ns. The
detailed route still loses 1.58 ns against it (target 0.3 ns): its worst
path, u_regs.cir_bank_q[0] to u_regs.response_rdata[8], has a nand2_1
on the read-data multiplexer that drives 0.226 pF with 2.1 ns of slew on
the global route, and 0.324 pF with 3.0 ns once routed (2.28 ns for the
gate at the slow corner). The kit's transition limit (2.5 ns) lets such
a driver stand through every repair before the ECO. The ECO's first
round gave 196 long nets a buffer at their driver; electrical
violations, in the flow's count: 80 before, 4, 1 and 0 after the rounds.

Route check in the ECO: round 1 took the rule off all 365 rule nets and
changed 2,372 nets (5 of them clock nets, each with a sink that the
ECO resized or moved); two trunk nets were open after its route
(clknet_2_2_0_u_fifo.g_entry[15]'s and clknet_leaf_3_core_root_clk, the
net that u_corr's bank gate joined), routed again once at the default
width, and then none. Rounds 2 and 3 left no open net.

Global route: no overflow on any layer (Metal2 50.4%, Metal3 34.6%,
Metal4 21.5%, Metal5 7.1% of resources used). The clock check on the
global route passes at every corner and mode: core_clk skew 0.429 ns,
scan_clk 2.526 ns, offsets within 0.075 ns of their targets, worst tree
pin slew 0.275 ns at the slow corner.

Sign-off
========

``signoff run signoff/mra.toml --record``: **SIGNOFF FAIL, 29 passed;
failed: rebuilt; open: faults.** ``rebuilt`` failed because ``views/``
held run 18's views; ``faults`` is open on its pending row. Every check
of the layout passes: setup, hold, electrical, clocks, crossings,
routing (0 router violations), DRC, LVS, antennas, parasitics, IR drop,
goals. Run 21b, at 3135d3f with run 21's views released, ended in
**SIGNOFF OPEN, 31 passed, none failed; open: faults**, with ``rebuilt``
and ``record`` passing.

.. code-block:: text

   setup  func slow  +0.2289  u_timestamp.mag_q[2] -> u_timestamp.mag_hit_q[5]
   hold   func slow  +0.1661  smp_data[75] -> u_ingress.data_q[75]
   hold   func typ   +0.1178  u_keystream.mem_wdata[61] -> u_ks1.u_mem/A_DIN[61]
   hold   func fast  +0.0748  u_timestamp.threshold_q[3] -> u_corr.flush_group_out[1]/SCD
   hold   shift fast +0.0748  (same path)
   IR     VDD 0.154%, VSS 0.150% (limit 3%)
   cells  43,240 standard cells, 783,208 um2; 1,247 hold buffers (2.60%)

The worst setup path (slow corner, functional) leaves u_timestamp.mag_q[2]
at 2.272 ns (0.69 ns to its output) and runs through 26 cells of the
magnitude compare, 12 of them buffers; no cell after the register
takes more than 0.49 ns.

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
   core_clk insertion               1.860-2.378  1.198-1.576  0.827-1.119
   core_clk skew (0.6)              0.518        0.378        0.291
   scan_clk insertion, shift (2.7)  2.103-2.621  1.363-1.740  0.938-1.237
   smp_clk insertion                1.712-1.817  1.078-1.164  0.732-0.797
   host_clk insertion               0.988-1.012  0.637-0.661  0.436-0.461
   worst offset error (0.15)        -0.056       -0.099       -0.098
   worst tree pin slew (0.30)       0.372        0.319        0.279
   ===============================  ===========  ===========  ===========

The two pins over the cap, clkbuf_6_32__f_core_root_clk_regs/A (0.372
ns) and clkbuf_6_33__f_core_root_clk_regs_far/A (0.359 ns), are loads
of clknet_4_8_0_core_root_clk_regs, which runs from (1034, 800) across
the CIR column's SRAMs to (998, 218) and (882, 414), to buffers that
``flow/clock_channels.tcl`` moved to their loads. Their slews were
0.245 and 0.234 ns on the global route, 0.312 and 0.303 ns after the
detailed route and 0.372 and 0.359 ns at sign-off. Two causes were found
by reading the net's wires in the databases:

- The detailed route laid the net 1,479 um long, 556 um of it on Metal3
  and Metal2; in run 18 it was 1,119 um, all but 1 um on Metal4 and
  Metal5, and the same pins had 0.219 and 0.205 ns. Its extracted
  resistance is 1.57 kOhm, against 1.07 kOhm in run 18.
- The ECO takes the double-width rule off the trunk nets before its
  router reads them back, so that it keeps their wires (run 16). The
  wires stay where they are, but without the rule they are written at
  the default width: after the detailed route 118 mm of clock wire were
  0.4 um wide, and in the final database every clock wire is 0.2 um.
  Run 18's final database is the same. The trunks' resistance doubles
  in the ECO, which the clock check on the global route, with the rule,
  does not see. Setting the rule back on the 365 trunk nets of the final
  database (a probe after the run, not in the flow) leaves every clock
  wire at 0.2 um: the ECO's router writes the wires that it reads back at
  the width that it read them with, so the width has to be kept while
  that router holds them. A trial ECO on a copy of run 21's build with
  the rule left on the trunk nets while its router read them back (a
  change to ``flow/eco.tcl`` not in the flow) left 189 of the 365 trunk
  nets open after its first route (run 14: 200), as the route check
  found; it was stopped there, before its mending route.

.. table:: Clock wire on each layer and width, all clock nets (mm)

   =======  ==========================  ============
   Layer    After detailed route        Final
   =======  ==========================  ============
   Metal2   60.0 at 0.2, 0.7 at 0.4     60.7 at 0.2
   Metal3   65.2 at 0.2, 2.7 at 0.4     68.1 at 0.2
   Metal4   36.2 at 0.2, 62.3 at 0.4    98.5 at 0.2
   Metal5   1.3 at 0.2, 52.6 at 0.4     53.7 at 0.2
   =======  ==========================  ============

The offsets moved from the global route to sign-off by -0.031 to +0.057
ns at the slow corner; every one is within 0.1 ns of its target at each
corner (``views/mra_offsets.rst``).

Pictures
========

- ``pictures/r21_final.png``: the routed layout, 1,600 pixels wide.
- ``pictures/r21_clock.png``: core_clk's tree nets over the floorplan.
- ``pictures/r21_congestion.png``: the global route's congestion map.
