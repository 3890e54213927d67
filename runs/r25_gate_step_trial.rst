.. ----------------------------------------------------------------------------
.. r25_gate_step_trial.rst: clock gate step trial, judged on the global route
.. ----------------------------------------------------------------------------

=======================================================================
Run 25: clock gate step of 0.03 ns, judged on the global route
=======================================================================

A trial on run 23's placement: a copy of run 23's build at 47d5019,
which is 6529c67 (run 23) with the step of ``flow/gate_latency.tcl``
lowered from 0.06 to 0.03 ns. ``make grt`` found synthesis, floorplan
and placement unchanged and ran the tree stage and the global route
again, 8 threads; the stages after it were not run. The change is not
on the main line.

Run 23's latest sinks were the registers of u_corr's bank gate, which
kept the delay cell ahead of it because its registers were 0.060 ns
late on placement estimates, not more than the step. With the step at
0.03 ns the gate left the shared delay cell delaybuf_0_core_clk and
joined its input net, and its registers' mean on the estimates fell
from 14.346 to 14.249 ns against core_clk's 14.286 ns. No other gate
changed.

.. table:: Clock check on the global route, slow corner unless named (ns)

   ==============================  ========  ========  =======
   Figure                          Run 22    Run 23    Run 25
   ==============================  ========  ========  =======
   core_clk latest sink            2.333     2.397     2.321
   core_clk skew                   0.464     0.528     0.451
   core_clk skew, typical          0.297     0.339     0.285
   core_clk skew, fast             0.188     0.217     0.200
   scan_clk insertion, shift       2.557     2.621     2.544
   worst offset error (0.15)       -0.071    -0.084    -0.070
   worst tree pin slew             0.275     0.275     0.275
   setup, global route             +0.209    +0.224    +0.202
   hold, global route              -0.085    -0.086    -0.015
   ==============================  ========  ========  =======

The trial passes the clock check on the global route at every corner and
mode, with the lowest skew and scan_clk insertion of the three. Runs 22
and 23 show what the detailed route and the ECO add: 0.066 and 0.091
ns of skew in the detailed route, and 0.047 ns more in run 22's ECO, so
a tree with 0.451 ns here would end near 0.55 to 0.6 ns at sign-off with
the ECO of runs 18 to 23, which writes every clock wire at the default
width; the ECO that holds the trunks (run 24) is what the margin rests
on. Setup and hold on the global route are the ECO's to repair, as in
every run.

The trial was not taken further: the detailed route,
the ECO and sign-off of its tree take about 2.5 hours.
