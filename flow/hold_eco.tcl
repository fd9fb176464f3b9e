# Timing ECO on the routed design, sourced by flow/route.tcl after detailed routing
#
# Repair before routing works on global-route estimates: on run route-d41-e the SRAM address inputs
# came out 3 ps short at the fast corner once extracted, run route-d41-g, the first that also timed
# scan_clk, came out 0.11 ns short, and run route-d41-i missed setup by 0.115 ns on one crossing. Repair
# in the routing session can't take extracted parasitics (repair_timing stops with EST-0104 after
# read_spef there), and a session of its own can't route (the detailed router stops with DRT-1010 on its
# own off-grid pin jogs when it reads a routed database back). So the routed design is written as a
# checkpoint, flow/hold_endpoints.tcl extracts it and times it in a session for each corner, as
# sign-off does, and this session applies what they list: setup fixes (a stronger cell, or a buffer at
# a weak driver's output) on paths under 0.1 ns at the slow corner, then a delay cell in front of each
# pin under the hold margin whose setup slack can take it. Only the new and resized cells are
# legalized, and detailed routing connects them.

# This file's folder, where the timing sessions' script lies
set ::hold_eco_dir [file dirname [file normalize [info script]]]

# Delay cells, the smallest first, with their delay at the slow corner (ns), which setup must afford
set ::hold_cells {sg13g2_dlygate4sd1_1 0.30 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd3_1 0.75}
# A delay cell adds about this fraction of its slow delay at the fast corner, where hold misses most
set ::hold_fast_fraction 0.35
# Setup fixes go on paths under this slack at the slow corner (ns)
set ::setup_eco_margin 0.1
# The buffer between a delay cell and a macro pin, and its delay at the slow corner (ns)
set ::hold_driver sg13g2_buf_4
set ::hold_driver_delay 0.15

# The smallest delay cell whose fast-corner delay covers NEED (ns), or the largest: {cell slow_delay}
proc hold_cell {need} {
  foreach {cell slow} $::hold_cells {
    if {$slow * $::hold_fast_fraction >= $need} {
      return [list $cell $slow]
    }
  }
  return [lrange $::hold_cells end-1 end]
}

proc hold_eco {checkpoint margin} {
  set list $::report_dir/hold_endpoints.txt
  file delete $list
  write_db $checkpoint
  set env_in $::env(STAGE_IN)
  set ::env(STAGE_IN) $checkpoint
  set ::env(HOLD_MARGIN) $margin
  set ::env(SETUP_MARGIN) $::setup_eco_margin
  set ::env(REPORT) $list
  foreach old [glob -nocomplain $list.*] {
    file delete $old
  }
  # The extraction, then a session for each corner and mode, side by side
  set script [file join $::hold_eco_dir hold_endpoints.tcl]
  set ::env(MODE) extract
  set ::env(CORNER) slow
  exec openroad -exit -no_splash -threads $::env(THREADS) $script >@ stdout 2>@ stderr
  set sessions {}
  set threads [expr {max(1, $::env(THREADS) / 3)}]
  foreach mode {func shift} {
    foreach corner {slow typ fast} {
      lappend sessions "MODE=$mode CORNER=$corner openroad -exit -no_splash -threads $threads $script\
        > $list.$mode.$corner.log 2>&1 &"
    }
  }
  exec bash -c "[join $sessions \n]\nwait"
  # Every list must be complete; a session that stopped leaves none, or one without its end line
  set merged {}
  foreach mode {func shift} {
    foreach corner {slow typ fast} {
      set part $list.$mode.$corner
      if {![file exists $part]} {
        utl::error FLW 807 "No hold endpoint list $part (see $part.log)."
      }
      set channel [open $part]
      set lines [split [string trim [read $channel]] \n]
      close $channel
      if {![regexp {^end (\d+)$} [lindex $lines end] -> count] || $count != [llength $lines] - 1} {
        utl::error FLW 801 "Hold endpoint list $part is incomplete."
      }
      foreach line [lrange $lines 0 end-1] {
        lassign $line pin slack
        if {![dict exists $merged $pin] || $slack < [dict get $merged $pin]} {
          dict set merged $pin $slack
        }
      }
      utl::report "Hold endpoints under $margin ns, $mode at $corner: $count"
    }
  }
  # Setup slack of each pin at the slow corner in the functional mode
  set channel [open $list.setup_slack]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {![regexp {^end (\d+)$} [lindex $lines end] -> count] || $count != [llength $lines] - 1} {
    utl::error FLW 808 "Setup slack list $list.setup_slack is incomplete."
  }
  set setup_of {}
  foreach line [lrange $lines 0 end-1] {
    dict set setup_of {*}$line
  }
  set channel [open $list w]
  dict for {pin slack} $merged {
    set setup [expr {[dict exists $setup_of $pin] ? [dict get $setup_of $pin] : "none"}]
    puts $channel "$pin $slack $setup"
  }
  puts $channel "end [dict size $merged]"
  close $channel
  set ::env(STAGE_IN) $env_in

  # Setup fixes, before the delay cells, whose room they make
  set channel [open $list.setup]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {![regexp {^end (\d+)$} [lindex $lines end] -> count] || $count != [llength $lines] - 1} {
    utl::error FLW 806 "Setup fix list $list.setup is incomplete."
  }
  # Resizing leaves the nets' estimates invalid, which stops the next insert_buffer (EST-0104), so
  # they are estimated again before the buffers go in.
  estimate_parasitics -placement
  set ::eco_resized {}
  set buffered 0
  foreach line [lrange $lines 0 end-1] {
    lassign $line kind name cell
    if {$kind eq "size"} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
      lappend ::eco_resized [[sta::sta_to_db_inst [get_cells $name]] getName]
    }
  }
  estimate_parasitics -placement
  foreach line [lrange $lines 0 end-1] {
    lassign $line kind name cell
    if {$kind eq "buffer"} {
      set net [get_nets $name]
      set driver [sta::sta_to_db_inst [[lindex [get_pins -of_objects $net -filter "direction==output"] 0] instance]]
      lassign [$driver getLocation] x y
      incr buffered
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_eco_setup_$buffered
    }
  }
  utl::report "Setup ECO: [llength $::eco_resized] cells sized up, $buffered buffers added."

  # The list must be complete
  set channel [open $list]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {![regexp {^end (\d+)$} [lindex $lines end] -> count] || $count != [llength $lines] - 1} {
    utl::error FLW 801 "Hold endpoint list $list is incomplete."
  }

  # After detailed routing the global routes that the resizer's estimates came from are gone, and it
  # stops with EST-0104 on the first new cell; placement estimates (set above) give it a consistent
  # state. They place the new cells only: their delays were chosen from the extracted timing above.
  set added [llength $::eco_resized]
  incr added $buffered
  set skipped 0
  set gray_need {}
  foreach line [lrange $lines 0 end-1] {
    lassign $line pin hold setup
    # A delay on some bits of a Gray pointer would widen its bit-to-bit spread (at most 1.0 ns), so
    # every bit of a pointer's synchronizer gets the same delay cell, below. Only the D input is the
    # pointer's: the scan input of a chain's first synchronizer bit is a pin of its own (run
    # signoff-j: scan_in[2] to lane 2's bit 5 SCD, -0.078 ns at the fast corner, had no delay cell).
    if {[regexp {^(.*pointer_sync\.sync_stage1)\[\d+\][^/]*/D$} $pin -> bus]} {
      if {![dict exists $gray_need $bus] || $margin - $hold > [dict get $gray_need $bus]} {
        dict set gray_need $bus [expr {$margin - $hold}]
      }
      continue
    }
    lassign [hold_cell [expr {$margin - $hold}]] chosen slow
    set sta_pin [get_pins $pin]
    set inst [sta::sta_to_db_inst [$sta_pin instance]]
    set iterm [$inst findITerm [get_property $sta_pin lib_pin_name]]
    set macro [[$inst getMaster] isBlock]
    set cost [expr {$slow + ($macro ? $::hold_driver_delay : 0)}]
    if {![string is double -strict $setup] || $setup - $cost < 0.1} {
      utl::warn FLW 802 "Hold ECO: no room for a delay cell at $pin (hold $hold ns, setup $setup ns)."
      incr skipped
      continue
    }
    # The cells go at the pin, not at the instance's origin, which for a macro can be far from it.
    lassign [$iterm getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr added
    insert_buffer -buffer_cell $chosen -load_pins $sta_pin -location $location -buffer_name hold_eco_$added
    # A delay cell's weak output would drive a macro pin's wire over the pin's slew limit (run
    # signoff-h: an SRAM's A_DIN at 1.43 ns against 0.595), so a buffer drives the macro pin.
    if {$macro} {
      insert_buffer -buffer_cell $::hold_driver -load_pins $sta_pin -location $location \
        -buffer_name hold_eco_driver_$added
    }
  }
  # Gray pointer synchronizers: one delay cell of the same kind in front of every bit
  set gray_cells 0
  dict for {bus need} $gray_need {
    lassign [hold_cell $need] chosen slow
    foreach cell [get_cells -quiet *pointer_sync.sync_stage1*] {
      set name [get_full_name $cell]
      if {[string first "$bus\[" $name] != 0} {
        continue
      }
      set sta_pin [get_pins -of_objects $cell -filter "lib_pin_name==D"]
      set inst [sta::sta_to_db_inst $cell]
      lassign [[$inst findITerm D] getAvgXY] found x y
      incr added
      incr gray_cells
      insert_buffer -buffer_cell $chosen -load_pins $sta_pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_eco_$added
    }
    utl::report "Hold ECO: $chosen in front of every bit of $bus (worst need [format %.3f $need] ns)."
  }
  utl::report "Hold ECO: [expr {$added - [llength $::eco_resized] - $buffered}] delay cells added\
 ($gray_cells on Gray pointer synchronizers), $skipped endpoints left without one."
  return $added
}

# Gray pointers stay direct
# Hold repair for the scan shift path out of a Gray pointer flop puts its delay cell right behind the
# flop, in front of the pointer's synchronizer too. On run route-d41-g that left one bit of lane 0's
# write pointer 1.1 ns later than the others (spread 1.134 ns against 1.0). Every synchronizer first
# stage of a pointer is joined again to the net in front of such delay cells; the delay stays on the
# scan path, and the synchronizer's own hold in shift rests on the scan clock's balancing.
proc keep_gray_direct {} {
  set joined 0
  foreach inst [$::block getInsts] {
    if {![string match *pointer_sync.sync_stage1* [$inst getName]]} {
      continue
    }
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} {
      continue
    }
    set net [$d getNet]
    set source $net
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [$source getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set source [[[$driver getInst] findITerm A] getNet]
    }
    if {$source ne $net} {
      $d disconnect
      $d connect $source
      incr joined
    }
  }
  utl::report "Gray pointer synchronizers joined back in front of delay cells: $joined"
}
