.. ----------------------------------------------------------------------------
.. r11_eco_clock_rounds.rst: ECO clock fixes in both rounds (rejected)
.. ----------------------------------------------------------------------------

=====================================================
Run 11: ECO clock fixes in both rounds (rejected)
=====================================================

Run 11 took run 10's build up to detailed routing into another clone at
commit 79be4c7 and ran ``make signoff SIGNOFF_FLAGS=--record``, which
reran the ECO and everything after it. The ECO differed from run 10's in
its clock fixes only:

- a leaf buffer over the slew limit whose input net already had 8 loads
  was split one level deeper (a copy on its own output net taking the far
  half of the loads), where run 10 left it with a warning;
- the second round ran the clock fixes again on the new route's
  extraction, ahead of its repair.

.. code-block:: text

   eco: after setup WNS -1.766 hold WNS -0.152           (round 1, routed)
   eco: clock2 setup WNS -1.558 hold WNS -0.037          (16 clock changes)
   eco: final2 setup WNS 0.152 hold WNS 0.064            (estimates)
   eco: 310 nets changed
   eco: 0 routing faults left (.../5_eco_drc_2.rpt)
   eco: after2 setup WNS -0.635 hold WNS -0.123
   eco: second round kept

Sign-off had judged the timing and the clocks when this record was
written; its DRC, LVS and fault checks and the own checks had not ended,
and the run was not carried further.

.. table:: Sign-off at 79be4c7, as far as it ran

   ==========================  =========================================
   Check                       Result
   ==========================  =========================================
   setup, func, slow           -0.635 ns, 2 of 12,154 endpoints
                               (u_corr.flush_data[47] to
                               u_timestamp.mag_q[31])
   hold                        misses at every corner, worst -0.123 ns
                               at the fast one, 28 endpoints in shift,
                               into u_corr.cir_wdata registers
   electrical                  no violation
   clocks                      1 register clock pin at 221.5 ps at the
                               typical corner (u_corr.cir_wdata[48])
   ==========================  =========================================

The splits added a tree level under the u_corr.bank_clk leaves, which
moved the u_corr.cir_wdata registers later and left hold misses into
them; the clock changes of the second round were timed on placement
estimates like the rest of its changes, and its route of the changed
nets made one leaf slower than any in run 10. Both changes were reverted
(commits 7e0ed5e and abadc38), so the flow is again run 10's.
