source flow/platform.tcl
source flow/settings.tcl
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set failures 0
proc fail {message} {
  global failures
  puts "CHECK FAIL: $message"
  incr failures
}

# constraints of one mode: every object found, every endpoint constrained
set mode $::env(CHECK_MODE)
puts "CHECK MODE $mode"
if {$mode ne "grid"} {
  # CHECK_SDC replaces the mode's constraints, for the bad-input case of this check
  set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/erg_$mode.sdc"}]
  puts "CHECK SDC $sdc"
  read_sdc $sdc
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

  # OpenSTA lists the reset synchronizers' first stages as unconstrained although set_max_delay
  # bounds them; each one that a bounded path reaches is named here and taken off that list.
  proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend loads {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
      } else {
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    return $loads
  }
  foreach name {rst_core_n rst_reg_n} {
    foreach pin [loads_through_buffers [[$block findBTerm $name] getNet]] {
      set ends [find_timing_paths -from [get_ports $name] -to [get_pins $pin] -path_delay max]
      if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
        puts "CHECK BOUNDED [string map {\\ {}} $pin]"
      }
    }
  }
}
puts "CHECK MODE END"

# macros: placed, fixed, inside the core, on the manufacturing grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 10} {
  fail "found [llength $boxes] macros, expected 10"
}

# supplies: every cell's supply pins on VDD or VSS, and both grids whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
# The grid is traced on the floorplan's database: before legalization the cells' own rail pins
# sit between rows and would read as unconnected.
if {$mode eq "grid"} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "power grid $net: $message"
    }
  }
}

puts "CHECK FAILURES $failures"
