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
          side of a crossing late (replayed or                  synchronous clear, storage and held host data   swept over a FIFO transfer and a host
          phantom FIFO entries, write of 0 to 0x000)            without reset                                   handshake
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
   DR-10  SRAM input hold understated                 minor     hold taken at the capped clock-pin slew         sign-off hold at the slow corner, clock       run 22: hold
                                                                                                                slew script                                   passes, slew
                                                                                                                                                              cap fails
                                                                                                                                                              (CL-13)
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
   R2-1   a foreign reset clears running logic        serious   foreign reset synchronized for assertion and    bench: each reset alone in mid-traffic,       bench passes
          asynchronously (FIFO read side, host                  release, applied as a synchronous clear,        swept over each cycle of a transfer
          request, host_ack)                                    included in the minimum reset length
   R2-2   the next strobe overwrites the held slot    serious   slot time captured in core_clk when its strobe  bench: w = 63 followed by a strobe after      bench passes
          time before u_timestamp copies it                     leaves the FIFO, copied into u_timestamp in     the gap, records checked
                                                                the first swap cycle
   R2-3   keystream port accepts the next round's     serious   ks_ready held low while a round is busy,        bench: keystream write attempted during a     bench passes
          signs during a round                                  loading finishes before ARM                     round
   R2-4   the clock slew cap that SRAM hold relies    minor     own script reads the slew at every clock-tree   clock slew script in make signoff             run 22 fails
          on is not measured                                    pin at each corner and mode
   =====  ==========================================  ========  ==============================================  ============================================  =============

2 Closure findings
==================

Reading the records of runs 6 to 11 gave five further findings on the
implementation, runs 14 to 17 five more and runs 18 to 24 four more;
each is listed below with the run that covers it. Runs 14, 15, 18, 21
and 22 are ``make signoff`` from a fresh clone, at e81d3a1, b594972,
63b978c (its flow stages to the detailed route at a1a234d), 7c5e084 and
bce5228. In run 22 the SRAM inputs met hold at every corner (the block's
worst hold at the fast and typical corners is at u_ks0's data inputs,
+0.070 and +0.108 ns), so DR-10's hold passes; the clock slew script
found two tree pins over the 0.30 ns cap on sign-off's extracted
parasitics (0.322 and 0.316 ns at the slow corner, CL-13), neither on an
SRAM branch, so R2-4 fails there. In run 18 every tree pin was within
the cap (0.256 ns worst).

.. table:: Closure findings

   =====  ==========================================  ==============================================  ============================================  =============
   Id     Failing case                                Fix                                             Cover                                         Status
   =====  ==========================================  ==============================================  ============================================  =============
   CL-1   routed timing seen only after detailed      slew, capacitance and setup repaired on the     setup at global route against the ECO's       run 22 fails
          routing (-3.452 ns before run 10's ECO,     global route's parasitics, data nets held       extraction before repair, within 0.3 ns       (+0.209 and
          -0.004 ns on estimates)                     there to 1.0 ns of slew and 0.21 pF                                                           -0.546 ns;
                                                                                                                                                    run 21:
                                                                                                                                                    +0.277 and
                                                                                                                                                    -1.304 ns)
   CL-2   clock tree mended after routing on          clock nets on Metal4 and Metal5, trunks at      clock check on the global route (make grt),   run 22:
          placement estimates, then moved by the      double width and spacing, no dummy loads,       sign-off's clocks check, clock script on      global route
          ECO's route                                 scan_clk port buffer, SRAM branches ending at   sign-off's parasitics                         and sign-off
                                                      their pins, loads across an SRAM driven from                                                  pass, clock
                                                      their side, repeaters on the nets that this                                                   script fails
                                                      stretches, no clock cell changed in the ECO,                                                  (2 tree pins
                                                      trunk wires kept through the ECO                                                              over the slew
                                                                                                                                                    cap, CL-13)
   CL-3   ECO routes the whole design again           extraction in a session of its own, only the    run 12 on run 10's route, sign-off routing    run 22 passes
                                                      changed nets routed again                       and LVS
   CL-4   fault sram_offset_lost not judged while     clock trees that pass                           sign-off faults                               run 14
          the clock check fails                                                                                                                     passes, run
                                                                                                                                                    22 not judged
                                                                                                                                                    (clean run
                                                                                                                                                    fails)
   CL-5   hold at the fast corner thin (+0.035 ns in  hold margins of the tree stage and the ECO      sign-off hold at every corner, hold buffer    run 22 passes
          run 10)                                     kept                                            area script                                   (+0.070 ns,
                                                                                                                                                    2.34%)
   CL-6   the ECO's router, reading back the trunk    the rule taken off the trunk nets before the    sign-off routing, LVS, DRC, parasitics;       run 22 passes
          wires under the double-width rule, lost     read-back, their wires kept; nets left open     trunk lengths against the route stage         at sign-off;
          their pin connections and area patches      found and routed again (CL-9)                                                                 the kept
          (run 14: 200 opens); routed again under                                                                                                   trunks lose
          the rule they came out up to 28% longer                                                                                                   their width
          (run 15)                                                                                                                                  (CL-12)
   CL-7   a scan chain of host_clk ended on a         chains of smp_clk and host_clk end on the       sign-off crossings                            run 22 passes
          register that the crossing list did not     listed registers
          name (run 14)
   CL-8   shift-mode hold at the functional input     flow constraints time the host, keystream and   sign-off hold in shift mode at every corner   run 22 passes
          ports not timed by the flow (run 14:        result ports' hold against scan_clk
          -0.002 ns at host_wdata[21])
   CL-9   trunk nets read back without their rule     flow/route_check.py after each ECO route; the   route check seen to name run 16's four nets;  run 22 passes
          come out of the router with a pin           nets it names routed again at the default       sign-off routing and DRC                      (3 nets
          unreached (run 16: 4 nets), and routed      width, until none is left                                                                     routed again,
          again under the rule they break metal                                                                                                     0 faults)
          spacing (run 17: 278 faults)
   CL-10  the reset ports' input buffers placed       the buffers held at their pins after global     scripts/check_liberty.sh at every corner      run 18 passes
          beside the synchronizers, 1.1 to 1.4 mm     placement (flow/port_buffers.tcl)                                                             (2.5 ps); run
          from their pins; the slow Liberty model                                                                                                   22 passes
          47.2 ps pessimistic at host_rst_n (run 15)
   CL-11  SRAM offsets short once routed (run 18:     SRAM branches from taps below the root mux,     clock check on the global route, offset       run 22 passes
          u_cir3 0.160 ns short at the slow corner);  one buffer per 300 to 500 um, aimed 0.08 ns     table on sign-off's parasitics                (worst error
          fed from the root mux net, SRAM branches    past the target; a late gate taken off a                                                      -0.085 ns)
          slowed every register by 0.46 ns (run 19),  shared delay cell
          and even two buffer inputs beside the mux
          by 0.11 ns (run 20)
   CL-12  a tree net crossing the CIR column's SRAMs  a repeater beside the far loads of each net     clock slew script on sign-off's parasitics    run 22: the
          for about 600 um, to buffers moved to       that the channel step stretches beyond 450 um                                                 net's pins
          their loads, comes out of the detailed      (run 22: six); the trunks' width through the                                                  pass; every
          route 32% longer than in run 18 with 556    ECO not yet kept                                                                              clock wire
          um on Metal3 and Metal2, and the ECO,                                                                                                     still at the
          reading the trunks back without their                                                                                                     default width
          double-width rule (CL-6), writes every
          clock wire at the default width (run 21:
          0.372 ns at the slow corner, 0.245 ns on
          the global route)
   CL-13  u_corr's bank clock root drives copies      a repeater for each side of the column with     clock slew script on sign-off's parasitics    run 22 fails
          made by the channel step 335 to 428 um      two or more far loads beyond 300 um (run 23,                                                  (2 tree
          away, up and down the CIR column (2.1 mm    off the main line); u_corr's bank gate taken                                                  pins); run 23
          of wire); its far pins, under 0.22 ns on    off its delay cell at a clock gate step of                                                    passes the
          the global route, reach 0.302 and 0.308 ns  0.03 ns (run 25, off the main line)                                                           slew cap,
          after the detailed route and 0.316 and                                                                                                    fails skew
          0.322 ns at sign-off, and core_clk's skew                                                                                                 (0.666 ns);
          rises from 0.464 to 0.577 ns: the clock                                                                                                   run 25 passes
          check on the global route does not see                                                                                                    on the global
          what routing and the ECO add                                                                                                              route (0.451
                                                                                                                                                    ns)
   CL-14  the ECO's router writes every kept trunk    the kept trunks held out of the router as       route check, clock wire widths and clock      run 24: the
          at the default width, since it reads the    special shapes while it runs, their wires       script after the ECO                          router runs
          trunks back without their rule (runs 18 to  detached and given back (run 24, off the main                                                 with the
          22; run 22: 118 mm of trunk at 0.4 um       line)                                                                                         trunks held;
          before the ECO, none after, and 0.047 ns                                                                                                  the trial was
          of core_clk skew added)                                                                                                                   not finished,
                                                                                                                                                    no figure
                                                                                                                                                    after the ECO
                                                                                                                                                    yet
   =====  ==========================================  ==============================================  ============================================  =============

