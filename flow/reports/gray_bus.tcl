# Gray pointer buses at one corner: launch to first synchronizer, and bit-to-bit spread
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# One corner's views
source [file join [file dirname [info script]] .. corner_views.tcl]
read_corner_views $platform $corner
read_db $::env(STAGE_IN)

# Parasitics
# A SPEF when one is named (the corner's own), else extraction of a routed database, else the flow's
# placement estimate, both with the corner's parasitics of flow/parasitics.tcl.
source [file join [file dirname [info script]] .. parasitics.tcl]
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    utl::error FLW 601 "SPEF $::env(SPEF) not found."
  }
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef [file rootname $::env(REPORT)].spef
  read_corner_spefs [file rootname $::env(REPORT)].spef $corner
  set parasitics "extracted from the routed database, $corner corner's capacitance"
} else {
  set_rc_corners $corner
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Limits
# The specification's bounds, which a variable of the same name overrides to test the report.
proc limit {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set delay_limit [limit GRAY_DELAY_LIMIT 5.0]
set spread_limit [limit GRAY_SPREAD_LIMIT 1.0]
set lane_depth $::env(LANE_DEPTH)
set width 0
while {(1 << $width) < 2 * $lane_depth} {
  incr width
}

# Buses
# A bus is a synchronizer with more than one first-stage flop. Each bit must be launched by exactly
# one register of another clock.
set buses {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -data_pins] {
    set name [get_full_name $pin]
    if {![regexp {^(.*)\.sync_stage1\[(\d+)\][^/]*/D$} $name -> synchronizer bit]} {
      continue
    }
    set launch [get_fanin -to $pin -startpoints_only]
    if {[llength $launch] != 1} {
      utl::error FLW 602 "$name has [llength $launch] start points."
    }
    dict set buses $synchronizer capture [get_full_name $clock]
    dict set buses $synchronizer bits $bit [list $launch $pin]
  }
}

# Each lane has a write pointer into the core and a read pointer back
set expected {}
foreach lane {0 1 2 3} {
  dict set expected "lane$lane write pointer" [list lane_clk$lane core_clk]
  dict set expected "lane$lane read pointer" [list core_clk lane_clk$lane]
}

# Delay and spread
# The delay runs from the launching register's clock pin to the first stage's D pin (clock to Q and
# wire, late). A bit's arrival is its D arrival less its own first stage's clock arrival, and the
# spread is the range of those over the bus, late and early each taken alone.
proc bus_figures {bits} {
  set delays {}
  set late {}
  set early {}
  set detail {}
  foreach bit [lsort -integer [dict keys $bits]] {
    lassign [dict get $bits $bit] launch data
    set capture [get_pins [get_full_name [get_cells -of_objects $data]]/CLK]
    set data_late [expr {max([get_property $data arrival_max_rise], [get_property $data arrival_max_fall])}]
    set data_early [expr {min([get_property $data arrival_min_rise], [get_property $data arrival_min_fall])}]
    set delay [expr {$data_late - [get_property $launch arrival_max_rise]}]
    set relative_late [expr {$data_late - [get_property $capture arrival_max_rise]}]
    set relative_early [expr {$data_early - [get_property $capture arrival_min_rise]}]
    lappend delays $delay
    lappend late $relative_late
    lappend early $relative_early
    lappend detail [format "    bit %2d  %-60s delay %6.3f  arrival late %6.3f early %6.3f" \
      $bit [get_full_name [get_cells -of_objects $launch]] $delay $relative_late $relative_early]
  }
  set spread [expr {max([tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late],
                        [tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early])}]
  return [list [tcl::mathfunc::max {*}$delays] $spread $detail]
}

set lines {}
set details {}
lappend lines "Gray pointer buses at the $corner corner, parasitics: $parasitics"
lappend lines [format "%-20s %-10s %-10s %4s %9s %6s %10s %6s  %s" bus launch capture bits \
  delay_ns limit spread_ns limit result]
set failures 0
set found {}
dict for {synchronizer bus} $buses {
  set launch_clock [get_full_name [get_property [lindex [dict get $bus bits] 1 0] clocks]]
  set capture_clock [dict get $bus capture]
  set label $synchronizer
  dict for {name clocks} $expected {
    if {$clocks eq [list $launch_clock $capture_clock]} {
      set label $name
    }
  }
  if {[dict size [dict get $bus bits]] < 2} {
    continue
  }
  lappend found $label
  lassign [bus_figures [dict get $bus bits]] delay spread detail
  set bits [dict size [dict get $bus bits]]
  set problems {}
  if {$bits != $width} {
    lappend problems "width, $width expected"
  }
  if {$delay > $delay_limit} {
    lappend problems delay
  }
  if {$spread > $spread_limit} {
    lappend problems spread
  }
  set result [expr {$problems eq {} ? "pass" : "FAIL [join $problems {, }]"}]
  if {$problems ne {}} {
    incr failures
  }
  lappend lines [format "%-20s %-10s %-10s %4d %9.3f %6.2f %10.3f %6.2f  %s" $label $launch_clock \
    $capture_clock $bits $delay $delay_limit $spread $spread_limit $result]
  lappend details "  $label ($synchronizer)" {*}$detail
}
dict for {name clocks} $expected {
  if {$name ni $found} {
    lappend lines [format "%-20s %-10s %-10s %4s %9s %6.2f %10s %6.2f  FAIL not found" $name \
      {*}$clocks - - $delay_limit - $spread_limit]
    incr failures
  }
}
lappend lines [expr {$failures ? "FAIL: $failures buses miss a bound or are missing" : "PASS"}]
lappend lines "" "Bits" {*}$details

set text [join $lines \n]
puts $text
if {[info exists ::env(REPORT)]} {
  file mkdir [file dirname $::env(REPORT)]
  set channel [open $::env(REPORT) w]
  puts $channel $text
  close $channel
}
exit [expr {$failures ? 1 : 0}]
