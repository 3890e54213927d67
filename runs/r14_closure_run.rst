.. ----------------------------------------------------------------------------
.. r14_closure_run.rst: make signoff from a fresh clone of e81d3a1
.. ----------------------------------------------------------------------------

=================================================
Run 14: make signoff from a fresh clone of e81d3a1
=================================================

Run 14 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit e81d3a1 with an empty ``build/``, 8 threads. Against run 10 it has
the repair on the global route, the clock trees of run 13's trial J
(Metal4 and Metal5, double width and spacing on the trunks, no dummy
loads, scan_clk port buffer, SRAM branches ending at their pins), the
ECO that routes only its changed nets and makes no clock change, and the
keep-out rows cut one site and one row wider.

.. table:: Stage times (8 threads, with a second run beside it from the GRT stage on)

   ==================  ========
   Stage               Minutes
   ==================  ========
   synthesis to place  6
   clock tree          11
   global route        22
   detailed route      46
   ECO                 69
   final and views     7
   ==================  ========

Setup at the slow corner and hold at the fast corner, at each step, read
by the flow:

.. table:: Timing through the flow (ns)

   ===================================  =======  =======  ===========
   Step                                 Setup    Hold     Parasitics
   ===================================  =======  =======  ===========
   after the tree stage's repair        -0.015   +0.050   estimate
   after the global route's repair      -0.225   -0.135   global route
   after detailed routing (ECO before)  -1.930   -0.136   extracted
   ECO, round 1 routed                  +0.026   +0.026   extracted
   ECO, round 2 routed (kept)           +0.129   +0.061   extracted
   ===================================  =======  =======  ===========

The detailed route still loses 1.7 ns against the global route, where
the target was 0.3 ns. On the worst path (u_regs.access_state_q[8] to
u_regs.response_rdata[11]) three size-1 gates drive long nets whose
extracted capacitance is 9 to 62% above the global route's (_31226_
0.316 against 0.289 pF, _31300_ 0.222 against 0.158, _31301_ 0.097
against 0.060), and the slow corner scales the extraction's capacitance
by 1.12, which the global-route estimate does not. Electrical violations
before the ECO fell from 154 (run 10) to 67.

The clock trees on the global route (``make grt``) met insertion and skew
on every clock (core_clk 1.875 to 2.446 ns, skew 0.571 ns; scan_clk up to
2.668 ns at the slow corner), with 27 tree pins over the 0.30 ns cap and
the u_cir3 offset short of its target.

.. code-block:: text

   FAIL  routing  opens: 200 of 43580 signal nets open: sram_clkbuf_6_net_1
                  (sram_clkbuf_6_2/A on Metal1 ... does not reach sram_clkbuf_6_1/X), ...
                  Min_Area/Metal4: 206, Min_Area/Metal5: 204, Min_Area/Metal3: 10, Metal_Spacing/Metal2: 1
   FAIL  lvs      opens: 200 opens: sram_clkbuf_6_net_1 is in 2 pieces, ...
   FAIL  parasitics  200 of 43452 loaded nets have no or partial parasitics
   OPEN  clocks   slew/func/typ: 181.52 ps (at most 150), u_regs.cir_capture_q[16]/CLK; 2 of 5827 pins over
   FAIL  slack    hold/shift/fast: -0.002173 ns, host_wdata[21] to u_host.held_wdata_q[21]/D
   FAIL  crossings  u_host.held_addr_q[11] (host_clk) to scan_out[3] (core_clk) unlisted

The 200 open nets are the clock trunk nets under the double-width rule.
``signoff run --only routing`` on the route stage's database of this run
(5_2_route_dr.odb in place of the final one) passed every item, so the
wires were whole after detailed routing: the ECO's router, which reads
every wire that it keeps, lost their pin connections and minimum-area
patches. Run 12, without the rule, had no such fault. Routing the
rule's nets again in the ECO with the changed nets is the fix under
trial; it is not in this run.

Two register clock pins at the typical corner are over 150 ps, on a
leaf that crosses u_cir3 (the case of run 13's trials K and L). The last
register of scan chain 3 is now a host_clk register, so scan_out[3]
starts a crossing to core_clk that no entry lists. The hold miss of
2 ps is on a host_wdata input in shift mode at the fast corner.

The lock check compared the project with a copy of the locked files left
beside the clone from an earlier session, which lacks the die area goal;
``signoff run --only lock`` in the same clone against the current locked
files passes (2 of 2 items). The views in ``views/`` were run 10's, so
``rebuilt`` failed; they are replaced by this run's.

Worst paths at sign-off, and the project's own checks on sign-off's
parasitics:

.. code-block:: text

   setup func slow  +0.129 ns  u_swap.flush_group[1] to u_corr.flush_data[107]
   hold shift fast  -0.002 ns  host_wdata[21] to u_host.held_wdata_q[21]/D
   hold func fast   +0.061 ns
   clock core_clk  sinks  4254 insertion 1.658 to 2.010 mean 1.827 skew 0.352   (slow)
   clock scan_clk  sinks  5827 insertion 1.746 to 2.098 mean 1.913 skew 0.352   (slow, shift)
   slew  core_clk  pins  6617 worst 0.256 at clkbuf_leaf_199_core_root_clk_regs/A limit 0.300 over 0
   hold_area: 1117 hold buffers, 18240 um2 of 780629 um2 in 43063 standard cells, 2.34%
   check_liberty: FAIL slow: 51 groups, 2 outside -20/+40 ps (host_rst_n setup +45.1 ps)

Scan shift, the reset check, the clock trees, the offset table (every
offset within 0.103 ns of its target), hold area, TopMetal2 spacing, the
floorplan and the abstract pass; the Liberty check fails at the slow
corner. The clock figures rest on an extraction with partial parasitics
on the 200 open trunk nets, and are lower than the routed tree's would
be; sign-off's clock-pin slew check, on the leaves, found two pins over.
Every planted fault was caught, sram_offset_lost included, and the faults
check failed only because its pending row of e81d3a1 named nothing that
fails. The own checks ran in the same clone beside ``make signoff``'s own
invocation of them, on the same parasitics.

Pictures of the run: ``pictures/r14_final.png`` (layout, 1,600 pixels),
``pictures/r14_clock.png`` (core_clk's tree nets over the floorplan) and
``pictures/r14_congestion.png`` (the global route's congestion map).
