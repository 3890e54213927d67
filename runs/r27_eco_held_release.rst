.. ----------------------------------------------------------------------------
.. r27_eco_held_release.rst: the held-trunk ECO on run 23's detailed route
.. ----------------------------------------------------------------------------

========================================================
Run 27: the held-trunk ECO on run 23's detailed route
========================================================

The ECO of ``flow/eco.tcl`` at 9d6e7bd and ebe65f9, run on its own in a
copy of run 23's build (``5_2_route_dr.odb`` of 6529c67), 6 threads,
started through the flow's ``run`` target with ``RUN_SCRIPT=flow/eco.tcl``
rather than ``make eco``, since the stages before it had changed on the
main line. It finishes run 24: the kept clock trunks are held out of the
router as special shapes, and a held trunk that a routing fault names is
released from its rule and routed again.

.. table:: Attempts

   =======  =================================================  ==========================================
   Attempt  Change                                             Outcome
   =======  =================================================  ==========================================
   1        held trunks in a fault after the first route's     the first route stopped at 20 iterations
            20 iterations released within the session: rule    with 1 fault (net11783 against a changed
            and wire removed, a global route and a route       net); the released net's new guide did
            again                                              not reach its pins, and the router
                                                               stopped with DRT-0218
   2        the stage stops on such a fault and writes the     the first route, with net11783 released
            trunks to a file; the stage runs again with them   from the start, stopped at 20 iterations
            released from the start (9d6e7bd)                  with 1 fault between
                                                               scan_balance_host_clk_1_net, a held
                                                               trunk 1.4 um from the first fault, and
                                                               net11783
   3        every held trunk with a shape within 2 um of       the stage ran to its end in 62 minutes:
            such a fault is released with it (ebe65f9);        0 routing faults after the first route,
            run with both trunks released                      the antenna rounds and round 2; the route
                                                               check found every net joined to its pins
   =======  =================================================  ==========================================

Both released trunks belong to host_clk's root mux (net11783 is its
input), whose skew is 0.019 ns. Attempt 1 also showed why run 24's last
release left 6 faults for 60 iterations: with its wire kept and no
guide, the router could not move the released net.

Attempt 3 in figures:

.. table:: ECO of attempt 3 (slow corner, ns)

   ============================  =======  =======
   Step                          Setup    Hold
   ============================  =======  =======
   before the ECO (extracted)    -0.374   -0.097
   round 1 repaired              +0.351   +0.120
   round 1 routed                -0.688   +0.049
   round 2 routed (kept)         +0.181   +0.053
   ============================  =======  =======

Round 1 changed 1,861 nets, none of them a clock net, with 370 trunk
nets (11,730 shapes) held; round 2 changed 27 nets. Round 1's routed
-0.688 ns is a net that round 1's own buffers lengthened; round 2 gave
ten long nets a buffer at their driver. The figures of run 23's own ECO,
which took the rule off the trunks, were +0.218 ns and +0.064 ns at
sign-off.

.. table:: Clock wire on each layer and width after attempt 3, all clock nets (mm)

   =======  ==========================
   Layer    Width 0.2 um, 0.4 um
   =======  ==========================
   Metal2   59.5, 0.4
   Metal3   65.0, 2.6
   Metal4   37.2, 62.1
   Metal5   1.2, 53.3
   =======  ==========================

The double-width trunks come through the ECO; in runs 18 to 23 the
final database held no clock wire of double width. The clock script
(``scripts/clock_tree.sh``) on the ECO's database with its extraction
gives core_clk a skew of 0.619 ns at the slow corner after round 1 and
after round 2, the same as on run 23's detailed route before the ECO
(0.619 ns), where run 23's ECO had added 0.047 ns (0.666 ns at
sign-off). The worst tree pin slew is 0.267 ns (slow), and the worst
offset error -0.086 ns (fast). The skew is over the limit here because
run 23's tree kept u_corr's bank gate on its delay cell (run 25); the
trial judges the ECO, not that tree.

What the run shows: held out of the router, the trunks keep their
width and the ECO adds no clock skew; a fault against a held trunk is
mended by releasing that trunk and its neighbours from the start of a
new attempt, at the cost of one more first route (about 25 minutes at 6
threads). Not run here: the fill, final and sign-off steps on this
database, since the tree is run 23's, which fails skew.
