# written by flow/bumps.tcl from the M9 straps of the floorplan, a VSS bump at 46.904, 25.000 um
[power.sources]
VDD = [["M9", 54.160, 68.000], ["M9", 54.160, 70.000], ["M9", 54.160, 72.000], ["M9", 54.160, 74.000], ["M9", 54.160, 76.000], ["M9", 54.160, 78.000], ["M9", 54.160, 80.000], ["M9", 54.160, 82.000], ["M9", 48.160, 68.000], ["M9", 48.160, 70.000], ["M9", 48.160, 72.000], ["M9", 48.160, 74.000], ["M9", 48.160, 76.000], ["M9", 48.160, 78.000], ["M9", 48.160, 80.000], ["M9", 48.160, 82.000], ["M9", 42.160, 68.000], ["M9", 42.160, 70.000], ["M9", 42.160, 72.000], ["M9", 42.160, 74.000], ["M9", 42.160, 76.000], ["M9", 42.160, 78.000], ["M9", 42.160, 80.000], ["M9", 42.160, 82.000], ["M9", 102.160, 18.000], ["M9", 102.160, 20.000], ["M9", 102.160, 22.000], ["M9", 102.160, 24.000], ["M9", 102.160, 26.000], ["M9", 102.160, 28.000], ["M9", 102.160, 30.000], ["M9", 102.160, 32.000], ["M9", 96.160, 18.000], ["M9", 96.160, 20.000], ["M9", 96.160, 22.000], ["M9", 96.160, 24.000], ["M9", 96.160, 26.000], ["M9", 96.160, 28.000], ["M9", 96.160, 30.000], ["M9", 96.160, 32.000], ["M9", 90.160, 18.000], ["M9", 90.160, 20.000], ["M9", 90.160, 22.000], ["M9", 90.160, 24.000], ["M9", 90.160, 26.000], ["M9", 90.160, 28.000], ["M9", 90.160, 30.000], ["M9", 90.160, 32.000], ["M9", 102.160, 118.000], ["M9", 102.160, 120.000], ["M9", 102.160, 122.000], ["M9", 102.160, 124.000], ["M9", 102.160, 126.000], ["M9", 102.160, 128.000], ["M9", 102.160, 130.000], ["M9", 102.160, 132.000], ["M9", 96.160, 118.000], ["M9", 96.160, 120.000], ["M9", 96.160, 122.000], ["M9", 96.160, 124.000], ["M9", 96.160, 126.000], ["M9", 96.160, 128.000], ["M9", 96.160, 130.000], ["M9", 96.160, 132.000], ["M9", 90.160, 118.000], ["M9", 90.160, 120.000], ["M9", 90.160, 122.000], ["M9", 90.160, 124.000], ["M9", 90.160, 126.000], ["M9", 90.160, 128.000], ["M9", 90.160, 130.000], ["M9", 90.160, 132.000], ["M9", 150.160, 68.000], ["M9", 150.160, 70.000], ["M9", 150.160, 72.000], ["M9", 150.160, 74.000], ["M9", 150.160, 76.000], ["M9", 150.160, 78.000], ["M9", 150.160, 80.000], ["M9", 150.160, 82.000], ["M9", 144.160, 68.000], ["M9", 144.160, 70.000], ["M9", 144.160, 72.000], ["M9", 144.160, 74.000], ["M9", 144.160, 76.000], ["M9", 144.160, 78.000], ["M9", 144.160, 80.000], ["M9", 144.160, 82.000], ["M9", 204.160, 18.000], ["M9", 204.160, 20.000], ["M9", 204.160, 22.000], ["M9", 204.160, 24.000], ["M9", 204.160, 26.000], ["M9", 204.160, 28.000], ["M9", 204.160, 30.000], ["M9", 204.160, 32.000], ["M9", 198.160, 18.000], ["M9", 198.160, 20.000], ["M9", 198.160, 22.000], ["M9", 198.160, 24.000], ["M9", 198.160, 26.000], ["M9", 198.160, 28.000], ["M9", 198.160, 30.000], ["M9", 198.160, 32.000], ["M9", 192.160, 18.000], ["M9", 192.160, 20.000], ["M9", 192.160, 22.000], ["M9", 192.160, 24.000], ["M9", 192.160, 26.000], ["M9", 192.160, 28.000], ["M9", 192.160, 30.000], ["M9", 192.160, 32.000], ["M9", 204.160, 118.000], ["M9", 204.160, 120.000], ["M9", 204.160, 122.000], ["M9", 204.160, 124.000], ["M9", 204.160, 126.000], ["M9", 204.160, 128.000], ["M9", 204.160, 130.000], ["M9", 204.160, 132.000], ["M9", 198.160, 118.000], ["M9", 198.160, 120.000], ["M9", 198.160, 122.000], ["M9", 198.160, 124.000], ["M9", 198.160, 126.000], ["M9", 198.160, 128.000], ["M9", 198.160, 130.000], ["M9", 198.160, 132.000], ["M9", 192.160, 118.000], ["M9", 192.160, 120.000], ["M9", 192.160, 122.000], ["M9", 192.160, 124.000], ["M9", 192.160, 126.000], ["M9", 192.160, 128.000], ["M9", 192.160, 130.000], ["M9", 192.160, 132.000]]
VSS = [["M9", 3.160, 68.000], ["M9", 3.160, 70.000], ["M9", 3.160, 72.000], ["M9", 3.160, 74.000], ["M9", 3.160, 76.000], ["M9", 3.160, 78.000], ["M9", 3.160, 80.000], ["M9", 3.160, 82.000], ["M9", 51.160, 18.000], ["M9", 51.160, 20.000], ["M9", 51.160, 22.000], ["M9", 51.160, 24.000], ["M9", 51.160, 26.000], ["M9", 51.160, 28.000], ["M9", 51.160, 30.000], ["M9", 51.160, 32.000], ["M9", 45.160, 18.000], ["M9", 45.160, 20.000], ["M9", 45.160, 22.000], ["M9", 45.160, 24.000], ["M9", 45.160, 26.000], ["M9", 45.160, 28.000], ["M9", 45.160, 30.000], ["M9", 45.160, 32.000], ["M9", 39.160, 18.000], ["M9", 39.160, 20.000], ["M9", 39.160, 22.000], ["M9", 39.160, 24.000], ["M9", 39.160, 26.000], ["M9", 39.160, 28.000], ["M9", 39.160, 30.000], ["M9", 39.160, 32.000], ["M9", 51.160, 118.000], ["M9", 51.160, 120.000], ["M9", 51.160, 122.000], ["M9", 51.160, 124.000], ["M9", 51.160, 126.000], ["M9", 51.160, 128.000], ["M9", 51.160, 130.000], ["M9", 51.160, 132.000], ["M9", 45.160, 118.000], ["M9", 45.160, 120.000], ["M9", 45.160, 122.000], ["M9", 45.160, 124.000], ["M9", 45.160, 126.000], ["M9", 45.160, 128.000], ["M9", 45.160, 130.000], ["M9", 45.160, 132.000], ["M9", 39.160, 118.000], ["M9", 39.160, 120.000], ["M9", 39.160, 122.000], ["M9", 39.160, 124.000], ["M9", 39.160, 126.000], ["M9", 39.160, 128.000], ["M9", 39.160, 130.000], ["M9", 39.160, 132.000], ["M9", 99.160, 68.000], ["M9", 99.160, 70.000], ["M9", 99.160, 72.000], ["M9", 99.160, 74.000], ["M9", 99.160, 76.000], ["M9", 99.160, 78.000], ["M9", 99.160, 80.000], ["M9", 99.160, 82.000], ["M9", 93.160, 68.000], ["M9", 93.160, 70.000], ["M9", 93.160, 72.000], ["M9", 93.160, 74.000], ["M9", 93.160, 76.000], ["M9", 93.160, 78.000], ["M9", 93.160, 80.000], ["M9", 93.160, 82.000], ["M9", 153.160, 18.000], ["M9", 153.160, 20.000], ["M9", 153.160, 22.000], ["M9", 153.160, 24.000], ["M9", 153.160, 26.000], ["M9", 153.160, 28.000], ["M9", 153.160, 30.000], ["M9", 153.160, 32.000], ["M9", 147.160, 18.000], ["M9", 147.160, 20.000], ["M9", 147.160, 22.000], ["M9", 147.160, 24.000], ["M9", 147.160, 26.000], ["M9", 147.160, 28.000], ["M9", 147.160, 30.000], ["M9", 147.160, 32.000], ["M9", 141.160, 18.000], ["M9", 141.160, 20.000], ["M9", 141.160, 22.000], ["M9", 141.160, 24.000], ["M9", 141.160, 26.000], ["M9", 141.160, 28.000], ["M9", 141.160, 30.000], ["M9", 141.160, 32.000], ["M9", 153.160, 118.000], ["M9", 153.160, 120.000], ["M9", 153.160, 122.000], ["M9", 153.160, 124.000], ["M9", 153.160, 126.000], ["M9", 153.160, 128.000], ["M9", 153.160, 130.000], ["M9", 153.160, 132.000], ["M9", 147.160, 118.000], ["M9", 147.160, 120.000], ["M9", 147.160, 122.000], ["M9", 147.160, 124.000], ["M9", 147.160, 126.000], ["M9", 147.160, 128.000], ["M9", 147.160, 130.000], ["M9", 147.160, 132.000], ["M9", 141.160, 118.000], ["M9", 141.160, 120.000], ["M9", 141.160, 122.000], ["M9", 141.160, 124.000], ["M9", 141.160, 126.000], ["M9", 141.160, 128.000], ["M9", 141.160, 130.000], ["M9", 141.160, 132.000], ["M9", 201.160, 68.000], ["M9", 201.160, 70.000], ["M9", 201.160, 72.000], ["M9", 201.160, 74.000], ["M9", 201.160, 76.000], ["M9", 201.160, 78.000], ["M9", 201.160, 80.000], ["M9", 201.160, 82.000], ["M9", 195.160, 68.000], ["M9", 195.160, 70.000], ["M9", 195.160, 72.000], ["M9", 195.160, 74.000], ["M9", 195.160, 76.000], ["M9", 195.160, 78.000], ["M9", 195.160, 80.000], ["M9", 195.160, 82.000], ["M9", 189.160, 68.000], ["M9", 189.160, 70.000], ["M9", 189.160, 72.000], ["M9", 189.160, 74.000], ["M9", 189.160, 76.000], ["M9", 189.160, 78.000], ["M9", 189.160, 80.000], ["M9", 189.160, 82.000]]
