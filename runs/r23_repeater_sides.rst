.. ----------------------------------------------------------------------------
.. r23_repeater_sides.rst: make signoff from a fresh clone of 6529c67
.. ----------------------------------------------------------------------------

==================================================
Run 23: make signoff from a fresh clone of 6529c67
==================================================

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of 6529c67
with an empty ``build/``, 8 threads, started while run 22 was in its
ECO. 6529c67 is bce5228 with one change to ``flow/clock_channels.tcl``,
made from run 22's detailed route: on a net that the channel step
stretches, each side of the driver, up or down the SRAM column, with two
or more loads beyond the tree's buffer distance of 300 um gets a
repeater beside the nearest of them (run 22: one repeater for loads
beyond 450 um). It aims at u_corr's bank clock root, whose far pins were
over the slew cap in run 22. The change is not on the main line.

Seven repeaters were added: on clknet_4_8_0, 4_10_0, 4_11_0, 4_13_0
and 4_15_0 of the register tree, on u_corr's flush clock and on the
bank clock root (two of its seven loads, 364 um above the driver; the
load below it stands alone and kept its wire).

.. table:: Timing through the flow (ns)

   ===================================  =======  =======  =================
   Step                                 Setup    Hold     Parasitics
   ===================================  =======  =======  =================
   after the tree stage                 -0.029   -0.005   placement
   after the global route's repairs     +0.224   -0.086   global route
   after detailed routing (ECO before)  -0.374   -0.097   extracted
   ECO, round 1 routed                  -0.469   +0.073   extracted
   ECO, round 2 routed (kept)           +0.218   +0.056   extracted
   ECO, round 3 routed (kept)           +0.218   +0.064   extracted
   ===================================  =======  =======  =================

The figures are read as in run 22. The detailed route loses 0.598 ns
against the global route (run 22: 0.755 ns). The ECO's first round
changed 1,861 nets and left four trunk nets open, routed again once at
the default width; round 3 left one electrical violation in the flow's
count.

Clock trees
===========

.. table:: core_clk and scan_clk through the flow, slow corner (ns)

   =================================  =======  =========  ===============
   Step                               Skew     scan_clk   Worst tree pin
                                               insertion  slew
   =================================  =======  =========  ===============
   global route (make grt)            0.528    2.621      0.275
   detailed route, ECO's extraction   0.619    2.695      0.269
   sign-off's parasitics              0.666    2.731      0.265
   =================================  =======  =========  ===============

The detailed-route figures are the clock script's on
``5_2_route_dr.odb`` with the ECO's first extraction, a probe after the
run and not in the flow. Every tree pin is within the slew cap after the
detailed route (worst 0.269 ns, clkbuf_2_1_0_u_corr.bank_clk_far/A, the
bank clock root's lone far load), so the repeaters did what they were
for. But the skew fails after the detailed route, 0.619 ns against 0.6,
and scan_clk's insertion is within 5 ps of its limit of 2.7 ns. The
latest sinks are u_corr's cir_wdata and cir_addr registers behind the
bank clock root's new repeater (2.397 ns on the global route): the tree
stage's clock gate step (``flow/gate_latency.tcl``) found u_corr's bank
gate 0.060 ns late on placement estimates, not more than its step of
0.06 ns, and left the delay cell ahead of it, which run 22's tree stage,
with the bank gate 0.066 ns late, had taken off. Since the ECO adds
skew too (run 22: 0.047 ns), sign-off's figures are worse still: core_clk
skew 0.666 ns and scan_clk insertion 2.731 ns in shift mode, both over
their limits, at the slow corner (typical 0.471 ns, fast 0.341 ns of
skew); every tree pin is within the slew cap at every corner (0.265 ns
worst, slow) and every offset within 0.112 ns of its target.

Sign-off
========

``signoff run signoff/mra.toml --record``: **SIGNOFF FAIL, 29 passed;
failed: rebuilt; open: faults**, as in run 22 (``views/`` held run 21's
views). Every check of the layout passes: setup +0.218 ns, hold +0.064
ns, routing 0, DRC, LVS, antennas, IR drop 0.216%; 43,259 standard
cells of 781,994 um2, 1,168 hold buffers (2.44%). The own checks pass
but the clock script, which fails on skew and scan_clk insertion alone.

Run 23 shows that the repeaters clear the slew cap, and that their
delay, with the bank gate's delay cell left in place, costs the skew
and insertion margins. Run 25 judges the gate step on its placement.
