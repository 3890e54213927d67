# ----------------------------------------------------------------------------
# r38_pin_drivers.tcl: SRAM input drivers, tie nets and bank clock leaves
# ----------------------------------------------------------------------------
# openroad -no_init -exit runs/r38_pin_drivers.tcl with MRA_ODB set to a
# routed database; prints the farthest driver of each SRAM's input pin
# groups, the farthest load of a tie cell and the widest bank clock leaf.

read_db $::env(MRA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# SRAM input pins by group
set checked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set worst [dict create]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/[$mterm getName] is not connected"
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "no driver on [$net getName]"
    }
    lassign [pin_point $iterm] px py
    lassign [centre [$driver getInst]] dx dy
    set distance [expr {(abs($px - $dx) + abs($py - $dy)) / double($dbu)}]
    regsub {\[.*} [$mterm getName] "" group
    if {![dict exists $worst $group] || [lindex [dict get $worst $group] 0] < $distance} {
      dict set worst $group [list $distance [$mterm getName] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]]
    }
    incr checked
  }
  dict for {group item} $worst {
    lassign $item distance pin driver master
    puts [format "pin   %-6s %-14s %7.1f um  %-18s from %s (%s)" [$inst getName] $group $distance $pin $driver $master]
  }
}
puts "pins checked: $checked"
if {$checked == 0} {
  error "no SRAM input pin found"
}

# Tie cells: farthest load
set far 0.0
set far_net ""
set ties 0
foreach inst [$block getInsts] {
  if {![string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
    continue
  }
  incr ties
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    lassign [centre $inst] tx ty
    foreach load [[$out getNet] getITerms] {
      if {$load eq $out} {
        continue
      }
      lassign [pin_point $load] lx ly
      set distance [expr {(abs($lx - $tx) + abs($ly - $ty)) / double($dbu)}]
      if {$distance > $far} {
        set far $distance
        set far_net "[[$out getNet] getName] at [[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
  }
}
puts [format "ties  %d cells, farthest load %.1f um (%s)" $ties $far $far_net]

# Bank clock leaves (nets that drive only clock pins): half perimeter
set wide 0.0
set wide_net ""
set leaves 0
foreach net [$block getNets] {
  if {![string match "clknet_*u_corr.bank_clk" [$net getName]]} {
    continue
  }
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      set leaf 0
    }
  }
  if {!$leaf} {
    continue
  }
  incr leaves
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span > $wide} {
    set wide $span
    set wide_net [$net getName]
  }
}
if {$leaves == 0} {
  error "no bank clock net found"
}
puts [format "bank  %d clock leaf nets, widest half perimeter %.1f um (%s)" $leaves $wide $wide_net]
