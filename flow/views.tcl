# ----------------------------------------------------------------------------
# views.tcl: hand-off timing model, abstract and constraints
# ----------------------------------------------------------------------------
# One view a session: MRA_VIEW is lib (with MRA_CORNER), lef or sdc (with
# MRA_MODE). Only the named corner's Liberty is loaded, because with several
# corners loaded the fast model takes the slow corner's clock-to-output.

set view     $::env(MRA_VIEW)
set out      $::env(MRA_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams    {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

array set stdcell_lib {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
array set sram_lib {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}

set corner [expr {[info exists ::env(MRA_CORNER)] ? $::env(MRA_CORNER) : "typ"}]
read_liberty $platform/lib/$stdcell_lib($corner).lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_$sram_lib($corner).lib
}
read_db $::env(MRA_ODB)

switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $out
  }
  lib {
    set mode func
    set ::clock_tree_built 1
    read_sdc constraints/mra_$mode.sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(MRA_SPEF)
    # The model's arcs start at the port: no source latency, and no drive
    # from the SDC's port buffer, which the integrating level supplies.
    set_clock_latency -source 0 [all_clocks]
    set_input_transition 0.0 [all_inputs]
    write_timing_model -library_name mra_$corner $out
  }
  sdc {
    set mode $::env(MRA_MODE)
    source $platform/setRC.tcl
    set ::clock_tree_built 1
    read_sdc constraints/mra_$mode.sdc
    read_spef $::env(MRA_SPEF)
    write_sdc -no_timestamp $out
  }
  default {
    utl::error FLW 960 "unknown view $view"
  }
}
