.. ----------------------------------------------------------------------------
.. r19_tree_trials.rst: clock tree trials on run 18's placement, judged on the global route
.. ----------------------------------------------------------------------------

=====================================================================
Run 19: clock tree trials on run 18's placement, on the global route
=====================================================================

Run 18's clock trees miss the own limits at the slow corner (core_clk
skew 0.651 ns, scan_clk insertion 2.720 ns, u_cir3's offsets 0.160 ns
short). Its latest sinks are the 136 registers behind u_corr's bank
clock gate, and the largest step on their path is delaybuf_0_core_clk,
the delay cell that the tree builder put ahead of that gate and of the
flush gate, and that ``flow/clock_channels.tcl`` moved across an SRAM.

``flow/gate_latency.tcl`` removes a delay cell ahead of a gate whose
registers are later than the clock's mean by more than 0.06 ns on
placement estimates, but only a cell that drives that gate alone. In run
18 it found the bank gate's registers 0.072 ns late and removed nothing,
because delaybuf_0_core_clk drives both gates. Routed, they were about
0.4 ns later than the mean.

Both trials below run the tree stage and the global route again on a
copy of run 18's build (its placement unchanged), 8 threads, with
``make grt``, and are judged by the clock check on the global route's
parasitics. Neither is in the flow: the patch of each is beside this
record (``r19_gate_trial.patch``, ``r19_offset_trial.patch``), applied by
hand to a copy of commit 63b978c.

Trial A: a shared delay cell
============================

Where the delay cell ahead of a late gate drives other loads too, the
cell stays for them and the late gate alone joins the cell's input net,
if that net has room under the fanout limit of 8. In the trial the bank
gate left delaybuf_0_core_clk (its registers' mean, on estimates, from
0.072 ns late to 0.024 ns early).

.. table:: Clock check on the global route, slow corner (ns)

   ==========================  ===========  ===========
   Figure                      Run 18       Trial A
   ==========================  ===========  ===========
   core_clk insertion          1.872-2.431  1.872-2.320
   core_clk skew (limit 0.6)   0.559        0.448
   scan_clk insertion (2.7)    2.655        2.544
   worst offset error (0.15)   -0.096       -0.108
   tree pin slew (0.30)        0.275        0.275
   setup, hold                 -0.567,      +0.051,
                               -0.004       -0.005
   ==========================  ===========  ===========

The check passes at every corner and mode, with 0.152 ns of skew margin
and 0.156 ns under the insertion limit at the slow corner; run 18 lost
0.09 ns of skew from the global route to the routed layout. Setup on the
global route rises by 0.62 ns, since the bank registers' paths start
earlier. The offsets move the other way: the register mean falls, and
u_cir3 is 0.108 ns short on the global route, where run 18 was 0.093 ns
short (u_ks1 0.096 ns, its worst) and ended 0.160 ns short once routed.

Trial B: offsets aimed past the target
======================================

On top of trial A, ``flow/sram_offset.tcl`` aims each SRAM branch 0.12
ns past the slow corner's target (0.72 ns on placement estimates), for
the 0.1 ns that the offsets lost from the estimates to the global route
and the 0.07 ns more to the routed layout in run 18. To reach it the
script fed five of the seven SRAM branches from core_root_clk and
clknet_0_core_root_clk, the root nets, where run 18 had fed them from
the first tree level and the delay cells' nets.

.. table:: Clock check on the global route, slow corner (ns)

   ==========================  ===========  ===========
   Figure                      Trial A      Trial B
   ==========================  ===========  ===========
   core_clk insertion          1.872-2.320  2.371-2.721
   core_clk skew (limit 0.6)   0.448        0.349
   scan_clk insertion (2.7)    2.544        2.945
   scan_clk skew (0.6)         0.448        0.729
   offsets (target 0.60)       0.492-0.567  0.842-0.900
   tree pins over 0.30 ns      0            6
   ==========================  ===========  ===========

Trial B fails: the SRAM branches on the root nets load them, every
register arrives about 0.46 ns later, and the offsets overshoot the
+-0.8 ns bound (0.900 ns at u_ks0). An offset aimed past its target
has to come from a tap below the root, or the root has to be buffered
for the SRAM branches, before the bias can be tried again.

What the trials leave for the flow
==================================

Trial A's change cuts the skew on the global route by 0.11 ns and keeps
the check passing with 0.15 ns of margin; the SRAM offsets still fall
short by 0.1 ns there, and ran 0.07 ns shorter once routed in run 18,
so a full run with trial A alone would still be expected to miss the
offset table at u_cir3. Neither change is in the flow at the commit of
this record; both wait for a full run that also mends the offsets.
