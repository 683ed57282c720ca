# SG13G2 routing tracks

# Put the tracks of Metal1 to Metal5 on the cells' grid: 0.48 um across,
# the site width, and 0.42 um along the rows, a ninth of the row height.
# The platform's tracks (0.42 um across on Metal2 and Metal4, 3.48 um on
# Metal5) miss the cell pins, which slowed detailed routing.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Keep the platform's tracks on the top metals
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
