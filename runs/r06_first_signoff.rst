.. ----------------------------------------------------------------------------
.. r06_first_signoff.rst: first routed layout and whole sign-off run
.. ----------------------------------------------------------------------------

===============================================
Run 6: first routed layout and whole sign-off
===============================================

The tree of run 5 was routed and taken to GDS by ``make signoff
SIGNOFF_FLAGS=--record`` at commit c5faece, which then ran ``signoff run
signoff/mra.toml`` (every check, both modes, all corners) and the
project's own checks. Global routing ended with no overflow once Metal3
and Metal5 had more capacity than placement sees, and detailed routing
reached zero violations in 42 minutes on 8 threads. The flow's repair on
global-route parasitics was skipped, because it legalized after every few
changes: repair_design took 15 minutes and hold repair placed 20 buffers in
ten.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          1586876        349175           22.00%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2526445 um.
   Total number of vias = 300327.

Two attempts failed on the way. Fill cells placed ahead of the router left
no free site for the diodes of the antenna repair that follows it
(``DPL-0036`` after a clean route), so fill now follows routing. A second
copy of the route step, left running by an interrupted ``make signoff``,
removed the log that the step renames at its end. The database of the
surviving copy was complete, and its fill, final and GDS steps were run by
hand before ``make signoff``.

.. table:: Layout

   ==========================  ======================================
   Figure                      Run 6
   ==========================  ======================================
   standard cells              42,391 (103 antenna diodes), 7 SRAMs
   standard-cell area          764,813 um2
   hold buffers                559, 9,128 um2 (1.19%)
   global-route overflow       0
   detailed-route violations   0
   DRC (kit deck, sign-off)    clean
   ==========================  ======================================

.. table:: Sign-off, slow corner unless named

   ==========================  =========================================
   Check                       Result
   ==========================  =========================================
   setup, func                 -4.028 ns, 343 of 12,154 endpoints
   hold, func                  -0.106 ns slow, -0.158 ns fast
   hold, shift                 -0.027 ns slow, -0.158 ns fast
   electrical                  137 slew, 11 capacitance, 6 fanout misses
   routing, lvs                one VDD to VSS short on TopMetal2
   static IR drop              0.18% on VDD
   drc, antenna, grid          pass
   equiv, gatesim, rtl         pass
   structure                   seven constant result data bits
   crossings                   1,440 crossings not listed
   ==========================  =========================================

The setup miss is a long-wire problem. The worst path runs from
``u_regs.cir_bank_q`` through gates that drive 0.15 to 0.22 pF of
unbuffered wire (3.3 ns of slew) into ``u_regs.response_rdata``. Those
wires appear only with routed parasitics, which the skipped repair would
have buffered. The short lies at (81.64, 1291.24) um, where the ring's
notch turns around the keep-out.

.. table:: Own checks on the routed layout, extracted parasitics

   ==================  ===============================================
   Check               Result
   ==================  ===============================================
   scan shift          pass: 8 chains, 87 to 849 flops, no error
   reset X check       pass: 800 of 800 samples known
   hold-buffer area    pass: 1.19% (limit 8%)
   TopMetal2 spacing   pass: no TopMetal2 line wider than 5 um
   floorplan           pass: 44 of 44 items
   clock trees         fail, below
   ==================  ===============================================

.. table:: Clock trees after routing (scripts/clock_tree.tcl)

   ========================  ==============  ==============  ==============
   Figure                    slow            typical         fast
   ========================  ==============  ==============  ==============
   core_clk insertion        1.913 to 2.550  1.228 to 1.702  0.837 to 1.205
   core_clk skew             0.637           0.475           0.368
   smp_clk skew              0.113           0.081           0.079
   host_clk skew             0.031           0.029           0.032
   scan_clk insertion        1.870 to 2.894  1.184 to 1.915  0.803 to 1.346
   scan_clk skew             1.025           0.731           0.543
   SRAM offset, 5 SRAMs      0.558 to 0.607  0.365 to 0.402  0.251 to 0.280
   SRAM offset, u_cir1/0     0.360, 0.380    0.212, 0.229    0.131, 0.144
   worst core_clk tree slew  0.498           0.432           0.385
   ========================  ==============  ==============  ==============

The tree met its limits at the placement estimate (run 5) and missed after
routing. The SRAM branches of u_cir0 and u_cir1 and the scan_clk delay
cells were chosen on that estimate, and the first buffers of the bank_clk
gate drive long wires. The next run chooses the SRAM taps and the scan_clk
delay on global-route parasitics, buffers the long clock wires, and runs
an ECO on the routed database for the slew, capacitance, setup and hold
misses.

Of the five planted faults, the bench fault of the reset check and the
scan-enable fault of the shift simulation were caught. The hold-buffer
fault renamed too few cells to pass 8%, and the TopMetal2 fault drew its
lines where straps closed the gap, so neither failed its check. Both were
rewritten after the run and fail on this run's database and GDS when run
by hand (18.70% of hold-buffer area, one TM2.bR violation). The SRAM
offset fault could not be judged, because the clock check already fails
without it.
