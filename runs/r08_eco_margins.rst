.. ----------------------------------------------------------------------------
.. r08_eco_margins.rst: ECO with margins and its patches kept
.. ----------------------------------------------------------------------------

==================================================
Run 8: ECO with margins, patches kept
==================================================

Run 8 took run 7's build up to detailed routing (the same stages, whose
inputs did not change) into a second clone at commit 997651d, where
``make signoff`` ran the ECO again, then final, views and ``signoff run
signoff/mra.toml``. A copy of the locked limits lay beside this clone, so
sign-off's lock check ran and passed. The own checks were run by hand with
``scripts/own_checks.sh build/signoff/mra/parasitics`` on the same build,
since this commit's Makefile still stopped after a failing sign-off, and
the clock script once more with the fix of 57f24aa (antenna diodes are not
sinks).

The ECO differed from run 7's in four ways: the fanout limit set for
repair, 20% slew and capacitance margins, 0.35 ns of setup and 0.12 ns of
hold margin with hold repair no longer spending setup, the database
written before the last extraction, and the route stage's antenna diodes
removed before the new route.

.. table:: ECO steps, worst slack in ns (changed nets on placement estimates)

   ===============================  =======  ======
   Step                             Setup    Hold
   ===============================  =======  ======
   before (extracted)               -3.569   -0.160
   clock fixes                      -3.341   -0.043
   repair_design                    -2.899   -0.050
   buf_8 at 266 slow drivers        -1.224   -0.050
   setup repair                     +0.239   -0.050
   hold repair                      +0.239   +0.120
   setup repair again               +0.350   +0.120
   after the new route (extracted)  -1.110   +0.006
   ===============================  =======  ======

The new route needed 269 new antenna diodes, against 6 in run 7, which
kept the old ones. Sign-off counts a diode as capacitance, not as fanout,
so removing them served nothing; they are kept again from 5a20abb.

.. table:: Sign-off at 997651d, slow corner unless named

   ==========================  =========================================
   Check                       Result
   ==========================  =========================================
   setup, func                 -1.110 ns at one endpoint of 12,154
   hold, all modes, corners    met (+0.004 ns worst)
   electrical                  7 slew pins, SRAM address inputs of u_cir0,
                               u_cir1 and u_cir2 at up to 0.633 ns (limit
                               0.595); 1 capacitance at 300.1 fF (limit 300)
   clocks                      9 register clock pins at up to 180.6 ps at the
                               typical corner (limit 150)
   routing, drc (kit deck)     pass (routing: only its pending row fails)
   lvs                         pass (only its pending row fails)
   lock                        pass
   structure, crossings        pass
   antenna, grid, ir, power    pass
   equiv, rtl, gatesim         pass
   bench, coverage, mutants    pass
   faults                      4 of 5; sram_offset_lost not judged
   record                      fails: setup, hold and cell area moved from
                               run 6's record
   ==========================  =========================================

The one setup miss runs from ``u_swap.flush_group[0]`` to
``u_corr.flush_data[94]`` through an o21ai_1 that drives 168 fF of new
route (2.50 ns of slew, 1.97 ns of delay); before the route the ECO had
timed that net on a placement estimate.

.. code-block:: text

     4  157.5216    0.2614    0.3506    5.2139 ^ fanout8189/X (sg13g2_buf_4)
     1    3.5797    0.1117    0.1610    7.2371 v _58830_/Y (sg13g2_o21ai_1)
     1  167.6466    2.5004    1.9690    9.2061 ^ _58838_/Y (sg13g2_o21ai_1)
     1   57.3039    0.2328    0.8911   10.0972 ^ _58842_/X (sg13g2_a21o_2)
                                       -1.1098   slack (VIOLATED)

.. table:: Own checks on the same build, sign-off's extracted parasitics

   ==================  ===============================================
   Check               Result
   ==================  ===============================================
   scan shift          pass: 8 chains, 87 to 849 flops, no error
   reset X check       pass
   hold-buffer area    pass: 1,114 cells, 18,191 of 786,112 um2 (2.31%)
                       in 43,629 standard cells
   TopMetal2 spacing   pass
   floorplan           pass
   clock trees         fail, below
   ==================  ===============================================

.. table:: Clock trees of run 8 (clock script of 57f24aa)

   ========================  ==============  ==============  ==============
   Figure                    slow            typical         fast
   ========================  ==============  ==============  ==============
   core_clk insertion        1.909 to 2.797  1.223 to 1.777  0.836 to 1.204
   core_clk skew             0.888           0.554           0.367
   smp_clk skew              0.106           0.070           0.070
   host_clk skew             0.027           0.021           0.018
   scan_clk insertion        2.295 to 3.183  1.458 to 2.013  0.990 to 1.357
   scan_clk skew             0.888           0.554           0.367
   SRAM offsets              within 0.15     within 0.15     within 0.15
   core_clk tree pins over   7, worst 0.340  0               0
   ========================  ==============  ==============  ==============

Every SRAM offset is within its tolerance at every corner (u_cir1 worst,
0.517 to 0.546 ns at the slow corner). The late sinks lie behind the
u_swap.act_clk gate and the u_corr.flush_clk tree, whose first buffers
see 0.33 to 0.34 ns of slew. The SRAM offset fault is still not judged,
because the clock check fails without it.

What the runs show: every net that the ECO's repair makes or moves is
timed on a placement estimate until the whole design is routed again,
and the route then costs 0.3 to 1.5 ns of setup on a few such nets. The
next step is a second repair round on the new route's extraction, with
only the changed nets routed again in the same session, where the router
keeps its own view of the wires (its antenna rounds do so).
