# Routing tracks on the standard-cell grid

# The kit's own tracks alternate 0.42 and 0.48 by layer and miss the cell pins
# on every other layer. One grid of 0.48 (x) by 0.42 (y) on Metal1 to Metal5
# lines up with the 0.48 um site and the 3.78 um row.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
