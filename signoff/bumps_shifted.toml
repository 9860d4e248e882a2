# written by flow/bumps.tcl from the M9 straps of the floorplan, a VDD bump at 50.000, 50.000 um
[power.sources]
VDD = [["M9", 6.160, 1.000], ["M9", 6.160, 3.000], ["M9", 6.160, 5.000], ["M9", 6.160, 7.000], ["M9", 6.160, 93.000], ["M9", 6.160, 95.000], ["M9", 6.160, 97.000], ["M9", 6.160, 99.000], ["M9", 6.160, 101.000], ["M9", 6.160, 103.000], ["M9", 6.160, 105.000], ["M9", 6.160, 107.000], ["M9", 54.160, 43.000], ["M9", 54.160, 45.000], ["M9", 54.160, 47.000], ["M9", 54.160, 49.000], ["M9", 54.160, 51.000], ["M9", 54.160, 53.000], ["M9", 54.160, 55.000], ["M9", 54.160, 57.000], ["M9", 48.160, 43.000], ["M9", 48.160, 45.000], ["M9", 48.160, 47.000], ["M9", 48.160, 49.000], ["M9", 48.160, 51.000], ["M9", 48.160, 53.000], ["M9", 48.160, 55.000], ["M9", 48.160, 57.000], ["M9", 42.160, 43.000], ["M9", 42.160, 45.000], ["M9", 42.160, 47.000], ["M9", 42.160, 49.000], ["M9", 42.160, 51.000], ["M9", 42.160, 53.000], ["M9", 42.160, 55.000], ["M9", 42.160, 57.000], ["M9", 102.160, 1.000], ["M9", 102.160, 3.000], ["M9", 102.160, 5.000], ["M9", 102.160, 7.000], ["M9", 96.160, 1.000], ["M9", 96.160, 3.000], ["M9", 96.160, 5.000], ["M9", 96.160, 7.000], ["M9", 102.160, 93.000], ["M9", 102.160, 95.000], ["M9", 102.160, 97.000], ["M9", 102.160, 99.000], ["M9", 102.160, 101.000], ["M9", 102.160, 103.000], ["M9", 102.160, 105.000], ["M9", 102.160, 107.000], ["M9", 96.160, 93.000], ["M9", 96.160, 95.000], ["M9", 96.160, 97.000], ["M9", 96.160, 99.000], ["M9", 96.160, 101.000], ["M9", 96.160, 103.000], ["M9", 96.160, 105.000], ["M9", 96.160, 107.000], ["M9", 156.160, 43.000], ["M9", 156.160, 45.000], ["M9", 156.160, 47.000], ["M9", 156.160, 49.000], ["M9", 156.160, 51.000], ["M9", 156.160, 53.000], ["M9", 156.160, 55.000], ["M9", 156.160, 57.000], ["M9", 150.160, 43.000], ["M9", 150.160, 45.000], ["M9", 150.160, 47.000], ["M9", 150.160, 49.000], ["M9", 150.160, 51.000], ["M9", 150.160, 53.000], ["M9", 150.160, 55.000], ["M9", 150.160, 57.000], ["M9", 144.160, 43.000], ["M9", 144.160, 45.000], ["M9", 144.160, 47.000], ["M9", 144.160, 49.000], ["M9", 144.160, 51.000], ["M9", 144.160, 53.000], ["M9", 144.160, 55.000], ["M9", 144.160, 57.000], ["M9", 204.160, 1.000], ["M9", 204.160, 3.000], ["M9", 204.160, 5.000], ["M9", 204.160, 7.000], ["M9", 198.160, 1.000], ["M9", 198.160, 3.000], ["M9", 198.160, 5.000], ["M9", 198.160, 7.000], ["M9", 192.160, 1.000], ["M9", 192.160, 3.000], ["M9", 192.160, 5.000], ["M9", 192.160, 7.000], ["M9", 204.160, 93.000], ["M9", 204.160, 95.000], ["M9", 204.160, 97.000], ["M9", 204.160, 99.000], ["M9", 204.160, 101.000], ["M9", 204.160, 103.000], ["M9", 204.160, 105.000], ["M9", 204.160, 107.000], ["M9", 198.160, 93.000], ["M9", 198.160, 95.000], ["M9", 198.160, 97.000], ["M9", 198.160, 99.000], ["M9", 198.160, 101.000], ["M9", 198.160, 103.000], ["M9", 198.160, 105.000], ["M9", 198.160, 107.000], ["M9", 192.160, 93.000], ["M9", 192.160, 95.000], ["M9", 192.160, 97.000], ["M9", 192.160, 99.000], ["M9", 192.160, 101.000], ["M9", 192.160, 103.000], ["M9", 192.160, 105.000], ["M9", 192.160, 107.000]]
VSS = [["M9", 3.160, 43.000], ["M9", 3.160, 45.000], ["M9", 3.160, 47.000], ["M9", 3.160, 49.000], ["M9", 3.160, 51.000], ["M9", 3.160, 53.000], ["M9", 3.160, 55.000], ["M9", 3.160, 57.000], ["M9", 57.160, 1.000], ["M9", 57.160, 3.000], ["M9", 57.160, 5.000], ["M9", 57.160, 7.000], ["M9", 51.160, 1.000], ["M9", 51.160, 3.000], ["M9", 51.160, 5.000], ["M9", 51.160, 7.000], ["M9", 45.160, 1.000], ["M9", 45.160, 3.000], ["M9", 45.160, 5.000], ["M9", 45.160, 7.000], ["M9", 57.160, 93.000], ["M9", 57.160, 95.000], ["M9", 57.160, 97.000], ["M9", 57.160, 99.000], ["M9", 57.160, 101.000], ["M9", 57.160, 103.000], ["M9", 57.160, 105.000], ["M9", 57.160, 107.000], ["M9", 51.160, 93.000], ["M9", 51.160, 95.000], ["M9", 51.160, 97.000], ["M9", 51.160, 99.000], ["M9", 51.160, 101.000], ["M9", 51.160, 103.000], ["M9", 51.160, 105.000], ["M9", 51.160, 107.000], ["M9", 45.160, 93.000], ["M9", 45.160, 95.000], ["M9", 45.160, 97.000], ["M9", 45.160, 99.000], ["M9", 45.160, 101.000], ["M9", 45.160, 103.000], ["M9", 45.160, 105.000], ["M9", 45.160, 107.000], ["M9", 105.160, 43.000], ["M9", 105.160, 45.000], ["M9", 105.160, 47.000], ["M9", 105.160, 49.000], ["M9", 105.160, 51.000], ["M9", 105.160, 53.000], ["M9", 105.160, 55.000], ["M9", 105.160, 57.000], ["M9", 99.160, 43.000], ["M9", 99.160, 45.000], ["M9", 99.160, 47.000], ["M9", 99.160, 49.000], ["M9", 99.160, 51.000], ["M9", 99.160, 53.000], ["M9", 99.160, 55.000], ["M9", 99.160, 57.000], ["M9", 93.160, 43.000], ["M9", 93.160, 45.000], ["M9", 93.160, 47.000], ["M9", 93.160, 49.000], ["M9", 93.160, 51.000], ["M9", 93.160, 53.000], ["M9", 93.160, 55.000], ["M9", 93.160, 57.000], ["M9", 153.160, 1.000], ["M9", 153.160, 3.000], ["M9", 153.160, 5.000], ["M9", 153.160, 7.000], ["M9", 147.160, 1.000], ["M9", 147.160, 3.000], ["M9", 147.160, 5.000], ["M9", 147.160, 7.000], ["M9", 153.160, 93.000], ["M9", 153.160, 95.000], ["M9", 153.160, 97.000], ["M9", 153.160, 99.000], ["M9", 153.160, 101.000], ["M9", 153.160, 103.000], ["M9", 153.160, 105.000], ["M9", 153.160, 107.000], ["M9", 147.160, 93.000], ["M9", 147.160, 95.000], ["M9", 147.160, 97.000], ["M9", 147.160, 99.000], ["M9", 147.160, 101.000], ["M9", 147.160, 103.000], ["M9", 147.160, 105.000], ["M9", 147.160, 107.000], ["M9", 207.160, 43.000], ["M9", 207.160, 45.000], ["M9", 207.160, 47.000], ["M9", 207.160, 49.000], ["M9", 207.160, 51.000], ["M9", 207.160, 53.000], ["M9", 207.160, 55.000], ["M9", 207.160, 57.000], ["M9", 201.160, 43.000], ["M9", 201.160, 45.000], ["M9", 201.160, 47.000], ["M9", 201.160, 49.000], ["M9", 201.160, 51.000], ["M9", 201.160, 53.000], ["M9", 201.160, 55.000], ["M9", 201.160, 57.000], ["M9", 195.160, 43.000], ["M9", 195.160, 45.000], ["M9", 195.160, 47.000], ["M9", 195.160, 49.000], ["M9", 195.160, 51.000], ["M9", 195.160, 53.000], ["M9", 195.160, 55.000], ["M9", 195.160, 57.000]]
