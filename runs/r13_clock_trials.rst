.. ----------------------------------------------------------------------------
.. r13_clock_trials.rst: clock tree trials judged on the global route
.. ----------------------------------------------------------------------------

=================================================
Run 13: clock tree trials judged on global route
=================================================

The clock misses of runs 7, 10 and 11 came from clones and splits that
the ECO hung on clock nets, timed on placement estimates and then moved
by its route. Run 13 built trees from run 10's placed database and judged
each on the parasitics of its global route (``estimate_parasitics
-global_routing``), with ``scripts/clock_tree.sh`` at every corner and
mode, the corners scaled as sign-off scales them. Each trial ran the tree
stage's hook without its timing repair, which moves no clock cell, then a
global route; the figures are those of the routed clock nets.

Trial A is run 10's tree. On its global route the tree misses every
limit:

.. code-block:: text

   clock core_clk  sinks  4254 insertion 2.168 to 2.890 mean 2.380 skew 0.723
   slew  core_clk  pins  7164 worst 0.499 at clkbuf_leaf_197_core_root_clk_regs/A limit 0.300 over 54
   clock scan_clk  sinks  5827 insertion 2.808 to 3.531 mean 3.015 skew 0.723

Three causes were read from its paths and nets:

- core_clk's port buffer stands at the south edge, and the tree builder
  moves the root mux to the centre of its registers, 1,300 um away. The
  wire between them ran on Metal2 and Metal3, and scan_clk crossed the
  same distance from its port with no buffer at all (0.6 ns more than
  core_clk at its latest sinks).
- The builder's dummy loads (inv_16, 44 fF each) sat on leaf nets that
  the global route already made slow.
- Leaf nets in the channels of the CIR column are driven from the far
  side of an SRAM, and their routes go round it.

.. table:: Clock trees on the global route (slow corner, func; scan_clk in shift)

   =====  ===========================================  ==============  =====  =============  ==========
   Trial  Change against run 10's tree                 core_clk (ns)   Skew   scan_clk max   Tree pins
                                                                                             over 0.30
   =====  ===========================================  ==============  =====  =============  ==========
   A      none                                         2.168 - 2.890   0.723  3.531          54
   C      clock nets on Metal4 and Metal5, double      ..              ..     ..             ..
          width and spacing on every clock net
   E      Metal4 and Metal5, rule on the trunk nets,   2.100 - 3.063   0.963  3.265          25
          scan_clk port buffer before the tree
   F      Metal4 and Metal5, rule on the trunk nets,   1.866 - 2.687   0.822  2.910          32
          scan_clk port buffer after the tree
   G      F with Metal3 to Metal5                      2.032 - 2.902   0.870  3.142          31
   H      F without dummy loads                        1.867 - 2.434   0.567  2.658          35
   J      H, last SRAM branch buffer at the SRAM pins  1.921 - 2.529   0.608  2.707          27
   K      J, tree buffers whose loads all lie across   1.870 - 2.473   0.603  2.689          5
          an SRAM moved to them
   L      K, loads across an SRAM from a buffer with   1.880 - 2.388   0.508  2.607          0
          others on its side taken by a copy of it
   =====  ===========================================  ==============  =====  =============  ==========

Trial C's global route overflowed round the clustered leaf buffers and
dropped the rule net by net; it was stopped. In trial E the builder left
the root muxes at the ports, so the weak mux drove the whole trunk, and
skew grew. Trial F keeps the builder's root muxes and buffers scan_clk
once the tree is built. A generalization of flow/gate_latency.tcl to the
delay cells ahead of the ungated register branch (trial I) changed
nothing, because on placement estimates that branch is not late, and was
not kept.

Trial H met insertion and skew on both clocks at the slow corner, but
five SRAM offsets missed and 31 register clock pins were over 150 ps at
the typical corner:

.. code-block:: text

   TYP sinks over 0.150: 31
     0.664 u_cir2.u_mem/A_CLK   net sram_clkbuf_2_net_2 (3 pins) driver sram_clkbuf_2_2 (1234,748)
     0.424 u_corr.cir_wdata[48]/CLK  net clknet_5_8__leaf_u_corr.bank_clk driver (1185,529)
     0.313 u_regs.cir_capture_q[16]/CLK  net clknet_6_43__leaf_core_root_clk_regs driver (1351,529)

u_cir2 spans y = 386 to 523 um with its clock pins on the top edge, and
the last buffer of its branch stood at y = 748, above u_cir3; the
bank_clk leaf buffer at y = 529 drives registers at y = 183 to 232,
below u_cir1. Both nets go round the SRAM column (x = 888 to 1591 um),
whose channels only their west ends reach. Trial J puts the last buffer
of each SRAM branch at the SRAM's clock pins, and every offset is then
within tolerance at every corner; it is the tree of commit 05bab90 and of
run 14. Its remaining misses are the tree pins and 27 register clock pins
over 150 ps at the typical corner, all on nets that cross an SRAM.

Trials K and L give such nets a driver on their loads' side. In K a
buffer whose loads all lie across an SRAM moves to them (15 buffers), and
seven register pins stay over 150 ps, on nets with loads on both sides.
In L those loads move to a copy of the buffer on its input net, so every
sink keeps its depth (34 buffers moved or copied). Trial L passes every
clock check at every corner and mode on the global route:

.. code-block:: text

   clock core_clk  sinks  4254 insertion 1.880 to 2.388 mean 2.095 skew 0.508
   slew  core_clk  pins  6615 worst 0.254 at clkbuf_0_core_root_clk/A limit 0.300 over 0
   clock scan_clk  sinks  5827 insertion 2.099 to 2.607 mean 2.299 skew 0.508
   TYP sinks over 0.150: 0

Every SRAM offset of trial L is within 0.06 ns of its target at the slow
corner. Trial L came after run 14 had started and is not in it.
