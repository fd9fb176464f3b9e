# Functional patch on the released routed database: new gates and registers, the core reset buffer,
# incremental routing, timing repair on the patch, antennas and fill
set ::clock_tree_built 1
source flow/common.tcl
source flow/clocks.tcl
source flow/hold_eco.tcl
time_scan_clock
package require json

set report_dir $::env(BUILD_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set ::fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set channel [open $::env(PATCH)]
set patch [json::json2dict [read $channel]]
close $channel

# Start state
# Every cell's place and master are kept, so that the end of the stage can show what moved.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set ::touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# Incremental routing from here
# The fill comes out so that the new cells find room, and the global router follows every change below.
remove_fillers
global_route -start_incremental

# Names
# The database keeps the brackets of synthesis names escaped, as in DEF.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Nets
proc patch_net {name} {
  if {[string match patch:* $name]} {
    set name [db_name eco_net.[string range $name 6 end]]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
    }
    return $net
  }
  if {[string match constant:* $name]} {
    return [tie_net [string index $name end]]
  }
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    utl::error FLW 901 "ECO: net $name is not in the start database"
  }
  # An input port reaches the logic through its pin buffer
  if {[llength [$net getBTerms]] && [$net getFirstOutput] eq "NULL"} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
        return [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return $net
}

# Constants come from one tie cell of each kind, placed with the patch
set ::tie_nets {}
proc tie_net {value} {
  if {[dict exists $::tie_nets $value]} {
    return [dict get $::tie_nets $value]
  }
  lassign [expr {$value ? {sg13g2_tiehi L_HI} : {sg13g2_tielo L_LO}}] master pin
  set inst [odb::dbInst_create $::block [$::db findMaster $master] eco_tie_$value]
  set net [odb::dbNet_create $::block eco_net.tie_$value]
  [$inst findITerm $pin] connect $net
  lappend ::new_cells $inst
  dict set ::tie_nets $value $net
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 902 "ECO: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Clock cone
# The new registers take existing clock leaves (below), so a patch gate whose outputs reach only their clock
# pins would hang a dead copy of the clock mux on the clock ports' nets (run so-eco-e: the copy of
# core_clock_mux.root_mux on scan_clk's and core_clk's pin buffers, 0.144 ns more insertion in shift mode
# and hold -0.035 ns at the lane Gray synchronizers). Such gates are left out, back through their cone.
set outputs {}
set loads {}
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  dict for {pin name} [dict get $cell connections] {
    set mterm [$master findMTerm $pin]
    if {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"} {
      dict lappend outputs [dict get $cell name] $name
    } else {
      dict lappend loads $name [dict get $cell name]
    }
  }
}
foreach register [dict get $patch registers] {
  dict for {pin name} [dict get $register connections] {
    if {$pin ni {CLK Q}} {
      dict lappend loads $name [dict get $register name]
    }
  }
}
foreach item [dict get $patch rewire] {
  dict lappend loads [dict get $item net] [dict get $item sink]
}
set ::clock_cone {}
set changed 1
while {$changed} {
  set changed 0
  dict for {name nets} $outputs {
    if {[dict exists $::clock_cone $name]} {
      continue
    }
    set live 0
    foreach net $nets {
      if {[dict exists $loads $net]} {
        foreach load [dict get $loads $net] {
          if {![dict exists $::clock_cone $load]} {
            set live 1
          }
        }
      }
    }
    if {!$live} {
      dict set ::clock_cone $name 1
      set changed 1
    }
  }
}
utl::report "ECO: [dict size $::clock_cone] patch gates drive only the new registers' clock pins and are left out:\
 [dict keys $::clock_cone]"

# Taps
# The patch reuses nets of the start database. Where a reused net's driver has little setup slack on
# the start database (placement estimates), its new loads go on the output of one of the net's
# buffers instead, the copy whose driver has the most slack (run eco-d: the patch's loads on the
# merge's pop logic cost 0.54 ns on a lane's read counter at the slow corner).
set ::tap_slack 0.5
estimate_parasitics -placement
proc sta_pin {iterm} {
  return [get_pins [string map {\\[ [ \\] ]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}
proc pin_slack {iterm} {
  set slack [get_property [sta_pin $iterm] slack_max]
  if {![string is double -strict $slack] || $slack > 1e6} {
    return 1e6
  }
  return $slack
}
proc driver_slack {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 1e6
  }
  return [pin_slack $driver]
}
set ::taps {}
proc choose_tap {net} {
  set best $net
  set best_slack [driver_slack $net]
  if {$best_slack >= $::tap_slack} {
    return $net
  }
  set frontier [list $net]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach candidate $frontier {
      foreach iterm [$candidate getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          continue
        }
        set copy [[$inst findITerm X] getNet]
        if {$copy eq "NULL" || [$copy getSigType] ne "SIGNAL"} {
          continue
        }
        set slack [driver_slack $copy]
        if {$slack > $best_slack} {
          set best $copy
          set best_slack $slack
        }
        lappend next $copy
      }
    }
    set frontier $next
  }
  return $best
}
set reused {}
set ::load_slack {}
foreach cell [dict get $patch cells] {
  if {[dict exists $::clock_cone [dict get $cell name]]} {
    continue
  }
  set master [$db findMaster [dict get $cell master]]
  dict for {pin name} [dict get $cell connections] {
    set mterm [$master findMTerm $pin]
    if {$mterm ne "NULL" && [$mterm getIoType] eq "INPUT"} {
      dict set reused $name 1
    }
  }
}
foreach register [dict get $patch registers] {
  dict set reused [dict get $register connections D] 1
}
foreach item [dict get $patch rewire] {
  dict set reused [dict get $item net] 1
}
set retapped 0
foreach name [dict keys $reused] {
  if {[string match patch:* $name] || [string match constant:* $name]} {
    continue
  }
  set net [patch_net $name]
  set tap [choose_tap $net]
  # The existing loads' slack, before the patch changes the netlist, for the fanout rule below
  foreach iterm [$tap getITerms] {
    if {[$iterm isInputSignal]} {
      dict set ::load_slack $iterm [pin_slack $iterm]
    }
  }
  if {$tap ne $net} {
    dict set ::taps $name $tap
    incr retapped
    utl::report "ECO: [$net getName] (slack [format %.3f [driver_slack $net]] ns) tapped at [$tap getName]\
 ([format %.3f [driver_slack $tap]] ns)"
  }
}
utl::report "ECO: $retapped reused nets tapped at a buffered copy"
proc tapped_net {name} {
  if {[dict exists $::taps $name]} {
    return [dict get $::taps $name]
  }
  return [patch_net $name]
}

# Gates
set ::new_cells {}
foreach cell [dict get $patch cells] {
  if {[dict exists $::clock_cone [dict get $cell name]]} {
    continue
  }
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    utl::error FLW 903 "ECO: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [db_name eco.[dict get $cell name]]]
  lappend ::new_cells $inst
  dict for {pin name} [dict get $cell connections] {
    connect_pin $inst $pin [tapped_net $name]
  }
}

# Registers
# A new register is the scan flop of its synthesis master, on the clock, reset and scan enable nets of
# a register of the same domain, and goes into that register's scan chain right after it.
set new_registers {}
foreach register [dict get $patch registers] {
  set name [dict get $register name]
  set reference [$block findInst [db_name [dict get $register reference]]]
  if {$reference eq "NULL"} {
    utl::error FLW 904 "ECO: reference register [dict get $register reference] is not in the start database"
  }
  set master [$reference getMaster]
  set inst [odb::dbInst_create $block $master [db_name $name]]
  lappend ::new_cells $inst
  lappend new_registers $inst
  foreach pin {RESET_B SCE} {
    connect_pin $inst $pin [[$reference findITerm $pin] getNet]
  }
  connect_pin $inst D [tapped_net [dict get $register connections D]]
  connect_pin $inst Q [patch_net [dict get $register connections Q]]
  dict set clock_reference [$inst getName] $reference
}

# Load isolation
# An isolation buffer goes next to the net's driver, so the driver sees only a short stub more.
proc place_at_driver {buffer net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return
  }
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
}

# The patch reuses nets of the start database that compute what it needs, and some of them would get up to
# nine new loads. On the lanes' pop paths that slowed small drivers by up to 1.2 ns (setup -0.775 ns at the
# slow corner in the flow's final report). Every reused net with two or more new loads therefore drives them
# through buffers of its own, so the driver sees one new input for each eight loads. A net whose loads
# would pass the kit's fanout limit of eight (antenna diodes not counted) is isolated even for a single
# new load, and if the buffers alone would pass it, the existing loads with the most setup slack go behind
# them too (run so-eco-c: 29 pins over the limit, register outputs with eight loads and one more).
set ::fanout_limit 8
proc logic_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antennanp [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}
set patch_loads {}
foreach inst $::new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [string match eco_net.* [$net getName]]} {
      continue
    }
    dict lappend patch_loads [$net getName] $iterm
  }
}
set isolated 0
set moved_loads 0
proc isolate {net iterms} {
  set groups [expr {([llength $iterms] + $::fanout_limit - 1) / $::fanout_limit}]
  for {set group 0} {$group < $groups} {incr group} {
    incr ::isolated
    set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_2] eco_isolate_$::isolated]
    set branch [odb::dbNet_create $::block eco_net.isolate_$::isolated]
    foreach iterm [lrange $iterms [expr {$group * $::fanout_limit}] [expr {($group + 1) * $::fanout_limit - 1}]] {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    place_at_driver $buffer $net
    lappend ::new_cells $buffer
    touch $branch
  }
}
dict for {name iterms} $patch_loads {
  set net [$block findNet $name]
  set existing {}
  foreach iterm [logic_loads $net] {
    if {$iterm ni $iterms} {
      lappend existing $iterm
    }
  }
  set count [llength $existing]
  if {[llength $iterms] < 2 && $count + [llength $iterms] <= $::fanout_limit} {
    continue
  }
  set move 0
  while {$count - $move + ([llength $iterms] + $move + $::fanout_limit - 1) / $::fanout_limit > $::fanout_limit} {
    incr move
  }
  if {$move} {
    set ranked {}
    foreach iterm $existing {
      set slack [expr {[dict exists $::load_slack $iterm] ? [dict get $::load_slack $iterm] : 0}]
      lappend ranked [list $slack $iterm]
    }
    foreach pair [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$move - 1}]] {
      lappend iterms [lindex $pair 1]
      incr moved_loads
    }
    touch $net
  }
  isolate $net $iterms
}
utl::report "ECO: $isolated isolation buffers on reused nets, $moved_loads existing loads moved behind them for the fanout limit"

# Changed inputs of registers and macros
set rewired 0
foreach item [dict get $patch rewire] {
  lassign [split [dict get $item sink] /] name pin
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 905 "ECO: register $name is not in the start database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  # The old net may run through hold delay cells to the pin: the patch drives the pin directly, and the
  # hold repair below sees it again.
  connect_pin $inst $pin [tapped_net [dict get $item net]]
  lappend ::swept_from $old
  incr rewired
}
utl::report "ECO: [expr {[llength [dict get $patch cells]] - [dict size $::clock_cone]}] gates, [llength $new_registers] registers,\
 $rewired inputs rewired"

# Dead logic
# Cells whose outputs drive nothing once the inputs above have moved are removed, back through their cone.
# Antenna diodes count as no load.
set ::swept {}
proc live_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antennanp [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set queue $::swept_from
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [live_loads $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    continue
  }
  set dead 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [live_loads [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL"} {
      continue
    }
    touch $pin_net
    if {[$iterm isInputSignal]} {
      lappend queue $pin_net
    }
  }
  lappend ::swept [$inst getName]
  # Diodes on the dead net go with it
  foreach iterm [$net getITerms] {
    set diode [$iterm getInst]
    if {[string match sg13g2_antennanp [[$diode getMaster] getName]]} {
      lappend ::swept [$diode getName]
      odb::dbInst_destroy $diode
    }
  }
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
  }
}
utl::report "ECO: [llength $::swept] dead cells removed"

# Core reset buffer
# core_rst_n ran from its pin to two fanout buffers with no buffer at the pin (0.26 pF at the slow
# corner), so a buffer goes next to the pin and takes every load, the antenna diodes of the long wire too.
set reset_net [$block findNet core_rst_n]
touch $reset_net
set pin_box [lindex [[lindex [[$block findBTerm core_rst_n] getBPins] 0] getBoxes] 0]
set core [$block getCoreArea]
set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
set reset_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco_core_rst_n_buffer]
set buffered [odb::dbNet_create $block eco_net.core_rst_n_buffered]
foreach iterm [$reset_net getITerms] {
  $iterm disconnect
  $iterm connect $buffered
}
[$reset_buffer findITerm A] connect $reset_net
[$reset_buffer findITerm X] connect $buffered
$reset_buffer setLocation $x $y
$reset_buffer setPlacementStatus PLACED
lappend ::new_cells $reset_buffer
touch $buffered
utl::report "ECO: [$reset_buffer getName] ([[$reset_buffer getMaster] getName]) buffers core_rst_n at its pin"

# Places of the new cells
# A new cell starts at the mean of the placed pins on its nets, so the patch gathers around the logic
# that it joins. The gates are taken in several passes, as a gate between two new ones has a place only
# once they have.
proc placed_pins_mean {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$other_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $::new_cells {
    if {[$inst getPlacementStatus] ne "NONE"} {
      continue
    }
    set mean [placed_pins_mean $inst]
    if {[llength $mean]} {
      $inst setLocation {*}$mean
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $::new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    utl::error FLW 906 "ECO: no place for [$inst getName]"
  }
}

# Far single loads
# A reused net with one new load far from its driver gets an isolation buffer too, as the wire to the
# patch would load the driver like several gates.
set far 0
dict for {name iterms} $patch_loads {
  if {[llength $iterms] != 1} {
    continue
  }
  set iterm [lindex $iterms 0]
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  # A load already behind a buffer for the fanout limit stays there
  if {$driver eq "NULL" || [$iterm getNet] ne $net || [[$iterm getInst] getPlacementStatus] eq "NONE"} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lassign [[$iterm getInst] getLocation] load_x load_y
  if {abs($driver_x - $load_x) + abs($driver_y - $load_y) < 25000} {
    continue
  }
  incr far
  isolate $net [list $iterm]
}
utl::report "ECO: $far reused nets with one new load over 25 um from the driver drive it through a buffer"

# Legalization of the new cells only
set new_names {}
foreach inst $::new_cells {
  dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Clock leaves of the new registers
# A new register goes on the leaf net of the nearest register of its domain whose leaf drives fewer than
# eight sinks, the kit's fanout limit, so the tree's buffers and their slew stay as they are.
source [file join [file dirname [info script]] clock_leaf.tcl]
foreach inst $new_registers {
  set leaf [clock_leaf_for $inst [dict get $clock_reference [$inst getName]]]
  connect_pin $inst CLK $leaf
}

# Scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]
set chains [scan_insert $new_registers $clock_reference $::env(START_SCAN_REPORT) $report_dir/scan_chains.rpt]

# Detailed routing, then diodes for what the global estimate missed, up to three rounds. The fill comes
# out first each round, as the diodes need free sites.
proc route_with_antennas {} {
  filler_placement $::fill_cells
  global_connect
  detailed_route -output_drc $::report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
  set round 0
  while {[check_antennas -report_file $::report_dir/antenna.rpt] && $round < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    filler_placement $::fill_cells
    global_connect
    detailed_route -output_drc $::report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
    incr round
  }
}

# Incremental routing
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The patch's own nets, which decide below which repairs are the patch's
set patch_touched $::touched
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
global_connect
write_db $report_dir/eco_placed.odb
route_with_antennas

# Timing repair on the patch
# The extracted timing of the routed patch, as the frozen flow's hold ECO takes it: setup fixes and
# delay cells on the pins under the margins, in up to three rounds, since a setup fix can leave the path
# still short once it is routed (run eco-b: -0.383 ns after one round; run eco-d: -0.111 ns in the timing of its second checkpoint). The ECO's timing scripts are more cautious than sign-off, and
# release 1.0 passed sign-off with some pins under their hold margin, so a delay cell that the patch did not
# make necessary (on a pin whose cell and driver are both away from the patch's nets) is taken out again.
for {set round 1} {$round <= 3} {incr round} {
  remove_fillers
  global_route -start_incremental
  set repairs [hold_eco $report_dir/eco_routed_$round.odb 0.05]
  set related {}
  foreach name [dict keys $patch_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        dict set related [[$iterm getInst] getName] 1
      }
    }
  }
  set undone 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] || ![string match hold_eco_* $name]
        || [string match hold_eco_setup_* $name]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set driver [$input getFirstOutput]
    set near [expr {$driver ne "NULL" && [dict exists $related [[$driver getInst] getName]]}]
    foreach iterm [$output getITerms] {
      if {[dict exists $related [[$iterm getInst] getName]]} {
        set near 1
      }
    }
    if {$near} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    touch $input
    incr undone
  }
  utl::report "ECO: $undone delay cells away from the patch taken out again, [expr {$repairs - $undone}] repairs kept"

  # A cell of the start database keeps its place: one that the repair sized up keeps the larger cell only
  # where it fits in its row as it stands, else it goes back to its own (run so-eco-c: rebuffer5381,
  # sized up and moved one row by the legalizer).
  set kept 0
  set reverted 0
  foreach name $::eco_resized {
    if {![dict exists $start_cells $name]} {
      continue
    }
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set overlap [expr {![[$block getCoreArea] contains $box]}]
    foreach other [$block getInsts] {
      if {$other eq $inst || ![dict exists $start_cells [$other getName]]} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
          && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        set overlap 1
        break
      }
    }
    if {$overlap} {
      $inst swapMaster [$db findMaster [lindex [dict get $start_cells $name] 2]]
      incr reverted
    } else {
      incr kept
    }
  }
  utl::report "ECO: $kept start cells sized up in place, $reverted left at their size for want of room"
  # Only the repair cells are legalized
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  route_with_antennas
  if {$repairs - $undone == 0} {
    break
  }
}

# What the patch changed
set added 0
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] x y start_master
  lassign [$inst getLocation] now_x now_y
  if {$master ne $start_master} {
    lappend resized $name
  } elseif {$x != $now_x || $y != $now_y} {
    lappend moved $name
  }
}
set removed {}
dict for {name state} $start_cells {
  if {[$block findInst $name] eq "NULL" && ![string match sg13g2_fill_* [lindex $state 2]]} {
    lappend removed $name
  }
}
set channel [open $report_dir/eco_changes.rpt w]
puts $channel "added $added"
puts $channel "removed [llength $removed]"
puts $channel "resized [llength $resized]"
puts $channel "moved [llength $moved]"
puts $channel "rerouted [dict size $::touched]"
foreach name $removed {
  puts $channel "removed $name"
}
foreach name $resized {
  puts $channel "resized $name"
}
foreach name $moved {
  puts $channel "moved $name"
}
close $channel
utl::report "ECO: added $added, removed [llength $removed], resized [llength $resized], moved [llength $moved]"
if {[llength $moved]} {
  utl::error FLW 907 "ECO: [llength $moved] cells of the start database moved (eco_changes.rpt)"
}
write_db $::env(STAGE_OUT)
