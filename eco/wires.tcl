# Nets with a turn onto an extended point
# The detailed router (26Q2) reads a wire back as diagonal where a path turns and the point after the turn
# carries an extension (POINT_EXT): it misses the turn and reports DRT-1010 on a wire that is orthogonal in
# the database.
proc extended_turn_nets {block} {
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    set last {}
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$opcode == $odb::dbWireDecoder_POINT_EXT && [llength $previous] && [llength $last]} {
          set first_vertical [expr {[lindex $previous 0] == [lindex $last 0]}]
          set second_vertical [expr {[lindex $last 0] == [lindex $point 0]}]
          if {$first_vertical != $second_vertical} {
            lappend found [$net getName]
            break
          }
        }
        set previous $last
        set last $point
      } elseif {$opcode != $odb::dbWireDecoder_RULE && $opcode != $odb::dbWireDecoder_ITERM
                && $opcode != $odb::dbWireDecoder_BTERM} {
        set previous {}
        set last {}
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
            || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
          catch {set last [lrange [$decoder getPoint] 0 1]}
        }
      }
    }
  }
  return [lsort -unique $found]
}
