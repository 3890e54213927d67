# runs/r16_ndr_trial.tcl: run 16 (runs/r16_ndr_readback.rst), run by hand on a
# copy of run 15's build with: make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk
# NUM_CORES=8 run RUN_SCRIPT=runs/r16_ndr_trial.tcl (5_2_route_dr.odb and
# 5_1_grt.sdc of run 15 in the results folder). Not part of the flow.
# Trial: the route stage's database read back by the detailed router, with
# the clock rule taken off the trunk nets first; nothing else changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_dr.odb 5_1_grt.sdc
set block [ord::get_db_block]
set count 0
set names {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
    lappend names [$net getName]
  }
}
puts "trial: rule taken off $count nets"
set f [open $::env(RESULTS_DIR)/ndr_nets.txt w]; puts $f [join $names \n]; close $f
source $::env(FASTROUTE_TCL)
source flow/grt_layers.tcl
global_route -congestion_iterations 30 -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/ndr_trial_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
puts "trial: routed [design_is_routed]"
write_db $::env(RESULTS_DIR)/ndr_trial.odb
