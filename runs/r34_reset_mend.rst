.. ----------------------------------------------------------------------------
.. r34_reset_mend.rst: layout of the reset mend
.. ----------------------------------------------------------------------------

================================================
Runs 34 to 37: layout of the reset mend
================================================

The reset mend changes the RTL: every domain's reset asserts and releases
on an edge of its own clock, the SRAM write controls and the core's read
data register have no reset, and the abort of an smp reset gates the
pulse (plan, section 7.3). The block was laid out again from synthesis.
Every run used 8 threads on one machine.

Run 34: global route did not converge
=====================================

``make final`` from a fresh clone of 7d49943. Placement met setup
(+0.078 ns, slow corner, placement estimate) and the clock tree stage
ended at -0.065 ns. The global route then ran over 160 extra iterations,
in rounds of 30 with clock nets' rules dropped between them, and never
reached zero overflow. Its congestion reports placed 100 to 500
overflowing horizontal edges at the west mouth of channel B (x 870 to
980 um, y 475 to 730 um), on the CIR write and read data, the flush
registers, the timestamp's magnitudes and the bank and flush clock nets::

   violation type: Horizontal congestion
     srcs: ... net:flush_data\[0\] net:flush_data\[16\] ... net:u_cir1.rdata\[3\]
           net:u_regs.cir_capture_q\[15\] ... net:clknet_5_13__leaf_u_corr.bank_clk ...
     comment: capacity:27 usage:28 overflow:1

The placement held 880 cells (19,400 um2) inside channel B and 574
(13,000 um2) inside channel A, among them the capture and bank registers,
their select logic, fanout and hold buffers and the SRAMs' tie cells. The
same mouth had overflowed four to six edges on an earlier layout, which
the global route's lower reserves on Metal3 and Metal5 had cleared.
The run was stopped at the global route.

Trials at the channel mouth
===========================

.. table:: Trials on the overflow at channel B (judged at the global route)

   =====  =======================================  =================================================
   Run    Change                                   Result
   =====  =======================================  =================================================
   34b    no reserve on Metal3 and Metal5 within   FastRoute read Metal3 and Metal5 as ten times
          150 um of the CIR column (region         their resources (-1002% and -869% reduction);
          adjustment 0)                            240 to 545 edges overflowed at the region's
                                                   edges; reverted
   35A    partial placement blockages at 30%       detailed placement failed (DPL-0036): 145 cells
          over channels A and B                    that global placement had left in the channels
                                                   found no legal site
   35B    as 35A, and 45% over the west mouths     the same failure
   36X    Metal3 reserve 0.20, none on Metal5      20 to 28 edges still overflowed after 50
          (run 34's placement, same database)      iterations, all at channel B's mouth
   36S    soft placement blockages over channels   placement +0.072 ns, clock tree +0.023 ns; 3 to
          A and B                                  9 edges still overflowed after 50 iterations
   =====  =======================================  =================================================

Run 37 takes run 36S's placement with run 36X's reserves.

Reset trees
===========

The reset now asserts on an edge, so the paths from the reset
synchronizers through the clear-to-output arcs of the cleared flops into
the rest of the logic must settle within a cycle. Sign-off does not time
them (OpenSTA's preset and clear arcs are off by default), so
scripts/reset_timing.sh does. On run 34's clock tree (placement
estimate) the core reset net was a chain of 81 buf_1 and buf_2 cells,
4.86 ns from the synchronizer's clock pin to the farthest clear pin at
the slow corner, and the judged paths missed setup by up to 2.9 ns (at
u_window.u_line_gate, u_regs.response_rdata, the keystream SRAM controls
and the record outputs). A 2.5 ns bound from each synchronizer's second
stage to the clear pins in the setup repair after the clock tree
(flow/reset_trees.tcl) sized the net to buf_16 cells: on a trial on run
36X's clock tree the bound went from -3.715 ns to -0.212 ns, and the
tree's depth from the synchronizer's output to the clear pins fell to
about 1.5 ns.

Run 37
======

Run 37 is ``make final`` in run 36S's checkout at af618b9, where the
placement stage found its inputs unchanged (runs 37 and 37b: the first
stopped in the global route stage, see below). Every later stage ran:

- Clock tree: the post-tree repair sized the core reset net to buf_16
  cells and left the reset bound at -0.205 ns; setup without the bound
  read +0.003 ns on the placement estimate.
- Global route: zero overflow after its extra iterations (Metal2 50.9%,
  Metal3 33.5%, Metal4 22.8%, Metal5 7.8% used). In run 37 the second
  repair's incremental route then ended with two edges at the east end of
  channel B over by one track each (GRT-0116), which stopped the stage
  after 27 minutes. From af618b9 that route may leave up to ten edges to
  detailed routing and reports them; run 37b's left none.
- The clock check on the global route failed on three items at the slow
  corner: two core_clk leaf pins at 0.306 ns of slew against 0.300 ns
  (``u_corr.cir_wdata[71]`` and ``[73]``), and u_cir1's offset at 0.763
  ns against 0.600 +- 0.15 ns.
- Detailed route: 24 minutes, no violation left.
- ECO: before it, setup +0.007 ns, hold -0.248 ns and 102 electrical
  violations on its own extraction. Round 1 (842 new or resized cells,
  1,663 nets) was routed after two trunks in faults were released, and
  was kept: setup +0.160 ns, hold +0.078 ns, 12 electrical violations.
  Round 2 was not kept (hold -0.004 ns after it).
- Fix stage: five nets beside trunk patches routed again.

Sign-off of run 37
==================

``make release-views`` and ``make -o views -o final signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` in run 37's checkout at af618b9
(no lock folder stood beside the checkout, so ``lock`` was not applicable):

::

   FAIL  electrical   13 of 19 items passed
         fail slew/func/slow_1p08V_125C: 4 pins over; worst u_cir2.u_mem/A_BIST_ADDR[7] 0.6299 ns (at most 0.5952)
         fail slew/func/fast_1p32V_m40C: 11 pins over; worst u_cir2.u_mem/A_BIST_ADDR[7] 0.4183 ns (at most 0.38)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 409.97 ps (at most 150), u_corr.cir_wdata[73]$_DFF_P_/CLK; 7 of 5828 pins over
   FAIL  faults       5 of 7 items passed
         fail reset_async_assert: the command exited with 1 and did not print 'FAIL dut.u_ks0.enable changed'
         error sram_offset_lost: the command fails without the fault
   SIGNOFF FAIL mra (not signed off): 27 passed; failed: clocks, electrical, faults; not applicable: lock, frozen, levels, record

Every other check passed: setup +0.160 ns at the slow corner (u_cir0's
B_DOUT[15] to u_regs.cir_capture_q[15]), hold +0.078 ns (fast, func),
shift setup +24.48 ns and hold +0.091 ns, routing, DRC, LVS, antennas,
IR drop 0.142%, power 63.68 mW, crossings, equivalence with the RTL, the
gate-level benches, coverage and mutants (86.7% and 85%). The block holds
43,822 standard cells of 793,156 um2 in a die of 2,624,689 um2.

The clock and slew misses come from run 36S's soft blockages. They kept
global placement out of the CIR channels, which the global route needed,
and with it the cells that belong there:

- The leaf net ``clknet_5_7_0_u_corr.bank_clk``, one buf_16 at (880, 537)
  um, drives four bank write-data registers, two at y 280 um
  (``cir_wdata[41]``, ``[62]``) and two at y 757 um (``[71]``, ``[73]``),
  north of u_cir3. Its far pins see 410 ps of slew (typical), and the own
  clock script reads core_clk's skew at 0.708 ns and four tree pins over
  the 0.300 ns cap at the slow corner.
- The tie net of u_cir2's BIST address pins runs from a buffer at (1280,
  892) um, north of the CIR column, about 500 um to the pins, with 0.630
  ns of slew against the SRAM's 0.595 ns.

The fault ``reset_async_assert`` was caught (its check failed), but the
check's first line named the core domain's clear rather than u_ks0's
enable, which has had no reset since 7d49943; its ``says`` is corrected
at cba8675, and ``signoff run --only faults`` at 8e59626 in the same
checkout caught it (6 of 7). ``sram_offset_lost`` could not be judged,
because the clock script fails on the clean layout.

The own checks passed scan shift, the four-state reset check, the
mid-cycle reset check, the offset table, the hold-buffer area (2.44%),
TopMetal2 spacing, the floorplan and the abstract, and failed
``clock_tree`` (above) and ``reset_timing``::

   reset core slow setup judged  slack  -0.776 ns  endpoints   695  at u_regs.response_rdata[16]$_DFFE_PP_/D
   reset core slow setup qualified slack  -0.623 ns  endpoints    57  at res_data[23], judged at res_valid
   reset core slow setup dead    slack  -1.148 ns  endpoints  2064  at u_corr.g_tap[38].acc_q_q[15]$_DFF_P_/D
   reset smp  slow setup judged  slack   4.240 ns  endpoints    85  at u_ingress.held_slot_time[5]$_DFFE_PP_/D
   reset host slow setup judged  slack   5.029 ns  endpoints    57  at u_host.u_req_sync.stage1_q$_DFF_PN0_/D

With the reset net sized, 17 endpoints still fail at the slow corner, all
at the core's read data register, whose load enable decodes
``access_state_q``; the typical and fast corners pass. The registers dead
after a reset miss by up to 1.148 ns, which the mid-cycle reset bench's
unknowns show to reach nothing.

What is left
============

- Keep the bank write-data registers and the SRAMs' tie cells beside the
  pins while the channels stay clear of other logic, for example by
  placing them, or the ties, before global placement, and check the
  bank clock leaf and the tie nets on the global route.
- Load the read data register from a registered enable, so that no
  cleared flop's clear-to-output arc feeds it in the cycle after a core
  reset takes effect (an RTL change and another layout).
