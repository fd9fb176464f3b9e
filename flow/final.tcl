# Final database, netlist and parasitics; flow/views.tcl writes the abstract, Liberty and SDC views
set out $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

# Fill
# The rows were filled ahead of detailed routing. This closes any gap left since, without decap.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Database and DEF
# Both are written before extraction, which drops the router's patches. The database goes under a
# temporary name and takes its own name only when every other output of the stage is written, so
# that a stage stopped half-way leaves no final.odb for make to take as done.
write_db $::env(STAGE_OUT).part
write_def $out/final.def

# Netlist
write_verilog -remove_cells $fill_cells $out/final.v

# Parasitics
# One extraction with the kit's rules, nominal, and a copy for each corner with its capacitance scaled
# (flow/parasitics.tcl): final_slow.spef and final_fast.spef
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_corner_spefs $out/final.spef {slow fast}

# Reports
set channel [open $out/final_timing.rpt w]
puts $channel "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 3] ns"
puts $channel "worst hold slack  [sta::format_time [sta::worst_slack_cmd min] 3] ns"
puts $channel "setup TNS         [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
close $channel
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.rpt
report_design_area

# Picture of the routed block, for the README (make picture-routed)
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out/final.png

# The stage is complete
file rename -force $::env(STAGE_OUT).part $::env(STAGE_OUT)
