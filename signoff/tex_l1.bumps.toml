# bump plan of tex_l1, written by scripts/floorplan.py
# 60 bumps at 50.0 um pitch, 16.0 um pads, VDD and VSS in a checkerboard
# bump      net   x_um     y_um
# B0_0      VDD   45.5     31.0
# B0_1      VSS   45.5     81.0
# B0_2      VDD   45.5     131.0
# B0_3      VSS   45.5     181.0
# B0_4      VDD   45.5     231.0
# B1_0      VSS   95.5     31.0
# B1_1      VDD   95.5     81.0
# B1_2      VSS   95.5     131.0
# B1_3      VDD   95.5     181.0
# B1_4      VSS   95.5     231.0
# B2_0      VDD   145.5    31.0
# B2_1      VSS   145.5    81.0
# B2_2      VDD   145.5    131.0
# B2_3      VSS   145.5    181.0
# B2_4      VDD   145.5    231.0
# B3_0      VSS   195.5    31.0
# B3_1      VDD   195.5    81.0
# B3_2      VSS   195.5    131.0
# B3_3      VDD   195.5    181.0
# B3_4      VSS   195.5    231.0
# B4_0      VDD   245.5    31.0
# B4_1      VSS   245.5    81.0
# B4_2      VDD   245.5    131.0
# B4_3      VSS   245.5    181.0
# B4_4      VDD   245.5    231.0
# B5_0      VSS   295.5    31.0
# B5_1      VDD   295.5    81.0
# B5_2      VSS   295.5    131.0
# B5_3      VDD   295.5    181.0
# B5_4      VSS   295.5    231.0
# B6_0      VDD   345.5    31.0
# B6_1      VSS   345.5    81.0
# B6_2      VDD   345.5    131.0
# B6_3      VSS   345.5    181.0
# B6_4      VDD   345.5    231.0
# B7_0      VSS   395.5    31.0
# B7_1      VDD   395.5    81.0
# B7_2      VSS   395.5    131.0
# B7_3      VDD   395.5    181.0
# B7_4      VSS   395.5    231.0
# B8_0      VDD   445.5    31.0
# B8_1      VSS   445.5    81.0
# B8_2      VDD   445.5    131.0
# B8_3      VSS   445.5    181.0
# B8_4      VDD   445.5    231.0
# B9_0      VSS   495.5    31.0
# B9_1      VDD   495.5    81.0
# B9_2      VSS   495.5    131.0
# B9_3      VDD   495.5    181.0
# B9_4      VSS   495.5    231.0
# B10_0     VDD   545.5    31.0
# B10_1     VSS   545.5    81.0
# B10_2     VDD   545.5    131.0
# B10_3     VSS   545.5    181.0
# B10_4     VDD   545.5    231.0
# B11_0     VSS   595.5    31.0
# B11_1     VDD   595.5    81.0
# B11_2     VSS   595.5    131.0
# B11_3     VDD   595.5    181.0
# B11_4     VSS   595.5    231.0

# feed points on the M9 straps under each pad
[power]
sources.VDD = [
  ["M9", 43.0, 26.0],
  ["M9", 43.0, 31.0],
  ["M9", 43.0, 36.0],
  ["M9", 53.0, 26.0],
  ["M9", 53.0, 31.0],
  ["M9", 53.0, 36.0],
  ["M9", 43.0, 126.0],
  ["M9", 43.0, 131.0],
  ["M9", 43.0, 136.0],
  ["M9", 53.0, 126.0],
  ["M9", 53.0, 131.0],
  ["M9", 53.0, 136.0],
  ["M9", 43.0, 226.0],
  ["M9", 43.0, 231.0],
  ["M9", 43.0, 236.0],
  ["M9", 53.0, 226.0],
  ["M9", 53.0, 231.0],
  ["M9", 53.0, 236.0],
  ["M9", 93.0, 76.0],
  ["M9", 93.0, 81.0],
  ["M9", 93.0, 86.0],
  ["M9", 103.0, 76.0],
  ["M9", 103.0, 81.0],
  ["M9", 103.0, 86.0],
  ["M9", 93.0, 176.0],
  ["M9", 93.0, 181.0],
  ["M9", 93.0, 186.0],
  ["M9", 103.0, 176.0],
  ["M9", 103.0, 181.0],
  ["M9", 103.0, 186.0],
  ["M9", 143.0, 26.0],
  ["M9", 143.0, 31.0],
  ["M9", 143.0, 36.0],
  ["M9", 153.0, 26.0],
  ["M9", 153.0, 31.0],
  ["M9", 153.0, 36.0],
  ["M9", 143.0, 126.0],
  ["M9", 143.0, 131.0],
  ["M9", 143.0, 136.0],
  ["M9", 153.0, 126.0],
  ["M9", 153.0, 131.0],
  ["M9", 153.0, 136.0],
  ["M9", 143.0, 226.0],
  ["M9", 143.0, 231.0],
  ["M9", 143.0, 236.0],
  ["M9", 153.0, 226.0],
  ["M9", 153.0, 231.0],
  ["M9", 153.0, 236.0],
  ["M9", 193.0, 76.0],
  ["M9", 193.0, 81.0],
  ["M9", 193.0, 86.0],
  ["M9", 203.0, 76.0],
  ["M9", 203.0, 81.0],
  ["M9", 203.0, 86.0],
  ["M9", 193.0, 176.0],
  ["M9", 193.0, 181.0],
  ["M9", 193.0, 186.0],
  ["M9", 203.0, 176.0],
  ["M9", 203.0, 181.0],
  ["M9", 203.0, 186.0],
  ["M9", 243.0, 26.0],
  ["M9", 243.0, 31.0],
  ["M9", 243.0, 36.0],
  ["M9", 253.0, 26.0],
  ["M9", 253.0, 31.0],
  ["M9", 253.0, 36.0],
  ["M9", 243.0, 126.0],
  ["M9", 243.0, 131.0],
  ["M9", 243.0, 136.0],
  ["M9", 253.0, 126.0],
  ["M9", 253.0, 131.0],
  ["M9", 253.0, 136.0],
  ["M9", 243.0, 226.0],
  ["M9", 243.0, 231.0],
  ["M9", 243.0, 236.0],
  ["M9", 253.0, 226.0],
  ["M9", 253.0, 231.0],
  ["M9", 253.0, 236.0],
  ["M9", 293.0, 76.0],
  ["M9", 293.0, 81.0],
  ["M9", 293.0, 86.0],
  ["M9", 303.0, 76.0],
  ["M9", 303.0, 81.0],
  ["M9", 303.0, 86.0],
  ["M9", 293.0, 176.0],
  ["M9", 293.0, 181.0],
  ["M9", 293.0, 186.0],
  ["M9", 303.0, 176.0],
  ["M9", 303.0, 181.0],
  ["M9", 303.0, 186.0],
  ["M9", 343.0, 26.0],
  ["M9", 343.0, 31.0],
  ["M9", 343.0, 36.0],
  ["M9", 353.0, 26.0],
  ["M9", 353.0, 31.0],
  ["M9", 353.0, 36.0],
  ["M9", 343.0, 126.0],
  ["M9", 343.0, 131.0],
  ["M9", 343.0, 136.0],
  ["M9", 353.0, 126.0],
  ["M9", 353.0, 131.0],
  ["M9", 353.0, 136.0],
  ["M9", 343.0, 226.0],
  ["M9", 343.0, 231.0],
  ["M9", 343.0, 236.0],
  ["M9", 353.0, 226.0],
  ["M9", 353.0, 231.0],
  ["M9", 353.0, 236.0],
  ["M9", 393.0, 76.0],
  ["M9", 393.0, 81.0],
  ["M9", 393.0, 86.0],
  ["M9", 403.0, 76.0],
  ["M9", 403.0, 81.0],
  ["M9", 403.0, 86.0],
  ["M9", 393.0, 176.0],
  ["M9", 393.0, 181.0],
  ["M9", 393.0, 186.0],
  ["M9", 403.0, 176.0],
  ["M9", 403.0, 181.0],
  ["M9", 403.0, 186.0],
  ["M9", 443.0, 26.0],
  ["M9", 443.0, 31.0],
  ["M9", 443.0, 36.0],
  ["M9", 453.0, 26.0],
  ["M9", 453.0, 31.0],
  ["M9", 453.0, 36.0],
  ["M9", 443.0, 126.0],
  ["M9", 443.0, 131.0],
  ["M9", 443.0, 136.0],
  ["M9", 453.0, 126.0],
  ["M9", 453.0, 131.0],
  ["M9", 453.0, 136.0],
  ["M9", 443.0, 226.0],
  ["M9", 443.0, 231.0],
  ["M9", 443.0, 236.0],
  ["M9", 453.0, 226.0],
  ["M9", 453.0, 231.0],
  ["M9", 453.0, 236.0],
  ["M9", 493.0, 76.0],
  ["M9", 493.0, 81.0],
  ["M9", 493.0, 86.0],
  ["M9", 503.0, 76.0],
  ["M9", 503.0, 81.0],
  ["M9", 503.0, 86.0],
  ["M9", 493.0, 176.0],
  ["M9", 493.0, 181.0],
  ["M9", 493.0, 186.0],
  ["M9", 503.0, 176.0],
  ["M9", 503.0, 181.0],
  ["M9", 503.0, 186.0],
  ["M9", 543.0, 26.0],
  ["M9", 543.0, 31.0],
  ["M9", 543.0, 36.0],
  ["M9", 553.0, 26.0],
  ["M9", 553.0, 31.0],
  ["M9", 553.0, 36.0],
  ["M9", 543.0, 126.0],
  ["M9", 543.0, 131.0],
  ["M9", 543.0, 136.0],
  ["M9", 553.0, 126.0],
  ["M9", 553.0, 131.0],
  ["M9", 553.0, 136.0],
  ["M9", 543.0, 226.0],
  ["M9", 543.0, 231.0],
  ["M9", 543.0, 236.0],
  ["M9", 553.0, 226.0],
  ["M9", 553.0, 231.0],
  ["M9", 553.0, 236.0],
  ["M9", 593.0, 76.0],
  ["M9", 593.0, 81.0],
  ["M9", 593.0, 86.0],
  ["M9", 603.0, 76.0],
  ["M9", 603.0, 81.0],
  ["M9", 603.0, 86.0],
  ["M9", 593.0, 176.0],
  ["M9", 593.0, 181.0],
  ["M9", 593.0, 186.0],
  ["M9", 603.0, 176.0],
  ["M9", 603.0, 181.0],
  ["M9", 603.0, 186.0],
]
sources.VSS = [
  ["M9", 38.0, 76.0],
  ["M9", 38.0, 81.0],
  ["M9", 38.0, 86.0],
  ["M9", 48.0, 76.0],
  ["M9", 48.0, 81.0],
  ["M9", 48.0, 86.0],
  ["M9", 38.0, 176.0],
  ["M9", 38.0, 181.0],
  ["M9", 38.0, 186.0],
  ["M9", 48.0, 176.0],
  ["M9", 48.0, 181.0],
  ["M9", 48.0, 186.0],
  ["M9", 88.0, 26.0],
  ["M9", 88.0, 31.0],
  ["M9", 88.0, 36.0],
  ["M9", 98.0, 26.0],
  ["M9", 98.0, 31.0],
  ["M9", 98.0, 36.0],
  ["M9", 88.0, 126.0],
  ["M9", 88.0, 131.0],
  ["M9", 88.0, 136.0],
  ["M9", 98.0, 126.0],
  ["M9", 98.0, 131.0],
  ["M9", 98.0, 136.0],
  ["M9", 88.0, 226.0],
  ["M9", 88.0, 231.0],
  ["M9", 88.0, 236.0],
  ["M9", 98.0, 226.0],
  ["M9", 98.0, 231.0],
  ["M9", 98.0, 236.0],
  ["M9", 138.0, 76.0],
  ["M9", 138.0, 81.0],
  ["M9", 138.0, 86.0],
  ["M9", 148.0, 76.0],
  ["M9", 148.0, 81.0],
  ["M9", 148.0, 86.0],
  ["M9", 138.0, 176.0],
  ["M9", 138.0, 181.0],
  ["M9", 138.0, 186.0],
  ["M9", 148.0, 176.0],
  ["M9", 148.0, 181.0],
  ["M9", 148.0, 186.0],
  ["M9", 188.0, 26.0],
  ["M9", 188.0, 31.0],
  ["M9", 188.0, 36.0],
  ["M9", 198.0, 26.0],
  ["M9", 198.0, 31.0],
  ["M9", 198.0, 36.0],
  ["M9", 188.0, 126.0],
  ["M9", 188.0, 131.0],
  ["M9", 188.0, 136.0],
  ["M9", 198.0, 126.0],
  ["M9", 198.0, 131.0],
  ["M9", 198.0, 136.0],
  ["M9", 188.0, 226.0],
  ["M9", 188.0, 231.0],
  ["M9", 188.0, 236.0],
  ["M9", 198.0, 226.0],
  ["M9", 198.0, 231.0],
  ["M9", 198.0, 236.0],
  ["M9", 238.0, 76.0],
  ["M9", 238.0, 81.0],
  ["M9", 238.0, 86.0],
  ["M9", 248.0, 76.0],
  ["M9", 248.0, 81.0],
  ["M9", 248.0, 86.0],
  ["M9", 238.0, 176.0],
  ["M9", 238.0, 181.0],
  ["M9", 238.0, 186.0],
  ["M9", 248.0, 176.0],
  ["M9", 248.0, 181.0],
  ["M9", 248.0, 186.0],
  ["M9", 288.0, 26.0],
  ["M9", 288.0, 31.0],
  ["M9", 288.0, 36.0],
  ["M9", 298.0, 26.0],
  ["M9", 298.0, 31.0],
  ["M9", 298.0, 36.0],
  ["M9", 288.0, 126.0],
  ["M9", 288.0, 131.0],
  ["M9", 288.0, 136.0],
  ["M9", 298.0, 126.0],
  ["M9", 298.0, 131.0],
  ["M9", 298.0, 136.0],
  ["M9", 288.0, 226.0],
  ["M9", 288.0, 231.0],
  ["M9", 288.0, 236.0],
  ["M9", 298.0, 226.0],
  ["M9", 298.0, 231.0],
  ["M9", 298.0, 236.0],
  ["M9", 338.0, 76.0],
  ["M9", 338.0, 81.0],
  ["M9", 338.0, 86.0],
  ["M9", 348.0, 76.0],
  ["M9", 348.0, 81.0],
  ["M9", 348.0, 86.0],
  ["M9", 338.0, 176.0],
  ["M9", 338.0, 181.0],
  ["M9", 338.0, 186.0],
  ["M9", 348.0, 176.0],
  ["M9", 348.0, 181.0],
  ["M9", 348.0, 186.0],
  ["M9", 388.0, 26.0],
  ["M9", 388.0, 31.0],
  ["M9", 388.0, 36.0],
  ["M9", 398.0, 26.0],
  ["M9", 398.0, 31.0],
  ["M9", 398.0, 36.0],
  ["M9", 388.0, 126.0],
  ["M9", 388.0, 131.0],
  ["M9", 388.0, 136.0],
  ["M9", 398.0, 126.0],
  ["M9", 398.0, 131.0],
  ["M9", 398.0, 136.0],
  ["M9", 388.0, 226.0],
  ["M9", 388.0, 231.0],
  ["M9", 388.0, 236.0],
  ["M9", 398.0, 226.0],
  ["M9", 398.0, 231.0],
  ["M9", 398.0, 236.0],
  ["M9", 438.0, 76.0],
  ["M9", 438.0, 81.0],
  ["M9", 438.0, 86.0],
  ["M9", 448.0, 76.0],
  ["M9", 448.0, 81.0],
  ["M9", 448.0, 86.0],
  ["M9", 438.0, 176.0],
  ["M9", 438.0, 181.0],
  ["M9", 438.0, 186.0],
  ["M9", 448.0, 176.0],
  ["M9", 448.0, 181.0],
  ["M9", 448.0, 186.0],
  ["M9", 488.0, 26.0],
  ["M9", 488.0, 31.0],
  ["M9", 488.0, 36.0],
  ["M9", 498.0, 26.0],
  ["M9", 498.0, 31.0],
  ["M9", 498.0, 36.0],
  ["M9", 488.0, 126.0],
  ["M9", 488.0, 131.0],
  ["M9", 488.0, 136.0],
  ["M9", 498.0, 126.0],
  ["M9", 498.0, 131.0],
  ["M9", 498.0, 136.0],
  ["M9", 488.0, 226.0],
  ["M9", 488.0, 231.0],
  ["M9", 488.0, 236.0],
  ["M9", 498.0, 226.0],
  ["M9", 498.0, 231.0],
  ["M9", 498.0, 236.0],
  ["M9", 538.0, 76.0],
  ["M9", 538.0, 81.0],
  ["M9", 538.0, 86.0],
  ["M9", 548.0, 76.0],
  ["M9", 548.0, 81.0],
  ["M9", 548.0, 86.0],
  ["M9", 538.0, 176.0],
  ["M9", 538.0, 181.0],
  ["M9", 538.0, 186.0],
  ["M9", 548.0, 176.0],
  ["M9", 548.0, 181.0],
  ["M9", 548.0, 186.0],
  ["M9", 588.0, 26.0],
  ["M9", 588.0, 31.0],
  ["M9", 588.0, 36.0],
  ["M9", 598.0, 26.0],
  ["M9", 598.0, 31.0],
  ["M9", 598.0, 36.0],
  ["M9", 588.0, 126.0],
  ["M9", 588.0, 131.0],
  ["M9", 588.0, 136.0],
  ["M9", 598.0, 126.0],
  ["M9", 598.0, 131.0],
  ["M9", 598.0, 136.0],
  ["M9", 588.0, 226.0],
  ["M9", 588.0, 231.0],
  ["M9", 588.0, 236.0],
  ["M9", 598.0, 226.0],
  ["M9", 598.0, 231.0],
  ["M9", 598.0, 236.0],
]
