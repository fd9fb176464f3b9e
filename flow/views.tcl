# Hand-off views of the final database: abstract, Liberty and SDC
set out $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# View sessions
# views.tcl runs itself again for each Liberty view and each mode's SDC. A Liberty view is written
# with only its own corner loaded, because with both loaded the fast view gets the slow
# clock-to-output, which hides hold misses at the next level.
if {[info exists ::env(VIEW)]} {
  set mode $::env(VIEW_MODE)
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

  # Sign-off times recovery and removal, so the reset pins get their arcs from those checks.
  sta::set_recovery_removal_checks_enabled 1

  # A Liberty view is read without the SDC's driving cells and output load, since write_timing_model
  # counts a driving cell into every arc (20 ps) and the 10 fF load twice into every output arc (13 ps
  # at the slow corner). Neither set_drive nor a later set_load undoes them, so both are stubbed.
  if {$::env(VIEW) eq "liberty"} {
    proc ::sta::set_driving_cell {args} {}
    proc ::set_driving_cell {args} {}
    proc ::sta::set_load {args} {}
    proc ::set_load {args} {}
  }
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc

  if {$::env(VIEW) eq "sdc"} {
    write_sdc -digits 4 $out/final_$mode.sdc

    # Mean clock arrivals
    # The budgets count from each clock's mean arrival at the block's registers, which the chip's
    # tree must match, so the figures go along as comments for the chip part.
    set channel [open $out/final_$mode.sdc a]
    foreach clock [lsort [lmap clock [all_clocks] { get_full_name $clock }]] {
      set figures [lmap corner $corners { format "%s %.3f" $corner [mean_clock_arrival $clock $corner] }]
      puts $channel "# mean arrival at the registers, ns: $clock [join $figures { }]"
    }
    close $channel
    exit
  }

  # Liberty
  # The functional views keep the names final_slow.lib and final_fast.lib.
  set name [expr {$mode eq "func" ? "final_$::env(VIEW_CORNER)" : "final_${mode}_$::env(VIEW_CORNER)"}]
  set library [expr {$mode eq "func" ? "merbabu_pcc_$::env(VIEW_CORNER)" : "merbabu_pcc_${mode}_$::env(VIEW_CORNER)"}]
  write_timing_model -library_name $library -cell_name merbabu_pcc $out/$name.lib

  # write_timing_model gives the sum of the cells' areas with no semicolon after it. The view
  # carries the outline less the keep-out instead, the area that the chip gives the block.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set footprint [expr {double([$die dx]) * [$die dy]}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set footprint [expr {$footprint - double([$box getDX]) * [$box getDY]}]
  }
  set footprint [expr {$footprint / pow([$block getDbUnitsPerMicron], 2)}]
  set channel [open $out/$name.lib]
  set text [read $channel]
  close $channel
  if {![regsub -line {^([ \t]*area[ \t]*:[ \t]*)[0-9.]+[ \t]*;?[ \t]*$} $text "\\1[format %.3f $footprint];" text]} {
    utl::error FLW 1001 "No area attribute in $out/$name.lib."
  }
  set channel [open $out/$name.lib w]
  puts -nonewline $channel $text
  close $channel
  exit
}

# Timing views and SDC
foreach {view corner mode} {liberty slow func liberty fast func liberty slow shift liberty fast shift
                            sdc - func sdc - shift} {
  set ::env(VIEW) $view
  set ::env(VIEW_CORNER) $corner
  set ::env(VIEW_MODE) $mode
  exec openroad -exit -no_splash -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr
}
unset ::env(VIEW)

# SDC parts
# Each mode's SDC is split into what the chip keeps at its own level (clocks, the test controls'
# cases, the port budgets and the drive and load that the budgets assume) and what stays inside the
# block (the crossing and asynchronous-port bounds, derates and the fanout limit). Port budgets lose
# their reference pin, a register inside the block, since they count from the mean clock arrival,
# which the chip's tree is balanced to. The lane data budgets count from the clock pin and have no
# reference pin. A command of any other kind stops the flow.
proc split_sdc {mode} {
  set channel [open $::out/final_$mode.sdc]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set chip {}
  set inside {}
  set arrivals {}
  foreach line [split $text \n] {
    set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    if {[string match "# mean arrival*" $line]} {
      lappend arrivals $line
      continue
    }
    if {$command eq "" || [string index $command 0] eq "#"} {
      continue
    }
    switch -- $command {
      current_design { lappend chip $line; lappend inside $line }
      create_clock - set_clock_uncertainty - set_propagated_clock - set_case_analysis -
      set_driving_cell - set_load { lappend chip $line }
      set_input_delay - set_output_delay {
        if {[regsub {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $line {} budget]} {
          lappend chip [regsub -all {\s+} $budget " "]
        } elseif {[regexp {lane\d_data} $line]} {
          lappend chip [regsub -all {\s+} $line " "]
        } else {
          lappend inside $line
        }
      }
      set_max_delay - set_false_path - set_timing_derate - set_max_fanout { lappend inside $line }
      default { utl::error FLW 1002 "final_$mode.sdc: no part for the command $command." }
    }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 1007 "final_$mode.sdc: no mean clock arrivals."
  }
  set header "# merbabu_pcc $mode mode, written by flow/views.tcl from final_$mode.sdc"
  set chip_title [list \
    "# Kept at chip level: clocks, test control cases, drive and load, and the port budgets. A budget" \
    "# counts from its clock's mean arrival at the block's registers, given below for each corner;" \
    "# the register that the block's own SDC names as reference pin is left out." {*}$arrivals]
  set block_title [list \
    "# Kept inside the block: crossing and asynchronous-port bounds, their hold exceptions, the" \
    "# reset and scan ports' nominal delays, derates and the fanout limit, as the block was closed."]
  foreach {part lines title} [list chip $chip $chip_title block $inside $block_title] {
    set channel [open $::out/final_${mode}_$part.sdc w]
    puts $channel $header
    puts $channel [join $title \n]
    puts $channel [join $lines \n]
    close $channel
  }
}
split_sdc func
split_sdc shift

# Abstract
# The keep-out is left out of the outline and carries no obstruction, since the chip places the PLL
# there. Metal1 to TopMetal1 are blocked over the rest. TopMetal2 holds only the grid's straps, which
# are the supply pins, so it is left open between them.
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set keepouts [$block getBlockages]
if {[llength $keepouts] != 1} {
  utl::error FLW 1003 "Expected the keep-out as the only placement blockage, found [llength $keepouts]."
}
set keepout [[lindex $keepouts 0] getBBox]
if {[$keepout xMin] != [$die xMin]} {
  utl::error FLW 1004 "The keep-out does not sit on the west edge."
}
proc um {value} { format %.3f [expr {$value / $::scale}] }
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] x0 y0 x1 y1
lassign [list [um [$keepout xMax]] [um [$keepout yMin]] [um [$keepout yMax]]] kx ky0 ky1

set abstract $::env(STAGE_OUT)
write_abstract_lef -bloat_occupied_layers $abstract.full
set channel [open $abstract.full]
set text [read $channel]
close $channel
file delete $abstract.full
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text section]} {
  utl::error FLW 1005 "No obstruction section in the abstract."
}

set obstructions "\n  OBS\n"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  append obstructions "    LAYER $layer ;\n"
  append obstructions "      RECT $x0 $y0 $x1 $ky0 ;\n"
  append obstructions "      RECT $x0 $ky1 $x1 $y1 ;\n"
  append obstructions "      RECT $kx $ky0 $x1 $ky1 ;\n"
}
append obstructions "    LAYER OVERLAP ;\n"
append obstructions "      POLYGON $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1 $x0 $ky1 $kx $ky1 $kx $ky0 $x0 $ky0 ;\n"
append obstructions "  END\n"
set text [string replace $text {*}$section $obstructions]

# Antenna areas
# write_abstract_lef gives the pins no antenna values, so a long chip net into the block would pass
# the chip's antenna check unseen. Each pin gets the gate and diffusion areas of the cells on its net
# inside the block, from the kit's cell LEF.
set channel [open $platform/sg13g2_stdcell.lef]
set cells [read $channel]
close $channel
set antenna {}
foreach macro [lrange [split [string map [list "\nMACRO " \x01] $cells] \x01] 1 end] {
  regexp {^(\S+)} $macro -> master
  foreach pin [lrange [split [string map [list "\n  PIN " \x01] $macro] \x01] 1 end] {
    regexp {^(\S+)} $pin -> name
    foreach kind {GATE DIFF} {
      if {[regexp "ANTENNA${kind}AREA (\[0-9.\]+)" $pin -> area]} {
        dict set antenna $master/$name $kind $area
      }
    }
  }
}
set pin_areas {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set areas {GATE 0.0 DIFF 0.0}
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    foreach kind {GATE DIFF} {
      if {[dict exists $antenna $key $kind]} {
        dict set areas $kind [expr {[dict get $areas $kind] + [dict get $antenna $key $kind]}]
      }
    }
  }
  dict set pin_areas [$bterm getName] $areas
}
# Clock pins are marked as such, so that the chip's tree builder takes them as sinks of its clocks.
set clock_pins {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 ring_clk scan_clk}
set lines {}
set pin ""
foreach line [split $text \n] {
  regexp {^  PIN (\S+)$} $line -> pin
  if {$pin in $clock_pins && $line eq "    USE SIGNAL ;"} {
    set line "    USE CLOCK ;"
  }
  lappend lines $line
  if {[regexp {^    USE (SIGNAL|CLOCK) ;$} $line] && [dict exists $pin_areas $pin]} {
    dict for {kind area} [dict get $pin_areas $pin] {
      if {$area > 0} {
        lappend lines [format "    ANTENNA%sAREA %.4f ;" $kind $area]
      }
    }
  }
}
set text [join $lines \n]

set channel [open $abstract w]
puts -nonewline $channel $text
close $channel

foreach name {final_slow.lib final_fast.lib final_shift_slow.lib final_shift_fast.lib final_func.sdc
              final_shift.sdc final_func_chip.sdc final_func_block.sdc final_shift_chip.sdc
              final_shift_block.sdc final.lef} {
  if {![file exists $out/$name]} {
    utl::error FLW 1006 "$out/$name was not written."
  }
}
