.. ----------------------------------------------------------------------------
.. r09_eco_diodes_kept.rst: ECO with the route stage's diodes kept
.. ----------------------------------------------------------------------------

==============================================
Run 9: ECO with the route stage's diodes kept
==============================================

Run 9 took run 7's build up to detailed routing into a third clone at
commit 5a20abb and ran ``make signoff SIGNOFF_FLAGS=--record``: the ECO,
final, views, ``signoff run signoff/mra.toml`` and, in the same
invocation, the project's own checks. A copy of the locked limits lay
beside the clone. The ECO was run 8's with the route stage's antenna
diodes kept; its steps read the same slack as run 8's up to the new
route (setup +0.350, hold +0.120 ns on estimates), and after it:

.. code-block:: text

   eco: after setup WNS -0.322 hold WNS 0.006
   [INFO ANT-0001] Found 150 pin violations.
   [INFO GRT-0015] Inserted 232 diodes.

The new route's antenna repair placed 244 diodes in three rounds, against
269 in run 8 (old diodes removed) and 6 in run 7, so keeping the diodes
does not explain the difference between runs 8 and 9.

.. table:: Sign-off at 5a20abb, slow corner unless named

   ==========================  =========================================
   Check                       Result
   ==========================  =========================================
   setup, func                 -0.322 ns, 7 of 12,154 endpoints, TNS -0.58
   hold, all modes, corners    met (+0.006 ns worst)
   electrical                  9 slew pins, SRAM address inputs at up to
                               0.647 ns (limit 0.595); capacitance and
                               fanout pass
   clocks                      1 register clock pin at 155.7 ps at the
                               typical corner (limit 150)
   routing, drc, lvs           clean (routing and drc fail only on their
                               pending rows of that commit)
   lock, structure, crossings  pass
   antenna, grid, ir, power    pass
   equiv, rtl, gatesim         pass
   bench, coverage, mutants    pass
   faults                      4 of 5; sram_offset_lost not judged
   record                      written anew (runs/signoff.csv)
   ==========================  =========================================

The worst setup path runs from ``u_swap.flush_group[2]`` to
``u_corr.flush_data[49]`` through size-1 fanout buffers and an a21oi_1
that drives 83 fF of the new route:

.. code-block:: text

     8   64.5216    0.3369    0.4484    7.9333 v fanout8138/X (sg13g2_buf_1)
     1   82.8503    1.0808    1.0108    8.9441 ^ _58556_/Y (sg13g2_a21oi_1)
     1   39.2862    0.2613    0.5587    9.5028 ^ _58557_/X (sg13g2_a21o_1)
                                       -0.3221   slack (VIOLATED)

.. table:: Own checks in the same make signoff

   ==================  ===============================================
   Check               Result
   ==================  ===============================================
   scan shift          pass: 8 chains, 87 to 849 flops, no error
   reset X check       pass
   hold-buffer area    pass: 1,114 cells, 18,191 of 786,406 um2 (2.31%)
                       in 43,683 standard cells
   TopMetal2 spacing   pass
   floorplan           pass
   clock trees         fail, below
   ==================  ===============================================

.. table:: Clock trees of run 9

   ========================  ==============  ==============  ==============
   Figure                    slow            typical         fast
   ========================  ==============  ==============  ==============
   core_clk insertion        2.086 to 3.006  1.362 to 1.933  0.947 to 1.322
   core_clk skew             0.920           0.570           0.375
   smp_clk skew              0.112           0.077           0.073
   host_clk skew             0.029           0.022           0.018
   scan_clk insertion        2.283 to 3.203  1.450 to 2.020  0.985 to 1.359
   scan_clk skew             0.920           0.570           0.375
   SRAM offsets              within 0.15     within 0.15     within 0.15
   core_clk tree pins over   4, worst 0.347  0               0
   ========================  ==============  ==============  ==============

Every SRAM offset is within its tolerance at every corner (errors -0.104
to +0.116 ns). The late sinks and the slew misses are again behind the
u_swap.act_clk gate.
