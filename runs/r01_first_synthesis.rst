.. ----------------------------------------------------------------------------
.. r01_first_synthesis.rst: first synthesis and the tap count
.. ----------------------------------------------------------------------------

=============================================
Run 1: first synthesis and placement, 64 taps
=============================================

The first synthesis and placement were made with ``TAPS`` = 64, from
commit c884cc6, to count the cells before the tap count was fixed.

The flow's synthesis log gave the following (``synth_stat.txt``).

.. code-block:: text

   47847 1.35E+06 cells
    6414 3.14E+05   sg13g2_dfrbpq_1
    5421 3.93E+04   sg13g2_buf_1
    ...
   Chip area for module '\mra': 1349442.075400

The floorplan step removed the buffers that ABC inserts and gave each tied
pin a tie cell of its own.

.. code-block:: text

   [INFO RSZ-0042] Inserted 1316 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 6194 tie sg13g2_tiehi instances.
   [INFO RSZ-0026] Removed 10481 buffers.
   Instance count before 45214, after 50036

At 50,036 placed instances the design was far above the target of 32,000.
Every flop of the kit has a reset pin, so each of the 6,194 flops without
a reset (FIFO storage, accumulators, capture registers) took a tie cell.
A mapped synthesis of the same RTL with the same script gave 30,306 cells
at 64 taps and 25,270 at 48 taps, a ratio of 0.83.

.. table:: Effect of the tap count

   ====  ===============  =================
   TAPS  Mapped cells     Placed instances
   ====  ===============  =================
   64    30,306           50,036 (this run)
   48    25,270           42,685 (run 2)
   ====  ===============  =================

The tap count was therefore set to 48, the value within 48 to 64 nearest
the target, and the swap became 18 cycles. Sharing the tie cells among up
to eight nearby pins was planned for the placement flow.
