# Tie sharing
# Synthesis and scan replacement give every constant pin a tie cell of its own, about 8,500 of them, most on
# the reset pins of storage flops. After global placement the loads of each kind are ordered in 40 um
# bands, snaking east and west, and every run of up to 8 neighbours (the kit's fanout limit) is moved onto
# the first tie of the run. The emptied ties and their nets are removed.
proc share_ties {master_name pin_name} {
  set block [ord::get_db_block]
  set band [expr {40 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set loads {}
  set macro_loads {}
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ties $inst
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      # Macro pins share ties only with neighbouring pins of the same macro, in the order of their
      # position along its edge (run signoff-h: SRAM BIST inputs on ties shared with cells 0.5 ns at
      # the fast corner against the pins' 0.38 ns slew limit).
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        lappend macro_loads [list [[$iterm getInst] getName] $x $iterm $inst]
        continue
      }
      set box [[$iterm getInst] getBBox]
      set row [expr {[$box yMin] / $band}]
      set x [$box xMin]
      if {$row % 2} {
        set x [expr {-$x}]
      }
      lappend loads [list $row $x $iterm $inst]
    }
  }
  # lsort is a stable merge sort, so the second sort keeps the x order inside each band
  set loads [lsort -integer -index 1 $loads]
  set loads [lsort -integer -index 0 $loads]

  set macro_loads [lsort -integer -index 1 $macro_loads]
  set macro_loads [lsort -index 0 $macro_loads]

  # Runs of up to 8 neighbours; a macro's pins start a run of their own
  set runs {}
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    lappend runs [lrange $loads $first [expr {$first + 7}]]
  }
  set run {}
  foreach load $macro_loads {
    if {[llength $run] == 8 || ([llength $run] && [lindex $run 0 0] ne [lindex $load 0])} {
      lappend runs $run
      set run {}
    }
    lappend run $load
  }
  if {[llength $run]} {
    lappend runs $run
  }

  set kept {}
  foreach run $runs {
    set driver [lindex $run 0 3]
    set net [[$driver findITerm $pin_name] getNet]
    dict set kept $driver 1
    foreach load $run {
      set iterm [lindex $load 2]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }

  set removed 0
  foreach inst $ties {
    if {[dict exists $kept $inst]} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  utl::report "Shared $master_name over [llength $loads] cell pins and [llength $macro_loads] macro pins:\
 [dict size $kept] kept, $removed removed."
}
