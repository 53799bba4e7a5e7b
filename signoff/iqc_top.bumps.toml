# Bump feed points of the top, written by scripts/gen_bumps.tcl from 2_floorplan.odb
# 28 VDD and 24 VSS bumps, 16 um pads at 50 um rows and 25 um columns
[power]
sources.VDD = [
  ["M9", 37.180, 15.000],
  ["M9", 31.780, 15.000],
  ["M9", 26.380, 15.000],
  ["M9", 85.780, 15.000],
  ["M9", 80.380, 15.000],
  ["M9", 74.980, 15.000],
  ["M9", 134.380, 15.000],
  ["M9", 128.980, 15.000],
  ["M9", 123.580, 15.000],
  ["M9", 188.380, 15.000],
  ["M9", 182.980, 15.000],
  ["M9", 177.580, 15.000],
  ["M9", 172.180, 15.000],
  ["M9", 236.980, 15.000],
  ["M9", 231.580, 15.000],
  ["M9", 226.180, 15.000],
  ["M9", 285.580, 15.000],
  ["M9", 280.180, 15.000],
  ["M9", 274.780, 15.000],
  ["M9", 334.180, 15.000],
  ["M9", 328.780, 15.000],
  ["M9", 323.380, 15.000],
  ["M9", 37.180, 65.000],
  ["M9", 31.780, 65.000],
  ["M9", 26.380, 65.000],
  ["M9", 85.780, 65.000],
  ["M9", 80.380, 65.000],
  ["M9", 74.980, 65.000],
  ["M9", 134.380, 65.000],
  ["M9", 128.980, 65.000],
  ["M9", 123.580, 65.000],
  ["M9", 188.380, 65.000],
  ["M9", 182.980, 65.000],
  ["M9", 177.580, 65.000],
  ["M9", 172.180, 65.000],
  ["M9", 236.980, 65.000],
  ["M9", 231.580, 65.000],
  ["M9", 226.180, 65.000],
  ["M9", 285.580, 65.000],
  ["M9", 280.180, 65.000],
  ["M9", 274.780, 65.000],
  ["M9", 334.180, 65.000],
  ["M9", 328.780, 65.000],
  ["M9", 323.380, 65.000],
  ["M9", 37.180, 115.000],
  ["M9", 31.780, 115.000],
  ["M9", 26.380, 115.000],
  ["M9", 85.780, 115.000],
  ["M9", 80.380, 115.000],
  ["M9", 74.980, 115.000],
  ["M9", 134.380, 115.000],
  ["M9", 128.980, 115.000],
  ["M9", 123.580, 115.000],
  ["M9", 188.380, 115.000],
  ["M9", 182.980, 115.000],
  ["M9", 177.580, 115.000],
  ["M9", 172.180, 115.000],
  ["M9", 236.980, 115.000],
  ["M9", 231.580, 115.000],
  ["M9", 226.180, 115.000],
  ["M9", 285.580, 115.000],
  ["M9", 280.180, 115.000],
  ["M9", 274.780, 115.000],
  ["M9", 334.180, 115.000],
  ["M9", 328.780, 115.000],
  ["M9", 323.380, 115.000],
  ["M9", 37.180, 165.000],
  ["M9", 31.780, 165.000],
  ["M9", 26.380, 165.000],
  ["M9", 85.780, 165.000],
  ["M9", 80.380, 165.000],
  ["M9", 74.980, 165.000],
  ["M9", 134.380, 165.000],
  ["M9", 128.980, 165.000],
  ["M9", 123.580, 165.000],
  ["M9", 188.380, 165.000],
  ["M9", 182.980, 165.000],
  ["M9", 177.580, 165.000],
  ["M9", 172.180, 165.000],
  ["M9", 236.980, 165.000],
  ["M9", 231.580, 165.000],
  ["M9", 226.180, 165.000],
  ["M9", 285.580, 165.000],
  ["M9", 280.180, 165.000],
  ["M9", 274.780, 165.000],
  ["M9", 334.180, 165.000],
  ["M9", 328.780, 165.000],
  ["M9", 323.380, 165.000],
]
sources.VSS = [
  ["M9", 61.480, 15.000],
  ["M9", 56.080, 15.000],
  ["M9", 50.680, 15.000],
  ["M9", 110.080, 15.000],
  ["M9", 104.680, 15.000],
  ["M9", 99.280, 15.000],
  ["M9", 158.680, 15.000],
  ["M9", 153.280, 15.000],
  ["M9", 147.880, 15.000],
  ["M9", 212.680, 15.000],
  ["M9", 207.280, 15.000],
  ["M9", 201.880, 15.000],
  ["M9", 196.480, 15.000],
  ["M9", 261.280, 15.000],
  ["M9", 255.880, 15.000],
  ["M9", 250.480, 15.000],
  ["M9", 309.880, 15.000],
  ["M9", 304.480, 15.000],
  ["M9", 299.080, 15.000],
  ["M9", 61.480, 65.000],
  ["M9", 56.080, 65.000],
  ["M9", 50.680, 65.000],
  ["M9", 110.080, 65.000],
  ["M9", 104.680, 65.000],
  ["M9", 99.280, 65.000],
  ["M9", 158.680, 65.000],
  ["M9", 153.280, 65.000],
  ["M9", 147.880, 65.000],
  ["M9", 212.680, 65.000],
  ["M9", 207.280, 65.000],
  ["M9", 201.880, 65.000],
  ["M9", 196.480, 65.000],
  ["M9", 261.280, 65.000],
  ["M9", 255.880, 65.000],
  ["M9", 250.480, 65.000],
  ["M9", 309.880, 65.000],
  ["M9", 304.480, 65.000],
  ["M9", 299.080, 65.000],
  ["M9", 61.480, 115.000],
  ["M9", 56.080, 115.000],
  ["M9", 50.680, 115.000],
  ["M9", 110.080, 115.000],
  ["M9", 104.680, 115.000],
  ["M9", 99.280, 115.000],
  ["M9", 158.680, 115.000],
  ["M9", 153.280, 115.000],
  ["M9", 147.880, 115.000],
  ["M9", 212.680, 115.000],
  ["M9", 207.280, 115.000],
  ["M9", 201.880, 115.000],
  ["M9", 196.480, 115.000],
  ["M9", 261.280, 115.000],
  ["M9", 255.880, 115.000],
  ["M9", 250.480, 115.000],
  ["M9", 309.880, 115.000],
  ["M9", 304.480, 115.000],
  ["M9", 299.080, 115.000],
  ["M9", 61.480, 165.000],
  ["M9", 56.080, 165.000],
  ["M9", 50.680, 165.000],
  ["M9", 110.080, 165.000],
  ["M9", 104.680, 165.000],
  ["M9", 99.280, 165.000],
  ["M9", 158.680, 165.000],
  ["M9", 153.280, 165.000],
  ["M9", 147.880, 165.000],
  ["M9", 212.680, 165.000],
  ["M9", 207.280, 165.000],
  ["M9", 201.880, 165.000],
  ["M9", 196.480, 165.000],
  ["M9", 261.280, 165.000],
  ["M9", 255.880, 165.000],
  ["M9", 250.480, 165.000],
  ["M9", 309.880, 165.000],
  ["M9", 304.480, 165.000],
  ["M9", 299.080, 165.000],
]
