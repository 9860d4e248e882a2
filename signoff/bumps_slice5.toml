# written by flow/bumps.tcl from the M9 straps of the floorplan, a VSS bump at 34.520, 25.000 um
[power.sources]
VDD = [["M9", 42.160, 68.000], ["M9", 42.160, 70.000], ["M9", 42.160, 72.000], ["M9", 42.160, 74.000], ["M9", 42.160, 76.000], ["M9", 42.160, 78.000], ["M9", 42.160, 80.000], ["M9", 42.160, 82.000], ["M9", 36.160, 68.000], ["M9", 36.160, 70.000], ["M9", 36.160, 72.000], ["M9", 36.160, 74.000], ["M9", 36.160, 76.000], ["M9", 36.160, 78.000], ["M9", 36.160, 80.000], ["M9", 36.160, 82.000], ["M9", 30.160, 68.000], ["M9", 30.160, 70.000], ["M9", 30.160, 72.000], ["M9", 30.160, 74.000], ["M9", 30.160, 76.000], ["M9", 30.160, 78.000], ["M9", 30.160, 80.000], ["M9", 30.160, 82.000], ["M9", 90.160, 18.000], ["M9", 90.160, 20.000], ["M9", 90.160, 22.000], ["M9", 90.160, 24.000], ["M9", 90.160, 26.000], ["M9", 90.160, 28.000], ["M9", 90.160, 30.000], ["M9", 90.160, 32.000], ["M9", 84.160, 18.000], ["M9", 84.160, 20.000], ["M9", 84.160, 22.000], ["M9", 84.160, 24.000], ["M9", 84.160, 26.000], ["M9", 84.160, 28.000], ["M9", 84.160, 30.000], ["M9", 84.160, 32.000], ["M9", 78.160, 18.000], ["M9", 78.160, 20.000], ["M9", 78.160, 22.000], ["M9", 78.160, 24.000], ["M9", 78.160, 26.000], ["M9", 78.160, 28.000], ["M9", 78.160, 30.000], ["M9", 78.160, 32.000], ["M9", 90.160, 118.000], ["M9", 90.160, 120.000], ["M9", 90.160, 122.000], ["M9", 90.160, 124.000], ["M9", 90.160, 126.000], ["M9", 90.160, 128.000], ["M9", 90.160, 130.000], ["M9", 90.160, 132.000], ["M9", 84.160, 118.000], ["M9", 84.160, 120.000], ["M9", 84.160, 122.000], ["M9", 84.160, 124.000], ["M9", 84.160, 126.000], ["M9", 84.160, 128.000], ["M9", 84.160, 130.000], ["M9", 84.160, 132.000], ["M9", 78.160, 118.000], ["M9", 78.160, 120.000], ["M9", 78.160, 122.000], ["M9", 78.160, 124.000], ["M9", 78.160, 126.000], ["M9", 78.160, 128.000], ["M9", 78.160, 130.000], ["M9", 78.160, 132.000], ["M9", 138.160, 68.000], ["M9", 138.160, 70.000], ["M9", 138.160, 72.000], ["M9", 138.160, 74.000], ["M9", 138.160, 76.000], ["M9", 138.160, 78.000], ["M9", 138.160, 80.000], ["M9", 138.160, 82.000], ["M9", 132.160, 68.000], ["M9", 132.160, 70.000], ["M9", 132.160, 72.000], ["M9", 132.160, 74.000], ["M9", 132.160, 76.000], ["M9", 132.160, 78.000], ["M9", 132.160, 80.000], ["M9", 132.160, 82.000], ["M9", 192.160, 18.000], ["M9", 192.160, 20.000], ["M9", 192.160, 22.000], ["M9", 192.160, 24.000], ["M9", 192.160, 26.000], ["M9", 192.160, 28.000], ["M9", 192.160, 30.000], ["M9", 192.160, 32.000], ["M9", 186.160, 18.000], ["M9", 186.160, 20.000], ["M9", 186.160, 22.000], ["M9", 186.160, 24.000], ["M9", 186.160, 26.000], ["M9", 186.160, 28.000], ["M9", 186.160, 30.000], ["M9", 186.160, 32.000], ["M9", 180.160, 18.000], ["M9", 180.160, 20.000], ["M9", 180.160, 22.000], ["M9", 180.160, 24.000], ["M9", 180.160, 26.000], ["M9", 180.160, 28.000], ["M9", 180.160, 30.000], ["M9", 180.160, 32.000], ["M9", 192.160, 118.000], ["M9", 192.160, 120.000], ["M9", 192.160, 122.000], ["M9", 192.160, 124.000], ["M9", 192.160, 126.000], ["M9", 192.160, 128.000], ["M9", 192.160, 130.000], ["M9", 192.160, 132.000], ["M9", 186.160, 118.000], ["M9", 186.160, 120.000], ["M9", 186.160, 122.000], ["M9", 186.160, 124.000], ["M9", 186.160, 126.000], ["M9", 186.160, 128.000], ["M9", 186.160, 130.000], ["M9", 186.160, 132.000], ["M9", 180.160, 118.000], ["M9", 180.160, 120.000], ["M9", 180.160, 122.000], ["M9", 180.160, 124.000], ["M9", 180.160, 126.000], ["M9", 180.160, 128.000], ["M9", 180.160, 130.000], ["M9", 180.160, 132.000]]
VSS = [["M9", 39.160, 18.000], ["M9", 39.160, 20.000], ["M9", 39.160, 22.000], ["M9", 39.160, 24.000], ["M9", 39.160, 26.000], ["M9", 39.160, 28.000], ["M9", 39.160, 30.000], ["M9", 39.160, 32.000], ["M9", 33.160, 18.000], ["M9", 33.160, 20.000], ["M9", 33.160, 22.000], ["M9", 33.160, 24.000], ["M9", 33.160, 26.000], ["M9", 33.160, 28.000], ["M9", 33.160, 30.000], ["M9", 33.160, 32.000], ["M9", 27.160, 18.000], ["M9", 27.160, 20.000], ["M9", 27.160, 22.000], ["M9", 27.160, 24.000], ["M9", 27.160, 26.000], ["M9", 27.160, 28.000], ["M9", 27.160, 30.000], ["M9", 27.160, 32.000], ["M9", 39.160, 118.000], ["M9", 39.160, 120.000], ["M9", 39.160, 122.000], ["M9", 39.160, 124.000], ["M9", 39.160, 126.000], ["M9", 39.160, 128.000], ["M9", 39.160, 130.000], ["M9", 39.160, 132.000], ["M9", 33.160, 118.000], ["M9", 33.160, 120.000], ["M9", 33.160, 122.000], ["M9", 33.160, 124.000], ["M9", 33.160, 126.000], ["M9", 33.160, 128.000], ["M9", 33.160, 130.000], ["M9", 33.160, 132.000], ["M9", 27.160, 118.000], ["M9", 27.160, 120.000], ["M9", 27.160, 122.000], ["M9", 27.160, 124.000], ["M9", 27.160, 126.000], ["M9", 27.160, 128.000], ["M9", 27.160, 130.000], ["M9", 27.160, 132.000], ["M9", 87.160, 68.000], ["M9", 87.160, 70.000], ["M9", 87.160, 72.000], ["M9", 87.160, 74.000], ["M9", 87.160, 76.000], ["M9", 87.160, 78.000], ["M9", 87.160, 80.000], ["M9", 87.160, 82.000], ["M9", 81.160, 68.000], ["M9", 81.160, 70.000], ["M9", 81.160, 72.000], ["M9", 81.160, 74.000], ["M9", 81.160, 76.000], ["M9", 81.160, 78.000], ["M9", 81.160, 80.000], ["M9", 81.160, 82.000], ["M9", 141.160, 18.000], ["M9", 141.160, 20.000], ["M9", 141.160, 22.000], ["M9", 141.160, 24.000], ["M9", 141.160, 26.000], ["M9", 141.160, 28.000], ["M9", 141.160, 30.000], ["M9", 141.160, 32.000], ["M9", 135.160, 18.000], ["M9", 135.160, 20.000], ["M9", 135.160, 22.000], ["M9", 135.160, 24.000], ["M9", 135.160, 26.000], ["M9", 135.160, 28.000], ["M9", 135.160, 30.000], ["M9", 135.160, 32.000], ["M9", 129.160, 18.000], ["M9", 129.160, 20.000], ["M9", 129.160, 22.000], ["M9", 129.160, 24.000], ["M9", 129.160, 26.000], ["M9", 129.160, 28.000], ["M9", 129.160, 30.000], ["M9", 129.160, 32.000], ["M9", 141.160, 118.000], ["M9", 141.160, 120.000], ["M9", 141.160, 122.000], ["M9", 141.160, 124.000], ["M9", 141.160, 126.000], ["M9", 141.160, 128.000], ["M9", 141.160, 130.000], ["M9", 141.160, 132.000], ["M9", 135.160, 118.000], ["M9", 135.160, 120.000], ["M9", 135.160, 122.000], ["M9", 135.160, 124.000], ["M9", 135.160, 126.000], ["M9", 135.160, 128.000], ["M9", 135.160, 130.000], ["M9", 135.160, 132.000], ["M9", 129.160, 118.000], ["M9", 129.160, 120.000], ["M9", 129.160, 122.000], ["M9", 129.160, 124.000], ["M9", 129.160, 126.000], ["M9", 129.160, 128.000], ["M9", 129.160, 130.000], ["M9", 129.160, 132.000], ["M9", 189.160, 68.000], ["M9", 189.160, 70.000], ["M9", 189.160, 72.000], ["M9", 189.160, 74.000], ["M9", 189.160, 76.000], ["M9", 189.160, 78.000], ["M9", 189.160, 80.000], ["M9", 189.160, 82.000], ["M9", 183.160, 68.000], ["M9", 183.160, 70.000], ["M9", 183.160, 72.000], ["M9", 183.160, 74.000], ["M9", 183.160, 76.000], ["M9", 183.160, 78.000], ["M9", 183.160, 80.000], ["M9", 183.160, 82.000], ["M9", 177.160, 68.000], ["M9", 177.160, 70.000], ["M9", 177.160, 72.000], ["M9", 177.160, 74.000], ["M9", 177.160, 76.000], ["M9", 177.160, 78.000], ["M9", 177.160, 80.000], ["M9", 177.160, 82.000]]
