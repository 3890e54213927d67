.. ----------------------------------------------------------------------------
.. integration.rst: notes for chip integration of mra
.. ----------------------------------------------------------------------------

====================================================
KANJIROBA-MRA ranging accumulator: integration notes
====================================================

1 Block
=======

``mra`` is delivered as one hard block with seven SRAM macros inside, in
functional and scan shift modes. Its ports and behaviour are given in
*KANJIROBA-MRA ranging accumulator: interface datasheet*. These notes
describe run 38, the layout of the RTL at this commit, which applies each
reset at an edge of its domain's clock (section 6). Release 1.2 is run
30b's layout of the earlier RTL, which applies each reset at the pin. The
README states the release and whether run 38 is signed off.

At 1fc1909 ``make`` found the inputs of every flow stage of run 38
unchanged, wrote the hand-off views from its final database and ran
``make signoff`` on it. Run 38's figures were measured on that database,
its floorplan settings, its placement's chain order file, its hand-off
views and its sign-off report. The clock trees and the Liberty check were timed
with sign-off's own extraction (``build/signoff/mra/parasitics``). The
models were written, and the copies of the Liberty check below were run,
with the corner parasitics of the hand-off views
(``build/views/parasitics``), which match that extraction in everything
but their date line. Budgets, limits and lengths that come from the
specification name no run. The sources are the following.

.. table:: Sources of the figures

   ===============================  ==========================================
   Figures                          Source
   ===============================  ==========================================
   outline, pins, power pins,       run 38, ``build/views/mra.lef``
   antenna areas
   keep-out coordinates             run 38, ``build/flow/floorplan.mk``
   reset input buffers              run 38, ``6_final.def`` of the flow
   insertion delay, skew, clock     run 38, ``scripts/clock_tree.sh`` in
   slew                             ``make signoff``, 4 threads, sign-off's
                                    extraction
   SRAM clock offsets               run 38, ``scripts/offset_table.py`` on
                                    those clock tree reports
   scan chain lengths and order     run 38, ``scan_chains.txt`` of the
                                    placement stage, and
                                    ``scripts/scan_shift.py`` on its final
                                    netlist
   Liberty models against the       run 38, ``scripts/check_liberty.sh`` in
   flat block                       ``make signoff``, and a copy of
                                    ``scripts/check_liberty.tcl`` that lists
                                    every port's figures, run outside
                                    ``make`` (``res_data[23]``, 100 fF load)
   check arcs against the derated   run 38, the same copy with the derate on
   flat block                       both sides, run outside ``make``
   derate in                        run 38, ``write_timing_model`` in the
   ``write_timing_model``           session of ``flow/views.tcl``, with and
                                    without the derate, run outside ``make``
   port slack, port register skew,  run 38, sign-off report and its timing
   capture and shift hold, power,   tables
   IR drop
   changes against release 1.2      the views and integration notes of
                                    release 1.2, against those of run 38
   ===============================  ==========================================

2 Hand-off views
================

``make views`` writes the hand-off views to ``build/views``, listed below.
Each Liberty model is written in an OpenROAD session with only its own
corner loaded, because with several corners loaded the fast model takes the
slow corner's clock-to-output and hides hold misses at the chip level.

.. table:: Hand-off views

   ==================  ================================================
   File                Content
   ==================  ================================================
   mra.gds             layout, SRAM and standard-cell layouts merged
   mra.lef             abstract, occupied layers blocked, antenna
                       areas at the signal pins
   mra_slow.lib        timing model, 1.08 V, 125 C
   mra_typ.lib         timing model, 1.20 V, 25 C
   mra_fast.lib        timing model, 1.32 V, -40 C
   mra_shift_slow.lib  timing model of shift mode, 1.08 V, 125 C
   mra_shift_typ.lib   timing model of shift mode, 1.20 V, 25 C
   mra_shift_fast.lib  timing model of shift mode, 1.32 V, -40 C
   mra.v               netlist
   mra.spef            parasitics of the flow's extraction
   mra_func.sdc        functional mode, port budgets resolved on the tree
   mra_shift.sdc       scan shift mode, resolved likewise
   ==================  ================================================

2.1 Liberty models
------------------

The models are written by OpenSTA's ``write_timing_model`` on the final
database with the corner's parasitics (``flow/views.tcl``), the functional
ones from ``constraints/mra_func.sdc`` and the shift ones from
``constraints/mra_shift.sdc``. Each holds one cell, ``mra``, with every
port of the block, so the chip reads the set of the mode that it times.
The models carry no source latency and no drive from the SDC's port
buffer, which the chip supplies. The scheduled SRAM clock offset is inside
the block and shows only in the models' arcs. The arcs of each set are
listed below.

.. table:: Arcs of the Liberty models

   =====================  ===============================  ===============================
   Pins                   Functional models                Shift models
   =====================  ===============================  ===============================
   core_clk, smp_clk,     earliest and latest insertion    none
   host_clk
   scan_clk               none                             earliest and latest insertion
   data inputs, scan_in   setup and hold against the       setup and hold against scan_clk
                          capturing clock
   resets                 setup against the clock of       recovery and removal against
                          each domain that samples them    scan_clk
   scan_en                none (held at 0)                 setup and hold against scan_clk
   test_mode              none (held at 0)                 none (held at 1)
   outputs, scan_out      late and early clock-to-output   late and early clock-to-output
                          from the launching clock         from scan_clk
   =====================  ===============================  ===============================

The shift models hold every port that the shift SDC times, not only the
scan ports. In that mode ``scan_en`` is timed as an input, so the mode
covers the capture cycles (``scan_en`` at 0) as well as the shift cycles,
and in a capture cycle the functional inputs and outputs carry data on
scan_clk. A chip that shifts the chains needs the arcs at ``scan_in``,
``scan_out`` and ``scan_en`` and scan_clk's insertion. A chip that also
captures across the block's boundary needs the arcs at the functional
ports as well, and without them its test-mode analysis would leave those
paths unconstrained. A chip that only shifts can declare the functional
ports' paths false in its own test-mode constraints. The shift models hold
only with ``test_mode`` at 1.

``scripts/check_liberty.sh``, one of the project's own checks, times the
flat block and each model in both modes at every corner, with the SDC's
port driver and load and zero port delays, and holds every port's setup,
hold, latest and earliest clock-to-output figure to within 20 ps
optimistic and 40 ps pessimistic of the flat block. No group is waived.
On run 38's layout every group passes in both modes at every corner, and
every port's figure is within 3.6 ps of the flat block. The models of run
38 carry the same arcs, pin by pin, as those of release 1.2.

2.2 Early and late arcs
-----------------------

``write_timing_model`` writes one clock-to-output arc for each output, from
its latest path. ``res_data`` comes out of the record FIFO's read
multiplexer, so its earliest path is much shorter. In run 38 the latest
and earliest clock-to-output of the flat block at ``res_data[21]`` differ
by 2.008 ns at the slow corner, and a model with the late arc alone would
be that much optimistic for hold. Each output therefore carries a second
timing group from the same clock, its early arc, with the delay and
transition of its earliest path. Every path to an output passes the
output's one driver, so ``flow/views.tcl`` takes the early tables from the
late ones less the gap between the latest and earliest arrival at the pin,
and between its slews, measured on the flat block at the SDC's load. At
100 fF, ten times that load, both arcs of run 38's functional model stay
within 4.4 ps of the flat block at every output at the slow corner.

The early group is marked ``sdf_cond : "early"``. OpenSTA reads two groups
of one pin pair and timing type as two arcs only when their conditions
differ, and otherwise keeps the first one's tables for both. With the mark,
a min path takes the early arc and a max path the late one, which
``scripts/test_check_liberty.sh`` checks on a one-cell library. The string
names no pin, and no SDF should be written from the model. A reader that
keeps only the first group of a pin pair gets the late arc for min paths
too, which is optimistic for hold.

Inputs need no early arc, since ``write_timing_model`` builds each setup
arc from the latest data path against the earliest clock path and each
hold arc from the earliest data path against the latest clock path, and
each check is used by one analysis only. The clock pins carry their
earliest and latest insertion as ``min_clock_tree_path`` and
``max_clock_tree_path``. The figures at ``res_data[23]`` are given below.

.. table:: Clock-to-output at res_data[23] in run 38 (ns)

   ======  =======  ===========  ============  ===========  ============
   Mode    Corner   Latest,      Latest,       Earliest,    Earliest,
                    flat block   model         flat block   model
   ======  =======  ===========  ============  ===========  ============
   func    slow     4.8515       4.8537        3.1175       3.1200
   func    typ      2.9930       2.9948        1.9683       1.9703
   func    fast     1.9520       1.9535        1.3311       1.3327
   shift   slow     5.0906       5.0920        3.3565       3.3582
   shift   typ      3.1518       3.1530        2.1270       2.1285
   shift   fast     2.0655       2.0664        1.4445       1.4457
   ======  =======  ===========  ============  ===========  ============

2.3 Derate
----------

The models carry no OCV derate. ``write_timing_model`` writes the same
arcs with the SDCs' ``set_timing_derate -early 0.95 -late 1.05`` as
without it (on run 38's final database, in both modes at every corner),
and ``flow/views.tcl`` removes the derate before it writes the model and
measures the early arcs. The chip applies its own derate to the block's
instance as to its own cells, with ``set_timing_derate -early 0.95 -late
1.05``. The clock-to-output arcs, late and early, then scale as the
block's own paths do. Against the flat block with the 5% derate they are
within 2.9 ps in both modes at every corner in run 38. The largest
difference is at ``res_valid`` in the functional mode at the slow corner,
where the model's latest clock-to-output is later than the flat block's.
The differences are within 0.3 ps of those without the derate, so they
come from the model and not from the derate.

Setup, hold, recovery and removal arcs are timing checks, which a delay
derate does not scale, so they do not carry the block's own 5% on the clock
and data paths inside it. Against the derated flat block they are
optimistic by up to the figures below, which the chip must keep as margin
at the block's inputs. The port budgets of section 5 hold this margin,
because sign-off meets them with the derate, so a chip that times the
block's inputs against those budgets needs no further margin.

The figures were measured on run 38's final database with the corner
parasitics and models of its hand-off views, one corner to a session. A
copy of ``scripts/check_liberty.tcl`` timed the flat block with the SDCs'
derate and the model with the same derate, with the check's port driver,
load and zero port delays. Without the derate the same copy found every
model arc within 3.6 ps of the flat block, as the check does. Recovery
arcs are counted with setup and removal arcs with hold.

.. table:: Check arcs against the derated flat block in run 38 (ns, optimistic)

   ======  ==================  ==================  ==================
   Mode    Slow                Typical             Fast
           setup, hold         setup, hold         setup, hold
   ======  ==================  ==================  ==================
   func    0.225, 0.188        0.140, 0.118        0.086, 0.079
   shift   0.326, 0.211        0.200, 0.133        0.127, 0.091
   ======  ==================  ==================  ==================

The largest setup figures are at ``ks_valid`` in the functional mode and
at ``scan_en`` in shift mode. The largest hold figures are at
``smp_time[10]`` in both modes. The reset ports' setup and hold figures
are at most 0.127 ns in the functional mode and 0.209 ns in shift mode.

3 Outline, keep-out and pins
============================

3.1 Outline
-----------

The block is a rectangle of 1,620.48 x 1,621.62 um (2.628 mm2) in run 38,
with its origin at the south-west corner. It is 0.96 um narrower than
release 1.2, so the east edge lies 0.96 um further west. The core lies
30.24 um inside the outline on every side, and the supply ring lies
between the two.

3.2 Keep-out
------------

The keep-out at the north-west corner holds the baseband PLL's loop
filter. The block has no placement, routing or supply shape there, and no
pin. In run 38's placed database ``scripts/check_floorplan.py`` found no
instance, row, supply shape, fill or pin in it, and found it covered by
hard placement blockages and by obstructions on every layer. Its
coordinates in run 38 are given below, in block coordinates.

.. table:: Keep-out

   ======  ==========  ==========  ==========================
   Edge    From (um)   To (um)     Share of the outline
   ======  ==========  ==========  ==========================
   x       0           243.36      15.0% of the width
   y       1,296.54    1,621.62    20.0% of the height
   ======  ==========  ==========  ==========================

The abstract LEF gives the block an L-shaped footprint. Two OVERLAP
rectangles cover the outline except the keep-out, so a placer that reads
OVERLAP shapes accepts the loop filter there without an overlap fault.
The routing obstructions on Metal1 to TopMetal2 follow the same footprint.
Each layer is obstructed by the same two rectangles, and no obstruction
enters the keep-out, so the chip's router can reach the loop filter's
pins over the corner. A block shape found over the keep-out in the final
database would be written into the abstract as an obstruction on its
layer, and would fail the abstract check. The abstract of run 38 follows
the footprint on every layer.

The block gives no blockage over the keep-out. The chip must hold the
corner with the loop filter and with its own routing blockage over the
filter, on the layers that its router must keep clear there. A placer
that reads only the block's size keeps standard cells out of the corner,
but one that reads the footprint may put cells there, so the loop filter
or a placement blockage must be in place before the chip places standard
cells. Along the keep-out's south and east edges the chip's wires keep
each layer's minimum spacing to the block's obstructions.

``scripts/check_lef.py`` reads the abstract back and checks its pins,
outline, obstructions and footprint against the pin plan and the GDS. It
fails a layer whose obstructions leave part of the footprint open, and
any obstruction, on any layer, that enters the keep-out.

3.3 Pins
--------

Signal pins are 0.2 um wide and 0.8 um deep, on Metal2 at the north and
south edges and on Metal3 at the west and east edges. Their places in
run 38 are listed below, measured along the edge from the south-west
corner.

.. table:: Pin plan

   ======  ==========================================  =======  ===================
   Side    Ports                                       Layer    Place (um)
   ======  ==========================================  =======  ===================
   West    smp_data[79:0], smp_slot, smp_time[39:0]    Metal3   y = 50.3 to 663.7
   North   host_req, host_ack, host_we, host_addr,     Metal2   x = 263.4 to 514.7
           host_wdata, host_rdata
   North   ks_valid, ks_ready, ks_addr, ks_data        Metal2   x = 534.6 to 785.9
   East    res_valid, res_ready, res_data[63:0]        Metal3   y = 760.1 to 1,186.2
   South   smp_clk, smp_rst_n                          Metal2   x = 50.3 to 70.2
   South   core_clk, core_rst_n, host_clk,             Metal2   x = 244.2 to 459.0
           host_rst_n, scan_clk, test_mode, scan_en,
           scan_in[7:0], scan_out[7:0]
   ======  ==========================================  =======  ===================

The sample bus faces the ADC interface on the lower west edge, and
smp_clk enters at the west end of the south edge, next to it. The north
pins lie east of the keep-out. Against release 1.2, the north pins lie up
to 0.96 um further west, the south pins from core_clk to scan_out up to
0.48 um further west, and the east pins 0.96 um further west with the
edge. The west pins, smp_clk and smp_rst_n have not moved.

Each signal pin of the abstract carries its antenna areas, so that the
chip's router can check the wires that it joins to the block: an input
gives the gate area that its net reaches inside the block under
``ANTENNAMODEL OXIDE1``, and an output its driver's diffusion area. The
areas are summed from the standard cells' LEF over the pin's net in the
final database (``flow/views.tcl``); where a cell gives a pin's area on
several layers the least is written. ``scripts/check_lef.py`` fails an
input without a gate area and an output without a diffusion area. In the
abstract built from run 38's layout the areas are the following. No input
pin's net carries an antenna diode. The inputs into a buf_2 are
host_rst_n and smp_rst_n, and those into a buf_4 are core_rst_n,
scan_in[3] and scan_in[7].

.. table:: Antenna areas at the signal pins

   ======================================  =====  ==========  ===============
   Pins                                    Count  Gate (um2)  Diffusion (um2)
   ======================================  =====  ==========  ===============
   inputs into a hold delay cell           168    0.1092      none
   inputs into a buf_1                     82     0.1807      none
   inputs into a buf_2                     2      0.2132      none
   inputs into a buf_4                     3      0.3146      none
   clock inputs (buf_16)                   4      1.4508      none
   outputs from a buf_1                    92     none        0.7086
   scan outputs from a buf_4               8      none        1.4136
   reserved outputs from a tie cell        7      none        0.2992
   ======================================  =====  ==========  ===============

The gate areas are small: at the kit's metal ratio limit of 200 (rule
Ant.b), 0.1092 um2 of gate allows about 22 um2 of metal without a diode,
which is about 100 um of minimum-width Metal2. The chip should place an antenna
diode beside each pin whose wire is longer, or let its router repair from
these areas. The abstract gives no partial metal areas
(``ANTENNAPARTIALMETALAREA``): the block's own wire on a pin's net is not
counted in the chip's check, and was checked inside the block only, with
its own gates.

4 Clocks and insertion delay
============================

The four clocks enter on the south edge and are asynchronous to each
other. scan_clk clocks every flop when ``test_mode`` is 1. The insertion
delay of each clock is measured from its port to the register clock pins,
without derate, on run 38's final database with sign-off's corner
parasitics, with the port driven as the constraints assume (section 5).
It is listed below.

.. table:: Insertion delay in run 38 (ns)

   ========  ======  =====  ========  =====  ======  =====
   Clock     Corner  Sinks  Earliest  Mean   Latest  Skew
   ========  ======  =====  ========  =====  ======  =====
   core_clk  slow    4,287  1.827     2.150  2.363   0.536
   core_clk  typ     4,287  1.178     1.393  1.537   0.360
   core_clk  fast    4,287  0.817     0.964  1.067   0.250
   smp_clk   slow    1,483  1.749     1.820  1.932   0.184
   smp_clk   typ     1,483  1.098     1.158  1.234   0.136
   smp_clk   fast    1,483  0.743     0.783  0.835   0.092
   host_clk  slow    90     0.968     0.974  0.986   0.018
   host_clk  typ     90     0.622     0.630  0.638   0.016
   host_clk  fast    90     0.423     0.431  0.439   0.015
   scan_clk  slow    5,860  2.066     2.357  2.602   0.536
   scan_clk  typ     5,860  1.336     1.528  1.696   0.360
   scan_clk  fast    5,860  0.930     1.058  1.181   0.250
   ========  ======  =====  ========  =====  ======  =====

For balancing at the chip, the mean is the block's insertion delay, since
the port budgets of section 5 count from it. The scheduled SRAM clock
pins (section 9) are not sinks in this table. scan_clk is measured in
shift mode.

Every clock is within the specification's 2.7 ns of insertion delay and
0.6 ns of skew at every corner. The slew at every pin of the core_clk
tree is within the constraints' clock slew cap of 0.30 ns, at up to
0.202 ns at the slow corner (``clock_split_0/A``), 0.173 ns at the
typical corner and 0.157 ns at the fast corner. The cap is set on
core_clk only, so no tree pin is judged against it in shift mode. At the
register clock pins sign-off measures at most 113.04 ps at the typical
corner (``u_regs.cir_capture_q[46]``), against its limit of 150 ps.

5 Port budgets
==============

Every input is assumed to be driven by a sg13g2_buf_4 and every output to
load 10 fF. The chip's driver must be at least as strong, and its load no
larger. The budgets are the time that the chip uses outside the block.
Except on the sample bus, they count from the clock edge at the block's
mean register arrival of section 4, so the chip's registers at these ports
are balanced to that mean. The sample bus counts from smp_clk's edge at the
pins. The budgets of both modes are listed below, with the inputs of
each interface ahead of the semicolon and its outputs after it.

.. table:: Port budgets

   ====================  ==========================================  ========  ===========  ============
   Interface             Ports                                       Clock     Input max,   Output max,
                                                                               min (ns)     min (ns)
   ====================  ==========================================  ========  ===========  ============
   Sample bus            smp_data, smp_slot, smp_time                smp_clk   3.2, 0.4     ..
   Keystream             ks_valid, ks_addr, ks_data; ks_ready        core_clk  3.4, 0       3.4, 0
   Result                res_ready; res_valid, res_data              core_clk  3.8, 0       3.8, 0
   Host                  host_req, host_we, host_addr, host_wdata;   host_clk  6.4, 0       6.4, 0
                         host_ack, host_rdata
   Scan, func mode       scan_in; scan_out                           core_clk  1.0, 0       1.0, 0
   Every data port,      inputs except the clocks and test_mode;     scan_clk  8.0, 0       8.0, 0
   shift mode            every output
   ====================  ==========================================  ========  ===========  ============

The resets are asynchronous. Each is referred to its own domain's clock
only so that its path to the reset synchronizers is bounded by 7.512 ns,
and it has no hold check. ``test_mode`` is constant in each mode.
``scan_en`` is 0 in functional mode. In shift mode it is an input like the
others, at 8 ns against scan_clk, so that mode covers both the shift cycles
and the capture cycles of a scan test.

In run 38's sign-off report every path met setup and hold in both modes
at every corner, port paths included (+0.362 ns of setup and +0.022 ns of
hold worst over the whole block). The core_clk port registers lay within
0.316 ns of the clock's mean at the slow corner, the smp_clk ones within
0.071 ns and the host_clk ones within 0.008 ns, and the scan_clk ones
within 0.290 ns in shift mode.

6 Reset
=======

The three resets (``core_rst_n``, ``smp_rst_n``, ``host_rst_n``) are
asynchronous inputs, active low. Each may be asserted at any time, alone or
with the others, in any order. Each domain samples its own reset through a
two-stage synchronizer, so a reset takes effect two or three cycles of the
domain's clock after the pin falls, and ends as long after it rises. A
reset of one domain reaches the crossing logic of the others through
two-stage synchronizers as a synchronous clear. The clocks of all three
domains must therefore run while a reset is asserted. The sequence at
power-up is the following.

.. table:: Reset sequence

   ====  ===================================================================
   Step  Action
   ====  ===================================================================
   1     Hold ``test_mode`` and ``scan_en`` at 0 and start the three
         functional clocks.
   2     Assert the three resets, together or in any order.
   3     Hold each reset for at least 4 host_clk cycles (64.1 ns).
   4     Release the resets in any order.
   5     Configure over the host port, load the keystream, then set
         ``CTRL.ARM``.
   ====  ===================================================================

Each port accepts a transfer in the first cycle in which its ready or
acknowledge is 1. The edges at which ``ks_ready``, ``res_valid`` and
``host_ack`` fall and rise around a reset are given in *KANJIROBA-MRA
ranging accumulator: interface datasheet*, section 10.2. With
``test_mode`` at 1 every domain runs on scan_clk and the minimum length is
4 scan_clk cycles (160 ns). In shift mode the resets reach the flops
directly, bypassing their synchronizers, so they must be held high while
shifting.

The block runs a slot that an smp reset aborts again on the next accepted
strobe, so a radio that keeps to its own schedule would move every later
slot of the round into the next responder's air time. After an smp reset
that aborts a slot, the radio sends that slot's strobe again, or the host
ends the round with a core reset and discards its records.

Each reset port drives one input buffer in the core's first row near its
pin. In run 38 the buffers of core_rst_n and host_rst_n lie within 4 um
of their pins along the edge and that of smp_rst_n 18.5 um east of its
pin, each 34.02 um inside the edge. The port net inside the block is
therefore short, and the Liberty models' arcs at the reset ports match the
flat block within 2.4 ps in both modes at every corner. The long net to the
synchronizers is the buffer's.

7 Scan
======

The block has 8 scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``,
shifted by scan_clk (25 MHz) with ``test_mode`` and ``scan_en`` at 1. Every
flop except the synchronizers' first stages is on a chain. Each chain lies
in one functional clock domain, and in shift mode every domain runs on
scan_clk through its own root multiplexer, so the chains have no lockup
latches. In a capture cycle (``test_mode`` 1, ``scan_en`` 0) every domain
captures its functional paths on the same scan_clk edge, the paths between
domains included, each domain through its own tree. The shift-mode
constraints time these paths and the scan enable's net to every scan flop
and clock gate, with setup and hold at every corner. In run 38's sign-off
report the worst hold figures of shift mode were all at the fast corner:
+0.090 ns between registers in a capture cycle (``u_corr.cir_addr`` from
``u_corr.flush_group_out``), +0.102 ns from an input port (``ks_data``
into u_keystream), +0.459 ns from ``scan_en`` and +0.098 ns in a shift.
The chains of run 38 are listed below.

.. table:: Scan chains in run 38

   =====  ========================  ==========  =======
   Chain  Ports                     Domain      Flops
   =====  ========================  ==========  =======
   0      scan_in[0], scan_out[0]   smp_clk     738
   1      scan_in[1], scan_out[1]   smp_clk     738
   2      scan_in[2], scan_out[2]   core_clk    855
   3      scan_in[3], scan_out[3]   host_clk    87
   4      scan_in[4], scan_out[4]   core_clk    855
   5      scan_in[5], scan_out[5]   core_clk    855
   6      scan_in[6], scan_out[6]   core_clk    856
   7      scan_in[7], scan_out[7]   core_clk    855
   =====  ========================  ==========  =======

A bit reaches ``scan_out[i]`` as many scan_clk cycles after it enters
``scan_in[i]`` as chain i has flops. The chains lie in the same domains
as in release 1.2, whose core_clk chains were 6 or 7 flops shorter. The
shift simulation of run 38's final netlist passed through every chain
without error. The placement stage writes the order file,
``build/flow/reports/ihp-sg13g2/mra/base/scan_chains.txt``, which gives
each chain's domain and length and then its flops from scan_in to
scan_out. The order follows the flops' placed locations, so it changes
with every new placement. The order file is not among the hand-off views
of section 2.

8 Power
=======

8.1 Pins and grid
-----------------

The block has one supply, VDD at 1.2 V nominal, and one ground, VSS. Its
grid has Metal1 rails under the rows, TopMetal1 straps running north and
south, TopMetal2 straps running east and west, both 2.2 um wide at a pitch
of 75.6 um per net, and Metal5 stripes over the SRAMs. A ring of 4.8 um
legs, vertical on TopMetal1 and horizontal on TopMetal2, surrounds the core
with a notch around the keep-out. The supply pins are the TopMetal2 shapes
listed below. TopMetal1 carries no pin.

.. table:: Supply pins in run 38

   ====  =========  ======  ==============================================
   Net   Layer      Shapes  Tracks (lower edge, um)
   ====  =========  ======  ==============================================
   VSS   TopMetal2  24      21 straps at y = 42.74 + 75.6 k (k = 0 to 20),
                            ring legs at y = 14.14, 1,289.74, 1,602.68
   VDD   TopMetal2  23      20 straps at y = 80.54 + 75.6 k (k = 0 to 19),
                            ring legs at y = 20.94, 1,282.94, 1,595.88
   ====  =========  ======  ==============================================

The straps run from x = 14.14 to 1,606.34 um south of the keep-out, and
from the notch (x = 245.36 um or more) to 1,606.34 um beside it. Because
the abstract obstructs TopMetal1 and TopMetal2 over the whole footprint,
the chip connects by TopMetal2 wires laid along these shapes, on the same
tracks. The IR-drop figure of section 8.2 holds only if every shape is
held at its supply along its length.

8.2 Current and IR drop
-----------------------

Sign-off analysed static IR drop with ideal supplies on the 23 VDD and 24
VSS pin shapes and with each instance's power from the workload
simulation at the typical corner. In run 38 the total was 64.58 mW, that
is 53.8 mA at 1.2 V. Its results are given below.

.. table:: Static IR drop in run 38

   ====  =======  =====  ===================================  ==============
   Rail  Drop     mV     Worst instance                       At (um)
   ====  =======  =====  ===================================  ==============
   VDD   0.1923%  2.31   clkbuf_leaf_88_u_window.line_clk     856.1, 631.8
   VSS   0.1438%  1.73   clkbuf_leaf_10_u_window.line_clk     307.9, 604.4
   ====  =======  =====  ===================================  ==============

The specification's limit of 3% per rail is shared between the levels,
because the drops add. The drop in the chip's grid up to the block's pins
must therefore stay within 3% less the block's share, and the chip states
the share that it leaves the block.

9 SRAM clock schedule
=====================

The clock pins of the seven SRAMs are scheduled ahead of the mean core_clk
register arrival. The schedule is inside the block, and the chip does
nothing for it. The offset table *KANJIROBA-MRA ranging accumulator:
scheduled clock offsets* (``views/mra_offsets.rst``, written by
``scripts/offset_table.py``) gives each pin's target, latency and error at
each corner, with the constraint that justifies it. The table written from
run 38's clock trees gives the following figures.

.. table:: SRAM clock offsets in run 38

   =======  ===========  ==============  ================
   Corner   Target (ns)  Offsets (ns)    Worst error (ns)
   =======  ===========  ==============  ================
   slow     0.60         0.545 to 0.711  +0.111
   typical  0.42         0.339 to 0.462  -0.081
   fast     0.30         0.226 to 0.319  -0.074
   =======  ===========  ==============  ================

Every offset is within +-0.8 ns and within the specification's 0.15 ns
of its target at every corner. The largest errors are at ``u_ctx``
(+0.111 ns, slow corner) and at the clock pins of ``u_cir1`` (-0.081 ns
at B_CLK, typical corner). In shift mode scan_clk reaches the SRAM clock pins
through the same branches, early too, while their enables are held low.
