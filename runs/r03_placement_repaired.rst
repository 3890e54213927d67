.. ----------------------------------------------------------------------------
.. r03_placement_repaired.rst: repaired placement with shared ties
.. ----------------------------------------------------------------------------

=========================================
Run 3: placement with repair, shared ties
=========================================

This run is ``make place`` from an empty build folder at commit 2e26df3
(the same figures came from a run of the tree just before it). It adds the
fine-offset copies, tie sharing after global placement and setup repair
after detailed placement.

Tie sharing groups the loads of each tie kind in 30 um strips, at most 8
pins a cell, and keeps the tie nearest each group's centre.

.. table:: Tie cells

   =====================  ======  =====
   Figure                 Before  After
   =====================  ======  =====
   tie cells              6,830   1,406
   tied pins              6,830   6,830
   tie-net length (mm)    15.4    51.8
   farthest load (um)     ..      50.4
   =====================  ======  =====

The first repair pass strung 25 rebuffer cells on one accumulator input
and left -0.461 ns after legalization. Removing runs of more than 3
rebuffer cells gave -0.077 ns, and a second pass that only sizes gave the
result below.

.. table:: Before and after repair, slow corner, ideal clocks

   ===========================  ==============  =============
   Figure                       Before repair   After repair
   ===========================  ==============  =============
   WNS (ns)                     -3.929          +0.097
   TNS (ns)                     ..              0.00
   worst hold, slow (ns)        ..              -0.660
   worst hold, fast (ns)        ..              -0.268
   placed standard cells        ..              39,218
   buffers                      ..              4,969
   utilization, global place    53.1%           54.7% placed
   ===========================  ==============  =============

The worst paths now start at a fine-offset copy and end on an accumulator.

.. code-block:: text

   u_window.g_fine[*].fine_q -> u_corr.g_tap[31].acc_q_q[15]/D   0.10 ns
   u_window.g_fine[*].fine_q -> u_corr.g_tap[28].acc_q_q[14]/D   0.11 ns
   u_window.g_fine[*].fine_q -> u_corr.g_tap[32].acc_q_q[15]/D   0.12 ns

Each is about 1 ns of fanout buffering from the copy, 1.5 to 2 ns of 8:1
select, 1.6 to 2 ns of ripple carry, and in three of the five a single
xnor2_1 driving a fanout buffer 690 um away, since global placement is not
timing driven. The margin is thin for the clock tree and routing, which
usually cost about 0.6 ns at global route.

Every hold miss is an SRAM input (about 264 pins), which is expected with
ideal clocks before the scheduled SRAM clock offset is built. Hold has not
been repaired. Early sign-off on this database ends PARTIAL with lock, sdc,
constrained and exceptions passing. The floorplan and scan check passes
its 44 items. Clock trees, routing and the whole sign-off have not been
run.
