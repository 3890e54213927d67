.. ----------------------------------------------------------------------------
.. interface.rst: ports, registers and behaviour of mra
.. ----------------------------------------------------------------------------

======================================================
KANJIROBA-MRA ranging accumulator: interface datasheet
======================================================

1 Overview
==========

The multi-responder ranging accumulator (``mra``) correlates the STS pulses
of up to 16 responders against their keystreams and returns one
drift-corrected arrival time for each responder slot. Samples arrive on the
radio's forwarded clock, keystreams are loaded by the crypto engine, results
leave as 64-bit records, and a host port gives access to configuration,
contexts and the stored channel impulse responses (CIR).

The block is built with ``TAPS`` = 48 taps, the size chosen within the
accepted 48 to 64 after the first synthesis (see the implementation plan).
Figures that follow from the tap count are given for 48 taps.

Everything that a testbench needs to predict the outputs from the inputs is
given in this document. The implementation plan is in the companion
document *KANJIROBA-MRA implementation plan*.

2 Ports
=======

All ports are listed below. Directions are seen from the block. Every port
except the clocks and resets is synchronous to the clock named in the table
and is sampled or launched on its rising edge.

.. table:: Port list

   ==================  =====  =====  ========  ==========================================
   Port                Dir    Width  Clock     Function
   ==================  =====  =====  ========  ==========================================
   core_clk            in     1      ..        core clock, 133.12 MHz
   smp_clk             in     1      ..        sample clock forwarded by the radio, 124.8 MHz
   host_clk            in     1      ..        host port clock, 62.4 MHz
   scan_clk            in     1      ..        scan shift clock, 25 MHz
   core_rst_n          in     1      async     core domain reset, active low
   smp_rst_n           in     1      async     sample domain reset, active low
   host_rst_n          in     1      async     host domain reset, active low
   test_mode           in     1      static    1 selects scan_clk at every clock root
   scan_en             in     1      scan_clk  scan shift enable
   scan_in             in     8      scan_clk  scan chain inputs
   scan_out            out    8      scan_clk  scan chain outputs
   smp_data            in     80     smp_clk   eight complex samples of one beat
   smp_slot            in     1      smp_clk   slot strobe, marks the first beat of a slot
   smp_time            in     40     smp_clk   slot time, valid with smp_slot
   ks_valid            in     1      core_clk  keystream word valid
   ks_ready            out    1      core_clk  keystream word accepted
   ks_addr             in     9      core_clk  responder * 32 + word
   ks_data             in     64     core_clk  64 pulse signs
   host_req            in     1      host_clk  four-phase request
   host_ack            out    1      host_clk  four-phase acknowledge
   host_we             in     1      host_clk  1 for a write
   host_addr           in     12     host_clk  word address
   host_wdata          in     32     host_clk  write data
   host_rdata          out    32     host_clk  read data, valid while host_ack is high
   res_valid           out    1      core_clk  record valid
   res_ready           in     1      core_clk  record accepted
   res_data            out    64     core_clk  timestamp record
   ==================  =====  =====  ========  ==========================================

In functional mode ``test_mode`` and ``scan_en`` are 0. Scan chains are
inserted by the back end, so ``scan_out`` is 0 in the RTL.

3 Sample bus
============

3.1 Beats
---------

One beat of eight complex samples is presented on every rising edge of
``smp_clk``, with no valid qualifier. Sample j of a beat (j = 0 to 7) lies
in ``smp_data[10j+9:10j]``, with I in the upper five bits and Q in the lower
five. Both are two's complement. The code -16 is replaced by -15 at
ingress, so every sample lies in -15 to +15.

``smp_slot`` is 1 on the first beat of a slot (beat 0), and ``smp_time``
carries the slot time with it, in units of 1/64 of a sample period
(15.65 ps). ``smp_time`` is ignored on other beats. Samples are numbered
from the strobe: sample ``x[8b + j]`` is sample j of beat b.

3.2 Slot and gap
----------------

A slot is 2,048 beats, followed by a gap of 24 beats (192 ns) before the
next strobe. Strobes must be at least 2,072 beats apart for the timing of
section 8 to hold. Beats are taken from the sample FIFO only as the pulse
window needs them, so a beat may wait in the FIFO.

3.3 Sample FIFO
---------------

Beats cross into core_clk through a 16-entry FIFO. A beat that arrives
while the FIFO is full is dropped and sets ``STATUS.FIFO_OVERFLOW``. While
the block waits for a strobe, beats without a strobe are read and
discarded, and a strobe beat waits at the head of the FIFO until the
slot's context and first keystream word are in place. With
strobes at the spacing of section 3.2 and the window offsets of section 5,
the FIFO never fills.

4 Keystream port
================

A word is transferred on a rising edge of ``core_clk`` at which both
``ks_valid`` and ``ks_ready`` are 1. The word is written to responder
``ks_addr[8:5]``, word ``ks_addr[4:0]``. Bit i of word j of a responder is
the sign of pulse 64j + i: 0 adds the sample, 1 subtracts it.

``ks_ready`` is 1 while the core domain is out of reset and no round is
busy (``CTRL.ARM`` reads 0). It falls in the cycle after a round starts and
rises in the cycle after the round ends. A word accepted in the cycle in
which a round starts is written before the round's first keystream read.
All keystream loading for a round must therefore finish before the host
sets ``CTRL.ARM``. Because no word is accepted while a round is busy, a
keystream write never meets a read of the same bank.

5 Contexts
==========

The context memory holds 16 contexts of four 64-bit words. Slot n of a
round uses context n. The fields are the following.

.. table:: Context fields

   ====  =======  =========  ================================================
   Word  Bits     Field      Meaning
   ====  =======  =========  ================================================
   0     39:0     offset     clock offset, 15.65 ps units, unsigned
   0     63:40    ..         written as 0 by the offset write-back
   1     31:0     drift      offset change per round, two's complement
   1     63:32    ..         not used
   2     15:0     threshold  magnitude threshold, unsigned
   2     21:16    window     window offset w, 0 to 63 samples
   2     23:22    ..         not used
   2     27:24    responder  keystream used by the slot
   2     63:28    ..         not used
   3     63:0     ..         not used, storage only
   ====  =======  =========  ================================================

Unused bits are stored and read back, except that the offset write-back
writes word 0 whole, with bits 63:40 cleared.

6 Function
==========

6.1 Correlation
---------------

A slot accumulates 2,048 pulses. For pulse p (0 to 2,047) and tap k
(0 to 47), with the sign s(p) = +1 or -1 taken from the slot's responder
keystream and w from the slot's context, the tap accumulators are

.. code-block:: text

   I[k] = sum over p of s(p) * xI[8p + w + k]
   Q[k] = sum over p of s(p) * xQ[8p + w + k]

Each is a 16-bit two's complement number and cannot overflow. The first
pulse of each slot loads the accumulators, so no clearing is needed.

6.2 CIR store
-------------

After the slot's last pulse, tap k of context c is written to the CIR
store as ``{Q[k], I[k]}`` (Q in bits 31:16) at host address
``0x400 + 64c + k``. The word is written within 20 core cycles after the
last pulse. The addresses of taps 48 to 63 are never written and read
back whatever the memory holds.

6.3 First crossing and interpolation
------------------------------------

The magnitude of tap k is ``m[k] = |I[k]| + |Q[k]|`` (16 bits unsigned),
and ``m[-1]`` is 0. The first crossing k* is the lowest k with
``m[k] > threshold``. If there is one,

.. code-block:: text

   N        = threshold - m[k* - 1]                (0 <= N < D)
   D        = m[k*] - m[k* - 1]
   fraction = floor(64 * N / D)                    (0 to 63)
   time     = (slot_time + 64 * (w + k* - 1) + fraction - offset) mod 2^40

where ``slot_time`` is the ``smp_time`` of the slot's strobe and ``offset``
and ``w`` are the context's values at the start of the slot. If no tap
crosses, found is 0 and time, k* and fraction are 0.

6.4 Record
----------

One record is produced for every completed slot, in slot order, within
32 core cycles after the slot's last pulse.

.. table:: Record fields

   =======  ========  ==============================================
   Bits     Field     Meaning
   =======  ========  ==============================================
   39:0     time      drift-corrected arrival time, 15.65 ps units
   45:40    tap       k*
   46       found     1 if a tap crossed the threshold
   47       ..        0
   51:48    context   slot number n, which is also the context
   57:52    fraction  interpolation fraction
   63:58    ..        0
   =======  ========  ==============================================

Records wait in a 4-entry FIFO. ``res_valid`` is 1 while the FIFO holds a
record and ``res_data`` is the oldest one. A record is transferred on a
rising edge of ``core_clk`` at which ``res_valid`` and ``res_ready`` are 1.
A record that finds four records waiting is dropped and counted in
``RECORD_DROPS``, even if one leaves in the same cycle.

6.5 Offset write-back
---------------------

After each completed slot, word 0 of its context is written with
``(offset + drift) mod 2^40``, drift sign-extended to 40 bits. This happens
whether or not a tap crossed, within 32 core cycles after the last pulse.

7 Rounds and slots
==================

7.1 Round
---------

A round starts when the host writes 1 to ``CTRL.ARM`` while no round is
busy. It has ``ROUND_LEN.LAST + 1`` slots. ``CTRL.ARM`` then reads 1 until
the last slot's record has been pushed (or dropped) and its offset written
back. A write to ``CTRL`` while a round is busy has no effect. A round can
only end by completing or by a core reset.

7.2 Strobe acceptance
---------------------

After the round starts, and after the last pulse of each slot but the last,
the block waits for a strobe. The first strobe that arrives while it waits
is accepted and starts the next slot. A strobe is accepted when it leaves
the head of the FIFO (section 3.3). One still waiting there when an smp
reset empties the FIFO is dropped without ``STATUS.SLOT_ABORT``.

A strobe that arrives while a slot's window is filling or running, up to
and including the last beat that the slot's last pulse needs, is not
accepted: the beat is used as ordinary samples and ``STATUS.STROBE_ERR`` is
set. Strobes while no round is busy, or after the last needed beat of the
round's last slot, are ignored without a flag.

A strobe that comes early, before the last pulse of the previous slot, is
therefore lost, and the slot waits for the next strobe. A strobe that
comes late only delays the slot. Strobes less than 32 beats apart give an
undefined slot time for the earlier one.

8 Timing of a slot
==================

The block takes one pulse for every beat. Pulse p can be taken once beat
``p + floor(w/8) + 6`` has been read from the FIFO, and is taken in the
first such cycle that is not part of a swap.

A beat sampled at the pins on an smp_clk edge is written into the FIFO on
the next smp_clk edge. Its write pointer passes the two-stage synchronizer
on the first two core_clk edges after that, and the FIFO's read register
takes the beat on the third, or on the fourth when the pointer change meets
the first edge. The beat can be read from the head of the FIFO in the core
cycle that begins at that edge, once the beats ahead of it have been read.
From the sampling edge this is one smp_clk cycle and two to three core_clk
cycles, 23.0 to 30.5 ns between the clock edges at the registers.

The swap begins in the cycle after the last pulse of a slot. A pulse of the
next slot can be taken from the 18th cycle after the last pulse, so the
swap time is exactly 18 core cycles (``TAPS/4 + 6`` with 48 taps, within
the bound of 22). During
the swap the taps
are flushed to the CIR store, the next context becomes active, and the
sample window fills for the next slot. The timestamp, record and offset
write-back complete while the next slot accumulates.

Two figures follow from this and are read back over the host port:
``SWAP_MAX`` is 18, and ``STALL_COUNT``, the number of cycles outside a
swap in which a complete window waits and no pulse is taken, is 0.

9 Host port
===========

9.1 Handshake
-------------

The host port is a four-phase handshake, synchronous to ``host_clk`` at the
pins.

1. The host sets ``host_we``, ``host_addr`` and ``host_wdata`` and raises
   ``host_req``. They stay stable until ``host_ack`` is high.
2. The block performs the access and raises ``host_ack``. For a read,
   ``host_rdata`` is valid while ``host_ack`` is high.
3. The host lowers ``host_req``.
4. The block lowers ``host_ack``. The host may then start the next access.

The block raises ``host_ack`` within 16 host_clk cycles of ``host_req``
when the core domain is out of reset, and lowers it within 8 host_clk
cycles of ``host_req`` falling.

9.2 Address map
---------------

Addresses are 12-bit word addresses with 32-bit data.

.. table:: Address map

   =============  ================  ===============================================
   Address        Space             Access
   =============  ================  ===============================================
   0x000 - 0x007  registers         section 9.3
   0x100 - 0x17F  context memory    context (addr - 0x100) / 8, word
                                    (addr - 0x100) / 2 mod 4, bits 31:0 at even
                                    addresses, 63:32 at odd ones
   0x400 - 0x7FF  CIR store         read only, context (addr - 0x400) / 64,
                                    tap (addr - 0x400) mod 64
   all others     ..                read 0, writes ignored
   =============  ================  ===============================================

A write to the CIR store is acknowledged and has no effect.

9.3 Registers
-------------

.. table:: Registers

   =======  ============  ======  =====  ====================================================
   Address  Name          Access  Reset  Fields
   =======  ============  ======  =====  ====================================================
   0x000    CTRL          RW      0      0: ARM. Write 1 starts a round. Reads 1 while busy.
   0x001    ROUND_LEN     RW      15     3:0: LAST, slots per round minus 1.
                                         A write while busy has no effect.
   0x002    STATUS        R/W1C   0      0: FIFO_OVERFLOW, 1: CTX_WRITE_ERR,
                                         2: SLOT_ABORT, 3: STROBE_ERR. Sticky.
   0x003    SLOT          RO      0      3:0: slot of the round in progress, 0 from ARM,
                                         becomes n + 1 in the first swap cycle of slot n.
                                         After the last slot it keeps LAST until the
                                         next ARM or core reset.
   0x004    SWAP_MAX      RO/WC   0      7:0: longest swap in core cycles since cleared.
                                         A swap is entered in its last cycle.
   0x005    STALL_COUNT   RO/WC   0      31:0: stall cycles since cleared
   0x006    PULSE_COUNT   RO/WC   0      31:0: pulses taken since cleared, aborted
                                         slots included
   0x007    RECORD_DROPS  RO/WC   0      15:0: records dropped since cleared
   =======  ============  ======  =====  ====================================================

Unlisted bits read 0 and are ignored on write. WC means that a write of
any value clears the register. W1C means that each bit written as 1 is
cleared. The counters wrap.

9.4 Access conflicts
--------------------

The following cases are defined.

.. table:: Conflicts on shared resources

   ===============================================  ===========================================
   Case                                             Outcome
   ===============================================  ===========================================
   Keystream write against a read of the same bank  cannot occur: ``ks_ready`` is 0 while a
                                                    round is busy
   Host read of the context memory against a        the slot's access goes first, the host
   prefetch or offset write-back                    read waits and returns the word after it
   Host write of the context memory while a round   acknowledged, no effect,
   is busy                                          ``STATUS.CTX_WRITE_ERR`` set
   Host write of the context memory with no round   performed, 32 bits at a time
   Host read of a CIR word written by the flush in  retried in the next cycle, returns the
   the same cycle                                   new word
   Host reads of the CIR during a round             allowed, return the word as last written
   Counter cleared by the host in a cycle in which  the clear wins, the event is not counted
   it counts
   Status bit cleared in a cycle in which it is     the set wins
   set
   ===============================================  ===========================================

10 Resets
=========

10.1 Reset scheme
-----------------

The three resets are asynchronous inputs, active low, and may be asserted
at any time. Each domain samples its own reset pin with a two-stage
synchronizer on its clock, for assertion as for release. A reset therefore
takes effect at the second rising edge of the domain's clock after the pin
falls and ends at the second edge after the pin rises, and the domain's
flops are cleared just after an edge of its clock. A reset of another
domain reaches a domain's crossing logic through a two-stage synchronizer
of the pin, whose output changes at the second edge of that domain's clock
after the pin changes, and is applied there as a synchronous clear, so that
logic outside the reset domain keeps a consistent state. Every edge in this
section is counted from the pin's change, and is one edge later when the
change meets the first edge inside its setup and hold window.

The minimum length of each reset is 4 host_clk cycles (64.1 ns). This is
the slowest synchronizer's three cycles plus one for an unknown phase.
Every clock must run while a reset is asserted, because each domain sees
every reset, its own included, only through synchronizers. With
``test_mode`` at 1 every domain runs on scan_clk, each domain's own reset
acts at its pin because its synchronizer is bypassed, and the minimum
length is 4 scan_clk cycles (160 ns). After a reset ends, each port accepts
a transfer in the first cycle in which its ready or acknowledge is 1.

10.2 Effects
------------

The effect of each reset alone is given below.

.. table:: Effect of each reset alone

   ============  ===================================================================
   Reset         Effect
   ============  ===================================================================
   core_rst_n    Core registers, counters, status and the record FIFO return to
                 reset. A busy round ends without further records. Every keystream word
                 transferred up to and including the edge at which ``ks_ready``
                 falls is written. A record transferred up to and including the
                 edge at which ``res_valid`` falls is delivered once, and the
                 records still in the FIFO are discarded. For a slot whose
                 last pulse has been taken, each of its CIR words and its offset
                 write-back is either the old word or the new one. ``ks_ready``
                 rises at the third core_clk edge after ``core_rst_n`` rises, and
                 ``res_valid`` is 0 in the first cycle after the reset. The sample
                 FIFO, whose pointers on both sides are cleared by this reset, is
                 emptied. Beats are dropped without a flag, and are taken again from
                 the third smp_clk edge after ``core_rst_n`` rises. ``host_ack``
                 falls within 3 host_clk cycles. A request that the core performed
                 before the reset may still be acknowledged, with its read data,
                 within those 3 host_clk cycles. Otherwise it waits and is performed
                 after the reset. A request that has been acknowledged is not
                 repeated. The SRAM contents are kept.
   smp_rst_n     The ingress beat valid and strobe flags are cleared at the second
                 smp_clk edge after ``smp_rst_n`` falls, and beats sampled before
                 that edge are still written into the sample FIFO. Beats are taken
                 again from the third smp_clk edge after ``smp_rst_n`` rises. The
                 core sees the reset from the second core_clk edge after
                 ``smp_rst_n`` falls to the second edge after it rises. While it
                 does, the sample FIFO is emptied by its read side, which moves its
                 read pointer to the synchronized write pointer. This can move the
                 read pointer by several entries, and several bits, in one core
                 cycle. The write side uses the read pointer only for its full flag.
                 Its last write before the reset compares against a value sampled
                 before the move, and its first write after the reset against one
                 sampled after the pointer has settled. A slot whose strobe has been
                 accepted and whose last pulse has not been taken when the core sees
                 the reset is aborted: its accumulation is discarded, no swap,
                 record or offset write-back follows, ``STATUS.SLOT_ABORT`` is set,
                 and the slot is run again from its first pulse with the same
                 context on the next accepted strobe. A swap in progress completes.
                 Records, the other registers and the keystream are unaffected.
   host_rst_n    An access that the core has begun is completed without an
                 acknowledge, and others are not performed. No other core state
                 changes.
   ============  ===================================================================

In every case ``ks_ready`` and ``res_valid`` are 0 from the second core_clk
edge after ``core_rst_n`` falls, and ``host_ack`` from the third host_clk
edge after ``core_rst_n`` falls and from the second after ``host_rst_n``
falls, until the reset has ended.

11 Modes
========

.. table:: Modes

   ======  =========  =======  ===============================================
   Mode    test_mode  scan_en  Behaviour
   ======  =========  =======  ===============================================
   func    0          0        as specified above
   ..      1          0        capture: every flop clocked by scan_clk with
                               its functional input, reset synchronizers
                               bypassed, SRAM enables held low so that no
                               SRAM access takes place
   shift   1          1        every flop clocked by scan_clk and shifted,
                               reset synchronizers bypassed to their pins,
                               SRAM enables held low
   ======  =========  =======  ===============================================
