source flow/platform.tcl
source flow/settings.tcl
set flow [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set out [expr {[info exists ::env(B0_OUT)] ? $::env(B0_OUT) : "build/b0"}]
file mkdir $out/reports

# A0's final database, fillers included. Fill is then never placed again, so every cell, filler and
# tap of B0 is A0's own and only wiring can differ.
set start [expr {[info exists ::env(B0_START)] ? $::env(B0_START) : "$flow/final.odb"}]
read_db $start
set ::clock_tree_built 1
read_sdc constraints/erg_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set log [open $out/reports/b0_eco.txt w]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc note {text} {
  puts $::log $text
  flush $::log
  puts $text
}

# instances by their plain names
set inst_by_name [dict create]
foreach inst [$block getInsts] {
  dict set inst_by_name [plain [$inst getName]] $inst
}
proc inst_named {name} {
  if {![dict exists $::inst_by_name $name]} {
    error "no instance $name"
  }
  return [dict get $::inst_by_name $name]
}
proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[plain [$inst getName]]/$pin is not connected"
  }
  return [$iterm getNet]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# every instance with its master, place and orientation
proc instance_list {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend rows [list [plain [$inst getName]] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort $rows]
}
proc compare_instances {before label} {
  set after [instance_list]
  if {$after ne $before} {
    set old [lmap row $before {join $row " "}]
    set new [lmap row $after {join $row " "}]
    foreach row $old {
      if {$row ni $new} { note "  A0 only: $row" }
    }
    foreach row $new {
      if {$row ni $old} { note "  B0 only: $row" }
    }
    error "instances differ from A0 $label"
  }
  note "instances $label: [llength $after], identical to A0 in name, master, place and orientation"
}
set a0_instances [instance_list]

# Logic words
# Each net gets a word of 512 random patterns, evaluated through the cells' Liberty functions from
# the registers, macros and ports that start its cone. A net is matched to an RTL signal by its
# word, because A0's netlist names few of the nets that the change needs.
set pattern_mask [expr {(1 << 512) - 1}]
set leaf_words [dict create]
set net_words [dict create]
set cell_functions [dict create]

proc cell_function {master pin} {
  global cell_functions
  set key $master/$pin
  if {![dict exists $cell_functions $key]} {
    set function ""
    set cells [get_lib_cells -quiet */$master]
    if {[llength $cells]} {
      set ports [[lindex $cells 0] liberty_port_iterator]
      while {[$ports has_next]} {
        set port [$ports next]
        if {[$port name] eq $pin} {
          set function [$port function]
        }
      }
    }
    if {$function eq "" || [string match *IQ* $function]} {
      set expression ""
    } else {
      regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$in(&)} expression
      regsub -all {\m1\M} [string map {! ~ * & + |} $expression] {(-1)} expression
    }
    dict set cell_functions $key $expression
  }
  return [dict get $cell_functions $key]
}

# Patterns come in blocks of 64, each with its own chance of a one. The biased blocks make wide
# ANDs such as the carry true in enough patterns to tell a net from its carry-free twin.
set pattern_bias {0.5 0.75 0.9 0.97 0.99 0.995 0.25 0.03}
expr {srand(1)}
proc random_word {} {
  set word 0
  foreach bias $::pattern_bias {
    for {set index 0} {$index < 64} {incr index} {
      set word [expr {($word << 1) | (rand() < $bias)}]
    }
  }
  return $word
}

proc net_word {net} {
  global leaf_words net_words pattern_mask
  set name [$net getName]
  if {[dict exists $leaf_words $name]} {
    return [dict get $leaf_words $name]
  }
  if {[dict exists $net_words $name]} {
    return [dict get $net_words $name]
  }
  set driver [driver_of $net]
  set expression ""
  if {$driver ne ""} {
    set inst [$driver getInst]
    set expression [cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
  }
  if {$expression eq ""} {
    # the bias goes to the register's value, not to its QN
    set word [random_word]
    if {$driver ne "" && [[$driver getMTerm] getName] eq "QN"} {
      set word [invert $word]
    }
    dict set leaf_words $name $word
    return $word
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set in([[$iterm getMTerm] getName]) [net_word [$iterm getNet]]
    }
  }
  set word [expr "($expression) & $pattern_mask"]
  dict set net_words $name $word
  return $word
}
proc invert {word} {
  return [expr {~$word & $::pattern_mask}]
}
proc mux {select one zero} {
  return [expr {($select & $one) | ([invert $select] & $zero)}]
}
proc register_word {name} {
  # the kit's scan flop has only QN
  return [invert [net_word [net_of [inst_named $name] QN]]]
}

# nets of the combinational cone behind a net, nearest first
proc cone {net depth} {
  set found [list $net]
  set front [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach item $front {
      set driver [driver_of $item]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      if {[cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]] eq ""} continue
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && $input ni $found} {
          lappend found $input
          lappend next $input
        }
      }
    }
    set front $next
  }
  return $found
}

# the net of a cone that carries a word, as {net polarity}, polarity 0 for its complement
proc find_signal {nets word} {
  set complement [invert $word]
  foreach net $nets {
    set value [net_word $net]
    if {$value == $word} {
      return [list $net 1]
    }
    if {$value == $complement} {
      return [list $net 0]
    }
  }
  return ""
}

# leaf nets of a cone that a macro pin drives
proc macro_pin_net {nets master pin} {
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq $master && [[$driver getMTerm] getName] eq $pin} {
      return $net
    }
  }
  error "no $master pin $pin in the cone"
}

# Spare cells
# A spare is found by its ties: every signal input of a gate, and the data input of a flop, on the
# output of a tie cell. The spares of one tie cell form a cluster.
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} continue
  set low [net_of $inst L]
  set spares {}
  foreach iterm [$low getITerms] {
    set spare [$iterm getInst]
    if {$spare eq $inst || $spare in $spares} continue
    set flop [string match SDF* [[$spare getMaster] getName]]
    set tied 1
    foreach pin [$spare getITerms] {
      set net [$pin getNet]
      if {$flop} {
        if {[[$pin getMTerm] getName] eq "D" && $net ne $low} {
          set tied 0
        }
      } elseif {([$pin isInputSignal] && $net ne $low) || ([$pin isOutputSignal] && $net ne "NULL")} {
        set tied 0
      }
    }
    if {$tied} {
      lappend spares $spare
    }
  }
  if {[llength $spares]} {
    dict set clusters $inst $spares
  }
}
note "spare clusters [dict size $clusters], spare cells [llength [concat {*}[dict values $clusters]]]"

# the cluster whose tie cell is nearest a point
proc nearest_cluster {x y} {
  set best ""
  set distance 1e18
  dict for {tie spares} $::clusters {
    lassign [centre $tie] tx ty
    set gap [expr {hypot($tx - $x, $ty - $y)}]
    if {$gap < $distance} {
      set distance $gap
      set best $tie
    }
  }
  note [format "cluster of %s, %.1f um from the anchor" [plain [$best getName]] [expr {$distance / 1000.0}]]
  return $best
}

# Connections change only through attach, which keeps the list of touched nets and lifts each
# dont_touch for the edit alone.
set touched {}
set used {}
proc touch {net} {
  if {$net ne "NULL" && $net ni $::touched} {
    lappend ::touched $net
  }
}
proc attach {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  touch $net
  $inst setDoNotTouch $held
}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  return $net
}

# one spare gate of a master from a cluster, inputs as {pin net ...}, output on a new net or on
# the net given
proc spare_gate {tie master inputs output change {net ""}} {
  global used
  set gate ""
  foreach spare [dict get $::clusters $tie] {
    if {[string match ${master}_* [[$spare getMaster] getName]] && $spare ni $used} {
      set gate $spare
      break
    }
  }
  if {$gate eq ""} {
    error "no free $master left in the cluster of [plain [$tie getName]]"
  }
  lappend used $gate
  dict lappend ::change_cells $change $gate
  foreach {pin input} $inputs {
    attach [$gate findITerm $pin] $input
  }
  if {$net eq ""} {
    set net [new_net $output]
  }
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      attach $iterm $net
    }
  }
  note [format "  %-24s %-8s %s -> %s" [plain [$gate getName]] $master \
    [join [lmap {pin input} $inputs {format "%s=%s" $pin [plain [$input getName]]}] " "] [plain [$net getName]]]
  return $net
}

# a net of the wanted polarity, through a spare inverter where needed
proc literal {tie found name change} {
  lassign $found net polarity
  if {$polarity} {
    return $net
  }
  return [spare_gate $tie INVx1 [list A $net] $name $change]
}

# Sequence loops
# A0 keeps the carry into bit 31 as a named net in each loop. The loop register and the select's
# registers go by their RTL names. Bit 31 of the selected word and the enable of bits 0 to 7 are
# found in the registers' cones by their words, and the cell that drives bit 0's next value behind
# any buffers.
set carries {}
foreach net [$block getNets] {
  if {[regexp {^(u_session\.g_bank\[(\d+)\]\.u_bank)\.seq_carry31$} [plain [$net getName]] -> prefix bank]} {
    lappend carries [list $bank $prefix $net]
  }
}
if {[llength $carries] != 4} {
  error "found [llength $carries] sequence carry nets, expected 4"
}
set loops {}
foreach item [lsort -index 0 $carries] {
  lassign $item bank prefix carry
  set bit0 [inst_named $prefix.loop_value\[0\]_reg]
  set bit31 [inst_named $prefix.loop_value\[31\]_reg]
  set cone31 [cone [net_of $bit31 D] 12]
  set cone0 [cone [net_of $bit0 D] 12]

  # selected bit 31: macro word, own last result or queued word
  set sram31 [net_word [macro_pin_net $cone31 fakeram7_256x32 {rd_out[31]}]]
  set selected_word [mux [register_word $prefix.stage_from_sram\[1\]_reg] $sram31 \
    [mux [register_word $prefix.stage_from_loop\[1\]_reg] [register_word $prefix.loop_value\[31\]_reg] \
      [register_word $prefix.stage_queued\[31\]_reg]]]
  set selected [find_signal $cone31 $selected_word]

  # enable of bits 0 to 7: stage_take[0] and the session enable, template bit 112
  set enabled [net_word [macro_pin_net $cone0 fakeram_256x128 {rd_out[112]}]]
  set enable_word [expr {[register_word $prefix.stage_take\[0\]_reg] & $enabled}]
  set enable [find_signal $cone0 $enable_word]
  if {$selected eq "" || $enable eq ""} {
    error "loop $bank: selected bit 31 or the enable of bit 0 not found in the registers' cones"
  }

  set next0 [net_of $bit0 D]
  while {1} {
    set driver [driver_of $next0]
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} break
    set next0 [net_of [$driver getInst] A]
  }
  set wrap_word [expr {[net_word $carry] & $selected_word & $enable_word}]
  if {$wrap_word == 0} {
    error "loop $bank: no pattern wraps, so the check below would prove nothing"
  }
  note [format "loop %d: carry %s, selected bit 31 on %s (polarity %d), enable on %s (polarity %d), next value of bit 0 %s from %s" \
    $bank [plain [$carry getName]] [plain [[lindex $selected 0] getName]] [lindex $selected 1] \
    [plain [[lindex $enable 0] getName]] [lindex $enable 1] [plain [$next0 getName]] [plain [[$driver getInst] getName]]]
  set captures {}
  foreach iterm [$next0 getITerms] {
    if {[$iterm isInputSignal]} {
      lappend captures [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  lappend loops [list $bank $carry $selected $enable $next0 $driver [net_word $next0] $wrap_word $bit0 $bit31 $captures]
}

# Loop timing
# A0 is timed with its extracted parasitics and with global-route estimates, so that B0 after the
# re-tie can be set against the same estimate.
proc loop_slack {args} {
  set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1]
  if {![llength $paths]} {
    return "   -  "
  }
  return [format "%6.1f" [get_property [lindex $paths 0] slack]]
}
proc loop_timing {label} {
  set file $::out/reports/b0_loop_paths.txt
  foreach loop $::loops {
    lassign $loop bank carry selected enable next0 driver old_word wrap_word bit0 bit31 captures
    set through [get_nets [$carry getName]]
    set heading [open $file a]
    puts $heading "$label, loop $bank"
    close $heading
    report_checks -path_delay max -through $through -to $captures -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay max -through $through -to [get_pins [$bit31 getName]/D] -fields {slew cap fanout} -digits 1 >> $file
    puts $::timing [format "%-18s loop %d %12s %14s %16s %14s" $label $bank \
      [loop_slack -to [$bit0 getName]/D] \
      [loop_slack -through $through -to [$bit0 getName]/D] \
      [loop_slack -through $through -to $captures] \
      [loop_slack -through $through -to [$bit31 getName]/D]]
  }
  # the STATUS read path, which the flag change extends into bit 3 of the read data
  set read_pin [get_pins [[inst_named u_ctrl.core_rdata\[3\]_reg] getName]/D]
  set heading [open $file a]
  puts $heading "$label, read data bit 3"
  close $heading
  report_checks -path_delay max -to $read_pin -fields {slew cap fanout} -digits 1 >> $file
  puts $::timing [format "%-18s read 3 %12s" $label [loop_slack -to $read_pin]]
  flush $::timing
}
set timing [open $out/reports/b0_loop_timing.txt w]
close [open $out/reports/b0_loop_paths.txt w]
puts $timing "setup slack in ps at SS, func mode; bit 0 captures are the loop register and the queue entries; read 3 is bit 3 of the read data, which the flag joins"
puts $timing [format "%-25s %12s %14s %16s %14s" "" "into bit 0" "carry, bit 0" "carry, captures" "carry, bit 31"]
read_spef $flow/final.spef
loop_timing "A0, extracted"
global_route -start_incremental
estimate_parasitics -global_routing
loop_timing "A0, global route"

# Wrap to 1
# (carry AND bit 31 AND enable) is ORed into bit 0's next value, from the spare cluster nearest the
# carry's driver, which keeps the carry's added wire short. The carry is the latest input of the
# loop, so it enters at the second-last gate. The loop register gets a last gate of its own, apart
# from the four queue entries, because one AO22x1 driving all five missed by 13 ps at global route
# in loop 0. An AO22 whose B pair stays on the tie is an AND.
set change_cells [dict create]
foreach loop $loops {
  lassign $loop bank carry selected enable next0 driver old_word wrap_word bit0
  set tie [nearest_cluster {*}[centre [[driver_of $carry] getInst]]]
  set name b0_wrap$bank
  if {[lindex $selected 1] == 0 && [lindex $enable 1] == 0} {
    set armed [spare_gate $tie NOR2x1 [list A [lindex $selected 0] B [lindex $enable 0]] ${name}_armed wrap]
  } else {
    set selected_net [literal $tie $selected ${name}_selected31 wrap]
    set enable_net [literal $tie $enable ${name}_enable wrap]
    set armed [spare_gate $tie AO22x1 [list A1 $selected_net A2 $enable_net] ${name}_armed wrap]
  }
  set wrap [spare_gate $tie NAND2x1 [list A $carry B $armed] ${name}_wrap_n wrap]

  # the old driver moves to a net of its own
  set previous [new_net ${name}_increment0]
  attach $driver $previous
  set previous_n [spare_gate $tie INVx1 [list A $previous] ${name}_increment0_n wrap]
  spare_gate $tie NAND2x1 [list A $wrap B $previous_n] "" wrap $next0
  if {[$bit0 findITerm D] in [$next0 getITerms]} {
    set own [new_net ${name}_next0_loop]
    spare_gate $tie NAND2x1 [list A $wrap B $previous_n] "" wrap $own
    attach [$bit0 findITerm D] $own
  }
}

# Dead subscription flag
# A spare scan flop beside the status register holds the flag. Its data input is
# ~rst & (event | (flag & ~clear)), from the kept event and clear nets, and the flag joins
# bit 3 of the read data when the address is STATUS (0x01). The flop's QN is the flag's complement.
set status {}
foreach inst [$block getInsts] {
  if {[regexp {^u_ctrl\.status_\w+_reg$} [plain [$inst getName]]]} {
    lappend status $inst
  }
}
if {![llength $status]} {
  error "status register not found"
}
set xs 0
set ys 0
foreach inst $status {
  lassign [centre $inst] x y
  set xs [expr {$xs + $x}]
  set ys [expr {$ys + $y}]
}
set tie [nearest_cluster [expr {$xs / [llength $status]}] [expr {$ys / [llength $status]}]]
set change status

# a spare flop on an ungated clk_core leaf and inside a scan chain
# The clock is traced back through buffers only, so a leaf behind a clock gate or an inverter
# does not count.
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master]} {
      return $master
    }
    set net [net_of [$driver getInst] A]
  }
}
set flop ""
foreach spare [dict get $clusters $tie] {
  if {![string match SDFH* [[$spare getMaster] getName]]} continue
  set scan_in [driver_of [net_of $spare SI]]
  if {$scan_in eq "" && ![llength [[net_of $spare SI] getBTerms]]} continue
  set chained 0
  foreach iterm [[net_of $spare QN] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set chained 1
    }
  }
  if {[clock_source [net_of $spare CLK]] eq "clk_core" && ($chained || [llength [[net_of $spare QN] getBTerms]])} {
    set flop $spare
    break
  }
}
if {$flop eq ""} {
  error "no spare flop on an ungated clk_core leaf and in a chain near the status register"
}
lappend used $flop
dict lappend change_cells $change $flop
set flag_complement [net_of $flop QN]
note "status: flop [plain [$flop getName]] on [plain [[net_of $flop CLK] getName]], scan in on [plain [[net_of $flop SI] getName]]"

# core reset, the reset synchronizer's QN or a buffer of it, whichever is nearest the cluster
set reset_register [inst_named u_core_reset_sync.u_sync.q_reg]
set reset_word [invert [register_word u_core_reset_sync.u_sync.q_reg]]
set reset_nets [list [net_of $reset_register QN]]
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
  foreach iterm [[lindex $reset_nets $index] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      lappend reset_nets [net_of [$iterm getInst] Y]
    }
  }
}
lassign [centre $tie] tx ty
set reset ""
set distance 1e18
foreach net $reset_nets {
  lassign [centre [[driver_of $net] getInst]] x y
  if {[expr {hypot($x - $tx, $y - $ty)}] < $distance} {
    set distance [expr {hypot($x - $tx, $y - $ty)}]
    set reset $net
  }
}

# kept nets of the set and the write-one-to-clear
set event ""
set clear ""
foreach net [$block getNets] {
  switch -- [plain [$net getName]] {
    u_ctrl.dead_subscription_event { set event $net }
    u_ctrl.status_clear_dead_subscription { set clear $net }
  }
}
if {$event eq "" || $clear eq ""} {
  error "kept dead-subscription nets not found"
}
if {[net_word $event] != [register_word u_ctrl.dead_subscription_event_reg]} {
  error "[plain [$event getName]] does not carry the event register's value"
}
note "status: reset [plain [$reset getName]], set [plain [$event getName]], clear [plain [$clear getName]]"

# A kept net whose driver lies far from the status cluster reaches it through two spare inverters
# of the cluster nearest the midpoint. In run 034 the event's kept INVx1 stood 93 um from the
# cluster, and the slew at the spare NOR2x1 that took it was 329.8 ps at SS against the limit of
# 320. Distances are Manhattan, in um.
set b0_repeat_distance 40
proc repeated {net tie name change} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return $net
  }
  set dbu [$::block getDbUnitsPerMicron]
  lassign [centre [$driver getInst]] dx dy
  lassign [centre $tie] tx ty
  set gap [expr {(abs($dx - $tx) + abs($dy - $ty)) / double($dbu)}]
  if {$gap <= $::b0_repeat_distance} {
    return $net
  }
  note [format "status: %s is driven %.1f um from the cluster, repeated at the midpoint" [plain [$net getName]] $gap]
  set middle [nearest_cluster [expr {($dx + $tx) / 2}] [expr {($dy + $ty) / 2}]]
  set inverted [spare_gate $middle INVx1 [list A $net] ${name}_n $change]
  return [spare_gate $middle INVx1 [list A $inverted] $name $change]
}
set event [repeated $event $tie b0_status_event status]
set clear [repeated $clear $tie b0_status_clear status]

# address STATUS, forced in a random half of the patterns so that the decode is often true
set address_words {}
set force [random_word]
for {set bit 0} {$bit < 8} {incr bit} {
  set output [net_of [inst_named u_ctrl.access_addr\[$bit\]_reg] QN]
  if {[dict exists $leaf_words [$output getName]]} {
    error "address bit $bit was evaluated before its patterns were set"
  }
  set word [random_word]
  set word [expr {$bit == 0 ? ($word | $force) : ($word & [invert $force])}]
  dict set leaf_words [$output getName] [invert $word]
  lappend address_words $word
}
set decode_word [lindex $address_words 0]
foreach word [lrange $address_words 1 end] {
  set decode_word [expr {$decode_word & [invert $word]}]
}
set read_cone {}
foreach bit {0 1 2} {
  set read_cone [concat $read_cone [cone [net_of [inst_named u_ctrl.core_rdata\[$bit\]_reg] D] 8]]
}
set decode [find_signal $read_cone $decode_word]

set flag_word [invert [net_word $flag_complement]]
set clear_word [net_word $clear]
set event_word [net_word $event]
set read_bit [inst_named u_ctrl.core_rdata\[3\]_reg]
set read_data [net_of $read_bit D]
set old_read_word [net_word $read_data]

# next value: NOR(NOR(NOR(QN, clear), event), rst)
set held [spare_gate $tie NOR2x1 [list A $flag_complement B $clear] b0_status_held $change]
set kept [spare_gate $tie NOR2x1 [list A $held B $event] b0_status_kept_n $change]
set next [spare_gate $tie NOR2x1 [list A $kept B $reset] b0_status_next $change]
attach [$flop findITerm D] $next

# read path, with the decode of address STATUS taken from the read mux where A0 has one
# The decode and A0's read data come from the read mux beside the read data register, and the
# address decode is the late input, so the gates that take them are spares of the cluster nearest
# that register; only the flag, which leaves a register, crosses from the status cluster. Run 019
# built them in the status cluster, and its AO22x1 then drove 15.6 fF of wire back to the read data
# register (setup -13.4 ps at SS).
set read_tie [nearest_cluster {*}[centre $read_bit]]
if {$decode ne ""} {
  note "status: decode of address STATUS on [plain [[lindex $decode 0] getName]] polarity [lindex $decode 1]"
  if {[lindex $decode 1] == 0} {
    set term [spare_gate $read_tie NOR2x1 [list A [lindex $decode 0] B $flag_complement] b0_status_read_flag $change]
    set data [spare_gate $read_tie AO22x1 [list A1 $term A2 $term B1 $read_data B2 $read_data] b0_status_read3 $change]
  } else {
    set flag [spare_gate $tie INVx1 [list A $flag_complement] b0_status_flag $change]
    set data [spare_gate $read_tie AO22x1 [list A1 [lindex $decode 0] A2 $flag B1 $read_data B2 $read_data] b0_status_read3 $change]
  }
} else {
  note "status: no decode of address STATUS in the read mux, built from the address register"
  foreach bit {0 1 2 3 4 5 6 7} {
    set address($bit) [net_of [inst_named u_ctrl.access_addr\[$bit\]_reg] QN]
  }
  set bit0 [spare_gate $tie INVx1 [list A $address(0)] b0_status_address0 $change]
  set pair1 [spare_gate $tie NAND2x1 [list A $address(1) B $address(2)] b0_status_address12 $change]
  set pair2 [spare_gate $tie NAND2x1 [list A $address(3) B $address(4)] b0_status_address34 $change]
  set pair3 [spare_gate $tie NAND2x1 [list A $address(5) B $address(6)] b0_status_address56 $change]
  set pair4 [spare_gate $tie NAND2x1 [list A $address(7) B $bit0] b0_status_address70 $change]
  set half1 [spare_gate $tie NOR2x1 [list A $pair1 B $pair2] b0_status_address_low $change]
  set half2 [spare_gate $tie NOR2x1 [list A $pair3 B $pair4] b0_status_address_high $change]
  set other [spare_gate $tie NAND2x1 [list A $half1 B $half2] b0_status_address_other $change]
  set term [spare_gate $read_tie NOR2x1 [list A $other B $flag_complement] b0_status_read_flag $change]
  set data [spare_gate $read_tie AO22x1 [list A1 $term A2 $term B1 $read_data B2 $read_data] b0_status_read3 $change]
}
attach [$read_bit findITerm D] $data

# checks against the B logic, on the same patterns
set net_words [dict create]
foreach loop $loops {
  lassign $loop bank carry selected enable next0 driver old_word wrap_word
  if {[net_word $next0] != ($old_word | $wrap_word)} {
    error "loop $bank: bit 0's next value is not A0's value ORed with the wrap"
  }
  note "loop $bank: bit 0's next value equals A0's ORed with (carry AND bit 31 AND enable) on 512 patterns"
}
set next_word [expr {[invert $reset_word] & ($event_word | ($flag_word & [invert $clear_word]))}]
if {[net_word $next] != $next_word} {
  error "status: the flag's next value is not ~rst & (event | (flag & ~clear))"
}
if {[net_word $data] != ($old_read_word | ($decode_word & $flag_word)) || ($decode_word & $flag_word) == 0} {
  error "status: read data bit 3 is not A0's ORed with (address STATUS AND flag)"
}
note "status: next value and read data bit 3 equal the B logic on 512 patterns"

compare_instances $a0_instances "after the re-tie"
dict for {name cells} $change_cells {
  note [format "change %s: %d spare cells (%s)" $name [llength $cells] [join [lmap cell $cells {plain [$cell getName]}] " "]]
  if {[llength $cells] > 30} {
    error "change $name takes [llength $cells] cells, more than 30"
  }
}

# A pin that the router found without access (DRT-1231) in an earlier round is listed in
# b0_pins.txt by make, and the nets of its cell are routed again too.
if {[file exists $out/b0_pins.txt]} {
  set handle [open $out/b0_pins.txt]
  set pins [split [string trim [read $handle]] "\n"]
  close $handle
  foreach pin $pins {
    set inst [$block findInst [regsub {/[^/]+$} $pin {}]]
    if {$inst eq "NULL"} {
      error "no cell for the listed pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      attach $iterm $net
    }
    note "routed again for $pin without access"
  }
}

# global route of the touched nets
note "touched nets [llength $touched]: [join [lsort [lmap net $touched {plain [$net getName]}]] { }]"
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
compare_instances $a0_instances "after global route"
write_db $out/groute.odb

# loop timing after the re-tie
estimate_parasitics -global_routing
loop_timing "B0, global route"

# Detailed route, netlists and extraction
# Only with B0_ROUTE=1, because detailed routing takes most of the machine's memory. The fillers
# are A0's, so no fill step follows.
if {![info exists ::env(B0_ROUTE)] || $::env(B0_ROUTE) ne "1"} {
  close $timing
  note "global route written to $out/groute.odb; detailed route skipped without B0_ROUTE=1"
  exit
}
# M1 is an in-cell layer of the XOR. The touched nets are routed in a scratch design in which
# every other net is held, with each of A0's VIA12s that reaches past its pin kept where it is and
# every other landing of the router inside its pin (flow/b0_landing.tcl). If that route fails, the
# plain incremental route stands in, with vias inside M1 pins as in A0's route, and the XOR shows
# what it changed.
set landing_dir $out/landing
file delete -force $landing_dir
file mkdir $landing_dir
source flow/b0_landing.tcl
if {[catch {
  lassign [landing_cycle $out/groute.odb] rounds nets vias rerouted
} result]} {
  note "landing route failed: $result; the touched nets take the plain incremental route"
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $out/reports/b0_droute_drc.rpt -drc_report_iter_step 5 -verbose 1 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1
} else {
  note "landing route: $rounds rounds in the last cycle, wiring of $nets nets ($rerouted of them A0 nets routed again) encoded with $vias vias"
  file copy -force $landing_dir/scratch_drc.rpt $out/reports/b0_droute_drc.rpt
}
if {![design_is_routed -verbose]} {
  error "nets left unrouted after detailed route"
}
compare_instances $a0_instances "after detailed route"
set antenna_violations [check_antennas -report_file $out/reports/b0_antennas.txt]

write_db $out/final.odb
write_def $out/final.def
write_verilog -include_pwr_gnd $out/final_pg.v
set removed {TAPCELL_ASAP7_75t_R}
foreach vt $vt_flavours {
  lappend removed FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $removed $out/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
loop_timing "B0, extracted"
close $timing

set summary [open $out/reports/b0_final_timing.txt w]
foreach scene [sta::scenes] {
  foreach {check side} {setup max hold min} {
    puts $summary [format "%s %s wns %.1f ps tns %.1f ps" $scene $check \
      [expr {[sta::worst_slack_scene $scene $side] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
  }
}
set report [open $out/reports/b0_droute_drc.rpt]
puts $summary "router violations [regexp -all -line {^\s*violation type:} [read $report]], antenna violations $antenna_violations"
close $report
close $summary
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/reports/b0_final_setup_SS.txt
