.. ----------------------------------------------------------------------------
.. r38_reset_mend_closure.rst: closure of the reset mend's layout
.. ----------------------------------------------------------------------------

==============================================
Runs 38 and 39: closure of the reset mend
==============================================

Run 37 laid out the reset mend and missed the clock skew, insertion and
slew targets and the reset timing check (r34). Two causes were found
there, and one change mends both:

- The soft blockages over the CIR channels kept the bank write-data
  registers and the SRAMs' tie cells out of the channels, so one bank
  clock leaf spanned 480 um and one tie net 500 um. From 343c21d each
  CIR bank's write-data register is placed before global placement in
  the first row beside its A_DIN pin, clear of the SRAM's halo, and held
  there through global placement (flow/bank_registers.tcl). A tie cell
  kept for a group of pins stands at the group's centre, pushed half a
  row out of any hard blockage (flow/ties.tcl). From 61734bb a clock
  buffer that drives its full fanout moves to the centre of its loads
  when no load lies across an SRAM from there (flow/clock_channels.tcl).
- The core reset cleared access_state_q, from which the read data
  register's load enable was decoded, so the reset's assertion reached
  the enable through a clear-to-output arc and the decode, 0.776 ns late
  at the slow corner. From 343c21d the register loads one cycle after the
  access, from a word register and a done flag that the reset clears, so
  no clear reaches it through logic. The reset timing check
  (scripts/reset_timing.sh) is the test: it failed on run 37 at that
  register and passes on run 38. From 61734bb the flow's setup repairs
  after the clock tree, on the global route and in the ECO time the
  clear-to-output arcs with the check's own exceptions
  (flow/reset_arcs.tcl), so that they repair these paths too.

Every run used 8 threads on one machine.

Run 38
======

``make final`` from a fresh clone of 61734bb.

- Placement: 128 CIR write-data registers placed beside their pins;
  6,916 tied pins on 1,445 tie cells (5,471 removed), farthest load
  33.6 um from its tie. Setup at the slow corner -5.141 ns before repair,
  +0.033 ns after (placement estimate).
- Clock tree: the post-tree repair left -0.091 ns, at the reset tree's
  2.5 ns bound to RESET_B pins; hold +0.050 ns (flow's figures).
- Global route: zero overflow after 7 extra iterations (Metal2 50.6%,
  Metal3 30.9%, Metal4 22.0%, Metal5 5.7% used); its repairs left
  -0.097 ns, again at the reset tree's bound, and no overflowing edge
  after the second repair's route. The clock check on its parasitics
  passed at every corner (slow: core_clk skew 0.586 ns, worst tree slew
  0.247 ns; scan_clk insertion at most 2.650 ns).
- Detailed route: 36 minutes, no violation left.
- ECO: the first attempt stopped with six held trunks in routing faults
  (FLW-0967) and the second released them. Round 1 (788 new or resized
  cells, 220 hold buffers, 1,559 nets) ended at setup +0.231 ns, hold
  +0.065 ns and one electrical violation on its extraction; round 2 (17
  cells, 30 nets) was kept at setup +0.362 ns, hold +0.022 ns, none.
- Fix stage: 11 nets beside trunk patches routed again.

Sign-off of run 38 at 61734bb
-----------------------------

``make release-views`` and ``make -o views -o final signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` in run 38's checkout::

   FAIL  antenna      0 of 1 items passed, 50 s
         fail nets: 1 nets break an antenna rule: cir_write_addr[4] on Metal3 at wire8366/A (ratio 227.14, at most 200.00)
   FAIL  electrical   19 of 20 items passed, 77 s
         fail pending/slew/*: nothing fails under the pending row mra:electrical:slew/*: remove the row
   FAIL  clocks       16 of 17 items passed, 188 s
         fail pending/slew/*: nothing fails under the pending row mra:clocks:slew/*: remove the row
   FAIL  faults       7 of 8 items passed, 266 s
         fail pending/sram_offset_lost: nothing fails under the pending row mra:faults:sram_offset_lost: remove the row
   SIGNOFF FAIL mra (not signed off): 27 passed; failed: antenna, clocks, electrical, faults; not applicable: frozen, levels, record

Every miss of run 37 was met, and every own check passed, reset timing
and the clock script among them. The antenna fault was new. The net was
clean on the ECO's database and broke the rule on the fix stage's, whose
route had ripped it up and laid it again, and no stage after the ECO
checked antennas. From e78c426 the fix stage checks the antenna rules
on the whole design after its route, and where a net breaks one it takes
out the fill cells, inserts diodes, routes again with the trunks held
and places the fill cells again. The fill step moved from the ECO's
recipe to the fix stage's, so that the fix stage starts from the ECO's
database when it runs again on its own. ``make fix final`` at e78c426 in
run 38's checkout (every earlier stage unchanged) inserted one diode on
the net and left no violation::

   fix: 1 nets break an antenna rule
   [INFO GRT-0015] Inserted 1 diodes.
   fix: 0 routing faults left
   fix: antenna round 1: 0 nets break an antenna rule

``make release-views`` and ``make -o views -o final signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` at 1fc1909 in the same
checkout, with the pending rows removed::

   PASS  antenna      1 of 1 items passed, 60 s
   PASS  electrical   19 of 19 items passed, 97 s
   PASS  clocks       16 of 16 items passed, 215 s
   PASS  drc          3 of 3 items passed, 1438 s
   PASS  faults       7 of 7 items passed, 226 s
   SIGNOFF PASS mra: 31 passed; not applicable: frozen, levels, record

Every own check passed. Lines of the reset timing check at the slow
corner::

   reset core slow setup judged  slack   0.655 ns  endpoints   693  at u_regs.ctx_wmask[62]$_SDFFCE_PP1P_/D
   reset core slow setup qualified slack  -0.674 ns  endpoints    57  at res_data[21], judged at res_valid
   reset core slow setup dead    slack  -1.112 ns  endpoints  2075  at u_corr.g_tap[8].acc_i_q[15]$_DFF_P_/D
   reset smp  slow setup judged  slack   4.089 ns  endpoints    85  at u_ingress.held_slot_time[7]$_DFFE_PP_/D
   reset host slow setup judged  slack   5.075 ns  endpoints    50  at u_host.u_req_sync.stage1_q$_DFF_PN0_/D

and of the clock script (slow)::

   clock core_clk  sinks  4287 insertion 1.827 to 2.363 mean 2.150 skew 0.536
   slew  core_clk  pins  6836 worst 0.202 at clock_split_0/A limit 0.300 over 0
   clock scan_clk  sinks  5860 insertion 2.066 to 2.602 mean 2.357 skew 0.536

The worst setup path runs from u_cir1's B_DOUT[23] to
u_regs.cir_capture_q[55] (+0.362 ns), and the worst hold path from
u_keystream.mem_wdata[58] to u_ks0's A_DIN[58] (+0.022 ns, fast).

Run 39
======

``make final`` from a fresh clone of 7ce01eb, whose flow files equal
61734bb's, then ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12``
at 406e016 in the same checkout, which ran the fix and final stages again
with the files of e78c426 and built the views. The flow's logs give the
same SHA-1 (first 20 hex digits) as run 38 for every stage's database but
one::

   stage           run 38                  run 39
   3_5_place_dp    0b03bef771100a0b2744    0b03bef771100a0b2744
   4_1_cts         ba11d527afdb2fee451f    ba11d527afdb2fee451f
   5_1_grt         0589d134d59fd96993ca    c80d568edc74f6ece0d8
   5_2_route       8687cd1ead670b16975e    8687cd1ead670b16975e  (detailed route)
   5_2_route       68e073e58ccc0faf7173    68e073e58ccc0faf7173  (ECO)
   5_3_fillcell    d928cd80121554415d3a    d928cd80121554415d3a

The two global-route databases hold the same instances, places, masters,
nets, connections and routing guides (compared by a dump of each), and
the detailed route and the ECO wrote the same databases from them, so the difference lies
in data that the later stages do not read; it was not found.

The sign-off found the views equal to those committed from run 38 and
the figures within the record's bounds::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  antenna      1 of 1 items passed
   PASS  clocks       16 of 16 items passed
   PASS  faults       7 of 7 items passed, 237 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mra: 32 passed; not applicable: frozen, levels

Every own check passed. Every figure of its report equals run 38's but
coverage, which a release run takes from the top bench alone (99.7% of
lines and branches, against 100% with the extra bench).

Comparison
==========

The figures of run 38 are those of its sign-off at 1fc1909. Run 39 gave the same figures.

Pictures of the run: ``pictures/r38_final.png`` (layout, 1,600 pixels),
``pictures/r38_clock.png`` (core_clk's tree nets over the floorplan) and
``pictures/r38_congestion.png`` (the global route's congestion map).

.. table:: Run 37 against run 38 (sign-off parasitics)

   =====================================  ======================  ==============================  =========================
   Target                                 Limit                   Run 37                          Run 38
   =====================================  ======================  ==============================  =========================
   core_clk skew (clock script, slow)     0.6 ns                  0.708 ns                        0.536 ns
   scan_clk insertion, shift (slow)       2.7 ns                  2.767 ns                        2.602 ns
   scan_clk skew, shift (slow)            0.6 ns                  0.708 ns                        0.536 ns
   Clock-tree slew (slow)                 0.300 ns                4 pins over                     0.202 ns worst
   Clock pin slew (sign-off, typical)     150 ps                  409.97 ps, 7 pins over          113.04 ps
   Slew at every pin (slow)               Liberty, SDC            0.630 ns against 0.595 ns       0.223 ns against 0.595 ns
                                                                  (u_cir2 A_BIST_ADDR[7])         (u_ctx A_DIN[23])
   Fault sram_offset_lost                 caught                  not judged                      caught
   Reset assertion, core (slow)           >= 0                    -0.776 ns                       +0.655 ns
                                                                  (u_regs.response_rdata)         (u_regs.ctx_wmask[62])
   Setup (slow, func)                     >= 0                    +0.160 ns                       +0.362 ns
   Hold (worst, fast, func)               >= 0                    +0.078 ns                       +0.022 ns
   Antennas                               clean                   clean                           clean (one diode)
   Standard cells                         ceiling 64,000          43,822, 793,156 um2             43,994, 797,469 um2
   Static IR drop                         3%                      0.142%                          0.192%
   Power (typical, workload)              ..                      63.68 mW                        64.58 mW
   =====================================  ======================  ==============================  =========================

Placement of the pins' drivers
==============================

runs/r38_pin_drivers.tcl measures, on a routed database, the farthest
driver of each SRAM input pin group (Manhattan distance from the pin to
the driver's centre), the farthest load of each tie cell and the widest
bank clock leaf. On run 38's final database::

   ties  1445 cells, farthest load 57.7 um (net4054 at u_fifo.g_entry\[9\].word_q\[58\]$_DFF_P_/RESET_B)
   bank  32 clock leaf nets, widest half perimeter 230.4 um (clknet_5_16__leaf_u_corr.bank_clk)
   pin   u_cir2.u_mem A_DIN             30.6 um  A_DIN[30]          from hold12307 (sg13g2_dlygate4sd3_1)
   pin   u_cir2.u_mem B_DIN             50.3 um  B_DIN[18]          from u_cir2.u_mem_552 (sg13g2_tielo)
   pin   u_cir0.u_mem A_ADDR           334.2 um  A_ADDR[0]          from wire12839 (sg13g2_buf_8)

Every tied SRAM pin (BIST, mask, delay and unused port pins) has its
tie within 51 um, and every CIR A_DIN pin its driver within 31 um. The
address pins of every SRAM and the data pins of the keystream and
context SRAMs are driven through repeaters from the logic, the last of
them up to 334 um away, within the slew limits above. Run 37's database was not kept, so the script
has no figures of it; run 37's record gives its leaf and tie net.

What is left
============

The clock skew at the slow corner leaves 0.064 ns to its limit, and
scan_clk's insertion 0.098 ns. Reset paths from the core reset into the
registers that a reset leaves dead miss by up to 1.112 ns and into
res_data by 0.674 ns (judged at res_valid), as the check allows; the
flow's repairs time them with the check's exceptions, which the flow
keeps in flow/reset_arcs.tcl beside the check's own.
