.. ----------------------------------------------------------------------------
.. integration.rst: notes for chip integration of mra
.. ----------------------------------------------------------------------------

====================================================
KANJIROBA-MRA ranging accumulator: integration notes
====================================================

1 Block
=======

``mra`` is delivered as one hard block with seven SRAM macros inside. Its
ports and behaviour are given in *KANJIROBA-MRA ranging accumulator:
interface datasheet*. ``make views`` writes the hand-off views to
``build/views``, listed below. Each Liberty model is written in an
OpenROAD session with only its own corner loaded, because with several
corners loaded the fast model takes the slow corner's clock-to-output and
hides hold misses at the chip level.

.. table:: Hand-off views

   ==================  ================================================
   File                Content
   ==================  ================================================
   mra.gds             layout, SRAM and standard-cell layouts merged
   mra.lef             abstract, occupied layers blocked
   mra_slow.lib        timing model, 1.08 V, 125 C
   mra_typ.lib         timing model, 1.20 V, 25 C
   mra_fast.lib        timing model, 1.32 V, -40 C
   mra.v               netlist
   mra.spef            parasitics of the flow's extraction
   mra_func.sdc        functional mode, port budgets resolved on the tree
   mra_shift.sdc       scan shift mode, resolved likewise
   ==================  ================================================

The models carry no source latency and no drive from the SDC's port
buffer, which the chip supplies. The scheduled SRAM clock offset is inside
the block and shows only in the models' arcs.

2 Floorplan
===========

The block is near-square, about 1,632 x 1,633 um for the die. The
north-west corner, 15% of the width by 20% of the height, is a keep-out
for the baseband PLL's loop filter. The block has no shape of any layer
there, and the chip must route nothing across it. Pins lie on four sides,
on Metal2 to Metal5.

.. table:: Pin sides

   ==========  ===========================================================
   Side        Ports
   ==========  ===========================================================
   West        sample bus (lower half), facing the ADC interface
   North       keystream port and host port, east of the keep-out
   East        result port
   South       clocks (smp_clk at the west end), resets, test_mode,
               scan_en, scan_in, scan_out
   ==========  ===========================================================

3 Power
=======

The block's grid ends in a TopMetal1 and TopMetal2 ring, notched around
the keep-out, with straps on TopMetal1 and TopMetal2 over the core. The
chip connects to the ring and the TopMetal2 straps. The static IR-drop
limit of 3% per rail is shared between the levels, so the chip must leave
the block a share of it and state that share.

4 Clocks and resets
===================

The four clocks enter on the south edge and are asynchronous to each other.
The chip must drive each port with at most a sg13g2_buf_4 and load each
output with about 10 fF, as the constraints assume. Each reset is
asynchronous and must be held for at least 4 host_clk cycles (64.1 ns). In
shift mode test_mode and scan_en are 1, scan_clk clocks every flop, and
the resets reach the flops directly, so they must be held high while
shifting.

5 Timing budgets
================

The constraints of both modes are ``constraints/mra_func.sdc`` and
``constraints/mra_shift.sdc``. Port budgets are stated against the mean
clock arrival at the block's registers, except the sample bus, which is
timed against smp_clk's edge at the pins (data valid 3.2 ns after the edge
at most and held 0.4 ns at least).
