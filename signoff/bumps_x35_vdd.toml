# written by flow/bumps.tcl from the M9 straps of the floorplan, a VDD bump at 35.0, 25.0 um
[power.sources]
VDD = [["M9", 42.160, 18.000], ["M9", 42.160, 20.000], ["M9", 42.160, 22.000], ["M9", 42.160, 24.000], ["M9", 42.160, 26.000], ["M9", 42.160, 28.000], ["M9", 42.160, 30.000], ["M9", 42.160, 32.000], ["M9", 36.160, 18.000], ["M9", 36.160, 20.000], ["M9", 36.160, 22.000], ["M9", 36.160, 24.000], ["M9", 36.160, 26.000], ["M9", 36.160, 28.000], ["M9", 36.160, 30.000], ["M9", 36.160, 32.000], ["M9", 30.160, 18.000], ["M9", 30.160, 20.000], ["M9", 30.160, 22.000], ["M9", 30.160, 24.000], ["M9", 30.160, 26.000], ["M9", 30.160, 28.000], ["M9", 30.160, 30.000], ["M9", 30.160, 32.000], ["M9", 42.160, 118.000], ["M9", 42.160, 120.000], ["M9", 42.160, 122.000], ["M9", 42.160, 124.000], ["M9", 42.160, 126.000], ["M9", 42.160, 128.000], ["M9", 42.160, 130.000], ["M9", 42.160, 132.000], ["M9", 36.160, 118.000], ["M9", 36.160, 120.000], ["M9", 36.160, 122.000], ["M9", 36.160, 124.000], ["M9", 36.160, 126.000], ["M9", 36.160, 128.000], ["M9", 36.160, 130.000], ["M9", 36.160, 132.000], ["M9", 30.160, 118.000], ["M9", 30.160, 120.000], ["M9", 30.160, 122.000], ["M9", 30.160, 124.000], ["M9", 30.160, 126.000], ["M9", 30.160, 128.000], ["M9", 30.160, 130.000], ["M9", 30.160, 132.000], ["M9", 90.160, 68.000], ["M9", 90.160, 70.000], ["M9", 90.160, 72.000], ["M9", 90.160, 74.000], ["M9", 90.160, 76.000], ["M9", 90.160, 78.000], ["M9", 90.160, 80.000], ["M9", 90.160, 82.000], ["M9", 84.160, 68.000], ["M9", 84.160, 70.000], ["M9", 84.160, 72.000], ["M9", 84.160, 74.000], ["M9", 84.160, 76.000], ["M9", 84.160, 78.000], ["M9", 84.160, 80.000], ["M9", 84.160, 82.000], ["M9", 78.160, 68.000], ["M9", 78.160, 70.000], ["M9", 78.160, 72.000], ["M9", 78.160, 74.000], ["M9", 78.160, 76.000], ["M9", 78.160, 78.000], ["M9", 78.160, 80.000], ["M9", 78.160, 82.000], ["M9", 138.160, 18.000], ["M9", 138.160, 20.000], ["M9", 138.160, 22.000], ["M9", 138.160, 24.000], ["M9", 138.160, 26.000], ["M9", 138.160, 28.000], ["M9", 138.160, 30.000], ["M9", 138.160, 32.000], ["M9", 132.160, 18.000], ["M9", 132.160, 20.000], ["M9", 132.160, 22.000], ["M9", 132.160, 24.000], ["M9", 132.160, 26.000], ["M9", 132.160, 28.000], ["M9", 132.160, 30.000], ["M9", 132.160, 32.000], ["M9", 138.160, 118.000], ["M9", 138.160, 120.000], ["M9", 138.160, 122.000], ["M9", 138.160, 124.000], ["M9", 138.160, 126.000], ["M9", 138.160, 128.000], ["M9", 138.160, 130.000], ["M9", 138.160, 132.000], ["M9", 132.160, 118.000], ["M9", 132.160, 120.000], ["M9", 132.160, 122.000], ["M9", 132.160, 124.000], ["M9", 132.160, 126.000], ["M9", 132.160, 128.000], ["M9", 132.160, 130.000], ["M9", 132.160, 132.000], ["M9", 192.160, 68.000], ["M9", 192.160, 70.000], ["M9", 192.160, 72.000], ["M9", 192.160, 74.000], ["M9", 192.160, 76.000], ["M9", 192.160, 78.000], ["M9", 192.160, 80.000], ["M9", 192.160, 82.000], ["M9", 186.160, 68.000], ["M9", 186.160, 70.000], ["M9", 186.160, 72.000], ["M9", 186.160, 74.000], ["M9", 186.160, 76.000], ["M9", 186.160, 78.000], ["M9", 186.160, 80.000], ["M9", 186.160, 82.000], ["M9", 180.160, 68.000], ["M9", 180.160, 70.000], ["M9", 180.160, 72.000], ["M9", 180.160, 74.000], ["M9", 180.160, 76.000], ["M9", 180.160, 78.000], ["M9", 180.160, 80.000], ["M9", 180.160, 82.000]]
VSS = [["M9", 39.160, 68.000], ["M9", 39.160, 70.000], ["M9", 39.160, 72.000], ["M9", 39.160, 74.000], ["M9", 39.160, 76.000], ["M9", 39.160, 78.000], ["M9", 39.160, 80.000], ["M9", 39.160, 82.000], ["M9", 33.160, 68.000], ["M9", 33.160, 70.000], ["M9", 33.160, 72.000], ["M9", 33.160, 74.000], ["M9", 33.160, 76.000], ["M9", 33.160, 78.000], ["M9", 33.160, 80.000], ["M9", 33.160, 82.000], ["M9", 27.160, 68.000], ["M9", 27.160, 70.000], ["M9", 27.160, 72.000], ["M9", 27.160, 74.000], ["M9", 27.160, 76.000], ["M9", 27.160, 78.000], ["M9", 27.160, 80.000], ["M9", 27.160, 82.000], ["M9", 87.160, 18.000], ["M9", 87.160, 20.000], ["M9", 87.160, 22.000], ["M9", 87.160, 24.000], ["M9", 87.160, 26.000], ["M9", 87.160, 28.000], ["M9", 87.160, 30.000], ["M9", 87.160, 32.000], ["M9", 81.160, 18.000], ["M9", 81.160, 20.000], ["M9", 81.160, 22.000], ["M9", 81.160, 24.000], ["M9", 81.160, 26.000], ["M9", 81.160, 28.000], ["M9", 81.160, 30.000], ["M9", 81.160, 32.000], ["M9", 87.160, 118.000], ["M9", 87.160, 120.000], ["M9", 87.160, 122.000], ["M9", 87.160, 124.000], ["M9", 87.160, 126.000], ["M9", 87.160, 128.000], ["M9", 87.160, 130.000], ["M9", 87.160, 132.000], ["M9", 81.160, 118.000], ["M9", 81.160, 120.000], ["M9", 81.160, 122.000], ["M9", 81.160, 124.000], ["M9", 81.160, 126.000], ["M9", 81.160, 128.000], ["M9", 81.160, 130.000], ["M9", 81.160, 132.000], ["M9", 141.160, 68.000], ["M9", 141.160, 70.000], ["M9", 141.160, 72.000], ["M9", 141.160, 74.000], ["M9", 141.160, 76.000], ["M9", 141.160, 78.000], ["M9", 141.160, 80.000], ["M9", 141.160, 82.000], ["M9", 135.160, 68.000], ["M9", 135.160, 70.000], ["M9", 135.160, 72.000], ["M9", 135.160, 74.000], ["M9", 135.160, 76.000], ["M9", 135.160, 78.000], ["M9", 135.160, 80.000], ["M9", 135.160, 82.000], ["M9", 129.160, 68.000], ["M9", 129.160, 70.000], ["M9", 129.160, 72.000], ["M9", 129.160, 74.000], ["M9", 129.160, 76.000], ["M9", 129.160, 78.000], ["M9", 129.160, 80.000], ["M9", 129.160, 82.000], ["M9", 189.160, 18.000], ["M9", 189.160, 20.000], ["M9", 189.160, 22.000], ["M9", 189.160, 24.000], ["M9", 189.160, 26.000], ["M9", 189.160, 28.000], ["M9", 189.160, 30.000], ["M9", 189.160, 32.000], ["M9", 183.160, 18.000], ["M9", 183.160, 20.000], ["M9", 183.160, 22.000], ["M9", 183.160, 24.000], ["M9", 183.160, 26.000], ["M9", 183.160, 28.000], ["M9", 183.160, 30.000], ["M9", 183.160, 32.000], ["M9", 177.160, 18.000], ["M9", 177.160, 20.000], ["M9", 177.160, 22.000], ["M9", 177.160, 24.000], ["M9", 177.160, 26.000], ["M9", 177.160, 28.000], ["M9", 177.160, 30.000], ["M9", 177.160, 32.000], ["M9", 189.160, 118.000], ["M9", 189.160, 120.000], ["M9", 189.160, 122.000], ["M9", 189.160, 124.000], ["M9", 189.160, 126.000], ["M9", 189.160, 128.000], ["M9", 189.160, 130.000], ["M9", 189.160, 132.000], ["M9", 183.160, 118.000], ["M9", 183.160, 120.000], ["M9", 183.160, 122.000], ["M9", 183.160, 124.000], ["M9", 183.160, 126.000], ["M9", 183.160, 128.000], ["M9", 183.160, 130.000], ["M9", 183.160, 132.000], ["M9", 177.160, 118.000], ["M9", 177.160, 120.000], ["M9", 177.160, 122.000], ["M9", 177.160, 124.000], ["M9", 177.160, 126.000], ["M9", 177.160, 128.000], ["M9", 177.160, 130.000], ["M9", 177.160, 132.000]]
