# One corner's Liberty views in a session of its own, sourced by the ECO's timing sessions and the reports
# Sign-off times each corner in a session of its own; so do these scripts.

# read_corner_views PLATFORM CORNER: the cells' and the SRAMs' Liberty for slow, typ or fast
proc read_corner_views {platform corner} {
  set views {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}}
  lassign [dict get $views $corner] cell_corner macro_corner
  define_corners $corner
  read_liberty $platform/sg13g2_stdcell_$cell_corner.lib
  foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $platform/${macro}_$macro_corner.lib
  }
}
