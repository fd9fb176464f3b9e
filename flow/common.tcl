# Kit views, the stage's input and the functional constraints, for every OpenROAD stage
set platform $::env(PLATFORM_DIR)
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set_thread_count $::env(THREADS)

# Liberty
define_corners slow fast
read_liberty -corner slow $platform/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $platform/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $platform/${macro}_fast_1p32V_m55C.lib
}

# Design
# A database already holds the technology and the cells, so the LEFs are read only with the netlist.
if {[file extension $::env(STAGE_IN)] eq ".odb"} {
    read_db $::env(STAGE_IN)
} else {
    read_lef $platform/sg13g2_tech.lef
    read_lef $platform/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $platform/$macro.lef
    }
    read_verilog $::env(STAGE_IN)
    link_design merbabu_pcc
}

# Constraints
# A stage after the clock tree sets ::clock_tree_built first, so that port delays count from the
# registers' mean clock arrival.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
read_sdc constraints/func.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Recovery and removal
# Sign-off times the asynchronous resets' recovery and removal, so the flow's repairs and its hold ECO
# see them too (run signoff-h: lane_rst_n2's removal in shift -0.19 ns, never timed in the flow).
sta::set_recovery_removal_checks_enabled 1

# Scan enable in the flow
# Both modes hold scan_en by case analysis, and the resizer leaves a constant net unbuffered, so its
# thousands of SCE pins would keep their slew violations. The flow frees it, cut from timing because it
# is static in either mode.
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock core_clk [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Cells kept from synthesis and repair
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Signal layers
# Signals stay on Metal1 to Metal5, as TopMetal1 and TopMetal2 carry only the grid. The router takes
# the range once the floorplan has made tracks.
set signal_layers {Metal2 Metal5}
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
}

# Parasitics estimates
# The slow corner with maximum RC and the fast one with minimum RC, as sign-off times them
source [file join [file dirname [info script]] parasitics.tcl]
set_rc_corners {slow fast}
