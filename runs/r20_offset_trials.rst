.. ----------------------------------------------------------------------------
.. r20_offset_trials.rst: SRAM offset trials on run 18's placement
.. ----------------------------------------------------------------------------

=====================================================
Run 20: SRAM offset trials on run 18's placement
=====================================================

Run 19's trial A (a late gate taken off a shared delay cell) passed the
clock check on the global route with 0.15 ns of skew margin, but left
the SRAM offsets up to 0.108 ns short there; aiming them past the target
fed the SRAM branches from the root nets and slowed the whole tree. The
trials below look for taps and branches that reach an aimed offset
without loading the root. Each runs the tree stage and the global route
again on a copy of run 18's build (its placement unchanged), 8 threads,
with ``make grt``, and is judged by the clock check on the global
route's parasitics. All carry trial A's change to
``flow/gate_latency.tcl``.

SRAM root buffers beside the mux
================================

Two buf_16 cells were placed beside the root mux (u_core_clk_mux, a
mux2_2) with their inputs on its output net, each to feed up to four
SRAM branches. On placement estimates the mean register arrival rose
from 2.005 to 2.113 ns at the slow corner before any branch was built:
two buffer inputs and a few microns of wire on the mux's net slow every
register by 0.11 ns, which would have taken scan_clk's insertion (2.544
ns in run 19's trial A) to about 2.65 ns against 2.7. The trial was
stopped at the tree stage. The root mux net is no tap in the flow since.

Shorter branches and a bias
===========================

``flow/sram_offset.tcl`` then kept its taps below the root mux, checked
each tap's room under the fanout limit of 8 as branches were added,
allowed branches of one buffer per 500 um as well as per 300 um, and
took the register mean again after each branch. The target is the slow
corner's offset plus a bias: 0.04, 0.08 and 0.12 ns were run. The run
with 0.04 ns was stopped during its global route: its branches came out
as long as those of 0.08 ns on estimates (the candidates are a few
discrete branch lengths), so it could not tell the two apart.

.. table:: Branches chosen on placement estimates

   ============  ==================================  ==================================
   SRAM          Bias 0.08 ns                        Bias 0.12 ns
   ============  ==================================  ==================================
   u_cir0        clknet_1_1__leaf_core_root_clk, 2   clknet_0_core_root_clk, 3
   u_cir1        clknet_1_1__leaf_core_root_clk, 2   clknet_0_core_root_clk, 3
   u_cir2        delaynet_1_core_clk, 1              clknet_1_1__leaf_core_root_clk, 2
   u_cir3        delaynet_1_core_clk, 1              clknet_1_1__leaf_core_root_clk, 2
   u_ctx         delaynet_1_core_clk, 1              clknet_1_1__leaf_core_root_clk, 2
   u_ks0         clknet_1_1__leaf_core_root_clk, 2   clknet_1_0__leaf_core_root_clk, 2
   u_ks1         clknet_1_1__leaf_core_root_clk, 2   clknet_1_0__leaf_core_root_clk, 2
   register mean 2.029 ns                            2.055 ns
   ============  ==================================  ==================================

Each entry is the tap and the number of buf_16 stages. Run 18's
branches had up to three stages, from the same level-1 nets and from the
delay cells' nets.

.. table:: Clock check on the global route (ns)

   ==============================  ===============  ===============  ===============
   Figure                          Run 18           Bias 0.08        Bias 0.12
   ==============================  ===============  ===============  ===============
   core_clk skew, slow (0.6)       0.559            0.429            0.401
   scan_clk insertion, slow (2.7)  2.655            2.526            2.497
   offset errors, slow (0.15)      -0.096..-0.026   -0.040..+0.025   +0.043..+0.154
   offset errors, typical          -0.104..-0.046   -0.068..-0.022   -0.025..+0.060
   offset errors, fast             -0.091..-0.042   -0.075..-0.023   -0.044..+0.023
   worst tree pin slew, slow       0.275            0.275            0.275
   verdict                         pass             pass             fail (u_ctx)
   ==============================  ===============  ===============  ===============

With a bias of 0.12 ns u_ctx's offset is 0.154 ns past its target at
the slow corner. With 0.08 ns every offset is within 0.075 ns of its
target at every corner. From the global route to the routed layout, run
18's offsets moved by -0.067 to +0.040 ns at the slow corner (-0.052 to
+0.034 ns typical, -0.040 to +0.028 ns fast), so 0.08 ns is expected to
keep them within the tolerance once routed, with little margin at the
typical and fast corners: the branches' offsets shrink less than the
targets do from the slow corner to the others (typical 0.61, fast 0.39
of the slow offset, against 0.70 and 0.50 in the targets), since more
of a short branch's delay is wire.

Second setup repair on the global route
=======================================

In run 18 the global route's repair ended at -0.024 ns against its 0.2
ns margin, and the stage's database was at -0.567 ns: the incremental
route after the repair lengthened the nets it had repaired.
``flow/grt_parasitics.tcl`` (the stage's closing hook) now runs the
repair once more on the routes as they stand and routes the changed
nets again. In the trial with a bias of 0.08 ns its design repair
found five slew violations and one fanout violation (6 buffers, 1 cell
resized), and its timing repair 68 endpoints within the 0.2 ns margin,
worst -0.404 ns in its own count (11 buffers, 34 cells resized); the
hook took 66 seconds in all, the SPEF included. Read from ``5_1_grt.odb`` with its SPEF
and ``constraints/mra_func.sdc``, setup is +0.277 ns at the slow corner
(run 18: -0.567 ns) and hold -0.017 ns at the fast corner (run 18:
-0.004 ns) at an SRAM data input, which the ECO's hold repair takes.

What the trials leave for the flow
==================================

The flow at 7c5e084 carries the bias of 0.08 ns, the taps below the root
mux, the shorter branches and the second repair on the global route.
Run 21 is ``make signoff`` from a fresh clone of that commit; its tree
stage and global route repeat the 0.08 ns trial exactly, at the same
thread count on the same placement.
