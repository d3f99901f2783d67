# bump plan of tex_l1, written by scripts/floorplan.py
# 65 bumps at 50.0 um pitch, 16.0 um pads, VDD and VSS in a checkerboard
# bump      net   x_um     y_um
# B0_0      VDD   20.5     31.0
# B0_1      VSS   20.5     81.0
# B0_2      VDD   20.5     131.0
# B0_3      VSS   20.5     181.0
# B0_4      VDD   20.5     231.0
# B1_0      VSS   70.5     31.0
# B1_1      VDD   70.5     81.0
# B1_2      VSS   70.5     131.0
# B1_3      VDD   70.5     181.0
# B1_4      VSS   70.5     231.0
# B2_0      VDD   120.5    31.0
# B2_1      VSS   120.5    81.0
# B2_2      VDD   120.5    131.0
# B2_3      VSS   120.5    181.0
# B2_4      VDD   120.5    231.0
# B3_0      VSS   170.5    31.0
# B3_1      VDD   170.5    81.0
# B3_2      VSS   170.5    131.0
# B3_3      VDD   170.5    181.0
# B3_4      VSS   170.5    231.0
# B4_0      VDD   220.5    31.0
# B4_1      VSS   220.5    81.0
# B4_2      VDD   220.5    131.0
# B4_3      VSS   220.5    181.0
# B4_4      VDD   220.5    231.0
# B5_0      VSS   270.5    31.0
# B5_1      VDD   270.5    81.0
# B5_2      VSS   270.5    131.0
# B5_3      VDD   270.5    181.0
# B5_4      VSS   270.5    231.0
# B6_0      VDD   320.5    31.0
# B6_1      VSS   320.5    81.0
# B6_2      VDD   320.5    131.0
# B6_3      VSS   320.5    181.0
# B6_4      VDD   320.5    231.0
# B7_0      VSS   370.5    31.0
# B7_1      VDD   370.5    81.0
# B7_2      VSS   370.5    131.0
# B7_3      VDD   370.5    181.0
# B7_4      VSS   370.5    231.0
# B8_0      VDD   420.5    31.0
# B8_1      VSS   420.5    81.0
# B8_2      VDD   420.5    131.0
# B8_3      VSS   420.5    181.0
# B8_4      VDD   420.5    231.0
# B9_0      VSS   470.5    31.0
# B9_1      VDD   470.5    81.0
# B9_2      VSS   470.5    131.0
# B9_3      VDD   470.5    181.0
# B9_4      VSS   470.5    231.0
# B10_0     VDD   520.5    31.0
# B10_1     VSS   520.5    81.0
# B10_2     VDD   520.5    131.0
# B10_3     VSS   520.5    181.0
# B10_4     VDD   520.5    231.0
# B11_0     VSS   570.5    31.0
# B11_1     VDD   570.5    81.0
# B11_2     VSS   570.5    131.0
# B11_3     VDD   570.5    181.0
# B11_4     VSS   570.5    231.0
# B12_0     VDD   620.5    31.0
# B12_1     VSS   620.5    81.0
# B12_2     VDD   620.5    131.0
# B12_3     VSS   620.5    181.0
# B12_4     VDD   620.5    231.0

# feed points on the M9 straps under each pad, and the workload run's peak window
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
  ["M9", 18.0, 26.0],
  ["M9", 18.0, 31.0],
  ["M9", 18.0, 36.0],
  ["M9", 28.0, 26.0],
  ["M9", 28.0, 31.0],
  ["M9", 28.0, 36.0],
  ["M9", 18.0, 126.0],
  ["M9", 18.0, 131.0],
  ["M9", 18.0, 136.0],
  ["M9", 28.0, 126.0],
  ["M9", 28.0, 131.0],
  ["M9", 28.0, 136.0],
  ["M9", 18.0, 226.0],
  ["M9", 18.0, 231.0],
  ["M9", 18.0, 236.0],
  ["M9", 28.0, 226.0],
  ["M9", 28.0, 231.0],
  ["M9", 28.0, 236.0],
  ["M9", 68.0, 76.0],
  ["M9", 68.0, 81.0],
  ["M9", 68.0, 86.0],
  ["M9", 78.0, 76.0],
  ["M9", 78.0, 81.0],
  ["M9", 78.0, 86.0],
  ["M9", 68.0, 176.0],
  ["M9", 68.0, 181.0],
  ["M9", 68.0, 186.0],
  ["M9", 78.0, 176.0],
  ["M9", 78.0, 181.0],
  ["M9", 78.0, 186.0],
  ["M9", 118.0, 26.0],
  ["M9", 118.0, 31.0],
  ["M9", 118.0, 36.0],
  ["M9", 128.0, 26.0],
  ["M9", 128.0, 31.0],
  ["M9", 128.0, 36.0],
  ["M9", 118.0, 126.0],
  ["M9", 118.0, 131.0],
  ["M9", 118.0, 136.0],
  ["M9", 128.0, 126.0],
  ["M9", 128.0, 131.0],
  ["M9", 128.0, 136.0],
  ["M9", 118.0, 226.0],
  ["M9", 118.0, 231.0],
  ["M9", 118.0, 236.0],
  ["M9", 128.0, 226.0],
  ["M9", 128.0, 231.0],
  ["M9", 128.0, 236.0],
  ["M9", 168.0, 76.0],
  ["M9", 168.0, 81.0],
  ["M9", 168.0, 86.0],
  ["M9", 178.0, 76.0],
  ["M9", 178.0, 81.0],
  ["M9", 178.0, 86.0],
  ["M9", 168.0, 176.0],
  ["M9", 168.0, 181.0],
  ["M9", 168.0, 186.0],
  ["M9", 178.0, 176.0],
  ["M9", 178.0, 181.0],
  ["M9", 178.0, 186.0],
  ["M9", 218.0, 26.0],
  ["M9", 218.0, 31.0],
  ["M9", 218.0, 36.0],
  ["M9", 228.0, 26.0],
  ["M9", 228.0, 31.0],
  ["M9", 228.0, 36.0],
  ["M9", 218.0, 126.0],
  ["M9", 218.0, 131.0],
  ["M9", 218.0, 136.0],
  ["M9", 228.0, 126.0],
  ["M9", 228.0, 131.0],
  ["M9", 228.0, 136.0],
  ["M9", 218.0, 226.0],
  ["M9", 218.0, 231.0],
  ["M9", 218.0, 236.0],
  ["M9", 228.0, 226.0],
  ["M9", 228.0, 231.0],
  ["M9", 228.0, 236.0],
  ["M9", 268.0, 76.0],
  ["M9", 268.0, 81.0],
  ["M9", 268.0, 86.0],
  ["M9", 278.0, 76.0],
  ["M9", 278.0, 81.0],
  ["M9", 278.0, 86.0],
  ["M9", 268.0, 176.0],
  ["M9", 268.0, 181.0],
  ["M9", 268.0, 186.0],
  ["M9", 278.0, 176.0],
  ["M9", 278.0, 181.0],
  ["M9", 278.0, 186.0],
  ["M9", 318.0, 26.0],
  ["M9", 318.0, 31.0],
  ["M9", 318.0, 36.0],
  ["M9", 328.0, 26.0],
  ["M9", 328.0, 31.0],
  ["M9", 328.0, 36.0],
  ["M9", 318.0, 126.0],
  ["M9", 318.0, 131.0],
  ["M9", 318.0, 136.0],
  ["M9", 328.0, 126.0],
  ["M9", 328.0, 131.0],
  ["M9", 328.0, 136.0],
  ["M9", 318.0, 226.0],
  ["M9", 318.0, 231.0],
  ["M9", 318.0, 236.0],
  ["M9", 328.0, 226.0],
  ["M9", 328.0, 231.0],
  ["M9", 328.0, 236.0],
  ["M9", 368.0, 76.0],
  ["M9", 368.0, 81.0],
  ["M9", 368.0, 86.0],
  ["M9", 378.0, 76.0],
  ["M9", 378.0, 81.0],
  ["M9", 378.0, 86.0],
  ["M9", 368.0, 176.0],
  ["M9", 368.0, 181.0],
  ["M9", 368.0, 186.0],
  ["M9", 378.0, 176.0],
  ["M9", 378.0, 181.0],
  ["M9", 378.0, 186.0],
  ["M9", 418.0, 26.0],
  ["M9", 418.0, 31.0],
  ["M9", 418.0, 36.0],
  ["M9", 428.0, 26.0],
  ["M9", 428.0, 31.0],
  ["M9", 428.0, 36.0],
  ["M9", 418.0, 126.0],
  ["M9", 418.0, 131.0],
  ["M9", 418.0, 136.0],
  ["M9", 428.0, 126.0],
  ["M9", 428.0, 131.0],
  ["M9", 428.0, 136.0],
  ["M9", 418.0, 226.0],
  ["M9", 418.0, 231.0],
  ["M9", 418.0, 236.0],
  ["M9", 428.0, 226.0],
  ["M9", 428.0, 231.0],
  ["M9", 428.0, 236.0],
  ["M9", 468.0, 76.0],
  ["M9", 468.0, 81.0],
  ["M9", 468.0, 86.0],
  ["M9", 478.0, 76.0],
  ["M9", 478.0, 81.0],
  ["M9", 478.0, 86.0],
  ["M9", 468.0, 176.0],
  ["M9", 468.0, 181.0],
  ["M9", 468.0, 186.0],
  ["M9", 478.0, 176.0],
  ["M9", 478.0, 181.0],
  ["M9", 478.0, 186.0],
  ["M9", 518.0, 26.0],
  ["M9", 518.0, 31.0],
  ["M9", 518.0, 36.0],
  ["M9", 528.0, 26.0],
  ["M9", 528.0, 31.0],
  ["M9", 528.0, 36.0],
  ["M9", 518.0, 126.0],
  ["M9", 518.0, 131.0],
  ["M9", 518.0, 136.0],
  ["M9", 528.0, 126.0],
  ["M9", 528.0, 131.0],
  ["M9", 528.0, 136.0],
  ["M9", 518.0, 226.0],
  ["M9", 518.0, 231.0],
  ["M9", 518.0, 236.0],
  ["M9", 528.0, 226.0],
  ["M9", 528.0, 231.0],
  ["M9", 528.0, 236.0],
  ["M9", 568.0, 76.0],
  ["M9", 568.0, 81.0],
  ["M9", 568.0, 86.0],
  ["M9", 578.0, 76.0],
  ["M9", 578.0, 81.0],
  ["M9", 578.0, 86.0],
  ["M9", 568.0, 176.0],
  ["M9", 568.0, 181.0],
  ["M9", 568.0, 186.0],
  ["M9", 578.0, 176.0],
  ["M9", 578.0, 181.0],
  ["M9", 578.0, 186.0],
  ["M9", 618.0, 26.0],
  ["M9", 618.0, 31.0],
  ["M9", 618.0, 36.0],
  ["M9", 628.0, 26.0],
  ["M9", 628.0, 31.0],
  ["M9", 628.0, 36.0],
  ["M9", 618.0, 126.0],
  ["M9", 618.0, 131.0],
  ["M9", 618.0, 136.0],
  ["M9", 628.0, 126.0],
  ["M9", 628.0, 131.0],
  ["M9", 628.0, 136.0],
  ["M9", 618.0, 226.0],
  ["M9", 618.0, 231.0],
  ["M9", 618.0, 236.0],
  ["M9", 628.0, 226.0],
  ["M9", 628.0, 231.0],
  ["M9", 628.0, 236.0],
]
sources.VSS = [
  ["M9", 13.0, 76.0],
  ["M9", 13.0, 81.0],
  ["M9", 13.0, 86.0],
  ["M9", 23.0, 76.0],
  ["M9", 23.0, 81.0],
  ["M9", 23.0, 86.0],
  ["M9", 13.0, 176.0],
  ["M9", 13.0, 181.0],
  ["M9", 13.0, 186.0],
  ["M9", 23.0, 176.0],
  ["M9", 23.0, 181.0],
  ["M9", 23.0, 186.0],
  ["M9", 63.0, 26.0],
  ["M9", 63.0, 31.0],
  ["M9", 63.0, 36.0],
  ["M9", 73.0, 26.0],
  ["M9", 73.0, 31.0],
  ["M9", 73.0, 36.0],
  ["M9", 63.0, 126.0],
  ["M9", 63.0, 131.0],
  ["M9", 63.0, 136.0],
  ["M9", 73.0, 126.0],
  ["M9", 73.0, 131.0],
  ["M9", 73.0, 136.0],
  ["M9", 63.0, 226.0],
  ["M9", 63.0, 231.0],
  ["M9", 63.0, 236.0],
  ["M9", 73.0, 226.0],
  ["M9", 73.0, 231.0],
  ["M9", 73.0, 236.0],
  ["M9", 113.0, 76.0],
  ["M9", 113.0, 81.0],
  ["M9", 113.0, 86.0],
  ["M9", 123.0, 76.0],
  ["M9", 123.0, 81.0],
  ["M9", 123.0, 86.0],
  ["M9", 113.0, 176.0],
  ["M9", 113.0, 181.0],
  ["M9", 113.0, 186.0],
  ["M9", 123.0, 176.0],
  ["M9", 123.0, 181.0],
  ["M9", 123.0, 186.0],
  ["M9", 163.0, 26.0],
  ["M9", 163.0, 31.0],
  ["M9", 163.0, 36.0],
  ["M9", 173.0, 26.0],
  ["M9", 173.0, 31.0],
  ["M9", 173.0, 36.0],
  ["M9", 163.0, 126.0],
  ["M9", 163.0, 131.0],
  ["M9", 163.0, 136.0],
  ["M9", 173.0, 126.0],
  ["M9", 173.0, 131.0],
  ["M9", 173.0, 136.0],
  ["M9", 163.0, 226.0],
  ["M9", 163.0, 231.0],
  ["M9", 163.0, 236.0],
  ["M9", 173.0, 226.0],
  ["M9", 173.0, 231.0],
  ["M9", 173.0, 236.0],
  ["M9", 213.0, 76.0],
  ["M9", 213.0, 81.0],
  ["M9", 213.0, 86.0],
  ["M9", 223.0, 76.0],
  ["M9", 223.0, 81.0],
  ["M9", 223.0, 86.0],
  ["M9", 213.0, 176.0],
  ["M9", 213.0, 181.0],
  ["M9", 213.0, 186.0],
  ["M9", 223.0, 176.0],
  ["M9", 223.0, 181.0],
  ["M9", 223.0, 186.0],
  ["M9", 263.0, 26.0],
  ["M9", 263.0, 31.0],
  ["M9", 263.0, 36.0],
  ["M9", 273.0, 26.0],
  ["M9", 273.0, 31.0],
  ["M9", 273.0, 36.0],
  ["M9", 263.0, 126.0],
  ["M9", 263.0, 131.0],
  ["M9", 263.0, 136.0],
  ["M9", 273.0, 126.0],
  ["M9", 273.0, 131.0],
  ["M9", 273.0, 136.0],
  ["M9", 263.0, 226.0],
  ["M9", 263.0, 231.0],
  ["M9", 263.0, 236.0],
  ["M9", 273.0, 226.0],
  ["M9", 273.0, 231.0],
  ["M9", 273.0, 236.0],
  ["M9", 313.0, 76.0],
  ["M9", 313.0, 81.0],
  ["M9", 313.0, 86.0],
  ["M9", 323.0, 76.0],
  ["M9", 323.0, 81.0],
  ["M9", 323.0, 86.0],
  ["M9", 313.0, 176.0],
  ["M9", 313.0, 181.0],
  ["M9", 313.0, 186.0],
  ["M9", 323.0, 176.0],
  ["M9", 323.0, 181.0],
  ["M9", 323.0, 186.0],
  ["M9", 363.0, 26.0],
  ["M9", 363.0, 31.0],
  ["M9", 363.0, 36.0],
  ["M9", 373.0, 26.0],
  ["M9", 373.0, 31.0],
  ["M9", 373.0, 36.0],
  ["M9", 363.0, 126.0],
  ["M9", 363.0, 131.0],
  ["M9", 363.0, 136.0],
  ["M9", 373.0, 126.0],
  ["M9", 373.0, 131.0],
  ["M9", 373.0, 136.0],
  ["M9", 363.0, 226.0],
  ["M9", 363.0, 231.0],
  ["M9", 363.0, 236.0],
  ["M9", 373.0, 226.0],
  ["M9", 373.0, 231.0],
  ["M9", 373.0, 236.0],
  ["M9", 413.0, 76.0],
  ["M9", 413.0, 81.0],
  ["M9", 413.0, 86.0],
  ["M9", 423.0, 76.0],
  ["M9", 423.0, 81.0],
  ["M9", 423.0, 86.0],
  ["M9", 413.0, 176.0],
  ["M9", 413.0, 181.0],
  ["M9", 413.0, 186.0],
  ["M9", 423.0, 176.0],
  ["M9", 423.0, 181.0],
  ["M9", 423.0, 186.0],
  ["M9", 463.0, 26.0],
  ["M9", 463.0, 31.0],
  ["M9", 463.0, 36.0],
  ["M9", 473.0, 26.0],
  ["M9", 473.0, 31.0],
  ["M9", 473.0, 36.0],
  ["M9", 463.0, 126.0],
  ["M9", 463.0, 131.0],
  ["M9", 463.0, 136.0],
  ["M9", 473.0, 126.0],
  ["M9", 473.0, 131.0],
  ["M9", 473.0, 136.0],
  ["M9", 463.0, 226.0],
  ["M9", 463.0, 231.0],
  ["M9", 463.0, 236.0],
  ["M9", 473.0, 226.0],
  ["M9", 473.0, 231.0],
  ["M9", 473.0, 236.0],
  ["M9", 513.0, 76.0],
  ["M9", 513.0, 81.0],
  ["M9", 513.0, 86.0],
  ["M9", 523.0, 76.0],
  ["M9", 523.0, 81.0],
  ["M9", 523.0, 86.0],
  ["M9", 513.0, 176.0],
  ["M9", 513.0, 181.0],
  ["M9", 513.0, 186.0],
  ["M9", 523.0, 176.0],
  ["M9", 523.0, 181.0],
  ["M9", 523.0, 186.0],
  ["M9", 563.0, 26.0],
  ["M9", 563.0, 31.0],
  ["M9", 563.0, 36.0],
  ["M9", 573.0, 26.0],
  ["M9", 573.0, 31.0],
  ["M9", 573.0, 36.0],
  ["M9", 563.0, 126.0],
  ["M9", 563.0, 131.0],
  ["M9", 563.0, 136.0],
  ["M9", 573.0, 126.0],
  ["M9", 573.0, 131.0],
  ["M9", 573.0, 136.0],
  ["M9", 563.0, 226.0],
  ["M9", 563.0, 231.0],
  ["M9", 563.0, 236.0],
  ["M9", 573.0, 226.0],
  ["M9", 573.0, 231.0],
  ["M9", 573.0, 236.0],
  ["M9", 613.0, 76.0],
  ["M9", 613.0, 81.0],
  ["M9", 613.0, 86.0],
  ["M9", 623.0, 76.0],
  ["M9", 623.0, 81.0],
  ["M9", 623.0, 86.0],
  ["M9", 613.0, 176.0],
  ["M9", 613.0, 181.0],
  ["M9", 613.0, 186.0],
  ["M9", 623.0, 176.0],
  ["M9", 623.0, 181.0],
  ["M9", 623.0, 186.0],
]
