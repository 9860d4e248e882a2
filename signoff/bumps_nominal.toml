# written by flow/bumps.tcl from the M9 straps of the floorplan, bumps from 25.0 um
[power.sources]
VDD = [["M9", 28.360, 25.000], ["M9", 21.160, 25.000], ["M9", 28.360, 125.000], ["M9", 21.160, 125.000], ["M9", 78.760, 75.000], ["M9", 71.560, 75.000], ["M9", 129.160, 25.000], ["M9", 121.960, 25.000], ["M9", 129.160, 125.000], ["M9", 121.960, 125.000], ["M9", 179.560, 75.000], ["M9", 172.360, 75.000], ["M9", 222.760, 25.000], ["M9", 222.760, 125.000]]
VSS = [["M9", 31.960, 75.000], ["M9", 24.760, 75.000], ["M9", 17.560, 75.000], ["M9", 82.360, 25.000], ["M9", 75.160, 25.000], ["M9", 67.960, 25.000], ["M9", 82.360, 125.000], ["M9", 75.160, 125.000], ["M9", 67.960, 125.000], ["M9", 132.760, 75.000], ["M9", 125.560, 75.000], ["M9", 118.360, 75.000], ["M9", 175.960, 25.000], ["M9", 168.760, 25.000], ["M9", 175.960, 125.000], ["M9", 168.760, 125.000], ["M9", 219.160, 75.000]]
