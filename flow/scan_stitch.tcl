# ----------------------------------------------------------------------------
# scan_stitch.tcl: scan chains by clock domain and placement
# ----------------------------------------------------------------------------
# Runs after global placement. Each functional clock domain gets its own
# chains, so no chain needs a lockup latch, and no chain is longer than
# max_length. Within a domain the flops are threaded in a serpentine over
# their placed locations and the thread is cut into equal chains.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set chain_count  8
set max_length   1000
set shift_clock  scan_clk
set port_buffer  sg13g2_buf_4

# ----------------------------------------------------------------------------
# Scan flops by functional clock domain
# ----------------------------------------------------------------------------
set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    continue
  }
  set clock_names {}
  foreach clock [get_property [get_pins "[$inst getName]/CLK"] clocks] {
    set name [get_name $clock]
    if {$name ne $shift_clock} {
      lappend clock_names $name
    }
  }
  if {[llength $clock_names] != 1} {
    utl::error FLW 931 "scan flop [$inst getName] has functional clocks {$clock_names}, expected one"
  }
  dict lappend domains [lindex $clock_names 0] $inst
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------
# Every domain needs enough chains to stay within max_length, and each spare
# chain goes to the domain with the longest chains.
set chains_of [dict create]
set total 0
dict for {domain flops} $domains {
  set needed [expr {int(ceil(double([llength $flops]) / $max_length))}]
  dict set chains_of $domain $needed
  incr total $needed
}
if {$total > $chain_count} {
  utl::error FLW 932 "the domains need $total chains of at most $max_length flops, the ports give $chain_count"
}
while {$total < $chain_count} {
  set longest ""
  set longest_length 0.0
  dict for {domain flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $chains_of $domain]}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_of $longest
  incr total
}

# ----------------------------------------------------------------------------
# Serpentine order over the placed flops
# ----------------------------------------------------------------------------
# Strips of height sqrt(3 A / n) balance the strip turns against the steps
# along a strip, for n flops spread over an area A.
proc serpentine {flops} {
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  set points {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
    lappend points [list $inst $x $y]
  }
  set area  [expr {max(1.0, double($x1 - $x0)) * max(1.0, double($y1 - $y0))}]
  set strip [expr {max(1.0, sqrt(3.0 * $area / [llength $flops]))}]

  set strips [dict create]
  foreach point $points {
    dict lappend strips [expr {int(([lindex $point 2] - $y0) / $strip)}] $point
  }
  set order {}
  set forward 1
  foreach index [lsort -integer [dict keys $strips]] {
    set row [lsort -integer -index 1 [dict get $strips $index]]
    if {!$forward} {
      set row [lreverse $row]
    }
    foreach point $row {
      lappend order [lindex $point 0]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

set chains {}
dict for {domain flops} $domains {
  set order [serpentine $flops]
  set count [dict get $chains_of $domain]
  set length [llength $order]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {($i * $length) / $count}]
    set last  [expr {(($i + 1) * $length) / $count - 1}]
    lappend chains [list $domain [lrange $order $first $last]]
  }
}

# Chains take the scan ports from west to east in the order of their first
# flop, which keeps the port wires from crossing.
proc port_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  return [[lindex [$bterm getBPins] 0] getBBox]
}
set ports {}
for {set i 0} {$i < $chain_count} {incr i} {
  lappend ports [list $i [[port_box "scan_in\[$i\]"] xMin]]
}
set ports [lsort -integer -index 1 $ports]
set chains [lsort -command {apply {{a b} {
  expr {[lindex [[lindex [lindex $a 1] 0] getLocation] 0] - [lindex [[lindex [lindex $b 1] 0] getLocation] 0]}
}}} $chains]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc output_net {inst chain index} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_chain${chain}_q${index}"]
    $iterm connect $net
  }
  return $net
}

proc input_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A buffer at the port, placed on the pin and legalized later
proc port_buffer {name master_name port input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set box [port_box $port]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# Chain ends: scan_out is referred to core_clk in functional mode, so the
# last flop of a chain of another domain starts a crossing into it, which
# the sign-off's crossing list must name (signoff/mra.toml, the entry of
# scheme "other"). A serpentine cut ends wherever placement puts it, on a
# register that the list may not name, so each such chain ends on a
# register of its domain's listed kind. The one nearest its scan_out port
# is moved to the end.
set chain_ends [dict create \
  smp_clk  {^u_fifo\.g_entry\\?\[[0-9]+\\?\]\.word_q} \
  host_clk {^u_host\.held_wdata_q}]

proc end_on_listed {flops pattern port_name} {
  set box [port_box $port_name]
  set best -1
  set best_distance 0
  set index 0
  foreach inst $flops {
    if {[regexp -- $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    utl::error FLW 935 "no flop of the chain to $port_name matches $pattern, so it cannot end on a listed register"
  }
  set last [lindex $flops $best]
  return [concat [lreplace $flops $best $best] [list $last]]
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain $chains port $ports {
  lassign $chain domain flops
  set port [lindex $port 0]
  set scan_in  "scan_in\[$port\]"
  set scan_out "scan_out\[$port\]"
  if {$domain ne "core_clk"} {
    if {![dict exists $chain_ends $domain]} {
      utl::error FLW 936 "no chain end is listed for domain $domain"
    }
    set flops [end_on_listed $flops [dict get $chain_ends $domain] $scan_out]
  }

  # scan_in through a port buffer to the first flop
  set in_net [input_port_net $scan_in]
  if {[llength [$in_net getITerms]] > 0} {
    utl::error FLW 933 "$scan_in already drives [llength [$in_net getITerms]] pins"
  }
  set first_net [odb::dbNet_create $block "scan_chain${port}_in"]
  port_buffer "scan_in_buffer$port" $port_buffer $scan_in $in_net $first_net

  set previous $first_net
  set position 0
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst $port $position]
    incr position
  }

  # scan_out: the RTL ties the port low, so the tie gives way to the chain.
  set out_bterm [$block findBTerm $scan_out]
  set out_net [$out_bterm getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [[$driver getMaster] findMTerm A] ne "NULL"} {
    set buffer_input [$driver findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    set tie_net $out_net
    $out_bterm disconnect
    set port_net [odb::dbNet_create $block "scan_out_port$port"]
    $out_bterm connect $port_net
    port_buffer "scan_out_buffer$port" $port_buffer $scan_out $previous $port_net
  }
  if {$tie_net ne "NULL"} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  puts $report "chain $port domain $domain length [llength $flops]"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
  utl::info FLW 934 [format "chain %d %-9s %5d flops" $port $domain [llength $flops]]
}
close $report
