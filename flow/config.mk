# ----------------------------------------------------------------------------
# config.mk: OpenROAD-flow-scripts settings for mra
# ----------------------------------------------------------------------------
# Read by $(FLOW_HOME)/Makefile from the project root, so every path below is
# relative to the root of the checkout.

# ----------------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------------
export PLATFORM         = ihp-sg13g2
export DESIGN_NAME      = mra
export DESIGN_NICKNAME  = mra
export WORK_HOME        = build/flow
export NUM_CORES        = 8
export OR_SEED          = 1

# The stage reports take minutes at this size; flow/check.tcl reports timing.
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The flow SDC leaves scan_en and test_mode free, so shift paths get hold
# repair. The flow unsets SDC_FILE after synthesis, so the hooks read the
# constraints again under a name of their own.
export MRA_SDC          = constraints/mra_flow.sdc
export SDC_FILE         = flow/flow.sdc

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------
SRAM_DIR                = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS             = RM_IHPSG13_1P_256x64_c2_bm_bist \
                          RM_IHPSG13_2P_256x32_c2_bm_bist \
                          RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS   = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS  = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Slow and fast corners, so repair sees setup and hold together
PLATFORM_LIB_DIR        = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(PLATFORM_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES   = $(PLATFORM_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export VERILOG_FILES    = $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang

# The area script maps for delay on this kit and gives the faster netlist.
export ABC_AREA         = 1

# ABC maps against the core clock, the fastest of the functional clocks.
export ABC_CLOCK_PERIOD_IN_PS = 7512

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# DIE_AREA and CORE_AREA come from flow/floorplan.py, run on the netlist.
-include $(WORK_HOME)/floorplan.mk

# Synthesis buffers are removed, and placement repair buffers what needs it.
export REMOVE_ABC_BUFFERS = 1

export MAKE_TRACKS      = flow/tracks.tcl
export FASTROUTE_TCL    = flow/fastroute.tcl
export POST_FLOORPLAN_TCL = flow/floorplan.tcl

# Hard placement blockage around each SRAM, x and y in um
export MACRO_PLACE_HALO = 5 5
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export POST_MACRO_PLACE_TCL = flow/pins.tcl

export PDN_TCL          = flow/pdn.tcl
export POST_PDN_TCL     = flow/pdn_ring.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY    = 0.62

# Scan insertion on this kit is known to work with timing-driven placement
# off. The chains are stitched and the tie cells shared after global
# placement, and setup is repaired after detailed placement, so that
# 3_place.odb is the repaired database.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

export PRE_GLOBAL_PLACE_TCL  = flow/bank_registers.tcl
export POST_GLOBAL_PLACE_TCL = flow/global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The Liberty fanout limit of 8 also binds clock buffers. A buf_16 stage
# costs about 0.12 ns at the slow corner and 300 um of wire under 0.01 ns,
# so trunk buffers go every 300 um. Level balancing keeps the branches behind
# clock gates as deep as the free ones. The builder's dummy loads (inv_16,
# 44 fF each) are left out: on the global route of a trial they held leaf
# nets over the slew cap, and without them core_clk's skew fell from 0.822
# to 0.567 ns and its insertion from 2.687 to 2.434 ns (slow).
export CTS_ARGS         = -sink_clustering_enable -repair_clock_nets \
                          -sink_clustering_size 8 -distance_between_buffers 300 \
                          -balance_levels -dont_use_dummy_load

# The SRAM clock pins leave the tree before it is built, and join it again
# ahead of the registers by the scheduled offset (flow/sram_offset.tcl).
export PRE_CTS_TCL      = flow/cts_prepare.tcl

# Port budgets follow the built tree: the SDC is read again in the hook
# before timing repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL     = flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Metal1 holds the cell pins and the rails, so signals route on Metal2 to
# Metal5 and nothing routes above Metal5.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = flow/grt_repair.tcl
export POST_GLOBAL_ROUTE_TCL = flow/grt_parasitics.tcl

# Slew, capacitance and setup are repaired on the global route's parasitics
# (flow/grt_repair.tcl limits the timing repair there to setup).
export SKIP_INCREMENTAL_REPAIR = 0

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# Fill cells go in after routing, because the antenna repair that follows
# the router needs free sites for its diodes. The kit's decap cells are
# left out.
export FILL_CELLS       = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

