# The router's checker over B0's landing route in the scratch design, run by flow/b0_landing.tcl
# after a cycle's last round. Each held landing, a block pin on M2 in the scratch route, becomes a
# VIA12 of its net on the cell pin again, and the touched nets take the exported wiring, so that a
# held landing is checked against the other nets' held wiring, which the router itself does not do
# (it compares no fixed shape with another). The markers go to B0_LANDING_CHECK for
# flow/b0_landing.tcl to read.
source flow/b0_landing.tcl
read_db $::env(B0_LANDING_ROUTED)
set block [ord::get_db_block]
set handle [open $::env(B0_LANDING_HELD)]
set held 0
set points {}
foreach line [split [read $handle] \n] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line] name inst_name pin
  set bterm [$block findBTerm $name]
  set inst [$block findInst $inst_name]
  if {$bterm eq "NULL" || $inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "landing check: held landing '$line' is not in the scratch route"
  }
  set net [$bterm getNet]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [string map {\\ {}} $inst_name]/$pin]
    }
  }
  odb::dbBTerm_destroy $bterm
  [$inst findITerm $pin] connect $net
  incr held
}
close $handle
foreach name [landing_names $::env(B0_LANDING_WIRES)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "landing check: no net $name in the scratch route"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
lassign [landing_replay $::env(B0_LANDING_WIRES)] nets vias
# The checker takes memory by the window's area (40 GB over run 038's region of 81 x 147 um, 3 GB
# over 20 x 20 um), so it runs over a window of 10 um squares with a 1 um margin around each square
# that holds a landing, and keeps the markers within 500 nm of a held landing: the margin keeps the
# checker's false markers at a window's edge away from them.
set grid 10000
set margin 1000
set near 500
set squares {}
foreach point $points {
  lassign $point x y
  dict lappend squares "[expr {$x / $grid}] [expr {$y / $grid}]" $point
}
set out [open $::env(B0_LANDING_CHECK).new w]
set at [open $::env(B0_LANDING_CHECK).at.new w]
set windows 0
set count 0
set kept 0
set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
set units [$block getDbUnitsPerMicron]
dict for {square inside} $squares {
  lassign $square sx sy
  set box [list [expr {$sx * $grid - $margin}] [expr {$sy * $grid - $margin}] \
    [expr {($sx + 1) * $grid + $margin}] [expr {($sy + 1) * $grid + $margin}]]
  set report $::env(B0_LANDING_CHECK).window
  file delete -force $report
  drt::check_drc -box $box -output_file $report -marker_name b0_landing_$windows
  incr windows
  if {![file exists $report]} {
    set category [$block findMarkerCategory b0_landing_[expr {$windows - 1}]]
    if {$category ne "NULL" && [$category getMarkerCount]} {
      error "landing check: markers in window $box but no report"
    }
    continue
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set markers [regexp -all -inline $pattern $text]
  set found [regexp -all {violation type:} $text]
  if {[llength $markers] != 8 * $found} {
    error "landing check: [expr {[llength $markers] / 8}] of $found markers read in window $box"
  }
  incr count $found
  foreach {all type srcs x1 y1 x2 y2 layer} $markers {
    set bx1 [expr {round($x1 * $units)}]
    set by1 [expr {round($y1 * $units)}]
    set bx2 [expr {round($x2 * $units)}]
    set by2 [expr {round($y2 * $units)}]
    set pins {}
    set close 0
    foreach point $inside {
      lassign $point x y name
      if {$x >= $bx1 - $near && $x <= $bx2 + $near && $y >= $by1 - $near && $y <= $by2 + $near} {
        set close 1
      }
      if {$x >= $bx1 && $x <= $bx2 && $y >= $by1 && $y <= $by2} {
        lappend pins $name
      }
    }
    # one line a kept marker: the held landings inside its box
    if {$close} {
      puts $out $all
      puts $at [join $pins]
      incr kept
    }
  }
}
close $out
close $at
file rename -force $::env(B0_LANDING_CHECK).at.new $::env(B0_LANDING_CHECK).at
file rename -force $::env(B0_LANDING_CHECK).new $::env(B0_LANDING_CHECK)
file delete -force $::env(B0_LANDING_CHECK).window
puts "landing check: $held held landings connected again, $nets nets encoded with $vias vias, $windows windows, $count markers, $kept of them within [expr {$near / double($units) * 1000}] nm of a held landing"
