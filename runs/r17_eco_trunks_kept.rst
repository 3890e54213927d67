.. ----------------------------------------------------------------------------
.. r17_eco_trunks_kept.rst: the ECO keeps the route stage's clock trunks
.. ----------------------------------------------------------------------------

============================================================
Run 17: the ECO keeps the route stage's clock trunks (trial)
============================================================

Run 15's ECO routed the 377 nets under the double-width clock rule again
among the kept wires, which made the trunks up to 28% longer and broke
the own clock limits. Run 16 showed that with the rule taken off first,
the router reads the route stage's trunk wires back with four nets left
open. Commit efd5a2c puts that into the ECO: the rule comes off every
rule net whose pins did not change, their wires stay, and after each
route ``flow/route_check.py`` reads the written database and names every
net whose wire does not join all its pins (or leaves a floating piece).
Those nets lose their wires and are routed again, here under their rule.

Run 17 is a trial of efd5a2c on run 15's build: a copy of run 15's
folder checked out at efd5a2c, ``make final`` (only the ECO and the
final stage ran again; every stage before found its inputs unchanged),
then ``make signoff`` (views, ``signoff run signoff/mra.toml`` and the
own checks), 8 threads.

The route check was first seen to fail on a bad input: on run 16's
database it named the four nets that sign-off's routing check had named
(clknet_leaf_0_core_root_clk, clknet_3_7_0_u_corr.flush_clk,
clknet_4_8_0_core_root_clk_regs, clknet_leaf_1_core_root_clk), and none
on run 15's final database (43,521 nets, 21 seconds).

.. table:: ECO of run 17

   ======================================  =======  =======  ==========
   Step                                    Setup    Hold     Electrical
   ======================================  =======  =======  ==========
   before (run 15's route)                 -1.712   -0.052   100
   round 1 routed                          +0.032   +0.064   5
   round 2 routed (kept)                   +0.158   +0.051   3
   sign-off                                +0.158   +0.051   fail
   ======================================  =======  =======  ==========

Round 1 changed 2,211 nets (4 of them clock nets, none under the rule)
and took the rule off all 377 rule nets. The route check then found 6
trunk nets open, and after they were routed again 2 others, then none;
round 2's route left one more, routed again once. The nine nets routed
again were clknet_leaf_2_smp_root_clk, clknet_2_0_0_u_corr.bank_clk,
clknet_3_7_0_u_corr.flush_clk, clknet_6_33__leaf_core_root_clk_regs,
clknet_4_8_0_core_root_clk_regs, clknet_leaf_0_core_root_clk, two
trunks of u_fifo's entry gates and one of u_corr's group gate 0. The ECO
took 55 minutes.

.. table:: Trunk lengths (um)

   ================================  ===========  ========  ========
   Net                               Route stage  Run 15    Run 17
   ================================  ===========  ========  ========
   clknet_leaf_3_core_root_clk       1,013        1,296     1,016
   clknet_0_u_corr.bank_clk          1,873        2,166     1,878
   clknet_2_0_0_u_corr.bank_clk      644          653       789
   clknet_leaf_0_core_root_clk       701          675       787
   ================================  ===========  ========  ========

The kept trunks stay within 0.3% of the route stage; the two nets routed
again last are 12 and 23% longer.

Sign-off: SIGNOFF FAIL, 27 passed; failed routing, drc, electrical and
rebuilt (the views changed with the layout); faults open on its pending
row. Setup +0.158 ns and hold +0.051 ns worst; sign-off's clocks check
passes (core_clk skew 0.596 ns).

- routing and drc: 278 spacing faults on Metal2 to Metal5 (M4.b 156, M4.e
  89, and M2.b, M3.b, M3.e, M5), every one beside a net routed again
  under the rule, against signal nets, other trunks and VSS straps. The
  router reported none. The faults fit wires written at double width
  where the router kept only the default spacing, as if the rule set on
  those nets after the session's first route was not the one it routed
  by; that reading was not tested further.
- electrical: u_cir3.u_mem/A_DIN[3] slew 0.6603 ns at the slow corner
  (at most 0.5952 ns), left by round 2, which had no round after it.

Own checks: the offset table passes (11 SRAM pins at each corner within
0.15 ns; worst -0.110 ns, u_cir0, typical), where run 15 had 10 of 33
outside. The clock script gives core_clk skew 0.596 ns and scan_clk
insertion 2.629 ns at the slow corner, each within its limit, but fails
on 4 tree pins over the 0.30 ns slew cap (0.368 ns worst at
clkbuf_6_32__f_core_root_clk_regs_far/A), all loads of the trunk
clknet_4_8_0_core_root_clk_regs, one of the nets routed again.

What changed after it: the nets that the route check names are routed
again at the default width, not under the rule (63b978c), and a third
ECO round follows a kept second round while a figure still fails
(a11fe2f). Run 18 is ``make signoff`` with both.
