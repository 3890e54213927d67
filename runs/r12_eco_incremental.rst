.. ----------------------------------------------------------------------------
.. r12_eco_incremental.rst: ECO that routes only its changed nets
.. ----------------------------------------------------------------------------

==============================================
Run 12: ECO that routes only its changed nets
==============================================

Run 12 ran the ECO of commit 5b2f319 (``make eco``) on run 10's routed
build, in a clone of its own. Everything up to detailed routing was run
10's. The ECO differed from run 10's in three points:

- the extraction before repair runs in a session of its own, like the
  one after the route;
- the clock fixes of the ECO are gone, so no clock buffer is added,
  moved or resized;
- only the nets that repair changed lose their wires; the global route
  and the detailed route of the session then route those nets alone.

Runs 6 to 11 removed every signal wire and routed the whole design again,
because a router started on a routed database stopped with DRT-1010 on
wires at off-grid SRAM and port pins (run 7). That router had read a
database that the ECO session had just extracted, and extraction drops
the router's patches from the database in memory. With the extraction in
a session of its own, the router read run 10's wires back without a
fault.

.. code-block:: text

   eco: before setup WNS -3.452 hold WNS -0.144
   eco: before electrical violations 154
   eco: final setup WNS 0.353 hold WNS 0.120             (estimates)
   eco: 1483 new or resized cells
   eco: wires of 3076 changed nets removed, 14 of them clock nets
   eco: 0 routing faults left (.../5_eco_drc.rpt)
   eco: after setup WNS -1.227 hold WNS 0.077
   eco: 156 nets changed                                 (second round)
   eco: 0 routing faults left (.../5_eco_drc_2.rpt)
   eco: after2 setup WNS 0.097 hold WNS 0.052
   eco: after2 electrical violations 2
   eco: second round kept

The fourteen clock nets that lost their wires are leaf nets whose
registers setup repair resized; they were routed again with the rest.

.. table:: ECO on run 10's route (slow corner for setup, fast for hold)

   ==========================  ==============  ==============
   Figure                      Run 10          Run 12
   ==========================  ==============  ==============
   route of round 1            whole design    3,076 nets
   after round 1, setup        -1.223 ns       -1.227 ns
   after round 1, hold         -0.185 ns       +0.077 ns
   after round 2, setup        +0.117 ns       +0.097 ns
   after round 2, hold         +0.054 ns       +0.052 ns
   ECO run time                74 min          58 min
   ==========================  ==============  ==============

Figures are the ECO's own, on its extraction; sign-off was not run on
this build. Round 1's route took 9.5 minutes and two antenna rounds 4.2
and 5.2 minutes (8 threads).
