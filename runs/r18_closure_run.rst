.. ----------------------------------------------------------------------------
.. r18_closure_run.rst: make signoff from a fresh clone, the ECO keeping the trunks
.. ----------------------------------------------------------------------------

===================================================================
Run 18: make signoff from a fresh clone, the ECO keeping the trunks
===================================================================

Run 18 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with
an empty ``build/``, 8 threads. Against run 15 (b594972) it has two
changes, each at the cause of a run 15 miss:

- placement holds the reset ports' input buffers at their pins
  (``flow/port_buffers.tcl``, a1a234d; run 15: host_rst_n's buffer 1.3 mm
  from its pin, and the slow Liberty model 47.2 ps pessimistic there);
- the ECO keeps the route stage's clock trunk wires, with the rule taken
  off before its router reads them back, and routes again at the default
  width only the nets that ``flow/route_check.py`` finds open after each
  route; a third ECO round follows a kept second one while a figure
  still fails (efd5a2c, 629680b, a11fe2f, 63b978c; run 15: the trunks
  routed again up to 28% longer; run 17: the trial on run 15's route).

The clone was made at a1a234d, and every flow stage up to the detailed
route ran there. The clone was then moved to 63b978c, whose changes
after a1a234d are in ``flow/eco.tcl`` alone (a first start of the ECO at
a11fe2f was stopped ten minutes in, once run 17 showed that its mending
route under the rule broke spacing), and ``make signoff`` started again:
the stages before the ECO found their inputs unchanged and did not run
again. So the layout is that of a clean checkout of 63b978c.

.. table:: Stage times (8 threads)

   ==================  ========
   Stage               Minutes
   ==================  ========
   synthesis to place  8
   clock tree          12
   global route        21
   detailed route      43
   ECO (three rounds)  53
   final and views     4
   sign-off            40
   own checks          6
   ==================  ========

The detailed route shared the machine with run 17's sign-off.

.. table:: Timing through the flow (ns)

   ===================================  =======  =======  ===========
   Step                                 Setup    Hold     Parasitics
   ===================================  =======  =======  ===========
   after the global route's repair      -0.567   -0.004   global route
   after detailed routing (ECO before)  -1.794   -0.086   extracted
   ECO, round 1 routed                  -0.981   +0.080   extracted
   ECO, round 2 routed (kept)           +0.339   +0.005   extracted
   ECO, round 3 routed (kept)           +0.339   +0.080   extracted
   sign-off                             +0.339   +0.080   sign-off
   ===================================  =======  =======  ===========

The global-route figures are read from ``5_1_grt.odb`` with its SPEF for
each corner and the flow's constraints. The detailed route loses 1.2 ns
against the global route (target 0.3 ns). Its worst path,
u_window.g_fine to u_regs.response_rdata[0], has an a221oi_1 driving
0.228 pF (3.79 ns at the slow corner) on the read-data multiplexer. The
ECO's first round gave 207 long nets a buffer at their driver; its
route left an o21ai_1 driving 0.199 pF into u_timestamp.mag_q[14]
(-0.981 ns), which the second round buffered. Electrical violations, in
the flow's count: 93 before, 10, 2 and 0 after the rounds.

Route check in the ECO: round 1 took the rule off all 370 rule nets and
changed 2,244 nets (2 of them clock nets); after its route three trunk
nets were open (clknet_2_0_0_u_corr.bank_clk,
clknet_2_2_0_u_corr.bank_clk, clknet_2_1_0_u_fifo.g_entry[0]'s), routed
again once at the default width, and then none. Rounds 2 and 3 left no
open net.

.. table:: Trunk lengths (um)

   =================================  ===========  ========
   Net                                Route stage  Final
   =================================  ===========  ========
   clknet_leaf_3_core_root_clk        1,317        1,320
   clknet_0_u_corr.bank_clk           2,343        2,348
   clknet_2_0_0_u_corr.bank_clk       636          635
   clknet_2_2_0_u_corr.bank_clk       955          882
   all clock nets                     279,258      279,976
   =================================  ===========  ========

The ECO no longer lengthens the trunks. This run's tree, placed anew
after the port buffers moved, routes its u_corr.bank_clk root trunk
2,343 um at the route stage (run 15: 1,873).

Global route: no overflow on any layer (Metal2 50.4%, Metal3 34.6%,
Metal4 21.4%, Metal5 6.9% of resources used). The clock check on the
global route passes at every corner and mode: core_clk skew 0.559 ns,
insertion 1.872 to 2.431 ns, scan_clk 2.655 ns at the slow corner.

Sign-off
========

``signoff run signoff/mra.toml``: **SIGNOFF FAIL, 29 passed; failed:
rebuilt; open: faults.** ``rebuilt`` failed because ``views/`` held run
15's views; ``faults`` is open on its pending row. Every check of the
layout passes: setup, hold, electrical, clocks, crossings, routing (0
router violations), DRC (0), LVS, antennas, parasitics, IR drop, goals.

.. code-block:: text

   setup  func slow  +0.3390  u_window.g_fine[8].fine_q[0] -> u_corr.g_tap[35].acc_q_q[14]
   hold   func fast  +0.0798  u_keystream.mem_wdata[63] -> u_ks1.u_mem
   hold   shift fast +0.0900  host_rst_n -> u_host_rst_core_sync.stage1_q
   faults            4 of 5 caught; sram_offset_lost: the command fails
                     without the fault (scripts/clock_tree.sh)
   DRC 0, router violations 0, IR drop 0.153% (1.84 mV), cell area
   782,924 um2, 43,233 standard cells, hold buffers 2.48%

Own checks
==========

.. table:: Own checks of run 18

   ==============  ======  ====================================================
   Check           Result  Figure
   ==============  ======  ====================================================
   scan_shift      pass    8 chains, no error
   xcheck          pass    control outputs never unknown after reset
   clock_tree      fail    core_clk skew 0.651 ns, scan_clk 2.720 ns (slow)
   offset_table    fail    4 of 33 outside: u_cir3 at slow and typical
   hold_buffer     pass    1,189 cells, 19,416 um2, 2.48%
   tm2_spacing     pass
   floorplan       pass
   abstract        pass
   liberty         pass    every group within -20/+40 ps; resets -2.5 ps
   ==============  ======  ====================================================

The Liberty check passes at every corner: the reset ports, 28 to 47 ps
pessimistic in run 15, are within 2.5 ps (host_rst_n against core_clk,
slow: flat -1.2946, model -1.2967 ns).

The clock script fails at the slow corner: core_clk insertion 1.825 to
2.476 ns, skew 0.651 ns (limit 0.6); scan_clk in shift mode 2.720 ns
(limit 2.7), skew 0.651 ns. Typical and fast pass. Tree pins: 0.256 ns
worst at the slow corner, under the 0.30 ns cap. The latest sinks are
the u_corr.cir_wdata registers on the u_corr.bank_clk branches (2.46 to
2.476 ns), the earliest u_timestamp and u_swap registers (1.825 ns). On
the global route the spread was 1.872 to 2.431 ns: the route adds 0.045
ns at the late end and takes 0.047 ns off the early one. Along the
latest sink's clock path (u_corr.cir_wdata[114], slow corner):

.. code-block:: text

   stage                                 global route  final   (ns)
   clkbuf_leaf_3_core_root_clk           0.186         0.217
   delaybuf_0_core_clk                   0.194         0.266
   u_corr.u_bank_gate (GCLK)             0.211         0.232
   clkbuf_0_u_corr.bank_clk              0.240         0.230
   clkbuf_2_3_0_u_corr.bank_clk          0.243         0.255
   clkbuf_5_28__f_u_corr.bank_clk        0.185         0.232
   wire to the register's clock pin      0.093         0.038
   arrival                               2.431         2.476

The largest step is delaybuf_0_core_clk, the buffer that
``flow/clock_channels.tcl`` moves across an SRAM to its loads: its input
net, clknet_leaf_3_core_root_clk, routes 1,320 um, and the global route's
estimate of that net is 0.07 ns short, as in run 15 (0.161 against 0.312
ns there, with the trunk routed again). The offset
table fails on u_cir3's two pins (slow 0.440 against 0.60 ns, typical
0.268 against 0.42 ns); the other 29 are within 0.15 ns.

Against run 15 the trunks hold their length and the offset faults fall
from 10 to 4, but the tree as built had only 0.041 ns of skew margin on
the global route (run 15: 0.153 ns), and the route's 0.09 ns takes it
over. The next fix belongs at the tree stage: u_corr.bank_clk's gate
fed from an earlier tree level, or the SRAM crossing at
delaybuf_0_core_clk driven harder, with 0.15 ns of skew margin kept on
the global route.

Run 18b
=======

Commit 5ffaae0 released run 18's views into ``views/`` with its offset
table and figures, and wrote run 18's pending rows. Run 18b is ``make
signoff`` at 5ffaae0 in a copy of run 18's build: every flow stage found
its inputs unchanged and did not run again. ``signoff run
signoff/mra.toml``: **SIGNOFF OPEN, 31 passed; open: faults; not
applicable: frozen, levels.** ``rebuilt`` passes (the views equal the
built ones), and so do ``record`` and every check of the layout.

Pictures: ``pictures/r18_final.png`` (layout), ``pictures/r18_clock.png``
(core_clk's tree nets), ``pictures/r18_congestion.png`` (global route).
