.. ----------------------------------------------------------------------------
.. plan.rst: implementation plan of mra
.. ----------------------------------------------------------------------------

======================================================
KANJIROBA-MRA ranging accumulator: implementation plan
======================================================

1 Design
========

The multi-responder ranging accumulator (``mra``) sits between the radio's
ADC interface and the ranging DSP of an IEEE 802.15.4ab positioning
anchor. It correlates the received STS pulses of up to 16 responders
against their keystreams and returns one drift-corrected arrival time per
responder slot. It is built in IHP SG13G2 at a 133.12 MHz core clock and
hardened flat as one level, ``mra``, with seven SRAM macros and about
44,000 placed standard cells (section 10.1). Its ports, registers and
behaviour are given in *KANJIROBA-MRA ranging accumulator: interface
datasheet*, which is the reference for verification.

Samples enter on the west edge in the radio's clock domain and cross into
the core domain through an asynchronous FIFO. A sample line and window
select present 48 complex samples for each pulse. The correlator adds or
subtracts that window into 48 complex taps, one pulse per beat, with the
sign taken from the keystream SRAMs. At each slot boundary the taps flush
four per cycle into four CIR banks while the timestamp unit finds the first
tap above threshold and interpolates within it. The next responder's
context, prefetched from the context SRAM, takes over in the same swap.
Records leave on the east edge. The host port reads and writes
configuration, contexts and the stored CIRs.

2 Units
=======

Each unit is one module in one file. The clock column gives the domain of
its registers.

.. table:: Units

   ===============  ============  ===================  =================================================
   Unit             Instance      Clock                Function
   ===============  ============  ===================  =================================================
   mra_ingress      u_ingress     smp_clk              pin capture, -16 to -15 map, held slot time
   mra_sample_fifo  u_fifo        smp_clk, core_clk    16 x 81-bit FIFO in flops, Gray pointers
   mra_window       u_window      core_clk             7-beat sample line, 48-sample window select
   mra_correlator   u_corr        core_clk             48 complex 16-bit taps, 12:1 flush select
   mra_keystream    u_keystream   core_clk             keystream port and SRAMs, sign sequence
   mra_swap         u_swap        core_clk             slot sequencer, context prefetch, CIR writes
   mra_timestamp    u_timestamp   core_clk             magnitude, first crossing, division, record
   mra_result       u_result      core_clk             4-entry record FIFO, result port
   mra_host_if      u_host        host_clk, core_clk   four-phase host port and its crossing
   mra_regs         u_regs        core_clk             registers, counters, host access to SRAMs
   ===============  ============  ===================  =================================================

Kit cells are used only through wrappers: ``mra_sram_ks``, ``mra_sram_ctx``
and ``mra_sram_cir`` for the SRAMs, ``mra_clock_gate`` (sg13g2_slgcp_1 with
its test enable on ``scan_en``), ``mra_clock_mux`` (scan clock select at
each root), ``mra_sync`` (two-stage synchronizer) and ``mra_reset_sync``.
BIST inputs are tied inactive and ``A_DLY`` and ``B_DLY`` are tied to 1.
Every memory enable is held low in shift mode.

3 Pulse path
============

Tap k of the slot's responder at pulse p adds ``s(p) * x[8p + w + k]``,
where w is the context's window offset (0 to 63 samples, a coarse part of
w/8 beats and a fine part of w mod 8 samples) and x counts samples from the
slot strobe. The sample line holds ``(TAPS + 14) / 8`` = 7 beats, so the
window for pulse p is complete once beat ``p + w/8 + 6`` has been read, and
an 8:1 select picks the 48 samples that start at the fine offset.

The first pulse of a slot loads the accumulators instead of adding, so no
clear cycle is needed. Samples are limited to -15..+15 at ingress, so
2,048 pulses reach at most 30,720 and a 16-bit accumulator never
overflows. The sign and the load select each drive 1,536 accumulator bits.
They are registered one cycle early and duplicated for each group of 8
taps, with ``keep`` so that synthesis does not merge the copies. Each group
of 8 taps has its own clock gate, enabled by the pulse.

4 Swap
======

The swap starts in the cycle after the last pulse of a slot and lasts
exactly ``TAPS/4 + 6`` core cycles, 18 at 48 taps, within the bound of 22
that the 192 ns slot gap sets. It covers the flush and the context switch
only. The cycle budget is the following.

.. table:: Swap sequence

   ====================  ===========================================================
   Cycle after last      Work
   pulse
   ====================  ===========================================================
   1                     slot operands (slot time, w, offset, drift, threshold,
                         context) copied into u_timestamp, next context made active
   1 to 12               group g (taps 4g to 4g+3) through the 12:1 select into the
                         flush register
   2 to 13               flush register to the bank-side register, then CIR port A
                         (bank = tap mod 4, address = context * 16 + tap / 4)
   2 to 15               magnitude per tap, compare, first crossing and the magnitude
                         before it
   up to 17              sample window fills for the next slot
   18                    first cycle in which a pulse of the next slot can be taken
   up to 32              6-step restoring division, time, record push and offset
                         write-back, while the next slot accumulates
   ====================  ===========================================================

The next context (words 0 to 2) and the first keystream word of the next
slot are read during the last 64 pulses of the current slot, so no SRAM
read lies on the swap's critical sequence. The operands are copied into
u_timestamp in the first swap cycle, so a late crossing (tap 36 or above)
never uses the next slot's values.

5 Throughput
============

One pulse is taken for every beat, and no core cycle is lost while a
complete window waits outside a swap. The core clock is 6.7% faster than
the beat rate (16 core cycles for 15 beats), so about one core cycle in 16
has no window.

The next slot's first window is complete ``(200 - dw)`` samples after the
last pulse, where dw is the drop in w from one slot to the next. With w at
most 63 the window is complete at 137 ns at the earliest, and the 18-cycle
swap (135.2 ns) does not hold it at all. With 64 taps the 22-cycle swap
(165.3 ns) would hold it for at most 28 ns, about 4 beats. With the
synchronizer latency on both sides (about 3 cycles each) at most 10 beats
wait in the 16-entry FIFO. A beat that finds the FIFO full is dropped and
sets a sticky flag.

6 Memories
==========

The seven SRAMs are the kit's. All are clocked by core_clk, on both ports
of the two-port banks.

.. table:: Memories

   ==============  ================================  ===============  ==============================
   Instance        Macro                             Size (um)        Use
   ==============  ================================  ===============  ==============================
   u_ks0, u_ks1    RM_IHPSG13_1P_256x64_c2_bm_bist   784.48 x 118.78  keystream signs, bank =
                                                                      responder mod 2
   u_cir0..u_cir3  RM_IHPSG13_2P_256x32_c2_bm_bist   702.83 x 136.97  CIR taps, port A flush,
                                                                      port B host reads
   u_ctx           RM_IHPSG13_1P_64x64_c2_bm_bist    784.48 x 64.36   16 contexts of 4 words
   ==============  ================================  ===============  ==============================

Macro area is 621,917 um2. Read data of every SRAM is registered at once.
Clock-to-output at the slow corner is 5.15 to 5.45 ns for the single-port
macros and 5.25 to 5.57 ns for the two-port ones, so a read keeps about
1.6 ns after access, derate, uncertainty and setup, plus the scheduled
offset of section 8. No SRAM lies on a port path.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The clocks are listed below, with hold and setup uncertainty.

.. table:: Clocks

   ========  ==========  ==========  ============  ======================
   Clock     Period      Frequency   Uncertainty   Registers
   ========  ==========  ==========  ============  ======================
   core_clk  7.512 ns    133.12 MHz  0.050, 0.225  about 4,000, all SRAMs
   smp_clk   8.0128 ns   124.8 MHz   0.050, 0.240  about 1,500
   host_clk  16.0256 ns  62.4 MHz    0.050, 0.480  about 150
   scan_clk  40 ns       25 MHz      0.050, 0.480  every flop, shift only
   ========  ==========  ==========  ============  ======================

Clocks and scan enter on the south edge. Each root passes through an
``mra_clock_mux`` that selects scan_clk when ``test_mode`` is 1. Insertion
delay is at most 2.7 ns and skew within 0.6 ns on every clock, except for
the scheduled SRAM group of section 8.

The trees are built by the flow's tree builder with buf_16 cells, clusters
of at most 8 sinks (the kit's fanout limit), a trunk buffer every 300 um,
level balancing so that branches behind clock gates are as deep as free
ones, and no dummy loads. The builder's dummy loads are inv_16 cells of
44 fF each, which hold leaf nets over the slew cap once routed. The
builder moves each root mux to the centre of its sinks, so a buf_16 beside
each clock port drives the wire to the mux. The scan_clk buffer, which
feeds all three muxes, is inserted once the tree is built, because with
the buffer already in place the builder leaves the muxes at the ports,
each driving a whole trunk.

Clock nets are routed on Metal4 and Metal5, which have a quarter of
Metal2's resistance, and the trunk nets (those that drive only tree cells)
at double width and spacing. Leaf nets keep the default rule, because the
wider rule on every clock net overflows the global route round the
clustered leaf buffers. The wire estimates of the tree stage use the
resistance and capacitance of those two layers.

After the tree, a leaf net whose far loads break the slew cap has those
loads moved to a buffer of their own, and a tree buffer with more than 8
loads (the builder leaves 16 where a small tree has no middle levels) is
cloned on its input net, each copy taking the loads on one side. A clock
gate (sg13g2_slgcp_1, the kit's only gate with a test enable) whose loads
break the slew cap gets a buf_16 beside it that takes all its loads,
because the gate is too weak to drive a tree net.

The builder balances each gated branch to the free ones by delay cells
ahead of the gate and counts the gate as a fast stage, so gated registers
arrive late. While a gate's registers' mean arrival is later than the
clock's mean by more than 0.03 ns, the gate leaves the delay cell ahead of
it and joins that cell's input net, and a cell left with no load is
removed (flow/gate_latency.tcl). The step is small because the arrivals
are read on placement estimates, which miss the detours of the routed
tree. The SDC caps the slew on core_clk's tree at 0.30 ns, the lower end
of the range for which the SRAMs' input hold is specified.

Clock loads that lie across an SRAM from their tree buffer get a driver
on their side (flow/clock_channels.tcl). The buffer moves to them if all
its loads are across, and otherwise a copy on its input net takes them.
Where the input net already carries 8 loads, the buffer moves to the
centre of all its loads instead, provided none of them lies across an
SRAM from there. The input net then reaches across the column. Where two
or more of its loads lie more than 300 um (the tree's buffer distance)
from its driver on one side of the column, they move to a repeater beside
the nearest of them.

The tree is judged on the parasitics of its global route, not on
placement estimates, so ``make grt`` runs the clock check (section 11)
once the clock nets are routed.

7.2 Crossings
-------------

The three functional periods are 15, 16 and 32 steps of 0.5008 ns, so an
unconstrained crossing would be timed at 0.5 ns. Every crossing is listed
below and bounded by ``set_max_delay -ignore_clock_latency`` at the faster
clock's period, with ``set_false_path -hold``. No clock groups are
declared, because they would override those bounds.

.. table:: Crossings

   ==========================================  ===================  ===============================
   Signal                                      From, to             Scheme
   ==========================================  ===================  ===============================
   FIFO write pointer (Gray)                   smp_clk, core_clk    two-stage synchronizer
   FIFO read pointer (Gray)                    core_clk, smp_clk    two-stage synchronizer, full
                                                                    flag only (section 7.3)
   FIFO storage into the core read register    smp_clk, core_clk    qualified by the pointer
   held slot time                              smp_clk, core_clk    qualified by the strobe pop
   overflow event count (Gray)                 smp_clk, core_clk    two-stage synchronizer
   host request level                          host_clk, core_clk   two-stage synchronizer
   held host address, write flag and data      host_clk, core_clk   qualified by the request
   acknowledge level                           core_clk, host_clk   two-stage synchronizer
   read data, no reset                         core_clk, host_clk   qualified by acknowledge
   each reset pin into its own domain          pin, own domain      two-stage reset synchronizer
   each reset pin into the other domains       pin, each domain     two-stage synchronizer
   ==========================================  ===================  ===============================

7.3 Resets
----------

Each domain samples its own reset pin in an ``mra_reset_sync``, two flops
without a reset, whose second flop drives the asynchronous clears of the
domain. A reset therefore takes effect at the second rising edge of the
domain's clock after the pin falls and ends at the second edge after it
rises, or the third when the pin's change meets the first edge, and every
clear changes just after an edge of the clock of the flops that it clears.
Another domain's reset pin reaches a domain's crossing logic through a
two-stage ``mra_sync`` and is applied there as a synchronous clear, both
for assertion and for release. FIFO storage, the held host address and
data, the core's read data register and the SRAM controls have no reset.

Assertion on an edge is needed because a clear in the middle of a cycle
reaches logic that samples it within that cycle. It would remove an SRAM
enable between the edge that issues a write and the edge that performs it
(keystream, context and CIR banks), or change it inside the SRAM's setup
and hold window and tear the word. Through the ingress valid flag it would
reach the sample FIFO's entry clock gates and its write pointer, whose bits
could settle apart. It would also change crossing levels and their data
while another clock samples them, and the inputs of flops outside the
reset. The cost is latency. A reset takes effect two or three cycles of its
clock after the pin falls, the ports work on until then, and the clocks
must run for it to take effect at all.

The SRAM enables and write enables of the keystream, context and CIR banks
take their inputs from cleared state, so a write issued up to and
including the edge at which a core reset takes effect is performed at the
next edge, and none is issued after it. A flop that loads a 1 at the
edge at which its reset takes effect is cleared just after it, and its
loads see the cleared value at the next edge.

The core's read data register (u_regs ``response_rdata_q``) is loaded one
cycle after an access completes, from a word register
(``response_word_q``) when the registered done flag (``response_done_q``)
is set. Both of those flops are cleared by the core reset, so in the cycle
after a core reset takes effect no cleared flop reaches the read data
register through logic, and only the two flops' own clear-to-output arcs
do. The acknowledge level rises at the core_clk edge at which the read
data register loads. host_clk samples the data at least two host_clk
edges after the synchronized level rises, so the data, bounded at 7.512 ns
as a crossing, has long settled (host_clk period 16.03 ns). The data holds
while a core reset clears the acknowledge level, so a read that the core
performed before the reset is either acknowledged with its word before the
host side sees the reset, or performed again after it.

An smp reset reaches the core two or three core_clk edges after the pin
falls, as the abort of ``mra_window`` and the flush of the sample FIFO's
read side. The abort gates the pulse, so in a cycle that holds both the
abort and a slot's last pulse every unit sees the abort and none the pulse.
The slot is aborted, and no swap, record, write-back or count follows. The
flush loads the read pointer with the synchronized write pointer. In its
first cycle this can move the pointer by as many entries as the FIFO
holds, a change of several Gray bits, which the write side's synchronizer
may sample incoherently. The write side uses that pointer only for its full
flag. Its last write, at the second or third smp_clk edge after the fall,
is judged on a read pointer sampled before the core saw the reset, and its
next write, at the fourth smp_clk edge after the pin rises, on one sampled
after the pointer settled. A core reset clears both pointers, the read side
at its reset and the write side by a synchronous clear, with the same
timing.

The clears of each reset reach their flops through a buffer tree. The
setup repair after the clock tree bounds each tree at 2.5 ns from its
synchronizer's clock pin to every clear pin (flow/reset_trees.tcl),
because the fanout repair alone builds a reset net as a chain of small
buffers, which leaves too little of the cycle to the paths beyond the
cleared flops. The bound is not a sign-off constraint, so it is taken off
for the ECO (flow/reset_trees_off.tcl). The repairs after the clock tree,
on the global route and in the ECO also time the paths beyond the cleared
flops, through their clear-to-output arcs (flow/reset_arcs.tcl), with the
same exceptions as the check below. Without this, the logic that decodes
cleared state into the load enables of flops without a reset is sized for
its normal paths only, which start about 2.5 ns earlier in the cycle.

The paths from the cleared flops onward, through their clear-to-output
arcs, are timed by scripts/reset_timing.sh, since sign-off does not time
them. It judges the data pins of flops outside the asserting reset, the
SRAM and clock gate inputs and the output ports. A flop held by its own
clear is not judged, res_data and host_rdata are judged through their
qualifiers res_valid and host_ack, and registers whose value after a core
reset is rewritten before any use are listed, each with its reason, in
tests/resets/dead_after_reset.txt. The mid-cycle reset bench sets each
listed register to an unknown value at the edge at which a core reset
takes effect and at the next, and fails if that value reaches an enabled
SRAM's inputs, a qualified output, a qualifier or a crossing source.

Each domain sees a reset, its own or another's, at most three cycles of
its clock after the pin changes, and the host domain is the slowest. With
one more cycle for the unknown phase, the minimum reset length is 4
host_clk cycles, 64.1 ns. Within it the sample FIFO's read pointer settles
at least 26 ns before the write side samples it again. In shift mode each
reset synchronizer is bypassed to its pin.

7.4 Modes
---------

The modes are ``func`` (test_mode = 0, scan_en = 0) and ``shift``
(test_mode = 1, scan_en = 1). Sign-off's shift mode holds only test_mode
constant and times scan_en as an input at 20% of the scan period, so it
covers the capture cycles (scan_en = 0, every domain on scan_clk) and the
enable's net as well as the shift. The flow times both modes at once, with
test_mode and scan_en free, so it repairs hold on both. Every flop except
the synchronizers' first stages is a scan flop. There are 8 chains, none
longer than 1,000 flops and none crossing a clock domain. Clock gates
enable on FIFO entries, the sample line, each group of 8 taps, the record
FIFO and register banks, with the test enable driven by ``scan_en``.

8 Scheduled SRAM clock offset
=============================

The SRAM clock pins (A_CLK and B_CLK of all seven macros) are scheduled
0.6 ns before the mean core_clk register arrival at the slow corner. They
are taken off the tree at a higher level, so the offset is made of buffer
delay and shrinks to about 0.3 ns at the fast corner.

Without the offset about 1,000 SRAM inputs need up to 1.15 ns of hold
delay at the slow corner. With it the SRAM inputs keep at least 5 ns of
setup slack, the registered reads gain 0.6 ns, and the read capture keeps
about 1.1 ns of hold at the fast corner. The tree builder ignores pin
latencies, so the offset is built after clock tree synthesis by a script.

The SRAM clock pins are disconnected before the tree is built. Afterwards
each SRAM gets a branch of buf_16 cells, one for every 300 to 500 um from
the tap to its clock pins. The tap is an ungated core_clk net below the
root mux, never one behind a clock gate, with fewer than 8 loads counting
the branches already on it. The root mux (a mux2_2) drives the whole
tree, so a load on its own net would slow every register. Candidate taps
and branch lengths are ranked by an estimate of their arrival, the six
best are built and timed at the slow corner on placement estimates, and
the one nearest the target is kept. The register mean is taken again
after each branch. The target is the slow corner's offset plus 0.08 ns,
because routed branches arrive later than their placement estimates.

The offset is made of tree buffer delay, so its target at the typical and
fast corners is the slow target scaled by the delay of the branch's
buf_16 at 0.1 ns of input slew into 0.37 pF (0.242 ns slow, 0.169 ns
typical and 0.121 ns fast in the kit's models, 0.70 and 0.50 of the slow
delay). The targets are listed below. The clock tree script reports each
pin's achieved offset against them at every corner, within 0.15 ns, and
no offset beyond 0.8 ns.

.. table:: Scheduled offset targets

   =======  ================  =========
   Corner   Target (ns)       Tolerance
   =======  ================  =========
   slow     0.60              0.15
   typical  0.42              0.15
   fast     0.30              0.15
   =======  ================  =========

An achieved offset is the register mean less the pin's latency, and each
scales with its own mix of cell and wire delay. From the slow corner to
the typical and fast ones, wire capacitance scales by 0.89 and 0.79 and
cell delay by about 0.70 and 0.50. The keystream and context branches are
short, and their latency scales with the register mean, so their offsets
follow the scaled targets. The CIR branches run beside the channel
repeaters along the CIR column, so a larger part of their latency is wire
delay, which shrinks less at the faster corners. Their offsets fall below
the scaled targets at the typical and fast corners.

The fast-corner SRAM input hold is budgeted with the 0.30 ns offset. The
SRAMs require 0.33 to 0.43 ns of input hold at the fast corner, so the
launching register and its wire must add 0.03 to 0.13 ns. At the lowest
CIR offset (0.207 ns at u_cir1, run 30b) they must add 0.12 to 0.22 ns,
which the clock-to-output of the CIR write registers covers.

9 Floorplan
===========

9.1 Size
--------

The core is sized so that the standard cells at global placement (scan
flops included) plus the macros fill 53% of the core area outside the
keep-out. The estimate before synthesis is 550,000 um2 of standard cells
and 621,917 um2 of macros, 1,171,917 um2 together, which needs 2,211,000
um2 outside the keep-out. A core of about 1,500 x 1,500 um with 30 um from
core to die for the ring gives this. The floorplan script computes the
size from the synthesized netlist.

9.2 Keep-out
------------

The keep-out holds the baseband PLL's loop filter at the die's north-west
corner, 15% of the die width by 20% of its height. It is blocked for
placement and on every routing and supply layer. Rows end one site east
of it and one row below it, because a cell's wells, implants and Metal1
rails reach up to 0.39 um beyond its outline. The stock power ring is a
closed rectangle and would cross it, so the ring is drawn by script with a
notch around it.

9.3 Macros
----------

Macros face their pins (all on the bottom edge, Metal2) to logic or to a
shared channel. They are placed as follows, in core coordinates from the
south-west corner.

.. table:: Macro placement

   ==============  ===============================================  ===========
   Macros          Place                                            Orientation
   ==============  ===============================================  ===========
   u_cir0, u_cir1  east edge, y = 0 and y = 217, sharing channel A  MX, R0
                   (80 um)
   u_cir2, u_cir3  east edge, y = 356 and y = 573, sharing          MX, R0
                   channel B (80 um)
   u_ks0, u_ks1    north-east corner, sharing an 80 um channel      R0, MX
   u_ctx           2 um below u_ks1, back to back, pins facing the  R0
                   timestamp region
   ==============  ===============================================  ===========

Macros placed back to back keep at least 1 um between them (2 um here).
Abutted, the macros' Metal2 stops 0.03 um inside their edges and breaks
Metal2 spacing, which the LEF abstract does not show.

The write-data registers of each CIR bank (u_corr ``bank_data_q``, the
drivers of the bank's A_DIN pins) are placed in the bank's channel beside
their pins before global placement and held there through it
(flow/bank_registers.tcl). Channels A and B are soft placement blockages,
so global placement keeps other logic out of them while the legalizer and
the repairs may still use them. Logic inside a channel would add its own
nets to the channel's west mouth, which the two banks' pin nets already
fill. Each shared tie cell is placed at the centre of the pins that it
drives, outside the SRAM halos (flow/ties.tcl). With the bank registers in
their channels and each tie among its loads, no bank clock leaf or tie net
runs across the block.

Global routing keeps a reserve of 0.65 on Metal2, 0.20 on Metal3 and none
on Metal5, and placement's own estimate keeps 0.65, 0.50 and 0.15, so that
placement spreads cells from a congestion that routing can still absorb
(flow/fastroute.tcl, flow/grt_layers.tcl).

9.4 Logic and pins
------------------

The logic follows the data. Ingress and the FIFO lie along the lower west
edge beside the sample pins. The sample line and the correlator fill the
centre-west, with the flush registers on its east side at the mouths of
channels A and B. Swap, timestamp and the record FIFO lie between the CIR
column and u_ctx, beside the result pins on the east edge. The keystream
and host logic lie north-centre, between the keep-out and the keystream
pair, under their pins.

.. table:: Pin sides

   ==========  =====================================================
   Side        Ports
   ==========  =====================================================
   West        smp_data, smp_slot, smp_time (lower part of the edge)
   North       ks_*, host_* (east of the keep-out)
   East        res_*
   South       smp_clk (west end), core_clk, host_clk, scan_clk,
               resets, test_mode, scan_en, scan_in, scan_out
   ==========  =====================================================

9.5 Power grid
--------------

The grid uses Metal1 rails, Metal5 stripes (also crossing the SRAMs'
Metal4 supply pins, VDDARRAY! included, in a macro grid), TopMetal1 and
TopMetal2 straps, and a TopMetal1 and TopMetal2 ring with the notch of
section 9.2. TopMetal2 wires wider than 5 um keep 5 um to a parallel
neighbour over 50 um (the kit's TM2.bR). Signals use Metal1 to Metal5.

10 Size and timing budgets
==========================

10.1 Size
---------

The cell estimate before synthesis is the following.

.. table:: Cell estimate

   ========================================  =====  ===========
   Part                                      Flops  Other cells
   ========================================  =====  ===========
   ingress and FIFO                          1,490  2,000
   sample line and window                    740    2,000
   correlator (taps, flush, bank-side)       2,320  8,500
   keystream, swap, timestamp, record FIFO   850    3,500
   host interface and registers              300    1,000
   total                                     5,700  17,000
   ========================================  =====  ===========

``TAPS`` may be set within 48 to 64 and is 48, the value that comes
nearest 32,000 placed instances. At 64 taps the placed design holds
50,036 instances (run 1). A mapped synthesis at 48 taps holds 83% of the
cells of one at 64 taps (25,270 against 30,306, run 1). At 48 taps the
sample line is 7 beats and the swap 18 cycles. Logic is not added to
reach a size.

The statement of work, section Scope, estimates about 32,000 placed
standard cells. At 48 taps the block holds about 44,000 (43,994 standard
cells of 797,469 um2 beside the seven SRAMs in run 38). The difference
comes from the kit. Every flop of the kit has a reset pin, so flops
without a reset need tie cells, each shared by up to eight pins, and the
kit's fanout limit of 8 buffers the wide control nets of the taps. The
planned size is therefore about 44,000 placed standard cells at 48 taps,
with seven SRAMs. The design is neither padded nor cut to move this
figure, and the cell ceiling of the limits (64,000) stays.

10.2 Timing
-----------

Budgets at the slow corner (7.512 ns, 5% derate, 0.225 ns uncertainty) are
the following. The accumulate path (sample line, 8:1 select, 16-bit add or
subtract, accumulator) is about 4 ns. The flush path (16:1 select over the
array) is registered twice before the SRAM. SRAM reads keep the margin
derived in section 6. Sample inputs are timed against the pin edge with
smp_clk's insertion delay of about 1 to 1.4 ns at the slow corner, so each
needs 0.4 to 1.3 ns of hold delay there (two or three delay cells, about
1% of cell area), and setup keeps about 4 ns. Hold buffers stay under 8%
of standard-cell area.

10.3 Repair on the global route and after routing
--------------------------------------------------

Placement estimates run each net straight over the SRAMs, but routed wires
go round them. Slew, capacitance and setup are therefore repaired on the
global route's parasitics, with a setup margin of 0.2 ns for what detailed
routing adds. The flow's hold repair there legalizes after every buffer
and is too slow for this design, so hold is repaired after the tree and in
the ECO only. The incremental route after that repair lengthens some of
the nets that it repaired, so the design and setup repair run once more on
the routes as they then stand, before the database is written
(flow/grt_parasitics.tcl).

Both repairs on the global route hold data nets to 40% of the transition
limit (1.0 ns) and 70% of the capacitance limit (0.21 pF)
(flow/grt_repair.tcl). The kit's transition limit of 2.5 ns would let a
size-1 gate drive a long net through both repairs, and such a net loses
much of its setup slack once detailed-routed. The repairs see each
corner's capacitance, scaled from the platform's by 1.12 at the slow
corner and 0.88 at the fast one as sign-off scales the extraction. The
estimate that ``make grt`` judges the trees on is written with the
platform's values and scaled by ``make grt`` itself.

The last repair is an ECO on the routed database (``make eco``,
flow/eco.tcl). It holds the following steps.

#. Extraction with the platform's OpenRCX rules, in a session of its own.
   The slow and fast corners take that extraction with the capacitance
   unit scaled by 1.12 and 0.88, as sign-off's corner files do, so the
   ECO's timing before repair equals sign-off's. Extraction drops the
   router's patches from the database in memory, and a router that reads
   that database stops with DRT-1010 at off-grid SRAM and port pins, so
   no route runs in an extracting session.
#. Repair. repair_design runs with margins of 35% on slew and 25% on
   capacitance, because sign-off holds each pin to 80% of its Liberty
   limit and the new route with its antenna diodes adds to both. A buf_8
   is then placed beside the driver of every net still over a slew or
   capacitance limit or whose driver's slew is over 1 ns (a flop above
   u_cir3 into a data pin on its lower edge, for instance). Setup repair
   with a margin of 0.35 ns and hold repair with 0.12 ns follow, both
   corners loaded, and setup repair again. No clock cell is added, moved
   or resized.
#. Legalization with every cell that repair left alone locked.
#. Route of the changed nets. Their wires only are removed, and a global
   route and a detailed route of the session route those nets. A clock
   net is among them only where setup repair resized one of its
   registers. The clock trunk nets under the double-width rule keep the
   route stage's wires and are held out of the router while it runs
   (flow/eco_protect.tcl). Each stands as special shapes of its wire's
   segments and vias, with its wire detached, its pins disconnected and
   its guides cleared, and gets its wire back after the route. The router
   cannot keep such a wire otherwise. Read back under the rule, the wire
   loses pin connections and area patches, routed again under the rule it
   comes out longer, and read back without the rule it is written at the
   default width. A held trunk that a routing fault names, with every
   held trunk within 2 um of the fault, is written to a file, and the
   stage runs again with those trunks released from their rule and routed
   with the changed nets.
#. Route check. The database is written, and flow/route_check.py names
   each net whose written wires do not join all its pins or leave a
   floating piece. Those nets lose their wires and are routed again at
   the default width, because routed again under the rule they break
   metal spacing. The check runs again, up to five times.
#. Antenna repair, and extraction of the database in a session of its
   own (flow/eco_extract.tcl).
#. Further rounds. While setup, hold or an electrical limit still fails,
   a second round runs on that extraction, and a third after a kept
   second. A round repeats the repair above with margins of 0.15 ns on
   setup and 0.06 ns on hold, the legalization, the route of the changed
   nets and the route check. A round's database replaces the one before
   only if it routes without faults or open nets and no figure (setup,
   hold, electrical count) is worse.
#. The fix stage (flow/eco_fix.tcl). The held shapes lack the trunks'
   minimum-area patches, which are RECT entries of a wire that OpenDB's
   path iterator does not return, so the stage reads them from a DEF of
   the design (flow/def_patches.py). Every net with a shape within its
   layer's minimum spacing of one is routed again with the trunks and
   their patches held. That route can rip up other nets and lay them in
   new shapes, so the stage then checks the antenna rules on the whole
   design; where a net breaks one, the fill cells are taken out, diodes
   are inserted and the nets routed again with the trunks held (at most
   three rounds), the fill cells are placed again, and the stage fails
   if any net still breaks a rule. The stage starts with the fill step
   on the ECO's database, so that it can run again on its own.

11 Sign-off
===========

The level is ``mra`` in both modes at the slow, typical and fast corners.
The locked limits hold the clocks, port budgets, cell ceiling, IR drop
(3%), routing layers and the goals on ``bench_swap_cycles`` (section 4)
and ``bench_stall_cycles`` (0). The project's own scripts measure
utilization, keep-out, pin sides, macro orientation, insertion delay and
skew (section 7.1), the scheduled offsets (section 8), clock-tree slew
against the SDC cap, hold-buffer area, TopMetal2 spacing, scan chains by
shift simulation, unknown control outputs after reset, and the reset
assertion paths (section 7.3).

11.1 Surviving mutants
----------------------

Sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic. Seven of them survive the bench, and none can be caught by
a test that keeps to the datasheet, since each changes no output under
any input sequence that the datasheet allows. The reasons below are
argued from the RTL and are not proved, since the check's own proof gives
no verdict on these mutants within its time. The numbers are the check's
own.

.. table:: Surviving mutants

   ====  ==================================  ==========================================================
   No.   Mutant                              Reason that no test catches it
   ====  ==================================  ==========================================================
   5     ``coarse == 3'd0`` stuck at 1 in    With w of 8 or more the strobe beat is also shifted into
         ``u_window.insert``                 the sample line. The window is full only after 7 more
                                             beats, which shift it out again, and the line is read
                                             only by pulses.
   7     ``u_host.u_req_sync.stage2_q``      The second stage takes the first stage's reset value at
         never reset                         the first core_clk edge of a reset. A reset of the
                                             datasheet's length has such an edge, since the clocks run
                                             during it.
   15    ``u_ks1`` read enable held at 1     The bank's output also shows each word written to it.
                                             Writes are taken only while no round is busy, and the
                                             keystream unit takes a read word only after its own read
                                             in a round.
   19    ``~restart & (state_q == KS_RUN)``  The late load also acts during a slot abort, where it
         stuck at 1 in                       loads a sign that the slot's first keystream word replaces
         ``u_keystream.late_load``           before any pulse. Outside the run state its pending flag
                                             is set only after a round's last pulse, and the next
                                             capture comes with the first load of the next round, which
                                             does the same.
   97    bit 1 of ``u_regs.stall_count_q``   STALL_COUNT never counts in the block. Each keystream word
         stuck at 0 after its clear          is captured a few cycles after the boundary before it, 64
                                             pulses ahead of need, and the next slot's first word about
                                             ten cycles after the context prefetch, which starts 64
                                             pulses before the slot ends. The unit bench of mra_regs
                                             catches it in that unit alone.
   101   bit 10 of ``u_regs.stall_count_q``  As for mutant 97.
         stuck at 0
   104   ``u_timestamp.mag_valid_q`` stuck   crossing_tap_q also takes a hit index while no magnitude is
         at 1 for ``crossing_tap_q``         valid, but only while found is 0. The record shows the tap
                                             and the time only when found is 1, and found is set in the
                                             same cycle as the correct tap.
   ====  ==================================  ==========================================================

The unit bench (``tb/mra_regs_tb.sv``) counts stall, pulse and drop events
past the wrap of RECORD_DROPS and checks every read, with clears in cycles
that count. Sign-off runs it as an extra bench, which adds to coverage
(lines 140 and 141 of ``mra_regs.sv``, which no run of the top's bench
reaches) but not to the mutants caught, because the check builds its
mutants into the flattened top, which this bench does not instantiate. It
is seen to fail on the planted fault ``record_drops_bit13``.
