.. ----------------------------------------------------------------------------
.. design_review.rst: review findings and their cover
.. ----------------------------------------------------------------------------

=========================================
KANJIROBA-MRA ranging accumulator: review
=========================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
statement of work and the plan, and again later from the plan alone. Each
finding below gives the failing case, its severity, the fix, and the test
or run that covers it. The status column says whether that test or run
has been done (see the run records for figures). Run 6 is the first
whole sign-off run on a routed layout; runs 7 to 10 follow an ECO on the
routed database, and run 10 is ``make signoff`` from a fresh clone at one
commit. Run 6 showed a VDD to VSS short on TopMetal2 at the ring's notch
around the keep-out; since then the vias left on trimmed strap ends are
removed, and routing and LVS find no short (DR-05). Run 10 met setup at
the slow corner (+0.117 ns), CIR read paths included (DR-13), and hold at
every corner on every input, sample bus included (DR-09); the SRAM inputs
met hold too, but the clock slew that their hold relies on is over the
cap at four tree pins (0.416 ns against 0.30, DR-10, R2-4). The kit's DRC
deck found no marker, macro gaps included, in runs 6, 8, 9 and 10
(DR-06). The clock script found every SRAM offset within its tolerance at
every corner in runs 8 to 10 (DR-07).

.. table:: Findings of the first review

   =====  ==========================================  ========  ==============================================  ============================================  =============
   Id     Failing case                                Severity  Fix                                             Cover                                         Status
   =====  ==========================================  ========  ==============================================  ============================================  =============
   DR-01  w drops from 120 to 0 between slots, 13     serious   w limited to 0..63, FIFO of 16 entries,         bench: w steps 63 to 0 in the workload;       bench passes
          beats wait in an 8-entry FIFO and 5 are               sticky overflow flag                            forced overflow run
          lost unseen
   DR-02  crossing at tap 61 is timestamped after     serious   slot operands copied into u_timestamp in the    bench: crossings at tap 0, 63 and in the      bench passes
          the next slot replaced its operands                   first swap cycle, division runs while the       last three groups, back to back
                                                                next slot accumulates
   DR-03  a reset of one domain reaches the other     serious   foreign resets synchronized and applied as a    bench: each reset alone and all together,     bench passes
          side of a crossing late (replayed or                  synchronous clear, FIFO storage, held host      swept over a FIFO transfer and a host
          phantom FIFO entries, write of 0 to                   data and the core's read data register without  handshake, and run reset_edge, case 2 (a
          0x000), and a core reset clears the core's            reset, so a read that the core performed        host read swept across a core reset)
          read data while the acknowledge level that            before a core reset is acknowledged with its
          qualifies it crosses to host_clk (a host              word or performed again after it
          read acknowledged just after a core reset
          returns 0)
   DR-04  FIFO storage words timed at 0.5 ns into     serious   storage paths bounded by set_max_delay          sign-off crossings and constrained checks     early passes
          core_clk                                              -ignore_clock_latency and set_false_path
                                                                -hold, no clock groups
   DR-05  stock ring crosses the keep-out             serious   ring drawn by script with a notch               floorplan check over every layer, seen to     run 10 passes
                                                                                                                fail on a stock ring
   DR-06  abutted macros break Metal2 spacing         serious   at least 1 um (2 um planned) between macros     floorplan check of gaps, sign-off DRC         run 10 passes
   DR-07  the SRAM clock offset assumed at every      serious   target 0.6 ns at the slow corner, fast SRAM     clock script at every corner, fast hold       run 10 passes
          corner                                                hold budgeted with 0.3 ns
   DR-08  smp_clk placed on the west edge             serious   smp_clk at the west end of the south edge       floorplan check of pin sides                  check passes

   DR-09  sample-bus hold budgeted at the fast        minor     0.4 to 1.3 ns of hold delay per sample input    sign-off hold at the slow corner, hold        run 10 passes
          corner only                                           at the slow corner                              buffer area script
   DR-10  SRAM input hold understated                 minor     hold taken at the capped clock-pin slew         sign-off hold at the slow corner, clock slew  run 26b
                                                                                                                script                                        passes
   DR-11  host write to an active context lost or     minor     host context writes refused while armed,        bench: context write during a round           bench passes
          torn                                                  sticky flag
   DR-12  throughput stated as back-to-back pulses    minor     one pulse per beat, STALL_COUNT = 0             workload figure stall_cycles and its goal     bench passes
   DR-13  two-port access time understated            minor     access corrected, CIR read setup keeps          sign-off setup at the slow corner             run 10 passes
                                                                about 1.6 ns
   =====  ==========================================  ========  ==============================================  ============================================  =============

.. table:: Findings of the second review

   =====  ==========================================  ========  ==============================================  ============================================  =============
   Id     Failing case                                Severity  Fix                                             Cover                                         Status
   =====  ==========================================  ========  ==============================================  ============================================  =============
   R2-1   a reset clears running logic in the middle  serious   each domain's reset synchronizer samples its    bench: each reset alone in mid-traffic,       bench and
          of a cycle, another domain's (FIFO read               pin for assertion as for release, so every      swept over each cycle of a transfer, run      resets check
          side, host request, host_ack) and its own             clear changes just after an edge of its clock,  reset_edge, case 1 (a core reset 0.5 to 7 ns  pass
          alike: a core reset just after a keystream            the SRAM controls have no reset, so a write     after a keystream transfer, with a word
          word is accepted removes the SRAM enable              issued up to that edge is performed, foreign    offered at every edge until ks_ready falls,
          before the edge that performs the write,              resets synchronized and applied as a            each one written) and a record sweep across
          so the word is never written (context and             synchronous clear, and the two or three cycles  a core reset (each record delivered once),
          CIR writes alike), and in silicon the                 until a reset takes effect stated in the        and tests/resets/run.sh (no SRAM input,
          enable can change inside the SRAM's setup             datasheet and within the minimum reset length   crossing source or flop outside the
          and hold window and tear the word                                                                     asserting reset changes between two edges of
                                                                                                                its clock when a reset falls in mid-cycle)
   R2-2   the next strobe overwrites the held slot    serious   slot time captured in core_clk when its strobe  bench: w = 63 followed by a strobe after      bench passes
          time before u_timestamp copies it                     leaves the FIFO, copied into u_timestamp in     the gap, records checked
                                                                the first swap cycle
   R2-3   keystream port accepts the next round's     serious   ks_ready held low while a round is busy,        bench: keystream write attempted during a     bench passes
          signs during a round                                  loading finishes before ARM                     round
   R2-4   the clock slew cap that SRAM hold relies    minor     own script reads the slew at every clock-tree   clock slew script in make signoff             run 26b
          on is not measured                                    pin at each corner and mode                                                                   passes
   =====  ==========================================  ========  ==============================================  ============================================  =============

2 Closure findings
==================

Reading the records of runs 6 to 11 gave five further findings on the
implementation, runs 14 to 17 five more, runs 18 to 24 four more and run
26 two more; each is listed below with the run that covers it. CL-17
comes from runs 28 to 30, CL-18 to CL-20, CL-22 and CL-23 from a reading
of the hand-off views and constraints, and CL-21 from sign-off's mutants
check. CL-24 and CL-25 come from RTL simulation at the ports and a
reading of the reset paths, CL-26 and CL-27 from run 37's sign-off and
own checks, and CL-28 from run 38's sign-off. Runs 30b, 31 and 32 (release 1.2) built one
layout bit for bit, and run 32, ``make signoff SIGNOFF_FLAGS=--release``
from a fresh clone of 7163f16, passed every check that covers CL-17 to
CL-23. Runs 14, 15, 18, 21, 22 and 26 are ``make signoff`` from a fresh clone, at
e81d3a1, b594972, 63b978c (its flow stages to the detailed route at
a1a234d), 7c5e084, bce5228 and fd4dcd6 (its ECO at a3ba520); run 26b
continues run 26 at c35dfea with the fix stage after the ECO, and its
figures are the ones given here. In run 26b the SRAM inputs met hold at
every corner (the block's worst hold at the fast and typical corners is
at u_ks1's data inputs, +0.074 and +0.110 ns), so DR-10's hold passes,
and the clock slew script found every tree pin within the 0.30 ns cap on
sign-off's extracted parasitics (0.267 ns worst at the slow corner), so
R2-4 passes.

.. table:: Closure findings

   =====  ==========================================  ==============================================  ============================================  =============
   Id     Failing case                                Fix                                             Cover                                         Status
   =====  ==========================================  ==============================================  ============================================  =============
   CL-1   routed timing seen only after detailed      slew, capacitance and setup repaired on the     setup at global route against the ECO's       run 26 passes
          routing (-3.452 ns before run 10's ECO,     global route's parasitics, data nets held       extraction before repair, within 0.3 ns       (+0.190 and
          -0.004 ns on estimates)                     there to 1.0 ns of slew and 0.21 pF, each                                                     +0.119 ns;
                                                      corner's wire capacitance scaled as at                                                        run 22:
                                                      sign-off (CL-15)                                                                              +0.209 and
                                                                                                                                                    -0.546 ns)
   CL-2   clock tree mended after routing on          clock nets on Metal4 and Metal5, trunks at      clock check on the global route (make grt),   run 26b:
          placement estimates, then moved by the      double width and spacing, no dummy loads,       sign-off's clocks check, clock script on      global route,
          ECO's route                                 scan_clk port buffer, SRAM branches ending at   sign-off's parasitics                         sign-off and
                                                      their pins, loads across an SRAM driven from                                                  clock script
                                                      their side, repeaters on each side of the nets                                                pass
                                                      that this stretches, no clock cell changed in                                                 (core_clk
                                                      the ECO, trunk wires held out of the ECO's                                                    skew 0.485
                                                      router (CL-14)                                                                                ns, scan_clk
                                                                                                                                                    insertion
                                                                                                                                                    2.569 ns,
                                                                                                                                                    worst tree
                                                                                                                                                    pin 0.267 ns
                                                                                                                                                    at the slow
                                                                                                                                                    corner)
   CL-3   ECO routes the whole design again           extraction in a session of its own, only the    run 12 on run 10's route, sign-off routing    run 26b
                                                      changed nets routed again                       and LVS                                       passes
   CL-4   fault sram_offset_lost not judged while     clock trees that pass                           sign-off faults                               run 26b
          the clock check fails                                                                                                                     passes (the
                                                                                                                                                    fault is
                                                                                                                                                    caught)
   CL-5   hold at the fast corner thin (+0.035 ns in  hold margins of the tree stage and the ECO      sign-off hold at every corner, hold buffer    run 26b
          run 10)                                     kept                                            area script                                   passes
                                                                                                                                                    (+0.074 ns,
                                                                                                                                                    2.51%)
   CL-6   the ECO's router, reading back the trunk    the trunks held out of the router while it      sign-off routing, LVS, DRC, parasitics;       run 26b
          wires under the double-width rule, lost     runs (CL-14); nets left open found and routed   trunk lengths against the route stage         passes at
          their pin connections and area patches      again (CL-9)                                                                                  sign-off; the
          (run 14: 200 opens); routed again under                                                                                                   trunks keep
          the rule they came out up to 28% longer                                                                                                   their width
          (run 15)
   CL-7   a scan chain of host_clk ended on a         chains of smp_clk and host_clk end on the       sign-off crossings                            run 26b
          register that the crossing list did not     listed registers                                                                              passes
          name (run 14)
   CL-8   shift-mode hold at the functional input     flow constraints time the host, keystream and   sign-off hold in shift mode at every corner   run 26b
          ports not timed by the flow (run 14:        result ports' hold against scan_clk                                                           passes
          -0.002 ns at host_wdata[21])
   CL-9   trunk nets read back without their rule     flow/route_check.py after each ECO route; the   route check seen to name run 16's four nets;  run 26b
          come out of the router with a pin           nets it names routed again at the default       sign-off routing and DRC                      passes (no
          unreached (run 16: 4 nets), and routed      width, until none is left                                                                     net open with
          again under the rule they break metal                                                                                                     the trunks
          spacing (run 17: 278 faults)                                                                                                              held)
   CL-10  the reset ports' input buffers placed       the buffers held at their pins after global     scripts/check_liberty.sh at every corner      run 18 passes
          beside the synchronizers, 1.1 to 1.4 mm     placement (flow/port_buffers.tcl)                                                             (2.5 ps); run
          from their pins; the slow Liberty model                                                                                                   26b passes
          47.2 ps pessimistic at host_rst_n (run 15)
   CL-11  SRAM offsets short once routed (run 18:     SRAM branches from taps below the root mux,     clock check on the global route, offset       run 26b
          u_cir3 0.160 ns short at the slow corner);  one buffer per 300 to 500 um, aimed 0.08 ns     table on sign-off's parasitics                passes (worst
          fed from the root mux net, SRAM branches    past the target; a late gate taken off a                                                      error -0.088
          slowed every register by 0.46 ns (run 19),  shared delay cell                                                                             ns)
          and even two buffer inputs beside the mux
          by 0.11 ns (run 20)
   CL-12  a tree net crossing the CIR column's SRAMs  a repeater beside the far loads of each net     clock slew script on sign-off's parasitics    run 26b
          for about 600 um, to buffers moved to       that the channel step stretches (run 22), one                                                 passes (worst
          their loads, comes out of the detailed      on each side of the column (run 23); the                                                      tree pin
          route 32% longer than in run 18 with 556    trunks' width kept through the ECO (CL-14)                                                    0.267 ns)
          um on Metal3 and Metal2, and the ECO,
          reading the trunks back without their
          double-width rule (CL-6), writes every
          clock wire at the default width (run 21:
          0.372 ns at the slow corner, 0.245 ns on
          the global route)
   CL-13  u_corr's bank clock root drives copies      a repeater for each side of the column with     clock slew script on sign-off's parasitics    run 26b
          made by the channel step 335 to 428 um      two or more far loads beyond 300 um (run 23);                                                 passes
          away, up and down the CIR column (2.1 mm    u_corr's bank gate taken off its delay cell at                                                (core_clk
          of wire); its far pins, under 0.22 ns on    a clock gate step of 0.03 ns (run 25)                                                         skew 0.485
          the global route, reach 0.302 and 0.308 ns                                                                                                ns, scan_clk
          after the detailed route and 0.316 and                                                                                                    insertion
          0.322 ns at sign-off, and core_clk's skew                                                                                                 2.569 ns,
          rises from 0.464 to 0.577 ns: the clock                                                                                                   worst tree
          check on the global route does not see                                                                                                    pin 0.267 ns
          what routing and the ECO add                                                                                                              at the slow
                                                                                                                                                    corner)
   CL-14  the ECO's router writes every kept trunk    the kept trunks held out of the router as       route check, clock wire widths and clock      run 27: no
          at the default width, since it reads the    special shapes while it runs, their wires       script after the ECO                          skew added
          trunks back without their rule (runs 18 to  detached and given back; a held trunk in a                                                    (0.619 ns
          22; run 22: 118 mm of trunk at 0.4 um       fault released, with its neighbours within 2                                                  before and
          before the ECO, none after, and 0.047 ns    um, at the start of a new attempt (runs 24 and                                                after); run
          of core_clk skew added)                     27)                                                                                           26b passes
                                                                                                                                                    (116.0 of
                                                                                                                                                    118.7 mm kept
                                                                                                                                                    at 0.4 um, 4
                                                                                                                                                    trunks
                                                                                                                                                    released)
   CL-15  the repairs on the global route timed       the repairs on the global route see each        setup at global route against the ECO's       run 26 passes
          wires at the platform's capacitance, while  corner's capacitance (1.12 slow, 0.88 fast)     extraction before repair, within 0.3 ns       (0.071 ns
          sign-off's slow corner scales it by 1.12:                                                                                                 lost)
          run 22's netlist read +0.209 ns there and
          -0.219 ns with the estimate scaled, more
          than half of its 0.755 ns loss to detailed
          routing
   CL-16  the held trunks stand without their         a stage after the ECO that routes again every   the stage's own search, seen to name run      run 26b
          minimum-area patches, RECT entries of a     net within minimum spacing of a trunk's patch,  26's three nets; sign-off routing, LVS, DRC   passes (3
          wire that OpenDB's path iterator does not   read from a DEF, with the trunks and patches                                                  nets routed
          return, so the ECO's router laid nets       held (flow/eco_fix.tcl)                                                                       again, 0
          across or beside them: in run 26 a Metal3                                                                                                 faults)
          short and two Metal2 spacing faults at
          sign-off, none in the router's report
   CL-17  the flow does not repeat itself: fresh      the tree's nets and the stretched clock         the tree stage twice from one placement,      runs 30 to 32
          clones at 70d4633 and dab6917 (runs 28      inputs taken in the order of their names        MD5 of its databases; a fresh clone of the    pass (every
          and 29) built run 26's netlist, placement   (4539a3c)                                       whole flow twice                              stage
          and first tree bit for bit, then three                                                                                                    database
          different trees, because the tree stage                                                                                                   equal)
          cloned buffers in the order of their
          handles (addresses), so a fresh clone's
          views cannot equal the committed ones
   CL-18  the abstract's obstructions on Metal1 to    each layer's obstructions cut to the L-shaped   scripts/check_lef.py in the release run's     run 32 passes
          TopMetal2 cover the whole outline, the      footprint (flow/views.tcl), and a block shape   own checks, which fails an obstruction that   (no
          keep-out included, while its OVERLAP        found over the keep-out written back on its     enters the keep-out, seen to fail on cases    obstruction in
          footprint is L-shaped, so a chip router     layer rather than hidden (none found in the     obstruction_whole and                         the keep-out)
          cannot reach the loop filter's pins in the  final database or GDS)                          obstruction_into_keepout
          corner
   CL-19  shift mode held scan_en at 1 by case        shift mode holds only test_mode; scan_en is     sign-off setup and hold in shift mode at      run 30b passes
          analysis, so neither the enable's net (5,   timed as an input at 20% of the scan period,    every corner                                  (5,837 more
          827 scan-enable pins and the clock gates'   so capture paths, the paths between domains                                                   endpoints
          test enables) nor any capture path (test    included, are timed at scan_clk; the flow                                                     timed; worst
          mode 1, scan_en 0) was timed at sign-off    already timed both modes with scan_en free                                                    capture hold
                                                                                                                                                    +0.110 ns,
                                                                                                                                                    scan_en
                                                                                                                                                    +0.442 ns,
                                                                                                                                                    fast)
   CL-20  the schedule derived the typical and fast   targets derived from the branch buf_16's delay  clock script and offset table at every        run 30b passes
          targets as 0.70 and 0.53 of the slow one,   (0.70 and 0.50), each branch's scaling given    corner; fast SRAM input hold at sign-off      (CIR 0.207 ns
          which gives 0.318 ns at the fast corner,    in the plan, section 8, and the fast SRAM                                                     fast, within
          not 0.30; the CIR branches fall 0.067 to    input-hold budget taken again with the CIR                                                    0.15 ns; CIR
          0.093 ns short at typical and fast          branches' achieved 0.207 ns                                                                   input hold
                                                                                                                                                    +0.118 ns)
   CL-21  surviving mutants without tests: eight      each examined and none caught by a test that    sign-off's mutants and faults checks          mutants pass
          mutants of sign-off's draw (5, 7, 15, 19,   keeps to the datasheet; seven change no         (fault record_drops_bit13 on the unit         (86.7% and
          97, 102, 104, 110) survived every run of    output under its inputs and one needs 8,196     bench)                                        85%) with
          the bench, with no test or written reason   slots, listed with reasons in the plan                                                        seven
                                                      (section 11.1); a unit bench of mra_regs's                                                    surviving;
                                                      counters as an extra bench, which sign-off's                                                  unit bench
                                                      mutants of the flattened top cannot reach;                                                    passes,
                                                      the datasheet states that the clocks run                                                      coverage
                                                      during a reset                                                                                100%
   CL-22  the Liberty models carried one              an early arc at every output beside the late    scripts/check_liberty.sh, early and late      run 32 passes
          clock-to-output arc for each output, from   one, from the earliest path, in a group of its  figures of every port within -20/+40 ps at    (within 3 ps
          its latest path; at res_data, read through  own (sdf_cond "early") that OpenSTA reads as a  every corner in both modes;                   at res_data)
          the record FIFO's multiplexer, the          second arc (flow/views.tcl); no waiver in the   scripts/test_check_liberty.sh fails models
          earliest path is much shorter, so a chip    check, and every port held to its limits        with early arcs 30 ps late, missing or
          timing hold from the models was 1.687 ns                                                    merged
          optimistic at the slow corner (run 26b:
          3.022 ns in the flat block, 4.709 ns in
          the model), and the model check waived it
   CL-23  shift mode times scan_en as an input, but   shift models at each corner from                scripts/check_liberty.sh in shift mode at     run 32 passes
          no model covered the mode: a chip timing    mra_shift.sdc, with every port that it times    every corner; the same broken early-arc       (within 5 ps)
          scan shift had no arcs at scan_in,          and scan_clk's insertion, early arcs included   cases on the shift model; sign-off
          scan_out and scan_en against scan_clk, and  (views/mra_shift_*.lib); scan_en among the      constrained and timing checks in shift mode
          the shift SDC gave scan_en no input delay   shift SDC's timed inputs
          (5,837 scan enable pins unconstrained)
   CL-24  an smp reset that reaches the core in the   the abort gates the pulse in mra_window, so     bench run reset_edge, case 3 (smp_rst_n       bench passes
          cycle of a slot's last pulse both           that cycle aborts the slot in every unit and    swept across the slot's last needed beat,
          completes the slot (record, offset          starts no swap, record, write-back or count     then a new strobe and the next round)
          write-back, PULSE_COUNT) and aborts it
          (SLOT_ABORT, window back to waiting with
          no round busy), the next strobe stays at
          the FIFO head until the FIFO overflows,
          and the next round runs its first slot on
          that stale strobe
   CL-25  an smp reset that falls inside the setup    the smp reset asserts on an smp_clk edge        tests/resets/run.sh, with smp_rst_n falling   resets check
          and hold window of an smp_clk edge clears   (R2-1), and the read side's flush, which can    in mid-cycle while beats are written          passes
          the ingress valid flag, which feeds the     move the read pointer by several entries at
          sample FIFO's write pointer and entry       once, is never used by a write (plan, section
          clock gates, so the pointer's binary and    7.3)
          Gray bits settle apart and beats are lost,
          repeated or kept from before the reset,
          mostly without a flag
   CL-26  a core reset reaches the load enable of     the read data register loads one cycle after    scripts/reset_timing.sh at every corner on    run 38 passes
          the core's read data register, decoded      the access from a word register and the done    sign-off's parasitics (fails on run 37's
          from the cleared access state, after the    flag, both cleared by the reset; the flow's     layout, -0.776 ns)
          next edge (run 37: -0.776 ns, slow), and    repairs time the clear-to-output arcs, with
          the same structure nearly fails at          the check's own exceptions
          u_host's request registers, u_swap's next
          context and u_window's line gate, since no
          repair times those paths
   CL-27  the soft blockages over the CIR channels    the write-data registers are held beside their  sign-off clocks and electrical, clock script  run 38 passes
          keep the bank write-data registers and the  pins through global placement, each shared tie  at every corner, runs/r38_pin_drivers.tcl on
          SRAMs' tie cells out of them, so one bank   stands at its pins' centre outside the SRAM     the final database (ties within 51 um)
          clock leaf spans 480 um and one tie net     halos, and a clock buffer whose input net is
          500 um (run 37: 410 ps clock pin slew,      full moves to its loads' centre when no load
          core_clk skew 0.708 ns, 0.630 ns at         lies across an SRAM from there
          u_cir2's BIST address pins)
   CL-28  the fix stage's route rips up and lays      the fix stage checks the antenna rules on the   sign-off antenna check on run 38 after        run 38 passes
          again nets other than those it routes, and  whole design after its route, and where a net   the fix stage ran again (one diode inserted)
          no stage after it checks antennas (run 38:  breaks one inserts diodes, routes again with
          cir_write_addr[4] at a ratio of 227.14      the trunks held and fails if any net still
          against 200 on Metal3)                      breaks a rule
   =====  ==========================================  ==============================================  ============================================  =============


