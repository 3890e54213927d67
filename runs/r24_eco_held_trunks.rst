.. ----------------------------------------------------------------------------
.. r24_eco_held_trunks.rst: ECO trials that hold the clock trunks out of its router
.. ----------------------------------------------------------------------------

===============================================================
Run 24: ECO trials that hold the clock trunks out of its router
===============================================================

Trials of the ECO on run 22's detailed route, each ``make eco`` in a copy
of run 22's build with a changed ``flow/eco.tcl`` and a new
``flow/eco_protect.tcl`` (the last of them is 2d3e7e3, not on the main
line), 8 threads. The stages before the ECO found their inputs unchanged.

In runs 18, 21 and 22 the ECO took the double-width rule off the kept
trunk nets before its router read them back, and the router wrote every
clock wire again at the default width: run 22 had 118 mm of clock wire
at 0.4 um after the detailed route and none in the final database, and
the ECO added 0.047 ns of core_clk skew. With the rule left on, the
router's read-back left 189 of 365 trunk nets open (run 21's trial).
These trials keep the router from reading the trunks at all: while it
runs, each kept trunk net is a special net whose wire is detached and
stands as special shapes of the same geometry, which the router and the
global route treat as fixed, and the wire is attached again afterwards.
On run 22's detailed route, holding and giving back the 371 trunk nets
(11,568 shapes) leaves every net joined to its pins
(``flow/route_check.py``: 42,762 nets, none open) and the clock wire
widths as they were.

.. table:: Trials

   =====  ==============================================  ===================================
   Trial  Change                                          Outcome
   =====  ==============================================  ===================================
   A      trunks held as special nets                     the router stopped at once with
                                                          DRT-0218 on the held nets: their
                                                          guides from the route stage were
                                                          still in the database
   B      A, with the held nets' guides cleared           the first route ran to its end
                                                          (36 minutes) with 2 Metal2 spacing
                                                          faults between held trunks and
                                                          changed nets, then the router
                                                          crashed (signal 11) while writing
                                                          pin access points for the held
                                                          nets' pins
   C      B, with the held nets' pins disconnected        the first route ran to its end
          while the router runs; a held trunk in a        (36 minutes) without a crash,
          routing fault loses its rule and is routed      with the same 2 faults; not
          again                                           finished, see below
   =====  ==============================================  ===================================

The two faults of trial B were between net11783 (the host_clk root mux's
input) and net10576, and between clknet_0_u_swap.act_clk and
u_swap.nx_offset_q[16], each under 0.2 um long, beside a trunk's Metal2
shape, which the router may not move.

Trial C's router keeps working on the two faults that it cannot mend
for all its 64 iterations, in the first route and again in each of the
antenna rounds that follow (44 antenna violations after the first route,
as in run 22's ECO, then 2), so each route takes about 35 minutes. It
was in its second antenna round, 80 minutes after it started and before
the two faulted trunks were given up and routed again, when this record
was written; its database, clock wire widths and clock figures after the
ECO were not reached, and the trial is not finished.

What the trials show: held as special shapes with their pins
disconnected and their guides cleared, the trunks pass through the
router without being read or written, and the changed nets are routed
round them. What is left before the trial can be judged: a fault
against a held trunk should release it before the antenna rounds, not
after them, so that the router does not spend its 64 iterations on it
three times; then the clock wire widths, the route check and the clock
script after the ECO.

Run 27 finished the trial on run 23's route with the release moved to
the start of a new attempt of the stage, and run 26 used it in ``make
signoff`` (``r27_eco_held_release.rst``, ``r26_closure_run.rst``).
