# Scan stitching of new registers
# Each new register goes into the chain of its reference register, just ahead of it: it takes the
# reference's scan input and drives that scan input in turn. The stitching report of the start database
# is rewritten with the longer chains, in the same two tables, for the scan shift simulation. Database names
# keep their brackets escaped, as the report does.
proc scan_insert {registers references start_report report} {
  set channel [open $start_report]
  set lines [split [read $channel] \n]
  close $channel
  set header [lindex $lines 0]
  set summary {}
  set index 1
  while {[string trim [lindex $lines $index]] ne ""} {
    lappend summary [lindex $lines $index]
    incr index
  }
  set order [lrange $lines $index end]
  foreach inst $registers {
    set reference [dict get $references [$inst getName]]
    set scan_in [$reference findITerm SCD]
    set previous [$scan_in getNet]
    $scan_in disconnect
    touch $previous
    [$inst findITerm SCD] connect $previous
    set q [[$inst findITerm Q] getNet]
    $scan_in connect $q
    touch $q
    set target [$reference getName]
    set position -1
    for {set line 0} {$line < [llength $order]} {incr line} {
      if {[regexp {^(\S+)\s+(\S+)$} [lindex $order $line] -> chain name] && $name eq $target} {
        set position $line
        break
      }
    }
    if {$position < 0} {
      utl::error FLW 911 "ECO: [$reference getName] is in no chain of $start_report"
    }
    set order [linsert $order $position "$chain [$inst getName]"]
    if {![regexp {^(\S+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)$} [lindex $summary $chain] -> number domain length first last]
        || $number != $chain} {
      utl::error FLW 912 "ECO: no summary row for chain $chain in $start_report"
    }
    if {$first eq $target} {
      set first [$inst getName]
    }
    lset summary $chain [format "%-6s %-10s %7d  %-50s %s" $chain $domain [expr {$length + 1}] $first $last]
    utl::report "ECO: [$inst getName] stitched into chain $chain ahead of [$reference getName]"
  }
  set channel [open $report w]
  puts $channel $header
  puts $channel [join $summary \n]
  puts $channel ""
  puts -nonewline $channel [join [lrange $order 1 end] \n]
  close $channel
}
