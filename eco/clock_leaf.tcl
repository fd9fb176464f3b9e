# Clock leaf for a new register
# Candidates are the leaf nets of registers within 80 um whose clock traces back through tree buffers to
# the same net as the reference register's. The nearest leaf with room under the kit's fanout limit of 8
# is taken, and one within 40 um with at most six sinks is preferred, so that the added pin and wire
# leave the leaf's slew nearly as it was.
proc leaf_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc clock_leaf_for {inst reference} {
  set root [clock_root [[$reference findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set reach 80000
  set best ""
  set best_cost 0
  set seen {}
  foreach other [$::block getInsts] {
    set clock [$other findITerm CLK]
    if {$clock eq "NULL" || $other eq $inst} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    if {abs($other_x - $x) > $reach || abs($other_y - $y) > $reach} {
      continue
    }
    set net [$clock getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [clock_root $net] ne $root} {
      continue
    }
    set sinks [leaf_sinks $net]
    if {$sinks >= 8} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0}]
    set cost [expr {$distance + (($distance > 40.0 || $sinks > 6) ? 1000.0 : 0.0)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    utl::error FLW 910 "ECO: no clock leaf of $root with room within 80 um of [$inst getName]"
  }
  utl::report "ECO: [$inst getName] on clock leaf [$best getName] ([leaf_sinks $best] sinks before,\
 [format %.0f [expr {$best_cost >= 1000 ? $best_cost - 1000 : $best_cost}]] um from its driver)"
  return $best
}
