# Parasitic corners, sourced by flow/common.tcl and by the reports
#
# Sign-off times the slow corner with maximum RC and the fast corner with minimum RC: its extraction
# uses the same rules as the flow and writes each corner's SPEF with the capacitance unit scaled, by
# 1.12 at the slow corner and 0.88 at the fast one, resistance unchanged (the *C_UNIT lines of its
# SPEF files on run signoff-h). The flow timed both corners on the nominal values until then, and
# read the worst setup path of run signoff-h at -0.06 ns where sign-off read -0.50 ns: the path's
# weak drivers slowed under 12% more load. Estimates and extractions in the flow now use the same
# corners.
set ::rc_scale {slow 1.12 fast 0.88}

# Layer values from the platform's correlation, nominal, with Metal1's negative capacitance fixed to a
# tiny one: layer, resistance (kohm/um), capacitance (pF/um)
set ::layer_rc {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
set ::wire_rc {
  -signal 2.07259E-03 1.73072E-04
  -clock  2.48603E-03 1.44812E-04
}
set ::via_rc {Via1 2.0E-3 Via2 2.0E-3 Via3 2.0E-3 Via4 2.0E-3 TopVia1 0.4E-3 TopVia2 0.22E-3}

# set_rc_corners CORNERS: the estimates' layer and wire values for each corner
proc set_rc_corners {corners} {
  foreach corner $corners {
    set scale [dict get $::rc_scale $corner]
    foreach {layer resistance capacitance} $::layer_rc {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    }
    foreach {kind resistance capacitance} $::wire_rc {
      set_wire_rc -corner $corner $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via resistance} $::via_rc {
      set_layer_rc -corner $corner -via $via -resistance $resistance
    }
  }
}

# corner_spef NOMINAL CORNER: writes NOMINAL's copy for CORNER beside it (BASE_CORNER.spef), with the
# capacitance unit scaled, and returns its path. A SPEF without the nominal unit line stops the flow.
proc corner_spef {nominal corner} {
  set scale [dict get $::rc_scale $corner]
  set scaled [file rootname $nominal]_$corner.spef
  exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $nominal > $scaled
  if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $scaled} found] || $found != 1} {
    utl::error FLW 901 "$nominal has no capacitance unit line of 1 PF to scale for the $corner corner."
  }
  return $scaled
}

# read_corner_spefs NOMINAL CORNERS: each corner's copy, read for that corner
proc read_corner_spefs {nominal corners} {
  foreach corner $corners {
    read_spef -corner $corner [corner_spef $nominal $corner]
  }
}
