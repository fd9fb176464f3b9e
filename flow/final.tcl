# Final database, parasitics and the hand-off views
set out $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

# View sessions
# final.tcl runs itself again on final.odb for each Liberty view and each mode's SDC. A Liberty view
# is written with only its own corner loaded, because with both loaded the fast view gets the slow
# clock-to-output, which hides hold misses at the next level.
if {[info exists ::env(VIEW)]} {
  set_thread_count $::env(THREADS)
  set corners [expr {$::env(VIEW) eq "liberty" ? $::env(VIEW_CORNER) : {slow fast}}]
  set views {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $views $corner] cell_corner macro_corner
    read_liberty -corner $corner $platform/sg13g2_stdcell_$cell_corner.lib
    foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
      read_liberty -corner $corner $platform/${macro}_$macro_corner.lib
    }
  }
  read_db $::env(STAGE_IN)
  foreach corner $corners {
    read_spef -corner $corner $out/final_$corner.spef
  }

  # A Liberty view is written without the SDC's driving cells, which write_timing_model would count
  # into every arc (20 ps here). set_drive can't undo them, so the command is stubbed for the read.
  if {$::env(VIEW) eq "liberty"} {
    proc ::sta::set_driving_cell {args} {}
    proc ::set_driving_cell {args} {}
  }
  set ::clock_tree_built 1
  read_sdc constraints/$::env(VIEW_MODE).sdc

  if {$::env(VIEW) eq "sdc"} {
    write_sdc -digits 4 $out/final_$::env(VIEW_MODE).sdc
  } else {
    write_timing_model -library_name merbabu_pcc_$::env(VIEW_CORNER) -cell_name merbabu_pcc \
      $out/final_$::env(VIEW_CORNER).lib
  }
  exit
}

set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

# Fill
# The rows were filled ahead of detailed routing. This closes any gap left since, without decap.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Database and DEF
# Both are written before extraction, which drops the router's patches.
write_db $::env(STAGE_OUT)
write_def $out/final.def

# Netlist and abstract
write_verilog -remove_cells $fill_cells $out/final.v
write_abstract_lef -bloat_occupied_layers $out/final.lef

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

# Hand-off timing views and SDC
foreach {view corner mode} {liberty slow func liberty fast func sdc - func sdc - shift} {
  set ::env(VIEW) $view
  set ::env(VIEW_CORNER) $corner
  set ::env(VIEW_MODE) $mode
  set ::env(STAGE_IN) $::env(STAGE_OUT)
  exec openroad -exit -no_splash -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr
}
foreach name {final_slow.lib final_fast.lib final_func.sdc final_shift.sdc} {
  if {![file exists $out/$name]} {
    utl::error FLW 701 "$out/$name was not written."
  }
}
