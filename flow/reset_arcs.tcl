# ----------------------------------------------------------------------------
# reset_arcs.tcl: reset assertion paths timed in the flow's repairs
# ----------------------------------------------------------------------------
# Each reset asserts on an edge of its clock, and the outputs of the flops
# that it clears must settle, through whatever logic follows them, before
# the next edge. OpenSTA leaves the clear-to-output arcs out of the search
# by default, so without this the repairs never see those paths and size
# their logic for the normal paths only. The arcs are turned on, and the
# paths that scripts/reset_timing.sh does not judge are false paths here
# too: those into flops held by the same clear, into the registers of
# tests/resets/dead_after_reset.txt, and into res_data and host_rdata,
# which are judged through their qualifiers.
#
# Sourced after the SDC in each session that repairs timing. The
# exceptions go into the SDC that the stage writes; the arcs setting does
# not, so every later repairing session sources this file again.

set ::sta_preset_clear_arcs_enabled 1

set registers [all_registers -cells]
array set is_register {}
array set register_cells {}
foreach cell $registers {
  set name [get_full_name $cell]
  set is_register($name) 1
  regsub {\$.*$} $name {} register
  regsub {\[[0-9]+\]$} $register {} register
  lappend register_cells($register) $name
}

# The reset ports reach the clears directly only in test mode, through the
# test mux, whose select the flow's SDC leaves free. Like the check, the
# flow times assertion through the clears in functional mode only.
set_false_path -from [get_ports {core_rst_n smp_rst_n host_rst_n}] -through [all_registers -async_pins]

# ----------------------------------------------------------------------------
# Registers dead after a core reset
# ----------------------------------------------------------------------------

proc reset_arcs_expand {name} {
  if {![regexp {^(.*?)\[([0-9]+):([0-9]+)\](.*)$} $name -> before first last after]} {
    return [list $name]
  }
  set names {}
  foreach tail [reset_arcs_expand $after] {
    for {set index $first} {$index <= $last} {incr index} {
      lappend names "$before\[$index\]$tail"
    }
  }
  return $names
}

set dead_list [file normalize [file join [file dirname [info script]] .. tests resets dead_after_reset.txt]]
array set is_dead {}
set list_file [open $dead_list r]
while {[gets $list_file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s+(\S.*)$} $line -> rtl_name netlist_name reason]} {
    utl::error FLW 995 "$dead_list: not a register, a netlist name and a reason: $line"
  }
  foreach name [split $netlist_name ,] {
    foreach register [reset_arcs_expand $name] {
      if {![info exists register_cells($register)]} {
        utl::error FLW 996 "$dead_list: the design has no register $register"
      }
      foreach cell $register_cells($register) {
        set is_dead($cell) 1
      }
    }
  }
}
close $list_file

# ----------------------------------------------------------------------------
# Flops held by each clear
# ----------------------------------------------------------------------------

set clear_pins [all_registers -async_pins]
array set is_clear_pin {}
foreach pin $clear_pins {
  set is_clear_pin([get_full_name $pin]) 1
}

# all_registers -data_pins also returns the clear pins
set data_pins {}
foreach pin [all_registers -data_pins] {
  if {![info exists is_clear_pin([get_full_name $pin])]} {
    lappend data_pins $pin
  }
}
foreach domain {core smp host} {
  set stage2 {}
  foreach cell [get_cells -quiet u_${domain}_rst_sync.stage2_q*] {
    if {[info exists is_register([get_full_name $cell])]} {
      lappend stage2 $cell
    }
  }
  if {[llength $stage2] != 1} {
    utl::error FLW 997 "u_${domain}_rst_sync: [llength $stage2] second-stage registers, 1 expected"
  }

  # every clear pin reached from stage2 through buffers and the test mux
  array unset held
  array set held {}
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
      set cell [get_cells -of_objects $load]
      if {[info exists is_clear_pin([get_full_name $load])]} {
        set held([get_full_name $cell]) 1
        continue
      }
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[get_property $lib_cell is_buffer]
          || ([string match sg13g2_mux2_* [get_name $lib_cell]] && [get_property $load lib_pin_name] in {A0 A1})} {
        lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  if {[array size held] == 0} {
    utl::error FLW 998 "$domain: no clear pin reached from [get_full_name [lindex $stage2 0]]"
  }

  set skipped {}
  foreach pin $data_pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[info exists held($cell)] || ($domain eq "core" && [info exists is_dead($cell)])} {
      lappend skipped $pin
    }
  }
  set_false_path -from $stage2 -through $clear_pins -to $skipped
  if {$domain eq "core"} {
    set_false_path -from $stage2 -through $clear_pins -to [get_ports {res_data[*]}]
  }
  if {$domain eq "host"} {
    set_false_path -from $stage2 -through $clear_pins -to [get_ports {host_rdata[*]}]
  }
  puts [format "reset_arcs: %-4s %5d flops cleared, %5d data pins not timed from %s" \
    $domain [array size held] [llength $skipped] [get_full_name [lindex $stage2 0]]]
}
