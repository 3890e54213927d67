.. ----------------------------------------------------------------------------
.. r07_eco.rst: ring fix, ECO on the routed database, second sign-off
.. ----------------------------------------------------------------------------

==========================================================
Run 7: ECO on the routed database and a second sign-off
==========================================================

``make signoff`` ran in a fresh clone with an empty ``build/``. The clone
was brought forward between stages, each stage ran once from the files
of the commit that it names, and no stage already built had its inputs
changed: synthesis to global routing at ea2ac91 (ring vias, clock buffer
clones), detailed routing at 83a4c7c, and the ECO, final, views and
``signoff run signoff/mra.toml`` at f77d855. No copy of the locked limits
lay beside that clone, so sign-off's lock check was not applicable in this
run. The project's own checks did not start after the failing sign-off
(a fault of the Makefile, since fixed) and were run by hand with
``scripts/own_checks.sh build/signoff/mra/parasitics`` on the same build.

Detailed routing took 48.5 minutes on 8 threads, with no violation after
two rounds of antenna repair (30 diodes).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0015] Inserted 28 diodes.
   [INFO GRT-0015] Inserted 2 diodes.
   5_2_route                       2910           3541 e2a54f77d6d459b65906

The ECO (``make eco``, flow/eco.tcl) timed the routed database on its own
extraction with sign-off's capacitance scaling, and read the same slack
as sign-off had in run 6 before any change (-4.028 ns setup, -0.158 ns
hold on run 6's database). On this database, slow and fast corners
loaded:

.. table:: ECO steps, worst slack in ns (changed nets on placement estimates)

   ===============================  =======  ======  ==========
   Step                             Setup    Hold    Electrical
   ===============================  =======  ======  ==========
   before (extracted)               -3.569   -0.160  154 lines
   clock fixes                      -3.569   -0.043  154
   repair_design                    -2.786   -0.065  40
   buf_8 at 283 slow drivers        -0.744   -0.064  1
   setup repair                     +0.051   -0.064  1
   hold repair                      +0.051   +0.051  1
   after the new route (extracted)  -0.301   -0.108  20
   ===============================  =======  ======  ==========

An incremental route of the 2,313 changed nets was tried first, on the
same database: the router read its own wires back with 339,000 shorts and
minimum-area faults on nets it had not touched (after DRT-1010 stops on
wires with extended points at SRAM and port pins), so the ECO routes the
whole design again. That route gave 0 violations and 6 more diodes, and
lost the 0.35 ns of setup and 0.16 ns of hold that placement estimates of
the changed nets had shown.

.. table:: Sign-off at f77d855, slow corner unless named

   ==========================  =========================================
   Check                       Result
   ==========================  =========================================
   setup, func                 -0.229 ns, 61 of 12,154 endpoints, TNS -5.26
   hold, func                  -0.108 ns fast, -0.076 ns typical; slow met
   hold, shift                 -0.108 ns fast, -0.076 ns typical
   electrical                  8 slew pins (2.887 ns of 2.507), 1 capacitance
                               (315 fF of 300); fanout passes
   clocks                      7 register clock pins at up to 171 ps at the
                               typical corner (limit 150)
   routing                     short gone; 8,562 Metal2, 1,089 Metal3 and 69
                               Metal4 minimum-area faults, 7 Metal2 spacing
   drc (kit deck)              34,329 M2.d, 4,085 M3.d, 521 M4.d, 4 M2.b, 1 M2.a
   lvs                         passes (only its pending row fails)
   structure, crossings        pass (only the structure pending row fails)
   antenna, grid, ir, power    pass (IR drop as run 6)
   equiv, rtl, gatesim         pass
   bench, coverage, mutants    pass
   faults                      4 of 5; sram_offset_lost not judged
   record                      fails: setup moved from the recorded -4.028
   ==========================  =========================================

The minimum-area faults are the router's patches, which extract_parasitics
drops from the database in memory: the ECO wrote its database after the
last extraction. It now writes it before (commit 997651d). The setup miss
runs through size-1 fanout buffers that drive 0.16 pF of rerouted wire
(``u_window.mode_q[1]`` to ``u_keystream.g_copy[4].sign_q``), and the
hold misses are scan inputs of flush registers and one CIR bank input
(``u_cir1.u_mem``, -0.017 ns at the fast corner).

.. table:: Own checks on the same build, sign-off's extracted parasitics

   ==================  ===============================================
   Check               Result
   ==================  ===============================================
   scan shift          pass: 8 chains, 87 to 849 flops, no error
   reset X check       pass
   hold-buffer area    pass: 699 cells, 11,414 of 777,799 um2 (1.47%)
   TopMetal2 spacing   pass
   floorplan           pass
   clock trees         fail, below
   ==================  ===============================================

.. table:: Clock trees after the ECO (scripts/clock_tree.tcl)

   ========================  ==============  ==============  ==============
   Figure                    slow            typical         fast
   ========================  ==============  ==============  ==============
   core_clk insertion        1.716 to 2.958  1.141 to 1.900  0.803 to 1.298
   core_clk skew             1.242           0.759           0.495
   smp_clk skew              0.112           0.072           0.069
   host_clk skew             0.026           0.021           0.019
   scan_clk insertion        0.710 to 3.196  0.451 to 2.021  0.307 to 1.363
   scan_clk skew             2.486           1.570           1.055
   SRAM offset, worst        0.423 (u_cir1)  0.224 (u_cir1)  0.121 (u_cir1)
   worst core_clk tree slew  0.335           0.238           0.204
   ========================  ==============  ==============  ==============

The clock trees came out worse than in run 6. The ECO moved the branches
of u_cir0 and u_cir1 up to the root net of the register tree on placement
estimates of the moved nets (0.603 and 0.615 ns of offset); routed, the
root net's wire grew from 134 to 217 fF, the root mux's delay from 0.386
to 0.480 ns, and u_cir1's offset came out at 0.423 ns. The whole-design
route changed the tree's wires too. The spread of scan_clk in shift mode
(one sink at 0.710 ns) is not yet understood. These are the next run's
subject: the SRAM branch moves are judged on the new route, not on
estimates, and the tree's nets keep their wires through the ECO.
