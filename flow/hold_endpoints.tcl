# Timing of a routed database at one corner in one mode, for the routing stage's ECO
# Run by flow/hold_eco.tcl as a session of its own for each corner and mode, as sign-off times them.
# The flow's own sessions load both corners and time scan_clk beside the functional clocks under the
# functional SDC, whose hold exceptions on the scan and reset ports hid the tester's budgets: the ECO
# of run route-d41-i never saw the scan input holds that sign-off found (-0.151 ns at the fast corner,
# 21 endpoints) nor lane_rst_n2's removal (-0.057 ns).
#
# STAGE_IN is the routed checkpoint, CORNER slow, typ or fast, MODE func or shift, REPORT the lists'
# base name. MODE extract writes the SPEF and its corner copies beside the checkpoint, which the other
# sessions read.
# Writes REPORT.MODE.CORNER: each pin under HOLD_MARGIN with its hold slack (ns), then "end COUNT", so
# that a list cut short is never taken for a complete one. The slow functional session also writes
# REPORT.setup_slack (setup slack of every register and macro input pin) and REPORT.setup (setup
# fixes, see below).
set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(PLATFORM_DIR)
set flow [file dirname [info script]]
source [file join $flow parasitics.tcl]

# One corner's views
source [file join $flow corner_views.tcl]
read_corner_views $platform $corner
read_db $::env(STAGE_IN)
set nominal [file rootname $::env(STAGE_IN)].spef

# MODE extract: the nominal extraction and its corner copies, which the other sessions read
if {$mode eq "extract"} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $nominal
  foreach scaled [dict keys $::rc_scale] {
    corner_spef $nominal $scaled
  }
  exit
}

# Parasitics, before the SDC too, so that the port budgets count from arrivals on the routed wires
set spef [expr {[dict exists $::rc_scale $corner] ? "[file rootname $nominal]_$corner.spef" : $nominal}]
if {![file exists $spef]} {
  utl::error FLW 805 "SPEF $spef not found."
}
read_spef $spef

# The mode's own SDC, as sign-off reads it
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_analysis_type_cmd on_chip_variation
read_spef $spef

# Setup fixes (slow corner, functional budgets)
# Each stage of a path under SETUP_MARGIN whose output slews over 0.4 ns drives more wire than its
# size can: the driver is sized up where the kit has a stronger cell of its kind, else a buf_4 goes
# at its output. Lines: "size INSTANCE CELL" or "buffer NET", then "end COUNT".
proc setup_fixes {margin listing} {
  set fixes {}
  foreach end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
                 -slack_max $margin] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      if {[get_property $pin slew_max] < 0.4} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set cell [get_full_name [get_property $inst liberty_cell]]
      set cell [lindex [split $cell /] end]
      # A delay cell is there for hold
      if {[string match sg13g2_dlygate* $cell]} {
        continue
      }
      set stronger {}
      if {[regexp {^(sg13g2_\w+)_(\d+)$} $cell -> kind drive]} {
        foreach next {2 4 8} {
          if {$next > $drive && [get_lib_cells -quiet */${kind}_$next] ne {}} {
            set stronger ${kind}_$next
            break
          }
        }
      }
      if {$stronger ne {}} {
        dict set fixes "size [get_full_name $inst]" $stronger
      } else {
        dict set fixes "buffer [get_full_name [get_nets -of_objects $pin]]" {}
      }
    }
  }
  set channel [open $listing w]
  dict for {fix cell} $fixes {
    puts $channel [string trim "$fix $cell"]
  }
  puts $channel "end [dict size $fixes]"
  close $channel
  utl::report "Setup fixes: [dict size $fixes]"
}
if {$corner eq "slow" && $mode eq "func"} {
  report_worst_slack -max
  setup_fixes $::env(SETUP_MARGIN) $::env(REPORT).setup
  set pins [concat [all_registers -data_pins] [all_registers -async_pins]]
  foreach inst [get_cells *] {
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      lappend pins {*}[get_pins -of_objects $inst -filter "direction==input"]
    }
  }
  set channel [open $::env(REPORT).setup_slack w]
  foreach pin $pins {
    puts $channel "[get_full_name $pin] [get_property $pin slack_max]"
  }
  puts $channel "end [llength $pins]"
  close $channel
}

report_worst_slack -min
set margin $::env(HOLD_MARGIN)

# Endpoints under the margin, from the end-point format of report_checks
set listing $::env(REPORT).$mode.$corner.rpt
report_checks -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 \
  -format end -digits 4 > $listing
set channel [open $listing]
set text [read $channel]
close $channel
set rows 0
set parsed 0
set worst {}
foreach line [split $text \n] {
  if {[regexp {\((VIOLATED|MET)\)\s*$} $line]} {
    incr rows
  }
  if {[regexp {^(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> pin required arrival slack]} {
    incr parsed
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
      dict set worst $pin $slack
    }
  }
}
if {$parsed != $rows} {
  utl::error FLW 803 "Read $parsed of $rows endpoint lines in $listing."
}
set channel [open $::env(REPORT).$mode.$corner w]
dict for {pin slack} $worst {
  puts $channel [format "%s %.4f" $pin $slack]
}
puts $channel "end [dict size $worst]"
close $channel
utl::report "$mode, $corner corner: $rows endpoints under $margin ns"
