# ----------------------------------------------------------------------------
# clock_tree.tcl: insertion, skew, SRAM offsets and clock slew
# ----------------------------------------------------------------------------
# Run by scripts/clock_tree.sh, one corner and one mode a session. Arrivals
# are read without derate, so they are the tree's own delays.

set root        [file normalize [file dirname [info script]]/..]
set corner      $::env(MRA_CORNER)
set mode        $::env(MRA_MODE)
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

set ::clock_tree_built 1
read_sdc $root/constraints/mra_$mode.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

if {[info exists ::env(MRA_SPEF)] && $::env(MRA_SPEF) ne ""} {
  read_spef $::env(MRA_SPEF)
  set parasitics "extracted ($::env(MRA_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

source $root/constraints/mra_schedule.tcl

# ----------------------------------------------------------------------------
# Tree traversal
# ----------------------------------------------------------------------------
# Clock inputs of the cells that pass a clock on, with the output that
# carries it. Every other load of a clock net is a sink.

set pass_through {
  sg13g2_buf_*     {A X}
  sg13g2_inv_*     {A Y}
  sg13g2_dlygate*  {A X}
  sg13g2_slgcp_*   {CLK GCLK}
  sg13g2_lgcp_*    {CLK GCLK}
  sg13g2_mux2_*    {A0 X A1 X}
}

proc clock_output {master_name pin_name} {
  foreach {pattern pins} $::pass_through {
    if {[string match $pattern $master_name]} {
      foreach {input output} $pins {
        if {$input eq $pin_name} {
          return $output
        }
      }
      return ""
    }
  }
  return ""
}

# Fills ::tree_pins (every pin of the tree) and ::sinks (end pins)
proc walk_net {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    set full_name "[$inst getName]/$pin_name"
    if {[$iterm isOutputSignal]} {
      lappend ::tree_pins $full_name
      continue
    }
    set master_name [[$inst getMaster] getName]
    # An antenna diode on a clock net is a load, not a sink. Counted as a
    # sink, it would distort the skew and insertion figures.
    if {[string match sg13g2_antennanp* $master_name]} {
      continue
    }
    lappend ::tree_pins $full_name
    set output [clock_output $master_name $pin_name]
    if {$output eq ""} {
      lappend ::sinks $full_name $master_name
      continue
    }
    set out_net [[$inst findITerm $output] getNet]
    if {$out_net ne "NULL" && ![info exists ::seen([$out_net getName])]} {
      set ::seen([$out_net getName]) 1
      walk_net $out_net
    }
  }
}

proc pin_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

proc pin_slew {pin_name} {
  set pin [sta::find_pin $pin_name]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr {[sta::Vertex_slew $vertex $edge max] * 1e9}]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

report_worst_slack -max
set block [ord::get_db_block]
set out [open $report_file w]
set failures 0
puts $out "corner $corner mode $mode parasitics $parasitics"

proc fail {message} {
  puts $::out "FAIL $message"
  incr ::failures
}

set scheduled_arrivals {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set source_pin [lindex [get_property $clock sources] 0]
  set port_name [get_name $source_pin]
  set ::tree_pins {}
  set ::sinks {}
  array unset ::seen
  set port_net [[$block findBTerm $port_name] getNet]
  walk_net $port_net

  set arrivals {}
  set scheduled {}
  set early_sinks 0
  foreach {sink master_name} $::sinks {
    set arrival [pin_arrival $sink]
    if {$arrival eq ""} {
      continue
    }
    if {$clock_name eq $mra_schedule_clock && [string match $mra_schedule_cells $master_name]} {
      lappend scheduled $sink $arrival
    } elseif {[string match $mra_schedule_cells $master_name]} {
      # In shift mode scan_clk reaches the SRAM pins through the same
      # branches, early by design; their enables are held low there, so
      # they are left out of its insertion and skew. Their offset is
      # judged against core_clk in functional mode.
      incr early_sinks
    } else {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    fail "clock $clock_name: no sink with an arrival"
    continue
  }
  set arrivals [lsort -real $arrivals]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  set skew [expr {$latest - $earliest}]
  puts $out [format "clock %-9s sinks %5d insertion %.3f to %.3f mean %.3f skew %.3f" \
    $clock_name [llength $arrivals] $earliest $latest $mean $skew]
  if {$early_sinks > 0} {
    puts $out [format "clock %-9s %d SRAM clock pins left out of insertion and skew" \
      $clock_name $early_sinks]
  }
  if {$latest > $mra_insertion_limit} {
    fail [format "clock %s insertion %.3f ns over %.3f" $clock_name $latest $mra_insertion_limit]
  }
  if {$skew > $mra_skew_limit} {
    fail [format "clock %s skew %.3f ns over %.3f" $clock_name $skew $mra_skew_limit]
  }

  # Scheduled offsets, against the mean of the unscheduled sinks
  if {$clock_name eq $mra_schedule_clock && [llength $scheduled] != 2 * $mra_schedule_count} {
    fail "clock $clock_name: [expr {[llength $scheduled] / 2}] scheduled pins, $mra_schedule_count expected"
  }
  if {[llength $scheduled] > 0} {
    set target $mra_schedule_offset($corner)
    foreach {sink arrival} $scheduled {
      set achieved [expr {$mean - $arrival}]
      set error [expr {$achieved - $target}]
      puts $out [format "offset %-9s %-28s target %.3f achieved %.3f latency %.3f error %+.3f" \
        $clock_name $sink $target $achieved $arrival $error]
      if {abs($error) > $mra_schedule_tolerance} {
        fail [format "offset %s %.3f ns, target %.3f" $sink $achieved $target]
      }
      if {abs($achieved) > $mra_schedule_bound} {
        fail [format "offset %s %.3f ns beyond %.3f" $sink $achieved $mra_schedule_bound]
      }
    }
  }

  # Slew at every pin of the tree, against the SDC's cap where it has one
  if {[info exists ::mra_clock_slew_cap($clock_name)]} {
    set limit $::mra_clock_slew_cap($clock_name)
    set worst_slew 0.0
    set worst_pin ""
    set over 0
    foreach pin_name $::tree_pins {
      set slew [pin_slew $pin_name]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $pin_name
      }
      if {$slew > $limit} {
        incr over
        if {$over <= 10} {
          puts $out [format "slew  %-9s over %.3f at %s" $clock_name $slew $pin_name]
        }
      }
    }
    puts $out [format "slew  %-9s pins %5d worst %.3f at %s limit %.3f over %d" \
      $clock_name [llength $::tree_pins] $worst_slew $worst_pin $limit $over]
    if {$over > 0} {
      fail [format "clock %s: %d tree pins over the slew cap of %.3f ns" $clock_name $over $limit]
    }
  }
}

if {$failures == 0} {
  puts $out "PASS"
}
close $out
