# written by flow/bumps.tcl from the M9 straps of the floorplan, bumps from 50.0 um
[power.sources]
VDD = [["M9", 57.160, 50.000], ["M9", 49.960, 50.000], ["M9", 42.760, 50.000], ["M9", 107.560, 100.000], ["M9", 100.360, 100.000], ["M9", 93.160, 100.000], ["M9", 157.960, 50.000], ["M9", 150.760, 50.000], ["M9", 143.560, 50.000], ["M9", 201.160, 100.000], ["M9", 193.960, 100.000]]
VSS = [["M9", 53.560, 100.000], ["M9", 46.360, 100.000], ["M9", 103.960, 50.000], ["M9", 96.760, 50.000], ["M9", 154.360, 100.000], ["M9", 147.160, 100.000], ["M9", 204.760, 50.000], ["M9", 197.560, 50.000]]
