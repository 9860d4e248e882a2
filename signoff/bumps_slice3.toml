# written by flow/bumps.tcl from the M9 straps of the floorplan, a VDD bump at 40.712, 25.000 um
[power.sources]
VDD = [["M9", 48.160, 18.000], ["M9", 48.160, 20.000], ["M9", 48.160, 22.000], ["M9", 48.160, 24.000], ["M9", 48.160, 26.000], ["M9", 48.160, 28.000], ["M9", 48.160, 30.000], ["M9", 48.160, 32.000], ["M9", 42.160, 18.000], ["M9", 42.160, 20.000], ["M9", 42.160, 22.000], ["M9", 42.160, 24.000], ["M9", 42.160, 26.000], ["M9", 42.160, 28.000], ["M9", 42.160, 30.000], ["M9", 42.160, 32.000], ["M9", 36.160, 18.000], ["M9", 36.160, 20.000], ["M9", 36.160, 22.000], ["M9", 36.160, 24.000], ["M9", 36.160, 26.000], ["M9", 36.160, 28.000], ["M9", 36.160, 30.000], ["M9", 36.160, 32.000], ["M9", 48.160, 118.000], ["M9", 48.160, 120.000], ["M9", 48.160, 122.000], ["M9", 48.160, 124.000], ["M9", 48.160, 126.000], ["M9", 48.160, 128.000], ["M9", 48.160, 130.000], ["M9", 48.160, 132.000], ["M9", 42.160, 118.000], ["M9", 42.160, 120.000], ["M9", 42.160, 122.000], ["M9", 42.160, 124.000], ["M9", 42.160, 126.000], ["M9", 42.160, 128.000], ["M9", 42.160, 130.000], ["M9", 42.160, 132.000], ["M9", 36.160, 118.000], ["M9", 36.160, 120.000], ["M9", 36.160, 122.000], ["M9", 36.160, 124.000], ["M9", 36.160, 126.000], ["M9", 36.160, 128.000], ["M9", 36.160, 130.000], ["M9", 36.160, 132.000], ["M9", 96.160, 68.000], ["M9", 96.160, 70.000], ["M9", 96.160, 72.000], ["M9", 96.160, 74.000], ["M9", 96.160, 76.000], ["M9", 96.160, 78.000], ["M9", 96.160, 80.000], ["M9", 96.160, 82.000], ["M9", 90.160, 68.000], ["M9", 90.160, 70.000], ["M9", 90.160, 72.000], ["M9", 90.160, 74.000], ["M9", 90.160, 76.000], ["M9", 90.160, 78.000], ["M9", 90.160, 80.000], ["M9", 90.160, 82.000], ["M9", 84.160, 68.000], ["M9", 84.160, 70.000], ["M9", 84.160, 72.000], ["M9", 84.160, 74.000], ["M9", 84.160, 76.000], ["M9", 84.160, 78.000], ["M9", 84.160, 80.000], ["M9", 84.160, 82.000], ["M9", 144.160, 18.000], ["M9", 144.160, 20.000], ["M9", 144.160, 22.000], ["M9", 144.160, 24.000], ["M9", 144.160, 26.000], ["M9", 144.160, 28.000], ["M9", 144.160, 30.000], ["M9", 144.160, 32.000], ["M9", 138.160, 18.000], ["M9", 138.160, 20.000], ["M9", 138.160, 22.000], ["M9", 138.160, 24.000], ["M9", 138.160, 26.000], ["M9", 138.160, 28.000], ["M9", 138.160, 30.000], ["M9", 138.160, 32.000], ["M9", 144.160, 118.000], ["M9", 144.160, 120.000], ["M9", 144.160, 122.000], ["M9", 144.160, 124.000], ["M9", 144.160, 126.000], ["M9", 144.160, 128.000], ["M9", 144.160, 130.000], ["M9", 144.160, 132.000], ["M9", 138.160, 118.000], ["M9", 138.160, 120.000], ["M9", 138.160, 122.000], ["M9", 138.160, 124.000], ["M9", 138.160, 126.000], ["M9", 138.160, 128.000], ["M9", 138.160, 130.000], ["M9", 138.160, 132.000], ["M9", 198.160, 68.000], ["M9", 198.160, 70.000], ["M9", 198.160, 72.000], ["M9", 198.160, 74.000], ["M9", 198.160, 76.000], ["M9", 198.160, 78.000], ["M9", 198.160, 80.000], ["M9", 198.160, 82.000], ["M9", 192.160, 68.000], ["M9", 192.160, 70.000], ["M9", 192.160, 72.000], ["M9", 192.160, 74.000], ["M9", 192.160, 76.000], ["M9", 192.160, 78.000], ["M9", 192.160, 80.000], ["M9", 192.160, 82.000], ["M9", 186.160, 68.000], ["M9", 186.160, 70.000], ["M9", 186.160, 72.000], ["M9", 186.160, 74.000], ["M9", 186.160, 76.000], ["M9", 186.160, 78.000], ["M9", 186.160, 80.000], ["M9", 186.160, 82.000]]
VSS = [["M9", 45.160, 68.000], ["M9", 45.160, 70.000], ["M9", 45.160, 72.000], ["M9", 45.160, 74.000], ["M9", 45.160, 76.000], ["M9", 45.160, 78.000], ["M9", 45.160, 80.000], ["M9", 45.160, 82.000], ["M9", 39.160, 68.000], ["M9", 39.160, 70.000], ["M9", 39.160, 72.000], ["M9", 39.160, 74.000], ["M9", 39.160, 76.000], ["M9", 39.160, 78.000], ["M9", 39.160, 80.000], ["M9", 39.160, 82.000], ["M9", 33.160, 68.000], ["M9", 33.160, 70.000], ["M9", 33.160, 72.000], ["M9", 33.160, 74.000], ["M9", 33.160, 76.000], ["M9", 33.160, 78.000], ["M9", 33.160, 80.000], ["M9", 33.160, 82.000], ["M9", 93.160, 18.000], ["M9", 93.160, 20.000], ["M9", 93.160, 22.000], ["M9", 93.160, 24.000], ["M9", 93.160, 26.000], ["M9", 93.160, 28.000], ["M9", 93.160, 30.000], ["M9", 93.160, 32.000], ["M9", 87.160, 18.000], ["M9", 87.160, 20.000], ["M9", 87.160, 22.000], ["M9", 87.160, 24.000], ["M9", 87.160, 26.000], ["M9", 87.160, 28.000], ["M9", 87.160, 30.000], ["M9", 87.160, 32.000], ["M9", 93.160, 118.000], ["M9", 93.160, 120.000], ["M9", 93.160, 122.000], ["M9", 93.160, 124.000], ["M9", 93.160, 126.000], ["M9", 93.160, 128.000], ["M9", 93.160, 130.000], ["M9", 93.160, 132.000], ["M9", 87.160, 118.000], ["M9", 87.160, 120.000], ["M9", 87.160, 122.000], ["M9", 87.160, 124.000], ["M9", 87.160, 126.000], ["M9", 87.160, 128.000], ["M9", 87.160, 130.000], ["M9", 87.160, 132.000], ["M9", 147.160, 68.000], ["M9", 147.160, 70.000], ["M9", 147.160, 72.000], ["M9", 147.160, 74.000], ["M9", 147.160, 76.000], ["M9", 147.160, 78.000], ["M9", 147.160, 80.000], ["M9", 147.160, 82.000], ["M9", 141.160, 68.000], ["M9", 141.160, 70.000], ["M9", 141.160, 72.000], ["M9", 141.160, 74.000], ["M9", 141.160, 76.000], ["M9", 141.160, 78.000], ["M9", 141.160, 80.000], ["M9", 141.160, 82.000], ["M9", 135.160, 68.000], ["M9", 135.160, 70.000], ["M9", 135.160, 72.000], ["M9", 135.160, 74.000], ["M9", 135.160, 76.000], ["M9", 135.160, 78.000], ["M9", 135.160, 80.000], ["M9", 135.160, 82.000], ["M9", 195.160, 18.000], ["M9", 195.160, 20.000], ["M9", 195.160, 22.000], ["M9", 195.160, 24.000], ["M9", 195.160, 26.000], ["M9", 195.160, 28.000], ["M9", 195.160, 30.000], ["M9", 195.160, 32.000], ["M9", 189.160, 18.000], ["M9", 189.160, 20.000], ["M9", 189.160, 22.000], ["M9", 189.160, 24.000], ["M9", 189.160, 26.000], ["M9", 189.160, 28.000], ["M9", 189.160, 30.000], ["M9", 189.160, 32.000], ["M9", 183.160, 18.000], ["M9", 183.160, 20.000], ["M9", 183.160, 22.000], ["M9", 183.160, 24.000], ["M9", 183.160, 26.000], ["M9", 183.160, 28.000], ["M9", 183.160, 30.000], ["M9", 183.160, 32.000], ["M9", 195.160, 118.000], ["M9", 195.160, 120.000], ["M9", 195.160, 122.000], ["M9", 195.160, 124.000], ["M9", 195.160, 126.000], ["M9", 195.160, 128.000], ["M9", 195.160, 130.000], ["M9", 195.160, 132.000], ["M9", 189.160, 118.000], ["M9", 189.160, 120.000], ["M9", 189.160, 122.000], ["M9", 189.160, 124.000], ["M9", 189.160, 126.000], ["M9", 189.160, 128.000], ["M9", 189.160, 130.000], ["M9", 189.160, 132.000], ["M9", 183.160, 118.000], ["M9", 183.160, 120.000], ["M9", 183.160, 122.000], ["M9", 183.160, 124.000], ["M9", 183.160, 126.000], ["M9", 183.160, 128.000], ["M9", 183.160, 130.000], ["M9", 183.160, 132.000]]
