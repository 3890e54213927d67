# ----------------------------------------------------------------------------
# check_liberty.tcl: Liberty model against the flat block's port timing
# ----------------------------------------------------------------------------
# MRA_SIDE=flat times the routed database with one corner's parasitics and
# writes the port figures to MRA_TABLE. MRA_SIDE=model times the Liberty
# model MRA_LIB in a one-instance netlist, compares its figures with the
# table and prints one line a port group. Both sides use the mode MRA_MODE
# (func or shift), the SDC's port driver and load, and zero input and
# output delays against each clock at its port, so that a figure is the arc
# itself:
#
#   setup, hold   constraint at the input pin, against the clock pin edge
#   max, min      clock pin to output pin, with the 10 fF load

set side      $::env(MRA_SIDE)
set mode      $::env(MRA_MODE)
set corner    $::env(MRA_CORNER)
set table     $::env(MRA_TABLE)
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams     {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set netlist   build/flow/results/ihp-sg13g2/mra/base/6_final.v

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
proc fail {message} {
  puts "check_liberty: FAIL $message"
  exit 1
}

# Clocks and constant ports of each mode. The functional clock ports reach
# only the unselected inputs of the root muxes in shift mode.
array set period {}
if {$mode eq "func"} {
  array set period {
    core_clk 7.512
    smp_clk  8.0128
    host_clk 16.0256
  }
  array set constant {
    test_mode 0
    scan_en   0
  }
} elseif {$mode eq "shift"} {
  array set period {
    scan_clk 40.0
  }
  array set constant {
    test_mode 1
  }
} else {
  fail "MRA_MODE is $mode, not func or shift"
}
set clock_ports {core_clk smp_clk host_clk scan_clk}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_liberty $platform/lib/$stdcell_lib($corner).lib
if {$side eq "flat"} {
  foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_$sram_lib($corner).lib
  }
  read_db $::env(MRA_ODB)
} elseif {$side eq "model"} {
  if {![file readable $::env(MRA_LIB)]} {
    fail "model $::env(MRA_LIB) not found"
  }
  read_liberty $::env(MRA_LIB)

  # One instance of the model, each pin on a port of its own name. The
  # ports are those of the block's netlist, so a pin missing in the model
  # fails the link.
  set stream [open $netlist]
  set declarations {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
      lappend connections ".$name\($name\)"
    } elseif {[llength $declarations] > 0} {
      break
    }
  }
  close $stream
  if {[llength $declarations] == 0} {
    fail "no port declarations in $netlist"
  }
  set wrapper [file rootname $table].model.v
  set stream [open $wrapper w]
  puts $stream "module mra_chip ([join $names {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  mra u_mra ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design mra_chip
} else {
  fail "MRA_SIDE is $side, not flat or model"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
foreach clock [array names period] {
  create_clock -name $clock -period $period($clock) [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
foreach port [array names constant] {
  set_case_analysis $constant($port) [get_ports $port]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# In the functional mode the model has no hold arc on the resets, which the
# SDC leaves without a hold check. Their set_max_delay bound ignores the
# clock latency, which a model arc can't, so it is left out on both sides.
# In shift mode the resets reach the flops directly and keep their removal
# check, as in the shift SDC.
if {$mode eq "func"} {
  set_false_path -hold -from [get_ports {core_rst_n smp_rst_n host_rst_n}]
}

# write_timing_model leaves the SDC's derates out, so neither side has them.
if {$side eq "flat"} {
  read_spef $::env(MRA_SPEF)
}

set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && ![info exists constant($name)]} {
    lappend data_inputs $port
  }
}
set outputs [all_outputs]

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------
# One path comes back for each path group, and an input with both a data
# and a reset check (removal or recovery) reaches two groups, so the least
# slack of all is taken.
proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
}

# figures(PORT,CLOCK,KIND) in ns
array set figures {}
foreach clock [array names period] {
  set_input_delay  0.0 -clock $clock $data_inputs
  set_output_delay 0.0 -clock $clock $outputs
  foreach port $data_inputs {
    set name [get_full_name $port]
    set slack [worst_slack -from $port -to [get_clocks $clock] -path_delay max]
    if {$slack ne ""} {
      set figures($name,$clock,setup) [expr {$period($clock) - $slack}]
    }
    set slack [worst_slack -from $port -to [get_clocks $clock] -path_delay min]
    if {$slack ne ""} {
      set figures($name,$clock,hold) [expr {-$slack}]
    }
  }
  foreach port $outputs {
    set name [get_full_name $port]
    set slack [worst_slack -from [get_clocks $clock] -to $port -path_delay max]
    if {$slack ne ""} {
      set figures($name,$clock,max) [expr {$period($clock) - $slack}]
    }
    set slack [worst_slack -from [get_clocks $clock] -to $port -path_delay min]
    if {$slack ne ""} {
      set figures($name,$clock,min) $slack
    }
  }
  unset_input_delay  -clock $clock $data_inputs
  unset_output_delay -clock $clock $outputs
}
if {[array size figures] == 0} {
  fail "no port path found on the $side side"
}

if {$side eq "flat"} {
  set stream [open $table w]
  foreach key [lsort [array names figures]] {
    puts $stream "[join [split $key ,]] [format %.4f $figures($key)]"
  }
  close $stream
  puts "check_liberty: [array size figures] flat figures in $mode mode at the $corner corner written to $table"
  exit 0
}

# ----------------------------------------------------------------------------
# Comparison by port group
# ----------------------------------------------------------------------------
if {![file readable $table]} {
  fail "flat table $table not found"
}
array set flat {}
set stream [open $table]
while {[gets $stream line] >= 0} {
  if {![regexp {^(\S+) (\w+) (setup|hold|max|min) (-?\d+\.\d+)$} $line -> name clock kind value]} {
    close $stream
    fail "unparsed line in $table: $line"
  }
  set flat($name,$clock,$kind) $value
}
close $stream

set missing {}
foreach key [lsort -unique [concat [array names flat] [array names figures]]] {
  lassign [split $key ,] name clock kind
  if {![info exists flat($key)] || ![info exists figures($key)]} {
    lappend missing "$name $clock $kind ([expr {[info exists flat($key)] ? {not in the model} : {not in the flat block}}])"
  }
}

# Each clock-to-output group of the model needs an early group from the
# same clock, marked with sdf_cond "early", which OpenSTA reads as an arc of
# its own. Without it the earliest clock-to-output is the latest path's.
set stream [open $::env(MRA_LIB)]
set pin ""
set group ""
set depth 0
array set late {}
array set early {}
while {[gets $stream line] >= 0} {
  if {$group eq ""} {
    regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin
    if {![regexp {^\s*timing\(\) \{$} $line]} {
      continue
    }
  }
  append group $line\n
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth > 0} {
    continue
  }
  if {[regexp {timing_type : (rising|falling)_edge;} $group]} {
    if {![regexp {related_pin : "([^"]+)";} $group -> related]} {
      close $stream
      fail "clock-to-output group of $pin without a related pin in $::env(MRA_LIB)"
    }
    if {[regexp {sdf_cond : "early";} $group]} {
      incr early($pin,$related)
    } else {
      incr late($pin,$related)
    }
  }
  set group ""
}
close $stream
set unpaired {}
foreach key [lsort -unique [concat [array names late] [array names early]]] {
  set late_count  [expr {[info exists late($key)] ? $late($key) : 0}]
  set early_count [expr {[info exists early($key)] ? $early($key) : 0}]
  if {$late_count != 1 || $early_count != 1} {
    lassign [split $key ,] name related
    lappend unpaired "$name from $related: $late_count late and $early_count early groups"
  }
}

# An optimistic difference can hide a violation at the chip, so it is held
# to 20 ps. A pessimistic one only costs margin and may reach 40 ps: the
# reset pins carry 0.15 to 0.20 pF, and the port driver's delay into that
# pin capacitance is up to 38 ps longer than into the block's RC net.
# Pessimistic means a larger setup, hold or latest clock-to-output, or a
# smaller earliest clock-to-output. Each port is held to the limits, and a
# group's line shows the port nearest to them or furthest past them.
set optimistic_limit  0.020
set pessimistic_limit 0.040
array set worst {}
foreach key [array names flat] {
  if {![info exists figures($key)]} {
    continue
  }
  lassign [split $key ,] name clock kind
  set group "[regsub {\[\d+\]$} $name {}] $clock $kind"
  set difference [expr {$figures($key) - $flat($key)}]
  set pessimism [expr {$kind eq "min" ? -$difference : $difference}]
  set score [expr {max(-$pessimism / $optimistic_limit, $pessimism / $pessimistic_limit)}]
  if {![info exists worst($group)] || $score > [lindex $worst($group) 0]} {
    set worst($group) [list $score $difference $name $flat($key) $figures($key)]
  }
}
set failed 0
puts [format "%-14s %-9s %-6s %-6s %9s %9s %9s  %s" group clock kind "" flat model diff worst]
foreach group [lsort [array names worst]] {
  lassign $group bus clock kind
  lassign $worst($group) score difference name flat_value model_value
  if {$score <= 1.0} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr failed
  }
  puts [format "%-14s %-9s %-6s %-6s %9.4f %9.4f %+9.4f  %s" $bus $clock $kind $verdict $flat_value $model_value $difference $name]
}
foreach item $missing {
  puts "FAIL missing arc: $item"
}
foreach item $unpaired {
  puts "FAIL early arc: $item"
}
set verdict [expr {$failed == 0 && [llength $missing] == 0 && [llength $unpaired] == 0 ? "PASS" : "FAIL"}]
puts "check_liberty: $verdict $mode $corner: [array size worst] groups, $failed outside\
      -[expr {round(1000 * $optimistic_limit)}]/+[expr {round(1000 * $pessimistic_limit)}] ps,\
      [llength $missing] arcs missing, [llength $unpaired] outputs without one late and one early arc"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
