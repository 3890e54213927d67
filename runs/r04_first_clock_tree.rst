.. ----------------------------------------------------------------------------
.. r04_first_clock_tree.rst: first clock tree, stock builder
.. ----------------------------------------------------------------------------

======================================
Run 4: first clock tree, stock builder
======================================

The tree was built once on the repaired placement of run 3 (commit
ec4a5d2) by the flow's ``do-cts`` step with the committed settings
(cluster size 8, buffer distance 100 um) and ``flow/post_cts.tcl``, which
reads the SDC again with the tree built and repairs setup and hold. The
scheduled SRAM clock offset was not built. The figures below come from a
separate OpenROAD session on ``4_cts.odb`` with ``constraints/mra_func.sdc``,
propagated clocks and placement parasitics, one corner at a time. This run
is not part of ``make`` yet.

.. code-block:: text

   [INFO RSZ-0046] Found 1005 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 730 hold buffers.

.. table:: Tree, slow corner (rising edge)

   ========  ==============  =====  ===================
   Clock     Insertion (ns)  Skew   Limit
   ========  ==============  =====  ===================
   core_clk  2.424 to 3.142  0.718  2.7 ns, 0.6 ns
   smp_clk   1.714 to 2.002  0.288  2.7 ns, 0.6 ns
   host_clk  1.259 to 1.437  0.178  2.7 ns, 0.6 ns
   ========  ==============  =====  ===================

.. table:: Slack after the tree, func mode

   ======  =========  =========  ==========
   Corner  Setup WNS  Setup TNS  Hold WNS
   ======  =========  =========  ==========
   slow    -0.130     -0.543     -2.261
   fast    +2.131     0.000      -1.176
   ======  =========  =========  ==========

Three causes were read from the reports.

1. core_clk misses both its insertion limit and its skew limit. The
   latest sinks are the FIFO read registers (``u_fifo.rd_beat``, 3.142 ns)
   and the earliest the accumulators (2.424 ns). The 26 SRAM clock pins are
   on a tree of their own (``core_root_clk``), which the scheduled offset
   is meant to replace.
2. The worst hold misses are scan data pins (``SCD``) of flops inside the
   chains, such as ``u_corr.flush_data[50]/SCD`` at -2.26 ns. The kit's
   scan flop has no condition on its ``SCD`` checks, so they are timed in
   func mode too, and the chain order after placement pairs flops far
   apart on the tree.
3. The setup miss of the path-delay group is a host crossing:
   ``u_regs.stall_count_q[15]/D`` arrives 7.28 ns after the held host
   request, against the 7.512 ns bound less uncertainty. The core decodes
   the held address and data without registering them first.

The fixes for the next run follow from these: register the held host
request in the core domain before decoding it, build the SRAM offset and
balance the gated branches of core_clk, and make hold repair see the
chain paths in both modes. Routing was not started.
