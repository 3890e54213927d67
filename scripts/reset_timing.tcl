# ----------------------------------------------------------------------------
# reset_timing.tcl: reset assertion paths through the clear arcs
# ----------------------------------------------------------------------------
# Run by scripts/reset_timing.sh, one corner a session, in functional mode.
# Each reset asserts on an edge of its clock: stage2_q of the synchronizer
# drives RESET_B of the domain's flops, and the cleared outputs must settle
# at data pins before the next edge. OpenSTA leaves the RESET_B to Q arcs
# out of the search by default, so sign-off judges only recovery and
# removal at RESET_B, and these paths are timed here.

set root        [file normalize [file dirname [info script]]/..]
set corner      $::env(MRA_CORNER)
set report_file $::env(MRA_REPORT)
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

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
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

read_liberty $platform/lib/$stdcell_lib($corner).lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_$sram_lib($corner).lib
}
read_db $::env(MRA_ODB)
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree builder leaves at most 8 sinks on a net, and before it runs
# the root nets carry thousands, so a net with more than 32 register
# clock pins means the database has no tree and clocks stay ideal.

array set clock_pin_count {}
foreach pin [all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    incr clock_pin_count([get_full_name $net])
  }
}
set widest 0
foreach net [array names clock_pin_count] {
  if {$clock_pin_count($net) > $widest} {
    set widest $clock_pin_count($net)
  }
}
set tree_built [expr {$widest <= 32}]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# MRA_RESET_TIMING_PERIOD sets every clock to one period while the SDC is
# read. scripts/test_reset_timing.sh uses it to make the paths fail.

set period_override ""
if {[info exists ::env(MRA_RESET_TIMING_PERIOD)] && $::env(MRA_RESET_TIMING_PERIOD) ne ""} {
  set period_override $::env(MRA_RESET_TIMING_PERIOD)
  rename create_clock sdc_create_clock
  proc create_clock {args} {
    set at [lsearch -exact $args -period]
    lset args [expr {$at + 1}] $::period_override
    sdc_create_clock {*}$args
  }
}

set ::clock_tree_built $tree_built
read_sdc $root/constraints/mra_func.sdc
if {$period_override ne ""} {
  rename create_clock {}
  rename sdc_create_clock create_clock
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
  set clocks "propagated (at most $widest register clock pins on a net)"
} else {
  set clocks "ideal (no clock tree, one net drives $widest register clock pins)"
}

if {[info exists ::env(MRA_SPEF)] && $::env(MRA_SPEF) ne ""} {
  read_spef $::env(MRA_SPEF)
  set parasitics "extracted ($::env(MRA_SPEF))"
  set estimate ""
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
  set estimate "  estimate"
}

set sta_preset_clear_arcs_enabled 1

# ----------------------------------------------------------------------------
# Reset paths
# ----------------------------------------------------------------------------

set out [open $report_file w]
set failures 0
puts $out "corner $corner mode func parasitics $parasitics clocks $clocks"
if {$period_override ne ""} {
  puts $out "every clock period set to $period_override ns by MRA_RESET_TIMING_PERIOD"
}

proc fail {message} {
  puts $::out "FAIL $message"
  incr ::failures
}

array set is_register {}
foreach cell [all_registers -cells] {
  set is_register([get_full_name $cell]) 1
}
set clear_pins [all_registers -async_pins]

# Setup and hold ends are kept: flop and clock gate data pins, SRAM
# inputs and the bounded crossings. Recovery and removal at RESET_B are
# left to sign-off, and output ports are not judged here.
array set check_name {
  max setup
  min hold
}
set dropped_roles {recovery removal {output setup} {output hold}}

foreach domain {core smp host} {
  set stage2 {}
  foreach cell [get_cells -quiet u_${domain}_rst_sync.stage2_q*] {
    if {[info exists is_register([get_full_name $cell])]} {
      lappend stage2 $cell
    }
  }
  if {[llength $stage2] != 1} {
    fail "u_${domain}_rst_sync: [llength $stage2] stage2_q registers, 1 expected"
    continue
  }
  set stage2_name [get_full_name [lindex $stage2 0]]

  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -from $stage2 -through $clear_pins \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set count 0
    set worst ""
    foreach end $ends {
      set role [$end check_role]
      if {$role ne $check_name($delay)} {
        if {[lsearch -exact $dropped_roles $role] < 0} {
          fail "$domain $corner: check role '$role' at [get_full_name [get_property $end endpoint]] is not handled"
        }
        continue
      }
      incr count
      if {$worst eq ""} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      fail "$domain $corner $check_name($delay): no path from $stage2_name through a clear arc to a data pin"
      continue
    }
    set slack [get_property $worst slack]
    set endpoint [get_full_name [get_property $worst endpoint]]
    puts $out [format "reset %-4s %-4s %-5s slack %7.3f ns  endpoints %6d  at %s%s" \
      $domain $corner $check_name($delay) $slack $count $endpoint $estimate]
    if {$slack < 0.0} {
      fail [format "%s %s %s slack %.3f ns at %s" $domain $corner $check_name($delay) $slack $endpoint]
    }
  }
}

if {$failures == 0} {
  puts $out "PASS"
}
close $out
