.. ----------------------------------------------------------------------------
.. r16_ndr_readback.rst: the route stage's clock trunks read back without their rule
.. ----------------------------------------------------------------------------

==========================================================
Run 16: the clock trunks read back without their rule
==========================================================

Run 15 routed the clock trunk nets under the double-width rule again in
the ECO, which removed run 14's 200 open nets but lengthened the trunks
by up to 28% and broke the project's own clock limits. Run 16 is a trial
of the other way: keep the route stage's trunk wires and let the router
read them back as nets of the default rule.

The trial loads run 15's route-stage database (``5_2_route_dr.odb`` of
commit b594972), takes the rule off its 377 nets under it
(``$net setNonDefaultRule NULL``; their wires stay at double width),
runs the ECO's global route and ``detailed_route`` with the ECO's
arguments and nothing else changed, 8 threads, and writes the database.
The router reported no fault and every net routed (9 minutes).
``signoff run --only routing`` on that database, in place of the final
one:

.. code-block:: text

   FAIL  routing  4 of 7 items passed
         opens: 4 of 42544 signal nets open: clknet_leaf_0_core_root_clk,
                clknet_3_7_0_u_corr.flush_clk, clknet_4_8_0_core_root_clk_regs,
                clknet_leaf_1_core_root_clk (each a pin that its wire no longer reaches)
         rules/Min_Area/Metal4: 3, rules/Min_Area/Metal5: 7, all on those nets

Against run 14, where the router read the same kind of database with the
rule on, the opens fall from 200 to 4 and the area faults from 420 to
10, all on four trunk nets. The read-back fault is therefore tied to the
rule, not to the wires' width alone, and what is left is small enough
for the ECO's own remedy: route those few nets again, found by a
connectivity check after the router. This trial is not in the flow; the
flow of b594972 reroutes every rule net (run 15). The trial's script is
``r16_ndr_trial.tcl`` beside this record, run by hand on a copy of run
15's build; its result is only the routing check shown. Timing and the
clock checks were not run on it.
