# TRACKS
# The platform's tracks, but with the M6 rows on the same 12 nm offset as M4.
# A slice mirrored about x at the top then finds both its M4 and its M6 pins
# on the top's tracks, which the stock offsets (12 and 16 nm) rule out.
source $platform/openRoad/make_tracks.tcl
set m6 [[ord::get_db_tech] findLayer M6]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m6]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064
