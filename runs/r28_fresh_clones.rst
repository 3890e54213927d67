.. ----------------------------------------------------------------------------
.. r28_fresh_clones.rst: release 1.1, fresh clones and the order of the clock clones
.. ----------------------------------------------------------------------------

=====================================================================================
Runs 26d to 30: release 1.1, make signoff from fresh clones, and a flow that repeats
=====================================================================================

Four runs and a probe, each with 8 threads:

- Run 26d: ``make signoff SIGNOFF_FLAGS=--release`` at dab6917 in the
  checkout of runs 26 to 26c (release 1.1).
- Run 28: ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of
  70d4633 with an empty ``build/``, stopped in the ECO's second attempt to
  free its cores for run 26d.
- Run 29: ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of
  dab6917 with an empty ``build/``, to the end.
- Run 30: the clock tree stage and the global route at 4539a3c, twice each,
  in two copies of run 28's build from its placement.
- A probe of run 26b's GDS with a stricter copy of the kit's antenna deck.

Run 26d: release 1.1
====================

Commit dab6917 adds antenna areas to the abstract's signal pins
(``flow/views.tcl``) and their check (``scripts/check_lef.py``, with two
new failing cases in ``scripts/test_check_lef.sh``), and commits the
abstract built from run 26b's final database. No flow stage reads
``flow/views.tcl``, so in run 26's checkout every stage found its inputs
unchanged, and make built the views, ran sign-off and the own checks.
It took 37 minutes.

- Sign-off: **SIGNOFF PASS mra: 32 passed; not applicable: frozen,
  levels**. ``rebuilt`` passed 6 of 6 items, the abstract among them;
  ``faults`` caught 5 of 5; ``record`` passed 17 of 17 items against
  run 26b's figures.
- Own checks: every one passes, ``abstract`` included (``check_lef: PASS
  build/views/mra.lef, 0 checks failed``, the new ``pin antennas`` item:
  259 of 259 inputs with a gate area, 107 of 107 outputs with a diffusion
  area).
- The GDS, netlist and the three parasitics files have run 26b's sizes
  and checksums (README, release section), and the offset table the same
  figures.

``scripts/test_check_lef.sh`` on the new abstract and run 26b's GDS:
16 passed, 0 failed, among them ``antenna_gate_missing fails 'pin
antennas'`` and ``antenna_diff_missing fails 'pin antennas'``.

Runs 28 and 29: fresh clones
============================

Both clones started at 06:16 and 06:22 on the same machine. Their
results were compared with run 26's by MD5 of each stage's database:

.. table:: Stage results of runs 26, 28 and 29 (first 8 hex digits of MD5)

   =====================  ========  ========  ========
   Result                 Run 26    Run 28    Run 29
   =====================  ========  ========  ========
   1_2_yosys.v            d20dbcc8  d20dbcc8  d20dbcc8
   2_floorplan.odb        be5fcedf  be5fcedf  be5fcedf
   3_place.odb            a7adf96a  a7adf96a  a7adf96a
   4_1_cts_tree.odb       105c0bfa  105c0bfa  105c0bfa
   4_cts.odb              25989fb1  c29da432  6be9faa4
   5_1_grt.odb            64a6bd4c  249dfe39  9eb77f5b
   5_2_route_dr.odb       7e6c3ae4  a371f7cc  3e81a890
   =====================  ========  ========  ========

Synthesis, floorplan, placement and the tree builder's own tree repeat
bit for bit. The databases part in ``flow/post_cts.tcl``: its log shows
the buffers over the fanout limit cloned in a different order in each
run (``clock_fanout:`` lines), because ``flow/clock_slew.tcl`` sorted
the tree's nets by their handles, which are addresses. The clones then
take other instance ids, and the stage's later steps differ from there. The summary figures of the tree and global
route stages agree at the printed precision (tree: setup -0.004 ns,
hold +0.039 ns; global route: setup +0.176 ns in every run); after the
detailed route they part:

.. table:: Timing before the ECO (ns, extracted)

   ====  =======  =======
   Run   Setup    Hold
   ====  =======  =======
   26    +0.119   -0.036
   28    +0.119   -0.043
   29    +0.098   -0.034
   ====  =======  =======

Run 28 reached the second ECO attempt, with the same four trunks
released as in run 26, and was stopped there.

Run 29, from the fresh clone of dab6917, ran every stage at that one
commit: 5 hours 10 minutes to the end of the own checks, beside run 28
and run 26d. Its ECO needed two attempts and released the same four
trunks as run 26's; round 3 was kept (setup +0.209 ns, hold +0.068 ns).
Sign-off: **SIGNOFF FAIL mra (not signed off): 30 passed; failed:
rebuilt, record; not applicable: frozen, levels**.

- Every check of the layout passes: setup +0.209 ns at the slow corner
  (u_regs.cir_bank_q[1] to u_regs.response_rdata[5], run 26b's worst
  path too), hold +0.068 ns worst (fast, func, into u_ks1.u_mem/A_DIN[48]),
  electrical, clocks, crossings, routing, DRC, LVS, antennas,
  parasitics, IR drop 0.154% (VDD), goals, faults (5 of 5 caught).
- ``rebuilt`` fails on the three Liberty models (543 to 680 entries
  differ, such as core_clk's clock-to-output 1.43899 against 1.41115 ns
  at the slow corner), because they come from another layout than the
  committed ones; the abstract and both SDCs are equal.
- ``record`` fails on one figure: 482 endpoints under timing exceptions
  against the 470 recorded in run 26b (16 of 17 figures within 2%).
- Own checks: every one passes. core_clk skew 0.489 ns, scan_clk
  insertion 2.563 ns and skew 0.489 ns in shift mode, worst tree pin
  0.268 ns (slow corner), every SRAM offset within 0.15 ns of its target
  (worst error -0.087 ns), hold buffers 2.53% (1,215 cells), 43,405
  standard cells, 784,978 um2, scan shift through the 8 chains,
  four-state reset, TopMetal2 spacing, floorplan, abstract, and its
  own Liberty models against the flat block at every corner.

So a fresh clone at one commit builds a layout that passes every check
of the layout, and sign-off fails it only where its views are held to
the views of another layout.

Run 30: clones in the order of their names
==========================================

Commit 4539a3c sorts the nets by name in ``flow/clock_slew.tcl`` (the
clones) and ``flow/clock_channels.tcl`` (the repeaters on stretched
clock inputs), where the same sort by handle stood. In two copies of run
28's build, each with its placement, ``make cts`` ran at 4539a3c side by
side:

- Both logs list the clones in name order and every ``clock_fanout``,
  ``clock_slew``, ``clock_channels`` and ``sram_offset`` line the same.
- ``4_1_cts.odb`` and ``4_cts.odb`` are identical in both (MD5
  8715e35e), and so is ``4_cts.sdc``. Setup -0.004 ns and hold +0.039 ns
  after the stage.

The global route of the two copies is reported below. No later stage of
4539a3c has run, so it is not known yet whether the detailed route and
the ECO repeat too.

Antenna probe
=============

The kit's antenna deck gives a net credit for diffusion that a higher
metal joins. A copy made at run time by substitution (the diode flag
set to 0 on every net, and each net's ratio set to 0 where its own diode
is over 0.16 um2), so that only a net with its own antenna diode
is exempt and every other net is held to the ratio without one, was run
on run 26b's GDS with KLayout in batch mode: 28 minutes, 2.5 GB, 31 rule
categories (Ant.a to Ant.i on every metal and via), 0 markers.
