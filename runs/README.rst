.. ----------------------------------------------------------------------------
.. README.rst: table of implementation runs
.. ----------------------------------------------------------------------------

====
Runs
====

Each run below decided something. The table gives the stage reached and
its figures at the slow corner, and each run has a short record beside
this file. WNS and TNS are setup figures in ns, hold is the worst hold
slack in ns, overflow is global-route overflow, and area is standard-cell
area in um2. Runs 1 to 5 give the flow's own figures with estimated
parasitics, and runs 6 to 10 give sign-off's on the extracted layout
(hold at the fast corner, DRC from the kit's deck; run 7's 38,940 are
minimum-area faults of the router's lost patches, all but five).
``signoff.csv`` holds the main figures of run 38, written by ``signoff
run --record`` (run 30b's, released at 7163f16, are at that commit);
later runs are compared with it. Run 10 is the first
``make signoff`` from a fresh clone at one commit, every stage included.
Run 11 was stopped once sign-off had judged timing and clocks, and its
changes were reverted. Run 12 gives the ECO's own figures on run 10's
route, and run 13 holds clock tree trials judged on the global route.
Run 14 is ``make signoff`` from a fresh clone of e81d3a1; its DRC count
is the minimum-area and spacing faults on the clock trunk nets that its
ECO left open. Run 15 is ``make signoff`` from a fresh clone of b594972.
Run 16 is a trial on run 15's route: the clock trunks read back by the
router without their rule. Run 17 is a trial of the ECO that keeps the
trunks, on run 15's route. Run 18 is ``make signoff`` from a fresh clone
(flow stages to the detailed route at a1a234d, the ECO and all after it
at 63b978c). Run 19 holds two clock tree trials on run 18's placement,
judged on the global route, and run 20 the SRAM offset trials on it.
Run 21 is ``make signoff`` from a fresh clone of 7c5e084; run 21b is
``make signoff`` at 3135d3f in a copy of its build, every flow stage
unchanged. Run 22 is ``make signoff`` from a fresh clone of bce5228 (the
source of ``signoff.csv`` until run 26b); run 22b is ``make signoff`` at 1c9aa84,
where its views were released, in a copy of its build. Run 23 is ``make
signoff`` from a fresh clone of 6529c67, a tree trial off the main line;
run 24 holds ECO trials on run 22's route, and run 25 a trial of the
clock gate step on run 23's placement, judged on the global route. Run
26 is ``make signoff`` from a fresh clone (stages to the detailed route
at fd4dcd6, the ECO at a3ba520), stopped in sign-off once routing and
LVS had failed; run 26b is ``make signoff`` at c35dfea in the same
checkout, with the fix stage after the ECO, and the source of
``signoff.csv`` until 7163f16; run 26c is ``make signoff SIGNOFF_FLAGS=--release`` at
c0427f1 in that checkout, SIGNOFF PASS, release 1.0, and run 26d the
same at dab6917, SIGNOFF PASS, release 1.1. Run 27 is the held-trunk ECO
on run 23's detailed route. Runs 28 and 29 are ``make signoff
SIGNOFF_FLAGS=--release`` from fresh clones of 70d4633 and dab6917;
run 28 was stopped in the ECO, and its figures are those before the
ECO; run 29 passed every check of the layout and failed ``rebuilt`` and
``record``, since its Liberty models come from another layout than the
committed ones. Run 30 is the clock tree stage at 4539a3c, twice from run 28's
placement, which wrote identical databases. Run 30b takes run 30's first
copy through the fix and final stages and the views and sign-off of
release 1.2 (``--record``); run 31 is ``make final`` from a fresh clone
of 4c22014 and ``make signoff SIGNOFF_FLAGS=--record`` at 7163f16 in the
same checkout; run 32 is ``make signoff SIGNOFF_FLAGS=--release`` from a
fresh clone of 7163f16, the release run of release 1.2 (r31). Runs 34
to 37 lay out the reset mend (r34): run 34 from a fresh clone of
7d49943, stopped at a global route that did not converge; runs 34b, 35A,
35B, 36X and 36S are trials on its overflow, judged at the global route
(35A and 35B stopped in detailed placement, on branches that were not
kept), and run 37 takes run 36S's placement through sign-off
(``make signoff SIGNOFF_FLAGS=--record`` at af618b9 in that checkout,
with the views of make release-views). Clock tree figures of runs 34 to
36 are the flow's, on the placement estimate; the overflow column gives
the overflowing edges of the global route's last rounds. Runs 38 and 39
close the reset mend (r38): run 38 is ``make final`` from a fresh clone of
61734bb, with the fix stage and the final stage run again at e78c426 in
the same checkout, and ``make signoff SIGNOFF_FLAGS=--record`` at 1fc1909
there. Run 39 is ``make final`` from a fresh clone of 7ce01eb, whose
flow equals 61734bb's, and ``make signoff SIGNOFF_FLAGS=--release`` at
406e016 in the same checkout, which ran the fix and final stages again;
it rebuilt run 38's layout and views bit for bit and signed them off.

.. table:: Runs

   ====  =======  ==========  ======  ======  ======  ========  =====  =========  ===============
   Run   Commit   Stage       WNS     TNS     Hold    Overflow  DRC    Area       Record
   ====  =======  ==========  ======  ======  ======  ========  =====  =========  ===============
   1     c884cc6  placement   ..      ..      ..      ..        ..     ..         r01
   2     e18334a  placement   -9.996  ..      ..      ..        ..     687,458    r02
   3     2e26df3  placement   +0.097  0.00    -0.660  ..        ..     669,236    r03
   4     ec4a5d2  clock tree  -0.130  -0.543  -2.261  ..        ..     ..         r04
   5     b64e680  clock tree  -0.004  ..      +0.050  ..        ..     ..         r05
   6     c5faece  sign-off    -4.028  -121.7  -0.158  0         0      764,813    r06
   7     f77d855  sign-off    -0.229  -5.26   -0.108  0         38940  777,799    r07
   8     997651d  sign-off    -1.110  -1.11   +0.004  0         0      786,112    r08
   9     5a20abb  sign-off    -0.322  -0.58   +0.006  0         0      786,406    r09
   10    0dd4150  sign-off    +0.117  0.00    +0.035  0         0      788,696    r10
   11    79be4c7  sign-off    -0.635  -0.69   -0.123  ..        ..     ..         r11
   12    5b2f319  ECO         +0.097  ..      +0.052  ..        0      ..         r12
   13    2cfaa6a  global      ..      ..      ..      ..        ..     ..         r13
                  route
   14    e81d3a1  sign-off    +0.129  0.00    -0.002  0         421    780,629    r14
   15    b594972  sign-off    +0.237  0.00    +0.056  0         0      782,498    r15
   16    b594972  route       ..      ..      ..      ..        ..     ..         r16
   17    efd5a2c  sign-off    +0.158  0.00    +0.051  0         378    781,965    r17
   18    63b978c  sign-off    +0.339  0.00    +0.080  0         0      782,924    r18
   19    63b978c  global      +0.051  ..      -0.005  0         ..     ..         r19
                  route
   20    7c5e084  global      +0.277  ..      -0.017  0         ..     ..         r20
                  route
   21    7c5e084  sign-off    +0.229  0.00    +0.075  0         0      783,208    r21
   22    bce5228  sign-off    +0.115  0.00    +0.070  0         0      780,548    r22
   23    6529c67  sign-off    +0.218  0.00    +0.064  0         0      781,994    r23
   24    2d3e7e3  ECO         ..      ..      ..      ..        ..     ..         r24
   25    47d5019  global      +0.202  ..      -0.015  0         ..     ..         r25
                  route
   26    a3ba520  sign-off    ..      ..      ..      0         ..     ..         r26
   26b   c35dfea  sign-off    +0.272  0.00    +0.074  0         0      784,790    r26
   26c   c0427f1  release     +0.272  0.00    +0.074  0         0      784,790    r26
   26d   dab6917  release     +0.272  0.00    +0.074  0         0      784,790    r28
   27    ebe65f9  ECO         +0.181  ..      +0.053  ..        0      ..         r27
   28    70d4633  route       +0.119  ..      -0.043  0         ..     ..         r28
   29    dab6917  sign-off    +0.209  0.00    +0.068  0         0      784,978    r28
   30    4539a3c  clock tree  -0.004  ..      +0.039  ..        ..     ..         r28
   30b   887581a  sign-off    +0.150  0.00    +0.068  0         0      785,053    r31
   31    7163f16  sign-off    +0.150  0.00    +0.068  0         0      785,053    r31
   32    7163f16  release     +0.150  0.00    +0.068  0         0      785,053    r31
   34    7d49943  global      -0.065  ..      +0.050  >100      ..     ..         r34
                  route
   34b   f4d64cd  global      ..      ..      ..      240-545   ..     ..         r34
                  route
   35A   ..       placement   ..      ..      ..      ..        ..     ..         r34
   35B   ..       placement   ..      ..      ..      ..        ..     ..         r34
   36X   36a9c09  global      -0.065  ..      +0.050  20-28     ..     ..         r34
                  route
   36S   06df6e8  global      +0.023  ..      +0.050  3-9       ..     ..         r34
                  route
   37    af618b9  sign-off    +0.160  0.00    +0.078  0         0      793,156    r34
   38    1fc1909  sign-off    +0.362  0.00    +0.022  0         0      797,469    r38
   39    406e016  release     +0.362  0.00    +0.022  0         0      797,469    r38
   ====  =======  ==========  ======  ======  ======  ========  =====  =========  ===============

Closure history
===============

Releases 1.0 and 1.1 were judged in the checkout of run 26, whose flow
stages ran at three commits: every stage through the detailed route at
fd4dcd6, the ECO at a3ba520, and the fix stage and everything after it
at c35dfea (run 26b). Runs 26c at c0427f1 and 26d at dab6917 found every
flow stage unchanged, built the views again and ended in SIGNOFF PASS.
The first fresh clone of a release commit, run 29 at dab6917, built
another clock tree, because the tree stage cloned the buffers over the
fanout limit in the order of their handles, and failed ``rebuilt`` and
``record`` (r28). Commit 4539a3c orders them by net name.

The closure work, each step at a cause that a run found:

- Routed timing. The repairs on the global route see each corner's wire
  capacitance, as sign-off's extraction does (1.12 at the slow corner).
  Without it, run 22's netlist read +0.209 ns on the global route and
  -0.219 ns with the estimate scaled. Run 26 lost 0.071 ns from the
  global route (+0.190 ns) to the detailed route (+0.119 ns), against
  0.755 ns in run 22 and 1.58 ns in run 21 (target 0.3 ns).
- Clock trees. Repeaters on each side of the CIR column for the clock
  nets that the channel step stretches (run 23), and u_corr's bank gate
  off its delay cell at a clock gate step of 0.03 ns (run 25). Core_clk's
  skew is 0.447 ns on the global route, 0.487 ns after the detailed route
  and 0.485 ns at sign-off in run 26b (run 22: 0.464, 0.530 and 0.577 ns).
- Clock trunks in the ECO. The ECO holds the kept trunks out of its
  router as special shapes, so that their double-width wires come
  through (runs 24 and 27). In run 26b 116.0 of 118.7 mm of trunk stay at
  0.4 um and the ECO adds no skew, where in runs 18 to 22 it wrote every
  clock wire at the default width. A trunk in a routing fault is released
  from its rule at the start of a new attempt (run 26: four trunks, three
  of them at host_clk's root mux). The held shapes lack the trunks'
  minimum-area patches, which the fix stage mends after the ECO (run 26:
  three nets).
- Repeatable runs. Clock clones and repeaters are made in the order of
  their nets' names (4539a3c), so the tree stage writes the same
  database from the same placement (run 30).

Run 22 met every check of the layout but two tree pins over the slew
cap, runs 18 to 21 kept the trunks through the ECO and scheduled the SRAM
offsets, and runs 12 to 17 made the ECO route only its changed nets.
