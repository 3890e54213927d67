.. ----------------------------------------------------------------------------
.. r15_closure_run.rst: make signoff from a fresh clone of b594972
.. ----------------------------------------------------------------------------

==================================================
Run 15: make signoff from a fresh clone of b594972
==================================================

Run 15 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit b594972 with an empty ``build/``, 8 threads. Against run 14
(e81d3a1) it has four changes, each at the cause of a run 14 miss:

- the ECO routes the nets under the double-width clock rule again with
  its changed nets (run 14: its router, reading those wires back, left
  200 clock trunk nets open);
- clock loads across an SRAM from their tree buffer get a driver on
  their side (``flow/clock_channels.tcl``, run 13's trial L; run 14: two
  register clock pins at 181.5 ps, typical);
- the scan chains of smp_clk and host_clk end on the registers that the
  crossing list names (run 14: chain 3 ended on u_host.held_addr_q[11]);
- the flow's constraints time the host, keystream and result ports'
  hold against scan_clk as the shift mode does (run 14: -0.002 ns at
  host_wdata[21], shift, fast corner).

A first attempt at f627e64 stopped at the tree stage: the sign-off's SDC
helpers refused the flow's second reading of the reset and sample ports,
whose functional input delays have no reference pin, once a referenced
scan_clk delay stood beside them. b594972 leaves those ports out.

.. table:: Stage times (8 threads)

   ==================  ========
   Stage               Minutes
   ==================  ========
   synthesis to place  7
   clock tree          10
   global route        20
   detailed route      34
   ECO                 45
   final and views     7
   sign-off            37
   ==================  ========

.. table:: Timing through the flow (ns)

   ===================================  =======  =======  ===========
   Step                                 Setup    Hold     Parasitics
   ===================================  =======  =======  ===========
   after the tree stage's repair        -0.016   +0.048   estimate
   after the global route's repair      -0.615   +0.023   global route
   after detailed routing (ECO before)  -1.712   -0.052   extracted
   ECO, round 1 routed                  -0.059   +0.007   extracted
   ECO, round 2 routed (kept)           +0.237   +0.056   extracted
   sign-off                             +0.237   +0.056   sign-off
   ===================================  =======  =======  ===========

The detailed route loses 1.1 ns against the global route (target 0.3 ns).
The worst path before the ECO, u_regs.cir_bank_q[0] to
u_regs.response_rdata[9], has an a21oi_1 driving 0.294 pF (2.834 ns) and
an a221oi_1 driving 0.104 pF (2.546 ns) on the read-data multiplexer; the
global-route estimate carries neither the extraction's higher capacitance
on such nets nor the slow corner's 1.12 scaling. Electrical violations
before the ECO: 100 (run 14: 67). The ECO's first round routed 2,588
nets, 381 of them clock nets (the rule's trunks and the nets whose sinks
moved), without a router fault; its second round routed 152 nets.

The clock trees on the global route (``make grt``) pass every check at
every corner and mode: core_clk 1.884 to 2.330 ns, skew 0.447 ns;
scan_clk up to 2.553 ns in shift mode; worst tree pin 0.263 ns, all at
the slow corner; every SRAM offset within 0.099 ns of its target.

Sign-off (``signoff run signoff/mra.toml``, both modes, every corner):

.. code-block:: text

   FAIL   rebuilt      1 of 6 items passed      views/ held run 14's views
   FAIL   crossings    9 of 10 items passed     only the pending row: nothing fails under mra:crossings
   FAIL   parasitics   3 of 4 items passed      only the pending row
   FAIL   slack        42 of 43 items passed    only the pending row
   FAIL   clocks       16 of 17 items passed    only the pending row
   FAIL   routing      6 of 7 items passed      only the pending row
   FAIL   lvs          12 of 13 items passed    only the pending row
   FAIL   drc          3 of 4 items passed      only the pending row
   ERROR  faults       4 of 5 items passed      sram_offset_lost: the command fails without the fault
   PASS   lock, design, size, bench, structure, placement, antenna, grid, equiv,
          electrical, coverage, corners, macros, constrained, exceptions, sdc,
          gatesim, power, ir, rtl, mutants, goals
   N/A    levels, record (figures written to runs/signoff.csv)
   SIGNOFF FAIL mra (not signed off): 22 passed

Every check of the layout passes. The failures are of the project's
bookkeeping: ``rebuilt``, because ``views/`` held run 14's views, and the
pending rows of run 14 (routing, LVS, parasitics, clocks, slack,
crossings and DRC), which now name checks that pass. Both are mended
in the commit that follows the run (views released, rows removed), and
the same sign-off was run again there (run 15b below).

Worst paths at sign-off, and the project's own checks on sign-off's
parasitics:

.. code-block:: text

   setup func slow  +0.237 ns  u_host.core_state_q[2] to u_regs.response_rdata[13]/D
   hold  func fast  +0.056 ns  u_timestamp.threshold_q[3] to u_corr.flush_group_out[1]/SCD
   hold  shift fast +0.056 ns  the same path
   hold  func slow  +0.107 ns  u_keystream.mem_wdata[49] to u_ks1.u_mem/A_DIN[49]
   clock core_clk  insertion 1.853 to 2.506 skew 0.653   (slow; limit 0.6)   FAIL
   clock scan_clk  insertion 2.058 to 2.711 skew 0.653   (slow, shift; 2.7)  FAIL
   clock smp_clk   insertion 1.708 to 1.821 skew 0.112   (slow)
   clock host_clk  insertion 0.984 to 1.005 skew 0.022   (slow)
   slew  core_clk  worst 0.288 ns at clkbuf_2_2_0_u_corr.bank_clk_far/A, limit 0.300
   offsets         23 of 33 within 0.15 ns; u_cir0 0.437, u_cir3 0.403 ns against 0.60 (slow)  FAIL
   hold_area: 1157 hold buffers, 18893 um2 of 782498 um2 in 43195 standard cells, 2.41%
   check_liberty: FAIL slow: 2 of 51 groups outside -20/+40 ps (host_rst_n setup +47.2 ps)
   scan shift, reset check, TopMetal2 spacing, floorplan, abstract: PASS

The clock trees miss the project's own limits on sign-off's parasitics
while they passed on the global route. The latest core_clk sinks are
u_corr.cir_wdata registers on the u_corr.bank_clk branches (2.506 ns at
the slow corner, 2.330 ns on the global route). Along their path the
stage from clkbuf_leaf_3_core_root_clk to delaybuf_0_core_clk, the
buffer that ``clock_channels.tcl`` moved across an SRAM to its loads,
took 0.161 ns on the global route and 0.312 ns in the final layout. Both
that net and clknet_0_u_corr.bank_clk are trunk nets under the
double-width rule, which the ECO routes again: their routed length went
from 1,013 to 1,296 um and from 1,873 to 2,166 um between the route
stage's database and the final one. The ECO's global route of these nets
runs among the wires that it keeps, so it finds longer paths than the
route stage, which routed the clock nets first. The same late branch
sets the core_clk registers' mean arrival that the SRAM offsets count
from, so the offsets of u_cir0 and u_cir3, whose branches did not move,
fall short. The next step is to keep the trunk wires of the route stage
through the ECO (the router's read-back fault found in run 14 is the
cause to remove), or to give the rerouted trunks the route stage's
guides, and to check the moved buffer's input net against the cap on
the global route with margin.

Pictures of the run: ``pictures/r15_final.png`` (layout, 1,600 pixels),
``pictures/r15_clock.png`` (core_clk's tree nets over the floorplan) and
``pictures/r15_congestion.png`` (the global route's congestion map, no
overflow on any layer: Metal2 50%, Metal3 34%, Metal4 22%, Metal5 7%).

Run 15b
=======

Run 15b is ``make signoff SIGNOFF_FLAGS=--record`` at commit bbda08e,
which released run 15's views into ``views/`` and removed the pending
rows that run 15 showed passing, in a copy of run 15's clone with its
``build/``. Every flow stage found the content of its inputs unchanged
and did not run again; the views were written again from the same final
database, and sign-off ran in full (its out folder is emptied first).

.. code-block:: text

   PASS   lock, rebuilt, design, size, bench, structure, placement, antenna,
          crossings, equiv, coverage, grid, parasitics, electrical, slack,
          corners, constrained, clocks, exceptions, macros, sdc, gatesim,
          power, routing, ir, rtl, mutants, lvs, drc, goals
   ERROR  faults       4 of 5 items passed
          sram_offset_lost: the command fails without the fault
   N/A    frozen, levels, record
   SIGNOFF FAIL mra (not signed off): 30 passed; failed: faults

Its figures in ``runs/signoff.csv`` equal run 15's. The own checks of
run 15b gave the same figures as run 15's: the clock script and the
offset table fail with the same numbers, the Liberty check fails at the
slow corner (host_rst_n +47.2 ps), and scan shift, the reset check, hold
area (2.41%), TopMetal2 spacing, the floorplan and the abstract pass.
