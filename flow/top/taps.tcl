# ROWS
# Four rows around each macro, as in the slices
set macro_halo 1.08
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Row pieces left in the keep-outs are too short for taps, so they go.
set removed_rows 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  foreach area $keep_outs {
    lassign [lmap value $area {ord::microns_to_dbu $value}] x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbRow_destroy $row
      incr removed_rows
      break
    }
  }
}
puts "ROWS: $removed_rows row pieces removed in the channels"

# TAPS AND END CAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo
