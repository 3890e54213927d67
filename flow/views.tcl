# ----------------------------------------------------------------------------
# views.tcl: hand-off timing model, abstract and constraints
# ----------------------------------------------------------------------------
# One view a session: MRA_VIEW is slews or lib (with MRA_CORNER), lef or
# sdc (with MRA_MODE). Only the named corner's Liberty is loaded, because
# with several corners loaded the fast model takes the slow corner's
# clock-to-output.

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

# A view file below a line that names its generator
proc write_view {path text comment} {
  set stream [open $path w]
  puts $stream $comment
  puts -nonewline $stream $text
  close $stream
}

# ANTENNAGATEAREA and ANTENNADIFFAREA of each MACRO/PIN in LEF files, as a
# dict of {gate diff} by master/pin. Where a pin gives an area on several
# layers, the least is kept: the chip's check then reads the highest ratio.
proc lef_antenna_areas {paths} {
  set found [dict create]
  foreach path $paths {
    set stream [open $path]
    set macro ""
    set pin ""
    while {[gets $stream line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO { set macro [lindex $words 1]; set pin "" }
        PIN   { set pin [lindex $words 1] }
        ANTENNAGATEAREA - ANTENNADIFFAREA {
          set value [lindex $words 1]
          if {$macro eq "" || $pin eq "" || ![string is double -strict $value]} {
            utl::error FLW 966 "$path: unparsed antenna line: $line"
          }
          dict lappend found $macro/$pin [lindex $words 0] $value
        }
      }
    }
    close $stream
  }
  set areas [dict create]
  dict for {key pairs} $found {
    set gate {}
    set diff {}
    foreach {kind value} $pairs {
      if {$kind eq "ANTENNAGATEAREA"} { lappend gate $value } else { lappend diff $value }
    }
    dict set areas $key [list [expr {$gate eq "" ? 0.0 : [tcl::mathfunc::min {*}$gate]}] \
                              [expr {$diff eq "" ? 0.0 : [tcl::mathfunc::min {*}$diff]}]]
  }
  return $areas
}

# Rect cut to a window, or empty where they do not overlap
proc clip_rect {rect window} {
  lassign $rect x0 y0 x1 y1
  lassign $window window_x0 window_y0 window_x1 window_y1
  set x0 [expr {max($x0, $window_x0)}]
  set y0 [expr {max($y0, $window_y0)}]
  set x1 [expr {min($x1, $window_x1)}]
  set y1 [expr {min($y1, $window_y1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

# Block shapes over the keep-out, cut to it, as {layer x0 y0 x1 y1} in
# database units: special wires, signal wires, fill, and each instance's
# outline on every layer of its master. Pins are written whole in the PIN
# sections. The path iterator does not return the minimum-area patches of
# signal wires, so the abstract check's GDS search is the full cover.
proc keepout_shapes {block keepout} {
  set found {}
  set paths  [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set shape  [odb::dbWirePathShape]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set cut [clip_rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]
        if {$cut eq ""} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers [list [$box getTechLayer]]
        }
        foreach layer $layers {
          lappend found [list [$layer getName] {*}$cut]
        }
      }
    }

    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        set cut [clip_rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]
        if {$cut eq ""} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getVia]
          }
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers [list [$shape cget -layer]]
        }
        foreach layer $layers {
          lappend found [list [$layer getName] {*}$cut]
        }
      }
    }
  }

  foreach fill [$block getFills] {
    set rect [$fill getRect]
    set cut [clip_rect [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $keepout]
    if {$cut ne ""} {
      lappend found [list [[$fill getTechLayer] getName] {*}$cut]
    }
  }

  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set cut [clip_rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]
    if {$cut eq ""} {
      continue
    }
    set master [$inst getMaster]
    set layers {}
    foreach obstruction [$master getObstructions] {
      lappend layers [$obstruction getTechLayer]
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          lappend layers [$geometry getTechLayer]
        }
      }
    }
    foreach layer [lsort -unique $layers] {
      if {$layer ne "NULL"} {
        lappend found [list [$layer getName] {*}$cut]
      }
    }
  }
  return $found
}

proc rect_line {rect dbu} {
  return "      RECT [join [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}]] ;\n"
}

# The abstract's OBS section written again: the OVERLAP footprint, each
# layer's obstructions cut to the footprint, and the block shapes found over
# the keep-out on their layers
proc footprint_obstructions {text footprint found dbu} {
  if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text whole body]} {
    utl::error FLW 962 "abstract has no obstruction section"
  }
  set obstructions [dict create]
  set layer ""
  foreach line [split [string range $text {*}$body] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {$words eq ""} {
      continue
    }
    if {[llength $words] == 3 && [lindex $words 0] eq "LAYER" && [lindex $words 2] eq ";"} {
      set layer [lindex $words 1]
      dict set obstructions $layer {}
      continue
    }
    set values [lrange $words 1 4]
    if {$layer eq "" || [llength $words] != 6 || [lindex $words 0] ne "RECT" || [lindex $words 5] ne ";"
        || [llength [lsearch -all -not -regexp $values {^-?[0-9]+(\.[0-9]+)?$}]] > 0} {
      utl::error FLW 976 "unparsed obstruction line of the abstract: $line"
    }
    set rect [lmap value $values {expr {round($value * $dbu)}}]
    foreach part $footprint {
      set cut [clip_rect $rect $part]
      if {$cut ne ""} {
        dict lappend obstructions $layer $cut
      }
    }
  }
  foreach shape $found {
    dict lappend obstructions [lindex $shape 0] [lrange $shape 1 4]
  }

  set section "\n  OBS\n    LAYER OVERLAP ;\n"
  foreach rect $footprint {
    append section [rect_line $rect $dbu]
  }
  dict for {layer rects} $obstructions {
    if {$rects eq ""} {
      continue
    }
    append section "    LAYER $layer ;\n"
    foreach rect $rects {
      append section [rect_line $rect $dbu]
    }
  }
  append section "  END\n"
  return [string replace $text [lindex $whole 0] [lindex $whole 1] $section]
}

proc read_and_delete {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  file delete $path
  return $text
}

set corner [expr {[info exists ::env(MRA_CORNER)] ? $::env(MRA_CORNER) : "typ"}]
read_liberty $platform/lib/$stdcell_lib($corner).lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_$sram_lib($corner).lib
}
read_db $::env(MRA_ODB)

switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $out.abstract

    # Keep-out from the obstructions at the die's north-west corner
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set keepout {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] == [$die xMin] && [$box yMax] == [$die yMax]} {
        set keepout [list [$box xMax] [$box yMin]]
      }
    }
    if {$keepout eq ""} {
      utl::error FLW 961 "no keep-out obstruction at the north-west corner"
    }
    lassign $keepout keepout_x1 keepout_y0
    set footprint [list \
      [list [$die xMin] [$die yMin] [$die xMax] $keepout_y0] \
      [list $keepout_x1 $keepout_y0 [$die xMax] [$die yMax]]]

    # The OVERLAP shapes and the obstructions on every layer give the block
    # an L-shaped footprint, so that the chip can place the loop filter in
    # the keep-out and route to it. A block shape found over the keep-out is
    # kept in the abstract, never hidden, and fails the abstract check.
    set found [keepout_shapes $block [list [$die xMin] $keepout_y0 $keepout_x1 [$die yMax]]]
    if {$found ne ""} {
      utl::warn FLW 977 "[llength $found] block shapes over the keep-out, obstructed on\
        [join [lsort -unique [lmap shape $found {lindex $shape 0}]] {, }]"
    }
    set text [footprint_obstructions [read_and_delete $out.abstract] $footprint $found $dbu]

    # Antenna areas at each signal pin, so that the chip's router can check
    # the wires that it joins to the block: the gate area of the inputs and
    # the diffusion area of the drivers and diodes on the pin's net inside
    # the block, from the standard cells' LEF (every port net ends on
    # standard cells). write_abstract_lef writes none.
    set areas [lef_antenna_areas [list $platform/lef/sg13g2_stdcell.lef]]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ne "SIGNAL"} {
        continue
      }
      set name [$bterm getName]
      set gate 0.0
      set diff 0.0
      foreach iterm [[$bterm getNet] getITerms] {
        set mterm [$iterm getMTerm]
        set key "[[$mterm getMaster] getName]/[$mterm getName]"
        if {![dict exists $areas $key]} {
          if {[$mterm getIoType] eq "INPUT"} {
            utl::error FLW 963 "no antenna gate area for $key on the net of pin $name"
          }
          continue
        }
        lassign [dict get $areas $key] pin_gate pin_diff
        set gate [expr {$gate + $pin_gate}]
        set diff [expr {$diff + $pin_diff}]
      }
      if {$gate == 0.0 && $diff == 0.0} {
        utl::error FLW 964 "pin $name reaches neither a gate nor a diffusion"
      }
      set lines ""
      if {$diff > 0.0} {
        append lines "    ANTENNADIFFAREA [format %.4f $diff] ;\n"
      }
      if {$gate > 0.0} {
        append lines "    ANTENNAMODEL OXIDE1 ;\n    ANTENNAGATEAREA [format %.4f $gate] ;\n"
      }
      set end "\n  END $name\n"
      set at [string first $end $text]
      if {$at < 0} {
        utl::error FLW 965 "abstract has no pin $name"
      }
      set text "[string range $text 0 $at]$lines[string range $text [expr {$at + 1}] end]"
    }
    write_view $out $text "# [file tail $out]: generated by make views (flow/views.tcl) from the final database"
  }
  slews {
    # Slews that the SDC's port driver gives at each input, for the model
    set ::clock_tree_built 1
    read_sdc constraints/mra_func.sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(MRA_SPEF)
    set stream [open $out w]
    foreach port [all_inputs] {
      foreach edge {rise fall} {
        set slew [get_property $port slew_max_$edge]
        puts $stream "set_input_transition -$edge [format %.4f $slew] \[get_ports {[get_full_name $port]}\]"
      }
    }
    close $stream
  }
  lib {
    # The model's arcs start at the pins, and the chip supplies the drivers.
    # The SDC's port buffer would be counted into every arc, and once more by
    # the chip, so set_driving_cell is dropped while the SDC is read. The
    # slews that the buffer gives at the pins (MRA_SLEWS, from the session
    # above) are kept, because the model's arcs are scalar in slew. MRA_MODE
    # names the SDC, func by default.
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    set mode [expr {[info exists ::env(MRA_MODE)] ? $::env(MRA_MODE) : "func"}]
    set ::clock_tree_built 1
    read_sdc constraints/mra_$mode.sdc
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
    set_propagated_clock [all_clocks]
    read_spef $::env(MRA_SPEF)
    set_clock_latency -source 0 [all_clocks]
    source $::env(MRA_SLEWS)

    # write_timing_model writes the same arcs with the SDC's derates as
    # without them. They are removed all the same, for the early arcs below,
    # so the model carries no derate and the chip applies its own.
    unset_timing_derate
    set library [expr {$mode eq "func" ? "mra_$corner" : "mra_${mode}_$corner"}]
    write_timing_model -library_name $library $out.model
    set model [read_and_delete $out.model]

    # Arrival and slew at each output, earliest and latest
    set clock_at [dict create]
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        dict set clock_at [get_full_name $source] [get_name $clock]
      }
    }
    set arrivals [dict create]
    set slews    [dict create]
    foreach port [all_outputs] {
      set name [get_full_name $port]
      sta::redirect_string_begin
      report_arrival -digits 5 $port
      set report [sta::redirect_string_end]
      foreach line [split [string trim $report] \n] {
        if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge \
                rise_min rise_max fall_min fall_max]} {
          utl::error FLW 981 "unparsed arrival at $name: $line"
        }
        dict set arrivals $name,$clock,$edge [list $rise_min $rise_max $fall_min $fall_max]
      }
      foreach edge {rise fall} {
        dict set slews $name,$edge [expr {[get_property $port slew_min_$edge] - [get_property $port slew_max_$edge]}]
      }
    }

    # Early arcs
    # write_timing_model gives each output one clock-to-output arc, from its
    # latest path. Every path to an output passes the output's one driver,
    # so the early arc is the late one less the gap between the latest and
    # the earliest arrival at the pin, and its transitions less the gap
    # between the slews there, both at the SDC's load. OpenSTA merges two
    # timing groups of one pin pair and timing type into the first unless
    # their conditions differ, so the early group carries an sdf_cond of its
    # own. With both groups read, min paths take the early arc and max paths
    # the late one.
    set outputs [lmap port [all_outputs] {get_full_name $port}]
    set text {}
    set pin ""
    set group {}
    set depth 0
    set early_count 0
    set widest {0.0 ""}
    foreach line [split $model \n] {
      if {$group eq ""} {
        regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin
        if {![regexp {^\s*timing\(\) \{$} $line]} {
          lappend text $line
          continue
        }
      }
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth > 0} {
        continue
      }
      lappend text {*}$group
      if {$pin ni $outputs} {
        set group {}
        continue
      }
      if {![regexp {related_pin : "([^"]+)";} [join $group \n] -> related]
          || ![regexp {timing_type : (\w+);} [join $group \n] -> type]} {
        utl::error FLW 982 "timing group of output $pin without related pin or timing type"
      }
      if {$type ni {rising_edge falling_edge}} {
        utl::error FLW 983 "output $pin has a $type arc, which gets no early arc"
      }
      set edge [expr {$type eq "rising_edge" ? "^" : "v"}]
      if {![dict exists $clock_at $related]
          || ![dict exists $arrivals $pin,[dict get $clock_at $related],$edge]} {
        utl::error FLW 984 "no arrival at $pin from $related ($edge)"
      }
      lassign [dict get $arrivals $pin,[dict get $clock_at $related],$edge] rise_min rise_max fall_min fall_max
      foreach value [list $rise_min $rise_max $fall_min $fall_max] {
        if {![string is double -strict $value]} {
          utl::error FLW 985 "no rise and fall arrival at $pin from $related"
        }
      }
      set shift [dict create \
        cell_rise       [expr {$rise_min - $rise_max}] \
        cell_fall       [expr {$fall_min - $fall_max}] \
        rise_transition [dict get $slews $pin,rise] \
        fall_transition [dict get $slews $pin,fall]]
      foreach table {cell_rise cell_fall} {
        if {-[dict get $shift $table] > [lindex $widest 0]} {
          set widest [list [expr {-[dict get $shift $table]}] $pin]
        }
      }
      set table ""
      foreach line $group {
        if {[regexp {^(\s*)(\w+)\(\w+\) \{$} $line -> indent table]} {
          if {![dict exists $shift $table]} {
            utl::error FLW 986 "output $pin: table $table gets no early values"
          }
        } elseif {[regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head numbers tail]} {
          set delta [dict get $shift $table]
          set line $head[join [lmap value [split $numbers ,] {format %.5f [expr {$value + $delta}]}] ,]$tail
        }
        lappend text $line
        if {[regexp {^(\s*)timing_type :} $line -> indent]} {
          lappend text "${indent}sdf_cond : \"early\";"
        }
      }
      incr early_count
      set group {}
    }
    if {$early_count == 0} {
      utl::error FLW 987 "no clock-to-output arc in the model"
    }
    puts "views: $early_count early arcs, widest gap [format %.3f [lindex $widest 0]] ns at [lindex $widest 1]"
    write_view $out [join $text \n] \
      "/* [file tail $out]: generated by make views (flow/views.tcl) from the final database */"
  }
  sdc {
    set mode $::env(MRA_MODE)
    source $platform/setRC.tcl
    set ::clock_tree_built 1
    read_sdc constraints/mra_$mode.sdc
    read_spef $::env(MRA_SPEF)
    write_sdc -no_timestamp $out.sdc
    write_view $out [read_and_delete $out.sdc] \
      "# [file tail $out]: generated by make views (flow/views.tcl) from constraints/mra_$mode.sdc\n# The reason for each exception and case analysis stands beside it in constraints/."
  }
  default {
    utl::error FLW 960 "unknown view $view"
  }
}
