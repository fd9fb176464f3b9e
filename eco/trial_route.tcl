# Incremental routing trial on the released database, before any patch
#
# The hold ECO of the frozen flow runs in the routing session, because a session of its own stopped with
# DRT-1010 on the router's own off-grid pin jogs when it read a routed database back (run route-d41-e's
# trial). This trial reads the released database in a session of its own, cuts the wiring of the nets named
# in TRIAL_NETS and routes them again incrementally, as the ECO will. TRIAL_MODE picks the attempt:
#   plain   read the database and route
#   repair  also remove the wiring of every net with a turn onto an extended point, so the router lays it again
set ::clock_tree_built 1
source flow/common.tcl

set out $::env(ECO_DIR)
set mode $::env(TRIAL_MODE)
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

source [file join [file dirname [info script]] wires.tcl]
set diagonal [extended_turn_nets $block]
utl::report "Nets with a turn onto an extended point: [llength $diagonal]"
foreach name [lrange $diagonal 0 19] {
  utl::report "  $name"
}

# Nets to route again
set nets {}
foreach name $::env(TRIAL_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 950 "trial net $name is not in the database"
  }
  lappend nets $net
}
if {$mode eq "repair"} {
  foreach name $diagonal {
    lappend nets [$block findNet $name]
  }
}

# Incremental route
remove_fillers
global_route -start_incremental
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc $out/trial_drc.rpt -droute_end_iter 64 -verbose 1

set unrouted 0
foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
utl::report "Trial nets routed again: [llength $nets], left without wiring: $unrouted"
write_db $out/trial.odb
