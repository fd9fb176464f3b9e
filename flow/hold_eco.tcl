# Hold ECO on the routed design, sourced by flow/route.tcl after detailed routing
#
# Hold repair before routing works on global-route estimates: on run route-d41-e the SRAM address inputs
# came out 3 ps short at the fast corner once extracted, and run route-d41-g, the first that also timed
# scan_clk, came out 0.11 ns short. Repair in the routing session can't take extracted parasitics
# (repair_timing stops with EST-0104 after read_spef there), and a session of its own can't route (the detailed router stops
# with DRT-1010 on its own off-grid pin jogs when it reads a routed database back). So the routed design
# is written as a checkpoint, flow/hold_endpoints.tcl extracts and times it in a session of its own and
# lists every endpoint under the margin, and this session puts a delay cell in front of each such pin
# whose setup slack can take it. Only the new cells are legalized, and detailed routing connects them.

# Delay cells, the smallest first, with their delay at the slow corner (ns), which setup must afford
set ::hold_cells {sg13g2_dlygate4sd1_1 0.30 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd3_1 0.75}
# A delay cell adds about this fraction of its slow delay at the fast corner, where hold misses most
set ::hold_fast_fraction 0.35
# The buffer between a delay cell and a macro pin, and its delay at the slow corner (ns)
set ::hold_driver sg13g2_buf_4
set ::hold_driver_delay 0.15

proc hold_eco {checkpoint margin} {
  set list $::report_dir/hold_endpoints.txt
  file delete $list
  write_db $checkpoint
  set env_in $::env(STAGE_IN)
  set ::env(STAGE_IN) $checkpoint
  set ::env(HOLD_MARGIN) $margin
  set ::env(REPORT) $list
  exec openroad -exit -no_splash -threads $::env(THREADS) \
    [file join [file dirname [info script]] hold_endpoints.tcl] >@ stdout 2>@ stderr
  set ::env(STAGE_IN) $env_in

  # The list must be complete
  set channel [open $list]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {![regexp {^end (\d+)$} [lindex $lines end] -> count] || $count != [llength $lines] - 1} {
    utl::error FLW 801 "Hold endpoint list $list is incomplete."
  }

  # After detailed routing the global routes that the resizer's estimates came from are gone, and it
  # stops with EST-0104 on the first new cell; placement estimates give it a consistent state. They
  # place the new cells only: their delays were chosen from the extracted timing above.
  estimate_parasitics -placement
  set added 0
  set skipped 0
  foreach line [lrange $lines 0 end-1] {
    lassign $line pin hold setup
    # A delay on some bits of a Gray pointer would widen its bit-to-bit spread (at most 1.0 ns), so
    # the pointer synchronizers are left to the scan clock's balancing.
    if {[string match *pointer_sync.sync_stage1* $pin]} {
      utl::warn FLW 804 "Hold ECO: Gray pointer bit $pin left as it is (hold $hold ns)."
      incr skipped
      continue
    }
    set need [expr {$margin - $hold}]
    set chosen {}
    foreach {cell slow} $::hold_cells {
      if {$slow * $::hold_fast_fraction >= $need} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq {}} {
      lassign [lrange $::hold_cells end-1 end] chosen slow
    }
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
  utl::report "Hold ECO: $added delay cells added, $skipped endpoints left without one."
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
