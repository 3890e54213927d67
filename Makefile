# ----------------------------------------------------------------------------
# Makefile: build targets of mra
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# ----------------------------------------------------------------------------
# Physical design flow
# ----------------------------------------------------------------------------
# Each stage runs again only when the content of its inputs changes. A stamp
# holds the hash of the inputs of the last stage that finished and passed its
# checks; the flow's own date-based rules are bypassed through its do- targets.
# The databases stay in build/flow/results: 1_synth.odb, 2_floorplan.odb,
# 3_3_place_gp.odb (global placement, scan stitched, ties shared) and
# 3_place.odb (legal and setup-repaired).

FLOW_HOME     ?= /opt/orfs/flow
FLOW_CONFIG   := flow/config.mk
FLOW_WORK     := build/flow
FLOW_RESULTS  := $(FLOW_WORK)/results/ihp-sg13g2/mra/base
FLOW_REPORTS  := $(FLOW_WORK)/reports/ihp-sg13g2/mra/base
FLOW_STAMPS   := $(FLOW_WORK)/stamps
ORFS          := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG)
SRAM_LEF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
STDCELL_LEF   := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
PICTURES      := $(FLOW_WORK)/pictures
PICTURE        = MRA_PICTURE_ODB=$(FLOW_RESULTS)/$(1).odb MRA_PICTURE_PNG=$(PICTURES)/$(1)$(3).png \
                 MRA_PICTURE_SUPPLY=$(2) MRA_PICTURE_VIEW=$(or $(4),layout) \
                 QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -gui flow/picture.tcl

# Settings of flow/config.mk up to the end of the named section
config_until = awk '/^\# $(1)$$/ {exit} {print}' $(FLOW_CONFIG)

# Settings given on the command line count as inputs too. The constraints
# that the flow reads are flow/flow.sdc and what it sources; sign-off's mode
# SDCs (constraints/mra_func.sdc, constraints/mra_shift.sdc) are read by the
# views and sign-off only, which run on every make signoff.
FLOW_CONSTRAINTS = $(filter-out constraints/mra_func.sdc constraints/mra_shift.sdc,$(wildcard constraints/*))
SYNTH_INPUTS     = sha256sum rtl/*.sv $(FLOW_CONSTRAINTS) flow/flow.sdc; \
                   echo "$(MRA_SDC) $(SDC_FILE) $(VERILOG_FILES)"; \
                   $(call config_until,Floorplan)
FLOORPLAN_INPUTS = sha256sum $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.sdc \
                     flow/floorplan.py flow/floorplan.tcl flow/scan_replace.tcl flow/tracks.tcl \
                     flow/fastroute.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
                     flow/pdn_ring.tcl flow/check.tcl flow/picture.tcl $(FLOW_CONSTRAINTS); \
                   $(call config_until,Placement)
PLACE_INPUTS     = cat $(FLOW_STAMPS)/floorplan; \
                   sha256sum flow/bank_registers.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/ties.tcl flow/port_buffers.tcl \
                     flow/place.tcl flow/check.tcl flow/picture.tcl; \
                   $(call config_until,Clock tree)

CTS_INPUTS       = cat $(FLOW_STAMPS)/place; \
                   sha256sum flow/cts_prepare.tcl flow/clock_nets.tcl flow/scan_balance.tcl flow/clock_slew.tcl flow/clock_channels.tcl flow/gate_latency.tcl flow/sram_offset.tcl flow/post_cts.tcl flow/reset_trees.tcl flow/reset_arcs.tcl \
                     tests/resets/dead_after_reset.txt \
                     constraints/mra_schedule.tcl; \
                   $(call config_until,Global routing)
GRT_INPUTS       = cat $(FLOW_STAMPS)/cts; \
                   sha256sum flow/fastroute.tcl flow/grt_layers.tcl flow/grt_repair.tcl flow/grt_parasitics.tcl \
                     flow/reset_arcs.tcl tests/resets/dead_after_reset.txt; \
                   $(call config_until,Detailed routing)
GRT_CLOCK_INPUTS = cat $(FLOW_STAMPS)/grt; \
                   sha256sum scripts/clock_tree.sh scripts/clock_tree.tcl flow/spef_corners.py \
                     constraints/*; \
                   echo "$(CAP_SLOW) $(CAP_FAST)"
ROUTE_INPUTS     = cat $(FLOW_STAMPS)/grt; \
                   sha256sum flow/grt_layers.tcl; \
                   $(call config_until,Finishing)
ECO_INPUTS       = cat $(FLOW_STAMPS)/route; \
                   sha256sum flow/eco.tcl flow/eco_protect.tcl flow/eco_extract.tcl flow/reset_trees_off.tcl flow/reset_arcs.tcl tests/resets/dead_after_reset.txt flow/route_check.py flow/clock_nets.tcl flow/spef_corners.py \
                     flow/fastroute.tcl flow/grt_layers.tcl \
                     constraints/mra_schedule.tcl constraints/mra_clocks.tcl constraints/mra_flow.sdc; \
                   $(call config_until,Finishing)
FIX_INPUTS       = cat $(FLOW_STAMPS)/eco; \
                   sha256sum flow/eco_fix.tcl flow/def_patches.py flow/eco_protect.tcl \
                     flow/fastroute.tcl flow/grt_layers.tcl
FINAL_INPUTS     = cat $(FLOW_STAMPS)/fix; \
                   cat $(FLOW_CONFIG)

# $(1) stage, $(2) command listing its inputs, $(3) commands of the stage
define stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( { $(2); } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1); \
	  $(3); \
	  echo "$$hash" > $(FLOW_STAMPS)/$(1); \
	fi
endef

# $(1) stage: the checks of flow/check.tcl, which must leave their pass file
define check
	rm -f $(FLOW_WORK)/check_$(1).pass; \
	MRA_CHECK_STAGE=$(1) MRA_CHECK_PASS=$(FLOW_WORK)/check_$(1).pass \
	  $(ORFS) run RUN_SCRIPT=flow/check.tcl RUN_LOG_NAME_STEM=check_$(1); \
	test -f $(FLOW_WORK)/check_$(1).pass
endef

.PHONY: synth floorplan place cts grt route eco fix final

synth:
	$(call stage,synth,$(SYNTH_INPUTS), \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS), \
	  python3 flow/floorplan.py --netlist $(FLOW_RESULTS)/1_2_yosys.v \
	    --lef $(STDCELL_LEF) $(SRAM_LEF)/RM_IHPSG13_*.lef --output $(FLOW_WORK)/floorplan.mk; \
	  $(ORFS) do-floorplan; \
	  $(call check,floorplan); \
	  mkdir -p $(PICTURES); $(call PICTURE,2_floorplan,1))

place: floorplan
	$(call stage,place,$(PLACE_INPUTS), \
	  $(ORFS) do-place; \
	  $(call check,place); \
	  mkdir -p $(PICTURES); $(call PICTURE,3_place,0))

cts: place
	$(call stage,cts,$(CTS_INPUTS), \
	  $(ORFS) do-cts; \
	  mkdir -p $(PICTURES); $(call PICTURE,4_cts,0))

# The clock trees are judged on the global route's parasitics of their
# routed nets; a miss is reported here and fails only the sign-off checks.
# The report is a stage of its own, since it reads sign-off's mode SDCs,
# which the global route does not.
GRT_CLOCKS := $(FLOW_REPORTS)/clock_tree_grt

.PHONY: grt-clocks

grt: cts
	$(call stage,grt,$(GRT_INPUTS), \
	  $(ORFS) do-grt)

grt-clocks: grt
	$(call stage,grt_clocks,$(GRT_CLOCK_INPUTS), \
	  mkdir -p $(GRT_CLOCKS)/parasitics; \
	  python3 flow/spef_corners.py $(FLOW_RESULTS)/5_1_grt_slow.spef \
	    --corner $(GRT_CLOCKS)/parasitics/slow_grt.spef $(CAP_SLOW) \
	    --corner $(GRT_CLOCKS)/parasitics/typ_grt.spef 1.0 \
	    --corner $(GRT_CLOCKS)/parasitics/fast_grt.spef $(CAP_FAST); \
	  scripts/clock_tree.sh $(FLOW_RESULTS)/5_1_grt.odb $(GRT_CLOCKS) $(GRT_CLOCKS)/parasitics \
	    > $(GRT_CLOCKS)/summary.txt 2>&1 || true; \
	  grep -E "^(clock|PASS|FAIL)" $(GRT_CLOCKS)/summary.txt | sort -u)

# The detailed route is kept as 5_2_route_dr.odb; the ECO on it writes
# 5_2_route.odb, which the fill step reads.
route: grt grt-clocks
	$(call stage,route,$(ROUTE_INPUTS), \
	  $(ORFS) do-5_2_route; \
	  cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_dr.odb)

# A held clock trunk in a routing fault stops the ECO, which writes its name
# to $(ECO_RELEASE); the stage then runs again with the trunks named there
# released from their rule, at most three times (flow/eco.tcl).
ECO_RELEASE := $(FLOW_RESULTS)/eco_released_trunks.txt

eco: route
	$(call stage,eco,$(ECO_INPUTS), \
	  rm -f $(FLOW_WORK)/eco.pass $(ECO_RELEASE); \
	  for attempt in 1 2 3; do \
	    rm -f $(FLOW_WORK)/eco.pass; \
	    lines=$$(if [ -f $(ECO_RELEASE) ]; then wc -l < $(ECO_RELEASE); else echo 0; fi); \
	    MRA_ECO_PASS=$(FLOW_WORK)/eco.pass MRA_ECO_RELEASE=$(ECO_RELEASE) \
	      $(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_$$attempt || true; \
	    test -f $(FLOW_WORK)/eco.pass && break; \
	    { test -f $(ECO_RELEASE) && test "$$(wc -l < $(ECO_RELEASE))" -gt "$$lines"; } || exit 1; \
	  done; \
	  test -f $(FLOW_WORK)/eco.pass)

# Fill cells on the ECO's database, then the nets that the ECO laid across
# or beside a kept trunk's minimum-area patch, which its router did not see,
# routed again, and the antenna rules checked and repaired on the whole
# design (flow/eco_fix.tcl). The stage starts from the ECO's 5_2_route.odb,
# so that it can run again on its own.
fix: eco
	$(call stage,fix,$(FIX_INPUTS), \
	  $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc; \
	  rm -f $(FLOW_WORK)/fix.pass; \
	  MRA_FIX_PASS=$(FLOW_WORK)/fix.pass $(ORFS) run RUN_SCRIPT=flow/eco_fix.tcl RUN_LOG_NAME_STEM=5_4_fix; \
	  test -f $(FLOW_WORK)/fix.pass)

final: fix
	$(call stage,final,$(FINAL_INPUTS), \
	  $(ORFS) do-finish do-gds; \
	  mkdir -p $(PICTURES); $(call PICTURE,6_final,0))

# Pictures for the run records: the final layout, core_clk's tree nets and
# the global route's congestion map, each 1,600 pixels wide
.PHONY: pictures

pictures:
	mkdir -p $(PICTURES)
	$(call PICTURE,6_final,0)
	$(call PICTURE,6_final,0,_clock,clock)
	$(call PICTURE,5_1_grt,0,_congestion,congestion)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, netlist and parasitics come from the final stage, with a copy of the
# parasitics for each corner (build/views/parasitics). The abstract, the
# Liberty model of each corner and the SDC of each mode are written from the
# final database, one view an OpenROAD session. The text views that the chip
# reads are released into views/ by release-views, and sign-off holds the
# two folders equal.

VIEWS     := build/views
RELEASE   := views
# Sign-off's corner parasitics are the typical extraction with the
# capacitance scaled, and flow/eco.tcl times its corners the same way.
CAP_SLOW  := 1.12
CAP_FAST  := 0.88
SPEF_slow := slow_1p08V_125C.spef
SPEF_typ  := typ_1p20V_25C.spef
SPEF_fast := fast_1p32V_m40C.spef
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
VIEW       = MRA_ODB=$(FINAL_ODB) FLOW_HOME=$(FLOW_HOME) \
             openroad -no_init -threads 4 -exit flow/views.tcl

# $(1) corner: the pin slews that the SDC's port driver gives, then the
# functional model and the shift model, each with early and late arcs
define model
	MRA_VIEW=slews MRA_CORNER=$(1) MRA_SPEF=$(VIEWS)/parasitics/$(SPEF_$(1)) \
	  MRA_OUT=$(VIEWS)/slews_$(1).tcl $(VIEW) > $(VIEWS)/slews_$(1).log 2>&1
	MRA_VIEW=lib MRA_MODE=func MRA_CORNER=$(1) MRA_SPEF=$(VIEWS)/parasitics/$(SPEF_$(1)) \
	  MRA_SLEWS=$(VIEWS)/slews_$(1).tcl MRA_OUT=$(VIEWS)/mra_$(1).lib $(VIEW) > $(VIEWS)/lib_$(1).log 2>&1
	test -s $(VIEWS)/mra_$(1).lib
	MRA_VIEW=lib MRA_MODE=shift MRA_CORNER=$(1) MRA_SPEF=$(VIEWS)/parasitics/$(SPEF_$(1)) \
	  MRA_SLEWS=$(VIEWS)/slews_$(1).tcl MRA_OUT=$(VIEWS)/mra_shift_$(1).lib $(VIEW) > $(VIEWS)/lib_shift_$(1).log 2>&1
	test -s $(VIEWS)/mra_shift_$(1).lib
endef

.PHONY: views release-views

views: final
	mkdir -p $(VIEWS)
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/mra.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS)/mra.v
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS)/mra.spef
	mkdir -p $(VIEWS)/parasitics
	python3 flow/spef_corners.py $(FLOW_RESULTS)/6_final.spef \
	  --corner $(VIEWS)/parasitics/$(SPEF_slow) $(CAP_SLOW) \
	  --corner $(VIEWS)/parasitics/$(SPEF_typ) 1.0 \
	  --corner $(VIEWS)/parasitics/$(SPEF_fast) $(CAP_FAST)
	MRA_VIEW=lef MRA_OUT=$(VIEWS)/mra.lef $(VIEW) > $(VIEWS)/lef.log 2>&1
	test -s $(VIEWS)/mra.lef
	$(call model,slow)
	$(call model,typ)
	$(call model,fast)
	for mode in func shift; do \
	  MRA_VIEW=sdc MRA_MODE=$$mode MRA_SPEF=$(FLOW_RESULTS)/6_final.spef MRA_OUT=$(VIEWS)/mra_$$mode.sdc \
	    $(VIEW) > $(VIEWS)/sdc_$$mode.log 2>&1; \
	  test -s $(VIEWS)/mra_$$mode.sdc; \
	done
	ls -l $(VIEWS)

# The text views of a release, each with its generator named in its first line
release-views: views
	mkdir -p $(RELEASE)
	cp $(VIEWS)/mra.lef $(VIEWS)/mra_slow.lib $(VIEWS)/mra_typ.lib $(VIEWS)/mra_fast.lib \
	  $(VIEWS)/mra_func.sdc $(VIEWS)/mra_shift.sdc $(RELEASE)/
	cp $(VIEWS)/mra_shift_slow.lib $(VIEWS)/mra_shift_typ.lib $(VIEWS)/mra_shift_fast.lib $(RELEASE)/

# ----------------------------------------------------------------------------
# Scheduled offset table
# ----------------------------------------------------------------------------
# views/mra_offsets.rst is written from the functional clock tree reports of
# scripts/clock_tree.sh, which scripts/own_checks.sh runs after the views and
# then calls this target. It fails if an offset misses its target.

OFFSET_REPORTS ?= build/checks/clock_tree
OFFSET_RUN     ?= commit $(shell git rev-parse --short HEAD 2>/dev/null)

.PHONY: offsets offsets-test

offsets:
	python3 scripts/offset_table.py $(OFFSET_REPORTS) --out views/mra_offsets.rst --run "$(OFFSET_RUN)"

offsets-test:
	scripts/test_offset_table.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The sign-off command judges the level in both modes at every corner. The
# project's own checks cover what it does not measure. Both always run, and
# the target fails if either does not pass.

SIGNOFF_OUT   := build/signoff/mra
SIGNOFF_FLAGS ?=

.PHONY: signoff own-checks

signoff: views
	status=0; \
	mkdir -p build/checks; \
	signoff run signoff/mra.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	  | tee build/checks/signoff.log || status=1; \
	tail -n 1 build/checks/signoff.log | grep -q '^SIGNOFF PASS' || status=1; \
	scripts/own_checks.sh $(SIGNOFF_OUT)/parasitics || status=1; \
	exit $$status

own-checks: views
	scripts/own_checks.sh $(VIEWS)/parasitics

# ----------------------------------------------------------------------------
# Checks of the placed design
# ----------------------------------------------------------------------------
# Both run on the databases of the last place stage, which runs first and
# does nothing when its inputs are unchanged.

PLACED_ODB       := $(FLOW_RESULTS)/3_place.odb
GLOBAL_PLACE_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb
EARLY_OUT        := $(FLOW_WORK)/early
SIGNOFF_JOBS     := 8

.PHONY: early check-floorplan ci-flow

# Constraints in both modes on the placed database (SIGNOFF PARTIAL at best)
early: place
	signoff run signoff/mra.toml -j $(SIGNOFF_JOBS) --out $(EARLY_OUT) --early $(PLACED_ODB)

# Utilization, keep-out, pins, macros, routing layers and chains
check-floorplan: place
	openroad -threads 1 -python -exit scripts/check_floorplan.py -- \
	  --odb $(GLOBAL_PLACE_ODB) --config $(FLOW_CONFIG)

ci-flow: place check-floorplan early
include verify.mk
