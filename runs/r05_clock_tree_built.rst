.. ----------------------------------------------------------------------------
.. r05_clock_tree_built.rst: clock trees with the SRAM offset
.. ----------------------------------------------------------------------------

==========================================
Run 5: clock trees with the scheduled offset
==========================================

Run 4 left core_clk at 2.42 to 3.14 ns of insertion with 0.72 ns of
skew, and the SRAMs on a macro tree of their own. This run is the tree
stage of ``make`` at commit b64e680, on the
placement of commit 36a6a73, in which the core side registers the held
host request.

Four causes were read from the tree of run 4 and from trial builds on the
same placement, each measured by ``scripts/clock_tree.tcl``.

1. The trunk had a buffer every 100 um. A buf_16 stage costs about
   0.12 ns at the slow corner and 300 um of wire less than 0.01 ns, so the
   trunk now has one every 300 um, with level balancing of the gated
   branches. Mean core_clk arrival fell from 2.82 to 2.36 ns.
2. The tree builder moves the root mux to the centre of its sinks. The
   port's own driver then ran an 800 um wire (0.33 ns of slew at the first
   buffer). Holding the mux at the port made the tree 0.4 ns deeper and
   put 0.5 to 0.7 ns of slew on the clock gates' outputs, so the mux is
   left free and a buf_16 beside each port drives the wire.
3. One leaf drove loads 700 um away (0.38 ns of slew). Far loads of such a
   net now move to a buffer of their own (``flow/clock_slew.tcl``).
4. In shift mode the host_clk tree was 1.3 ns shallower than core_clk's,
   a skew of 1.47 ns on scan_clk. Delay cells on the scan_clk input of the
   host root mux bring its mean arrival to core_clk's
   (``flow/scan_balance.tcl``).

The SRAM clock pins leave the net before the tree is built and join it
through ``flow/sram_offset.tcl``. A first version with one buffer and
taps within 250 um of the pins found no tap early enough near u_ks0 and
u_cir0 (offsets of -0.06 and -0.17 ns). Branches of one buf_16 for every
300 um from any ungated tap met the target.

.. code-block:: text

   sram_offset: 399 taps, register mean 2.403 ns, SRAM target 1.803 ns
   sram_offset: u_cir0.u_mem fed from delaynet_1_core_clk by 3 buffers, arrival 1.797 ns, offset 0.606 ns
   sram_offset: u_cir3.u_mem fed from clknet_leaf_3_core_root_clk by 2 buffers, arrival 1.738 ns, offset 0.665 ns
   scan_balance: host_clk tree 1.545 ns against core_clk's 2.800 ns, 3 cells, now 2.772 ns

.. table:: Tree of the clock stage, placement estimate, no derate

   ==========================  ===============  ===============
   Figure                      Run 4            Run 5
   ==========================  ===============  ===============
   core_clk insertion, slow    2.563 to 2.993   2.210 to 2.584
   core_clk skew, slow         0.429            0.374
   SRAM offset, slow           -0.09 to +0.04   0.592 to 0.672
   SRAM offset, fast           not built        0.308 to 0.349
   worst core_clk tree slew    0.342            0.269
   scan_clk skew, slow         not measured     1.472, then 0.374
   ==========================  ===============  ===============

After the tree the flow repaired setup and hold on the flow SDC with a
hold margin of 0.05 ns: 648 hold buffers, setup -0.004 ns and hold
+0.050 ns at the slow corner with placement parasitics.

scan_clk's insertion in shift mode stays at 2.98 ns at the slow corner,
over the 2.7 ns limit, because scan_clk reaches the core_clk mux at the
die's centre from its south pin through a tree of its own. A buffer at
the scan_clk pin, tried once, led the tree builder to a different and
worse core_clk tree (mean 3.27 ns), and was taken out.
