# ----------------------------------------------------------------------------
# reset_timing.tcl: reset assertion paths through the clear arcs
# ----------------------------------------------------------------------------
# Each reset asserts on an edge of its clock, and the outputs that its
# clears change must settle before the next edge wherever that edge can
# still load them. OpenSTA leaves the RESET_B to Q arcs out of the search
# by default, so sign-off judges only recovery and removal at RESET_B, and
# these paths are timed here.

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
# Report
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

# ----------------------------------------------------------------------------
# Registers by name
# ----------------------------------------------------------------------------
# A register cell is named after its RTL variable or the wire that it
# drives, then its bit and the synthesis cell type, for example
# u_corr.g_tap[27].acc_q_q[14]$_DFF_P_.

array set is_register {}
array set register_cells {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  set is_register($name) 1
  regsub {\$.*$} $name {} register
  regsub {\[[0-9]+\]$} $register {} register
  lappend register_cells($register) $name
}

# ----------------------------------------------------------------------------
# Registers dead after a core reset
# ----------------------------------------------------------------------------
# The value that these registers load at the first edge after a core reset
# takes effect is never used, so their ends are reported apart and do not
# fail the check. The mid-cycle reset testbench sets them to X at that edge
# and at the one before, and fails if the X reaches an SRAM, a port or a
# crossing. Each line gives the register in the RTL, its names in the
# netlist and the reason. A range [first:last] stands for every generate
# index in it.

proc expand_ranges {name} {
  if {![regexp {^(.*?)\[([0-9]+):([0-9]+)\](.*)$} $name -> before first last after]} {
    return [list $name]
  }
  set names {}
  foreach tail [expand_ranges $after] {
    for {set index $first} {$index <= $last} {incr index} {
      lappend names "$before\[$index\]$tail"
    }
  }
  return $names
}

set dead_list $root/tests/resets/dead_after_reset.txt
if {[info exists ::env(MRA_DEAD_LIST)] && $::env(MRA_DEAD_LIST) ne ""} {
  set dead_list $::env(MRA_DEAD_LIST)
}
array set is_dead {}
set dead_registers 0
if {[catch {open $dead_list r} list_file]} {
  fail "cannot read the dead register list $dead_list"
} else {
  set line_number 0
  while {[gets $list_file line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S.*)$} $line -> rtl_name netlist_name reason]} {
      fail "$dead_list:$line_number: not a register, a netlist name and a reason"
      continue
    }
    foreach name [split $netlist_name ,] {
      foreach register [expand_ranges $name] {
        if {![info exists register_cells($register)]} {
          fail "$dead_list:$line_number: the database has no register $register"
          continue
        }
        incr dead_registers
        foreach cell $register_cells($register) {
          set is_dead($cell) 1
        }
      }
    }
  }
  close $list_file
}
puts $out "dead after a core reset: $dead_registers registers, [array size is_dead] flops, from $dead_list"

# ----------------------------------------------------------------------------
# Reset paths
# ----------------------------------------------------------------------------

set clear_pins [all_registers -async_pins]
array set is_clear_pin {}
foreach pin $clear_pins {
  set is_clear_pin([get_full_name $pin]) 1
}

# Setup and hold ends are judged at flop data pins, SRAM and clock gate
# inputs, and output ports against their budgets. Recovery and removal at
# RESET_B are left to sign-off.
# Data ports that the datasheet defines only while a qualifier port is 1
# are judged through that qualifier, which the same reset clears.
array set qualifier {
  res_data   res_valid
  host_rdata host_ack
}

array set judged_roles {
  max {setup {output setup}}
  min {hold {output hold}}
}
array set check_name {
  max setup
  min hold
}
set dropped_roles {recovery removal}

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

  # Flops held by the asserting clear: every clear pin reached from stage2
  # through buffers and the test mode mux. Their data at the next edge is
  # lost to the clear, so their ends are counted but not judged.
  array unset held
  array set held {}
  set buffers 0
  set muxes 0
  set visited {}
  set drivers [get_pins -of_objects [lindex $stage2 0] -filter "direction == output"]
  while {[llength $drivers] > 0} {
    set driver [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || [lsearch -exact $visited [get_full_name $net]] >= 0} {
      continue
    }
    lappend visited [get_full_name $net]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set load_name [get_full_name $load]
      set cell [get_cells -of_objects $load]
      if {[info exists is_clear_pin($load_name)]} {
        set held([get_full_name $cell]) 1
        continue
      }
      set lib_cell [get_lib_cells -of_objects $cell]
      set pin_name [get_property $load lib_pin_name]
      if {[get_property $lib_cell is_buffer]} {
        incr buffers
      } elseif {[string match sg13g2_mux2_* [get_name $lib_cell]] && $pin_name in {A0 A1}} {
        incr muxes
      } else {
        continue
      }
      lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  if {$muxes != 1 || [array size held] == 0} {
    fail "$domain: $muxes test muxes and [array size held] cleared flops reached from $stage2_name, 1 mux and some flops expected"
  }
  puts $out [format "reset net  %-4s %5d flops cleared through %d buffers and the test mux from %s" \
    $domain [array size held] $buffers $stage2_name]

  # a register on the dead list must be one that the core reset leaves alone
  if {$domain eq "core"} {
    set cleared {}
    foreach cell [array names is_dead] {
      if {[info exists held($cell)]} {
        lappend cleared $cell
      }
    }
    if {[llength $cleared] > 0} {
      fail "[llength $cleared] flops of the dead register list are cleared by the core reset, for example [lindex [lsort $cleared] 0]"
    }
  }

  foreach delay {max min} {
    set check $check_name($delay)
    set ends [find_timing_paths -path_delay $delay -from $stage2 -through $clear_pins \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set judged 0
    set held_ends 0
    set dead_ends 0
    set worst ""
    set worst_dead ""
    set qualified_ends 0
    set worst_qualified ""
    set qualifiers_needed {}
    array unset judged_ports
    array set judged_ports {}
    array unset failing
    array set failing {}
    foreach end $ends {
      set role [$end check_role]
      if {[lsearch -exact $judged_roles($delay) $role] < 0} {
        if {[lsearch -exact $dropped_roles $role] < 0} {
          fail "$domain $corner: check role '$role' at [get_full_name [get_property $end endpoint]] is not handled"
        }
        continue
      }
      set endpoint [get_full_name [get_property $end endpoint]]
      set slash [string last / $endpoint]
      set cell [expr {$slash < 0 ? "" : [string range $endpoint 0 [expr {$slash - 1}]]}]
      if {[info exists held($cell)]} {
        incr held_ends
        continue
      }
      if {$cell eq "" && [regexp {^([a-z_]+)\[[0-9]+\]$} $endpoint -> bus]
          && [info exists qualifier($bus)]} {
        incr qualified_ends
        lappend qualifiers_needed $qualifier($bus)
        if {$worst_qualified eq ""} {
          set worst_qualified $end
        }
        continue
      }
      if {$cell eq ""} {
        set judged_ports($endpoint) 1
      }
      if {$domain eq "core" && [info exists is_dead($cell)]} {
        incr dead_ends
        if {$worst_dead eq ""} {
          set worst_dead $end
        }
        continue
      }
      incr judged
      if {$worst eq ""} {
        set worst $end
      }
      set slack [get_property $end slack]
      if {$slack < 0.0} {
        regsub {\$.*$} $endpoint {} register
        regsub {(\[[0-9]+\])?(/[A-Z_0-9]+)?$} $register {} register
        if {![info exists failing($register)]} {
          set failing($register) [list $slack 0]
        }
        lset failing($register) 1 [expr {[lindex $failing($register) 1] + 1}]
      }
    }

    if {$worst eq ""} {
      fail "$domain $corner $check: no judged path from $stage2_name through a clear arc"
    } else {
      set slack [get_property $worst slack]
      set endpoint [get_full_name [get_property $worst endpoint]]
      puts $out [format "reset %-4s %-4s %-5s judged  slack %7.3f ns  endpoints %5d  at %s%s" \
        $domain $corner $check $slack $judged $endpoint $estimate]
      if {$slack < 0.0} {
        fail [format "%s %s %s slack %.3f ns at %s" $domain $corner $check $slack $endpoint]
      }
    }
    puts $out [format "reset %-4s %-4s %-5s held                      endpoints %5d" \
      $domain $corner $check $held_ends]
    foreach port [lsort -unique $qualifiers_needed] {
      if {![info exists judged_ports($port)]} {
        fail "$domain $corner $check: $port qualifies data ports that the reset reaches, but is not judged"
      }
    }
    if {$worst_qualified ne ""} {
      puts $out [format "reset %-4s %-4s %-5s qualified slack %7.3f ns  endpoints %5d  at %s, judged at %s%s" \
        $domain $corner $check [get_property $worst_qualified slack] $qualified_ends \
        [get_full_name [get_property $worst_qualified endpoint]] [join [lsort -unique $qualifiers_needed] {, }] $estimate]
    }
    if {$worst_dead eq ""} {
      puts $out [format "reset %-4s %-4s %-5s dead                      endpoints %5d" \
        $domain $corner $check $dead_ends]
    } else {
      puts $out [format "reset %-4s %-4s %-5s dead    slack %7.3f ns  endpoints %5d  at %s%s" \
        $domain $corner $check [get_property $worst_dead slack] $dead_ends \
        [get_full_name [get_property $worst_dead endpoint]] $estimate]
    }

    # failing judged registers, worst first
    set rows {}
    foreach register [array names failing] {
      lappend rows [list $register {*}$failing($register)]
    }
    foreach row [lrange [lsort -real -index 1 $rows] 0 11] {
      lassign $row register slack count
      puts $out [format "reset %-4s %-4s %-5s failing slack %7.3f ns  endpoints %5d  at %s" \
        $domain $corner $check $slack $count $register]
    }
  }
}

if {$failures == 0} {
  puts $out "PASS"
}
close $out
