.. ----------------------------------------------------------------------------
.. r02_placement_48_taps.rst: first placement at 48 taps
.. ----------------------------------------------------------------------------

============================================
Run 2: first placement at 48 taps, no repair
============================================

The RTL at 48 taps was synthesized and placed on the designed floorplan,
from the working tree of commit e18334a with ``TAPS`` = 48. The flow then
ran no setup repair at placement.

.. table:: Figures

   ===========================================  ==========================
   Figure                                       Value
   ===========================================  ==========================
   synthesized cells without ABC buffers        31,333
   flops                                        5,746
   core, die (um)                               1571.52 x 1572.48,
                                                1632.00 x 1632.96
   placed standard cells                        42,685 (6,830 tie cells)
   utilization at global placement              53.0%
   worst setup slack, slow corner, ideal clock  -9.996 ns
   ===========================================  ==========================

The worst path ran from the active window offset to an accumulator.

.. code-block:: text

   startpoint  u_swap.act_window[0]
   endpoint    u_corr.g_tap[45].acc_i_q[15]/D
   arrival     16.94 ns   required 6.94 ns

About 12 ns of it was the fine offset, one register bit driving the 8:1
select of every tap bit, about 2,000 select inputs. Placement repair had
rebuilt those nets as deep chains of sg13g2_buf_1 under the fanout limit
of 8. The rest was the 16-bit add.

Two fixes followed. The RTL now registers a copy of the fine offset for
each group of 4 taps, a cycle after the active context changes, which is
always more than 6 cycles before the slot's first pulse. The flow now ends
placement with setup repair (run 3). The tie cells, one for each tied pin,
were left for run 3.
