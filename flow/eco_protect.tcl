# ----------------------------------------------------------------------------
# eco_protect.tcl: the clock trunks' wires held out of the ECO's router
# ----------------------------------------------------------------------------
# Sourced by flow/eco.tcl. The ECO's router reads every wire of the
# database back and writes it again. It rewrites the trunks' double-width
# wires at the default width when their rule is off, and loses their pin
# connections when it is on.
#
# While the router runs, each kept trunk net is a special net with no pin,
# whose wire is detached and stands as special shapes of the same
# geometry, so the global and detailed routers route round them. Its
# instance pins are disconnected meanwhile, because the router crashes
# (signal 11 in updateDbAccessPoints) on the pins of a special net. The
# nets' guides from the route stage are cleared, since the router would
# route them from those (DRT-0218). After the route the shapes go, and the
# net is a signal net again with its pins and its own wire.

# Nets held now: name -> {wire pins}
set ::eco_protected [dict create]

proc eco_protect {nets} {
  set block [ord::get_db_block]
  set itr   [odb::new_dbWirePathItr]
  set path  [odb::new_dbWirePath]
  set item  [odb::new_dbWirePathShape]
  set shapes 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbWirePathItr_begin $itr $wire
    while {[odb::dbWirePathItr_getNextPath $itr $path]} {
      while {[odb::dbWirePathItr_getNextShape $itr $item]} {
        set shape [odb::dbWirePathShape_shape_get $item]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set point [odb::dbWirePathShape_point_get $item]
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    $wire detach
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins $iterm
    }
    foreach iterm $pins {
      $iterm disconnect
    }
    $net clearGuides
    $net setSpecial
    dict set ::eco_protected [$net getName] [list $wire $pins]
  }
  puts "eco: [dict size $::eco_protected] trunk nets held out of the router as $shapes special shapes"
}

proc eco_unprotect {} {
  set block [ord::get_db_block]
  dict for {name held} $::eco_protected {
    lassign $held wire pins
    set net [$block findNet $name]
    $net destroySWires
    $net clearSpecial
    if {[$net getWire] ne "NULL" || [llength [$net getITerms]] > 0} {
      utl::error FLW 965 "the router wrote a wire or a pin on the held trunk net $name"
    }
    foreach iterm $pins {
      if {[$iterm getNet] ne "NULL"} {
        utl::error FLW 966 "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of the held trunk net $name was connected elsewhere"
      }
      $iterm connect $net
    }
    $wire attach $net
  }
  puts "eco: [dict size $::eco_protected] trunk nets given back their wires"
  set ::eco_protected [dict create]
}
