# Hold endpoints of a routed database, with extracted parasitics, for the routing stage's hold ECO
# Run as its own session by flow/route.tcl: STAGE_IN is the routed checkpoint, REPORT the list to write.
# Each line: endpoint pin, worst hold slack over both corners, worst setup slack (ns). Only data pins of
# cells whose hold slack is under HOLD_MARGIN are listed; the last line is "end COUNT", so that a list
# cut short is never taken for a complete one.
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocks.tcl]
time_scan_clock

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/6_0_droute.spef
read_corner_spefs $::env(BUILD_DIR)/6_0_droute.spef {slow fast}

# The shift mode's tester budgets on scan_clk, as constraints/shift.sdc gives them, so that input hold
# and reset removal in shift are listed too (run route-d41-g: lane2_data[0] -0.25 ns, lane_rst_n2
# -0.20 ns at sign-off).
set tester_clock [at_mean_arrival scan_clk]
set tester_inputs [get_ports {scan_in* lane*_data* lane_rst_n* core_rst_n ring_rst_n ring_in_* m_axis_tready}]
set_input_delay {*}$tester_clock -max 10.0 -add_delay $tester_inputs
set_input_delay {*}$tester_clock -min 0.0 -add_delay $tester_inputs

report_worst_slack -max
report_worst_slack -min
set margin $::env(HOLD_MARGIN)

# Endpoints under the margin at either corner, from the end-point format of report_checks
set worst {}
foreach corner {slow fast} {
  set listing $::env(REPORT).$corner
  report_checks -path_delay min -corner $corner -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1 -format end -digits 4 > $listing
  set channel [open $listing]
  set text [read $channel]
  close $channel
  set rows 0
  set parsed 0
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
  utl::report "$corner corner: $rows endpoints under $margin ns"
}

set channel [open $::env(REPORT) w]
set count 0
dict for {pin slack} $worst {
  set found [get_pins -quiet $pin]
  if {$found eq {}} {
    continue
  }
  set setup [get_property $found slack_max]
  puts $channel [format "%s %.4f %s" $pin $slack $setup]
  incr count
}
puts $channel "end $count"
close $channel
utl::report "Hold endpoints under $margin ns: $count"
