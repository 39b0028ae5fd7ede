# Routing tracks
# The platform's grid suits a core that starts 2.16 um above the die's edge. The die is now 1.08 um
# shorter at each end, so the horizontal tracks move down with the core. The SRAM pins, the straps and
# the rows then keep their places on the tracks, as in the outline frozen at RTL freeze.

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core_y0 [expr {[[$block getCoreArea] yMin] / $unit}]
set shift [expr {$core_y0 - 2.16}]

# layer, x offset and pitch, y offset and pitch, from the platform
set grids {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
  M8 0.116 0.080 0.116 0.080
  M9 0.116 0.080 0.116 0.080
  Pad 0.116 0.080 0.116 0.080
}
foreach {layer x_offset x_pitch y_offset y_pitch} $grids {
  set y_offset [expr {fmod(fmod($y_offset + $shift, $y_pitch) + $y_pitch, $y_pitch)}]
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset [format %.3f $y_offset] -y_pitch $y_pitch
}

# M2 follows the rows: seven tracks in each 0.27 um row, the pattern of the cells' pins.
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  set y_offset [expr {fmod(fmod($y_offset + $shift, 0.27) + 0.27, 0.27)}]
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset [format %.3f $y_offset] -y_pitch 0.27
}
