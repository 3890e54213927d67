.. ----------------------------------------------------------------------------
.. r10_fresh_signoff.rst: make signoff from a fresh clone at one commit
.. ----------------------------------------------------------------------------

=========================================================
Run 10: make signoff from a fresh clone at one commit
=========================================================

Run 10 cloned commit 0dd4150 into an empty folder, with no ``build/``, and
ran ``make signoff SIGNOFF_FLAGS=--record`` once: every stage from
synthesis to the views, ``signoff run signoff/mra.toml`` in both modes at
every corner, then the project's own checks. A copy of the locked limits
lay beside the clone. Its changes against run 9 were:

- after the tree, a clock gate whose loads break the slew cap gets a
  buf_16 beside it that takes all its loads (in run 9 the u_swap.act_clk
  gate drove a chain of one-load buffers), and the tree builder's delay
  cells that drive a late gate alone are removed (flow/gate_latency.tcl:
  two ahead of u_swap.u_act_gate);
- ECO margins of 35% on slew and 25% on capacitance (20% and 20% before);
- the ECO's extraction after its route runs in a session of its own
  (flow/eco_extract.tcl), and a second repair round follows in the same
  session on that extraction: the changed nets lose their wires and the
  router of the session routes them again.

.. table:: Stage times of run 10 (8 threads)

   ===================  ========  ==========================================
   Stage                Minutes   Result
   ===================  ========  ==========================================
   synthesis to place   11        same placement as runs 7 to 9
   clock tree           15        slack -0.004 / +0.050 ns (estimates)
   global route         4         overflow 0 on every layer
   detailed route       42        0 violations
   ECO                  74        both rounds, below
   fill, final, views   8
   sign-off             41        verdict below
   ===================  ========  ==========================================

The tree stage's database was the same file, byte for byte, as that of a
trial of the same files on run 9's placement (``cmp`` of 4_1_cts.odb). On
placement estimates at the tree stage, the clock script gave core_clk a
skew of 0.382 ns and insertion of 2.210 to 2.591 ns at the slow corner,
against 0.819 ns and 2.210 to 3.028 ns for run 9's tree.

.. code-block:: text

   eco: before setup WNS -3.452 hold WNS -0.144
   eco: final setup WNS 0.350 hold WNS 0.120            (round 1, estimates)
   [INFO GRT-0015] Inserted 207 diodes.
   [INFO GRT-0015] Inserted 7 diodes.
   eco: 0 routing faults left (.../5_eco_drc.rpt)
   eco: after setup WNS -1.223 hold WNS -0.185
   eco: after electrical violations 27
   eco: final2 setup WNS 0.152 hold WNS 0.061           (round 2, estimates)
   eco: 185 new or resized cells
   eco: 378 nets changed
   [INFO GRT-0015] Inserted 13 diodes.
   eco: 0 routing faults left (.../5_eco_drc_2.rpt)
   eco: after2 setup WNS 0.117 hold WNS 0.054
   eco: after2 electrical violations 2
   eco: second round kept

The second round's route of 378 nets in the same session took 7 minutes
and left no fault; sign-off read the same setup slack as the ECO
(+0.117 ns).

.. table:: Sign-off at 0dd4150, slow corner unless named

   ==========================  =========================================
   Check                       Result
   ==========================  =========================================
   setup, func                 +0.117 ns worst (typical +1.488, fast
                               +2.211); shift +25.255
   hold, all modes, corners    met, +0.035 ns worst (shift, fast)
   electrical                  no violation; fails only because its
                               pending row names nothing that fails
   slack                       met; fails only on its pending row
   clocks                      4 register clock pins over 150 ps at the
                               typical corner, worst 168.1 ps at
                               u_corr.cir_wdata[100]
   routing, drc, lvs           pass
   lock, structure, crossings  pass
   antenna, grid, ir, power    pass
   equiv, rtl, gatesim         pass
   bench, coverage, mutants    pass
   faults                      4 of 5; sram_offset_lost not judged
   record                      written anew (runs/signoff.csv)
   ==========================  =========================================

The worst setup path runs from ``u_timestamp.mag_q[15]`` to
``u_timestamp.mag_hit_q[5]``:

.. code-block:: text

     8   37.1821    0.1327    0.2557    8.7131 ^ fanout7228/X (sg13g2_buf_2)
     1    3.3437    0.0702    0.1080    8.8210 v _68145_/Y (sg13g2_nand2_1)
     1    5.9791    0.1545    0.0889    8.9099 ^ _68146_/Y (sg13g2_o21ai_1)
                                        8.9103   data arrival time
                                        0.1168   slack (MET)

Three of the four slow clock pins (up to 168.1 ps; the fourth,
u_corr.cir_wdata[18], is at 150.05 ps) hang on one u_corr.bank_clk leaf,
clknet_5_16__leaf_u_corr.bank_clk, whose driver stands 230 to 260 um
(Manhattan) from three of its five registers (0.208 ns at the slow
corner). Its parent net, clknet_2_2_0_u_corr.bank_clk, reaches seven
buffers over 360 by 300 um; three of them are clones that the ECO hung
there for the slew of their own leaves, and their inputs see up to
0.416 ns. The ECO timed the nets that it changed on placement estimates,
and the new route of the whole design moved the clock wires too.

The own checks of that invocation were stopped by hand during the clock
tree check, by a kill meant for another run's ``make``. The same
``make signoff SIGNOFF_FLAGS=--record`` was then run again in the same
clone: every flow stage reported its inputs unchanged, the views were
written again, and sign-off gave the same verdict and figures (setup
+0.117, hold +0.035 ns, 26 checks passed) before the own checks ran to
the end (51 minutes in all). The figures below are from that second
invocation.

.. table:: Own checks of run 10

   ==================  ===============================================
   Check               Result
   ==================  ===============================================
   scan shift          pass: 8 chains, 87 to 849 flops, no error
   reset X check       pass: 800 of 800 samples known
   hold-buffer area    pass: 1,114 cells, 18,191 of 788,696 um2 (2.31%)
                       in 43,812 standard cells
   TopMetal2 spacing   pass
   floorplan           pass
   clock trees         fail, below
   ==================  ===============================================

.. table:: Clock trees of run 10 (sign-off's parasitics, no derate)

   ========================  ==============  ==============  ==============
   Figure                    slow            typical         fast
   ========================  ==============  ==============  ==============
   core_clk insertion        1.939 to 2.621  1.240 to 1.759  0.849 to 1.258
   core_clk skew             0.682           0.519           0.409
   smp_clk skew              0.116           0.083           0.078
   host_clk skew             0.028           0.023           0.020
   scan_clk insertion        2.252 to 2.934  1.423 to 1.941  0.965 to 1.374
   scan_clk skew             0.682           0.519           0.409
   SRAM offsets              within 0.15     within 0.15     within 0.15
   core_clk tree pins over   4, worst 0.416  3, worst 0.368  3, worst 0.326
   ========================  ==============  ==============  ==============

Against run 9, core_clk's insertion came down from 3.006 to 2.621 ns and
its skew from 0.920 to 0.682 ns at the slow corner; the tree pins over
the cap are no longer at the u_swap.act_clk gate but at the inputs of the
ECO's clones on clknet_2_2_0_u_corr.bank_clk. Every SRAM offset is within
its tolerance at every corner (errors -0.113 to +0.075 ns).
