# Bump feed points of the top, written by scripts/gen_bumps.tcl from 2_floorplan.odb
# 28 VDD and 24 VSS bumps, 16 um pads at 50 um rows and 25 um columns
[power]
sources.VDD = [
  ["M9", 29.080, 15.000],
  ["M9", 83.080, 15.000],
  ["M9", 72.280, 15.000],
  ["M9", 137.080, 15.000],
  ["M9", 126.280, 15.000],
  ["M9", 180.280, 15.000],
  ["M9", 234.280, 15.000],
  ["M9", 223.480, 15.000],
  ["M9", 288.280, 15.000],
  ["M9", 277.480, 15.000],
  ["M9", 331.480, 15.000],
  ["M9", 29.080, 65.000],
  ["M9", 83.080, 65.000],
  ["M9", 72.280, 65.000],
  ["M9", 137.080, 65.000],
  ["M9", 126.280, 65.000],
  ["M9", 180.280, 65.000],
  ["M9", 234.280, 65.000],
  ["M9", 223.480, 65.000],
  ["M9", 288.280, 65.000],
  ["M9", 277.480, 65.000],
  ["M9", 331.480, 65.000],
  ["M9", 29.080, 115.000],
  ["M9", 83.080, 115.000],
  ["M9", 72.280, 115.000],
  ["M9", 137.080, 115.000],
  ["M9", 126.280, 115.000],
  ["M9", 180.280, 115.000],
  ["M9", 234.280, 115.000],
  ["M9", 223.480, 115.000],
  ["M9", 288.280, 115.000],
  ["M9", 277.480, 115.000],
  ["M9", 331.480, 115.000],
  ["M9", 29.080, 165.000],
  ["M9", 83.080, 165.000],
  ["M9", 72.280, 165.000],
  ["M9", 137.080, 165.000],
  ["M9", 126.280, 165.000],
  ["M9", 180.280, 165.000],
  ["M9", 234.280, 165.000],
  ["M9", 223.480, 165.000],
  ["M9", 288.280, 165.000],
  ["M9", 277.480, 165.000],
  ["M9", 331.480, 165.000],
]
sources.VSS = [
  ["M9", 56.080, 15.000],
  ["M9", 110.080, 15.000],
  ["M9", 99.280, 15.000],
  ["M9", 153.280, 15.000],
  ["M9", 207.280, 15.000],
  ["M9", 196.480, 15.000],
  ["M9", 261.280, 15.000],
  ["M9", 250.480, 15.000],
  ["M9", 304.480, 15.000],
  ["M9", 56.080, 65.000],
  ["M9", 110.080, 65.000],
  ["M9", 99.280, 65.000],
  ["M9", 153.280, 65.000],
  ["M9", 207.280, 65.000],
  ["M9", 196.480, 65.000],
  ["M9", 261.280, 65.000],
  ["M9", 250.480, 65.000],
  ["M9", 304.480, 65.000],
  ["M9", 56.080, 115.000],
  ["M9", 110.080, 115.000],
  ["M9", 99.280, 115.000],
  ["M9", 153.280, 115.000],
  ["M9", 207.280, 115.000],
  ["M9", 196.480, 115.000],
  ["M9", 261.280, 115.000],
  ["M9", 250.480, 115.000],
  ["M9", 304.480, 115.000],
  ["M9", 56.080, 165.000],
  ["M9", 110.080, 165.000],
  ["M9", 99.280, 165.000],
  ["M9", 153.280, 165.000],
  ["M9", 207.280, 165.000],
  ["M9", 196.480, 165.000],
  ["M9", 261.280, 165.000],
  ["M9", 250.480, 165.000],
  ["M9", 304.480, 165.000],
]
