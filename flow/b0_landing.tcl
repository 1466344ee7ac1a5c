# B0's detailed route with A0's pin landings kept where they reach past a pin (flow/b0_landing.py
# and flow/b0_scratch.tcl), sourced by flow/b0_eco.tcl after the global route of the touched nets.
#
# Round 1 holds each VIA12 of A0 whose M1 enclosure reaches past its pin and leaves every other pin
# of a touched net to the router. A pin at which the router's VIA12 reaches past the pin is held
# inside the pin in the next round (A0's landing there if it lies inside, else a new one on an M2
# track), and a held landing that the router's check flags moves to the pin's next such point, up
# to landing_rounds rounds. On run 034's A0 with the status event repeated (59 touched nets, 792
# pins) the last pin came inside in the fifth round, so the limit stands above five. The touched
# nets' wiring and the held VIA12s are then encoded into this session's database, whose other nets
# keep A0's wiring untouched.

proc landing_exec {args} {
  set log $::landing_dir/landing.log
  if {[catch {exec {*}$args >>& $log} message]} {
    error "[lindex $args end] failed, see $log"
  }
}

set landing_rounds 8
proc landing_route {groute} {
  global landing_dir landing_rounds
  set python_step [list openroad -no_init -python -exit flow/b0_landing.py]
  set ::env(B0_LANDING_A0) $::start
  set ::env(B0_LANDING_B0) $groute
  set ::env(B0_LANDING_REPORT) $::out/reports/b0_eco.txt
  set ::env(B0_LANDING_FORCE) $landing_dir/held_inside.txt
  set ::env(B0_LANDING_JSON) $landing_dir/landings.json
  set ::env(B0_LANDING_SCRATCH) $landing_dir/scratch.def
  set ::env(B0_LANDING_ROUTED) $landing_dir/scratch_routed.odb
  set ::env(B0_LANDING_ROUTED_DEF) $landing_dir/scratch_routed.def
  set ::env(B0_LANDING_DRC) $landing_dir/scratch_drc.rpt
  set ::env(B0_LANDING_WIRES) $landing_dir/wires.txt
  set ::env(B0_LANDING_PAST) $landing_dir/past.txt
  set ::env(B0_LANDING_HELD) $landing_dir/held.txt
  file delete -force $::env(B0_LANDING_FORCE)
  close [open $::env(B0_LANDING_FORCE) w]
  for {set round 1} {$round <= $landing_rounds} {incr round} {
    set ::env(B0_LANDING_STEP) prepare
    landing_exec {*}$python_step
    landing_exec openroad -no_init -threads [ord::thread_count] -exit flow/b0_scratch.tcl
    set handle [open $::env(B0_LANDING_DRC)]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    set ::env(B0_LANDING_STEP) export
    landing_exec {*}$python_step
    set handle [open $::env(B0_LANDING_PAST)]
    set past [string trim [read $handle]]
    close $handle
    set handle [open $landing_dir/landing.log]
    set lines [lsearch -all -inline [split [read $handle] \n] {landing *}]
    close $handle
    note "landing round $round: [join [lrange $lines end-1 end] {; }]; $violations router violations"
    if {$past eq ""} {
      if {$violations} {
        error "round $round left $violations violations that no held landing explains"
      }
      return $round
    }
    set handle [open $::env(B0_LANDING_FORCE) a]
    puts $handle $past
    close $handle
  }
  error "after $landing_rounds rounds the router still lands past a pin or meets a held landing: [join [split $past \n] {, }]"
}

# The router checks its own wiring against fixed shapes, but not fixed shapes against each other:
# in the scratch design a held landing (a block pin) and the held wiring of an A0 net meet no rule.
# Where A0's wiring of a touched net ran on past a held VIA12 and B0's route ends at it, the
# landing's enclosure can form a corner that A0 did not have (run 038's B0: spare_loop_3_low's
# VIA12 at (83.421, 211.455) um and the line end of _017184_, corner spacing on M2). After each
# cycle's last round, flow/b0_landing_check.tcl therefore runs the router's checker around the
# held landings with them encoded as the touched nets' VIA12s, and every A0 net in a marker with
# a touched net is routed again with the touched nets in the next cycle, up to landing_cycles
# cycles. Markers of A0's nets alone are counted, not acted on.
#
# The scratch route sees a held landing as a block pin and adds no metal to it, so where the
# router reaches it by a VIA23 from M3 the M2 is the two via enclosures alone (run 040's B0:
# spare_loop_2_low at (71.217, 210.645) um, 504 nm2 against M2's minimum area of 666 and no 5 nm
# end cap on V1). A minimum-area marker on M2 at a held landing therefore grows that landing's M2
# to a 38 nm bar on its track in the next cycle, in the scratch design as in the exported wiring.
# Other markers of touched nets alone, which the scratch route has checked, are counted and noted;
# the sign-off's routing check judges the layout.
set landing_cycles 4
proc landing_names {path} {
  set names {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[regexp {^net (.*)$} $line -> name]} {
      lappend names $name
    }
  }
  close $handle
  return $names
}
proc landing_check {cycle} {
  global landing_dir
  set handle [open $landing_dir/landings.json]
  set json [read $handle]
  close $handle
  if {![regexp {"region":\s*\[\s*(-?\d+),\s*(-?\d+),\s*(-?\d+),\s*(-?\d+)\s*\]} $json -> x1 y1 x2 y2]} {
    error "landing check: no region in $landing_dir/landings.json"
  }
  set routed {}
  foreach name [landing_names $landing_dir/wires.txt] {
    dict set routed [string map {\\ {}} $name] 1
  }
  set report $landing_dir/merged_drc_$cycle.rpt
  file delete -force $report
  set ::env(B0_LANDING_BOX) [list $x1 $y1 $x2 $y2]
  set ::env(B0_LANDING_CHECK) $report
  landing_exec openroad -no_init -threads [ord::thread_count] -exit flow/b0_landing_check.tcl
  if {![file exists $report]} {
    error "landing check: flow/b0_landing_check.tcl wrote no $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
  set markers [regexp -all -inline $pattern $text]
  set count [regexp -all {violation type:} $text]
  if {[llength $markers] != 8 * $count} {
    error "landing check: [expr {[llength $markers] / 8}] of $count markers read in $report"
  }
  set handle [open $report.at]
  set at [lrange [split [read $handle] \n] 0 end-1]
  close $handle
  if {$count && [llength $at] != $count} {
    error "landing check: [llength $at] landing lines for $count markers in $report.at"
  }
  set grown [landing_names_grown]
  set grow {}
  set index -1
  set found {}
  set alone 0
  set others 0
  set fixed 0
  foreach {all type srcs x1 y1 x2 y2 layer} $markers {
    incr index
    set mine {}
    set theirs {}
    set cells {}
    foreach src [split [string trim $srcs]] {
      if {[regexp {^net:(.*)$} $src -> name]} {
        if {[dict exists $routed [string map {\\ {}} $name]]} {
          lappend mine $name
        } else {
          lappend theirs $name
        }
      } else {
        lappend cells $src
      }
    }
    if {![llength $mine]} {
      incr others
    } elseif {[llength $cells]} {
      incr fixed
      note "landing check $cycle: $type on $layer at ($x1, $y1) um between [join $mine {, }] and [join $cells {, }], not acted on"
    } elseif {![llength $theirs]} {
      set pins [lindex $at $index]
      set new {}
      foreach pin $pins {
        if {$pin ni $grown && $pin ni $grow} {
          lappend new $pin
        }
      }
      if {$type eq "Min Area" && $layer eq "M2" && [llength $new]} {
        lappend grow {*}$new
        note "landing check $cycle: $type on $layer at ($x1, $y1) um of [join $mine {, }], M2 grown at [join $new {, }]"
      } else {
        incr alone
        note "landing check $cycle: $type on $layer at ($x1, $y1) um of [join $mine {, }], not acted on"
      }
    } else {
      foreach name $theirs {
        if {[lsearch -exact $found $name] < 0} {
          lappend found $name
        }
      }
      note "landing check $cycle: $type on $layer at ($x1, $y1) um between [join $mine {, }] and [join $theirs {, }]"
    }
  }
  if {[llength $grow]} {
    set handle [open $::env(B0_LANDING_GROW) a]
    puts $handle [join $grow \n]
    close $handle
  }
  note "landing check $cycle: $count markers near held landings, [llength $found] A0 nets in a marker with a touched net, [llength $grow] held landings grown on M2, $fixed markers between a touched net and a cell, $alone markers of touched nets alone and $others of A0's nets alone not acted on"
  return [list $found [llength $grow]]
}
proc landing_names_grown {} {
  set handle [open $::env(B0_LANDING_GROW)]
  set pins [split [string trim [read $handle]] \n]
  close $handle
  return $pins
}
proc landing_cycle {groute} {
  global landing_dir landing_cycles
  set block [ord::get_db_block]
  set ::env(B0_LANDING_REROUTE) $landing_dir/reroute.txt
  close [open $::env(B0_LANDING_REROUTE) w]
  set ::env(B0_LANDING_GROW) $landing_dir/grown.txt
  close [open $::env(B0_LANDING_GROW) w]
  set rerouted {}
  for {set cycle 1} {$cycle <= $landing_cycles} {incr cycle} {
    set rounds [landing_route $groute]
    lassign [landing_check $cycle] found grown
    if {![llength $found] && !$grown} {
      foreach name $rerouted {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "landing cycle: no net $name"
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      lassign [landing_replay $landing_dir/wires.txt] nets vias
      return [list $rounds $nets $vias [llength $rerouted]]
    }
    lappend rerouted {*}$found
    set handle [open $::env(B0_LANDING_REROUTE) w]
    foreach name $rerouted {
      puts $handle [string map {\\ {}} $name]
    }
    close $handle
  }
  error "after $landing_cycles cycles the check still finds A0 nets in a marker with a touched net or a held landing to grow: [join $found {, }]"
}

# encode the exported wiring into the touched nets of this session's database
proc landing_replay {path} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set handle [open $path]
  set encoder ""
  set nets 0
  set vias 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^net (.*)$} $line -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "landing replay: no net $name"
      }
      if {[$net getWire] ne "NULL"} {
        error "landing replay: net $name already has wiring"
      }
      set encoder [odb::new_dbWireEncoder]
      $encoder begin [odb::dbWire_create $net]
      incr nets
    } elseif {[regexp {^path (\S+) ROUTED$} $line -> layer]} {
      $encoder newPath [$tech findLayer $layer] ROUTED
    } elseif {[regexp {^point (-?\d+) (-?\d+)$} $line -> x y]} {
      $encoder addPoint $x $y
    } elseif {[regexp {^point (-?\d+) (-?\d+) (-?\d+)$} $line -> x y ext]} {
      $encoder addPoint $x $y $ext
    } elseif {[regexp {^via (\S+)$} $line -> name]} {
      set via [$tech findVia $name]
      if {$via eq "NULL"} {
        error "landing replay: no technology via $name"
      }
      $encoder addTechVia $via
      incr vias
    } elseif {[regexp {^rect (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> x1 y1 x2 y2]} {
      $encoder addRect $x1 $y1 $x2 $y2
    } elseif {$line eq "end"} {
      $encoder end
      set encoder ""
    } else {
      error "landing replay: unread line '$line'"
    }
  }
  close $handle
  if {$encoder ne ""} {
    error "landing replay: $path ends inside a net"
  }
  return [list $nets $vias]
}
