# written by flow/bumps.tcl from the M9 straps of the floorplan, a VDD bump at 28.328, 25.000 um
[power.sources]
VDD = [["M9", 36.160, 18.000], ["M9", 36.160, 20.000], ["M9", 36.160, 22.000], ["M9", 36.160, 24.000], ["M9", 36.160, 26.000], ["M9", 36.160, 28.000], ["M9", 36.160, 30.000], ["M9", 36.160, 32.000], ["M9", 30.160, 18.000], ["M9", 30.160, 20.000], ["M9", 30.160, 22.000], ["M9", 30.160, 24.000], ["M9", 30.160, 26.000], ["M9", 30.160, 28.000], ["M9", 30.160, 30.000], ["M9", 30.160, 32.000], ["M9", 24.160, 18.000], ["M9", 24.160, 20.000], ["M9", 24.160, 22.000], ["M9", 24.160, 24.000], ["M9", 24.160, 26.000], ["M9", 24.160, 28.000], ["M9", 24.160, 30.000], ["M9", 24.160, 32.000], ["M9", 36.160, 118.000], ["M9", 36.160, 120.000], ["M9", 36.160, 122.000], ["M9", 36.160, 124.000], ["M9", 36.160, 126.000], ["M9", 36.160, 128.000], ["M9", 36.160, 130.000], ["M9", 36.160, 132.000], ["M9", 30.160, 118.000], ["M9", 30.160, 120.000], ["M9", 30.160, 122.000], ["M9", 30.160, 124.000], ["M9", 30.160, 126.000], ["M9", 30.160, 128.000], ["M9", 30.160, 130.000], ["M9", 30.160, 132.000], ["M9", 24.160, 118.000], ["M9", 24.160, 120.000], ["M9", 24.160, 122.000], ["M9", 24.160, 124.000], ["M9", 24.160, 126.000], ["M9", 24.160, 128.000], ["M9", 24.160, 130.000], ["M9", 24.160, 132.000], ["M9", 84.160, 68.000], ["M9", 84.160, 70.000], ["M9", 84.160, 72.000], ["M9", 84.160, 74.000], ["M9", 84.160, 76.000], ["M9", 84.160, 78.000], ["M9", 84.160, 80.000], ["M9", 84.160, 82.000], ["M9", 78.160, 68.000], ["M9", 78.160, 70.000], ["M9", 78.160, 72.000], ["M9", 78.160, 74.000], ["M9", 78.160, 76.000], ["M9", 78.160, 78.000], ["M9", 78.160, 80.000], ["M9", 78.160, 82.000], ["M9", 72.160, 68.000], ["M9", 72.160, 70.000], ["M9", 72.160, 72.000], ["M9", 72.160, 74.000], ["M9", 72.160, 76.000], ["M9", 72.160, 78.000], ["M9", 72.160, 80.000], ["M9", 72.160, 82.000], ["M9", 132.160, 18.000], ["M9", 132.160, 20.000], ["M9", 132.160, 22.000], ["M9", 132.160, 24.000], ["M9", 132.160, 26.000], ["M9", 132.160, 28.000], ["M9", 132.160, 30.000], ["M9", 132.160, 32.000], ["M9", 126.160, 18.000], ["M9", 126.160, 20.000], ["M9", 126.160, 22.000], ["M9", 126.160, 24.000], ["M9", 126.160, 26.000], ["M9", 126.160, 28.000], ["M9", 126.160, 30.000], ["M9", 126.160, 32.000], ["M9", 132.160, 118.000], ["M9", 132.160, 120.000], ["M9", 132.160, 122.000], ["M9", 132.160, 124.000], ["M9", 132.160, 126.000], ["M9", 132.160, 128.000], ["M9", 132.160, 130.000], ["M9", 132.160, 132.000], ["M9", 126.160, 118.000], ["M9", 126.160, 120.000], ["M9", 126.160, 122.000], ["M9", 126.160, 124.000], ["M9", 126.160, 126.000], ["M9", 126.160, 128.000], ["M9", 126.160, 130.000], ["M9", 126.160, 132.000], ["M9", 186.160, 68.000], ["M9", 186.160, 70.000], ["M9", 186.160, 72.000], ["M9", 186.160, 74.000], ["M9", 186.160, 76.000], ["M9", 186.160, 78.000], ["M9", 186.160, 80.000], ["M9", 186.160, 82.000], ["M9", 180.160, 68.000], ["M9", 180.160, 70.000], ["M9", 180.160, 72.000], ["M9", 180.160, 74.000], ["M9", 180.160, 76.000], ["M9", 180.160, 78.000], ["M9", 180.160, 80.000], ["M9", 180.160, 82.000], ["M9", 174.160, 68.000], ["M9", 174.160, 70.000], ["M9", 174.160, 72.000], ["M9", 174.160, 74.000], ["M9", 174.160, 76.000], ["M9", 174.160, 78.000], ["M9", 174.160, 80.000], ["M9", 174.160, 82.000], ["M9", 222.160, 18.000], ["M9", 222.160, 20.000], ["M9", 222.160, 22.000], ["M9", 222.160, 24.000], ["M9", 222.160, 26.000], ["M9", 222.160, 28.000], ["M9", 222.160, 30.000], ["M9", 222.160, 32.000], ["M9", 222.160, 118.000], ["M9", 222.160, 120.000], ["M9", 222.160, 122.000], ["M9", 222.160, 124.000], ["M9", 222.160, 126.000], ["M9", 222.160, 128.000], ["M9", 222.160, 130.000], ["M9", 222.160, 132.000]]
VSS = [["M9", 33.160, 68.000], ["M9", 33.160, 70.000], ["M9", 33.160, 72.000], ["M9", 33.160, 74.000], ["M9", 33.160, 76.000], ["M9", 33.160, 78.000], ["M9", 33.160, 80.000], ["M9", 33.160, 82.000], ["M9", 27.160, 68.000], ["M9", 27.160, 70.000], ["M9", 27.160, 72.000], ["M9", 27.160, 74.000], ["M9", 27.160, 76.000], ["M9", 27.160, 78.000], ["M9", 27.160, 80.000], ["M9", 27.160, 82.000], ["M9", 21.160, 68.000], ["M9", 21.160, 70.000], ["M9", 21.160, 72.000], ["M9", 21.160, 74.000], ["M9", 21.160, 76.000], ["M9", 21.160, 78.000], ["M9", 21.160, 80.000], ["M9", 21.160, 82.000], ["M9", 81.160, 18.000], ["M9", 81.160, 20.000], ["M9", 81.160, 22.000], ["M9", 81.160, 24.000], ["M9", 81.160, 26.000], ["M9", 81.160, 28.000], ["M9", 81.160, 30.000], ["M9", 81.160, 32.000], ["M9", 75.160, 18.000], ["M9", 75.160, 20.000], ["M9", 75.160, 22.000], ["M9", 75.160, 24.000], ["M9", 75.160, 26.000], ["M9", 75.160, 28.000], ["M9", 75.160, 30.000], ["M9", 75.160, 32.000], ["M9", 81.160, 118.000], ["M9", 81.160, 120.000], ["M9", 81.160, 122.000], ["M9", 81.160, 124.000], ["M9", 81.160, 126.000], ["M9", 81.160, 128.000], ["M9", 81.160, 130.000], ["M9", 81.160, 132.000], ["M9", 75.160, 118.000], ["M9", 75.160, 120.000], ["M9", 75.160, 122.000], ["M9", 75.160, 124.000], ["M9", 75.160, 126.000], ["M9", 75.160, 128.000], ["M9", 75.160, 130.000], ["M9", 75.160, 132.000], ["M9", 135.160, 68.000], ["M9", 135.160, 70.000], ["M9", 135.160, 72.000], ["M9", 135.160, 74.000], ["M9", 135.160, 76.000], ["M9", 135.160, 78.000], ["M9", 135.160, 80.000], ["M9", 135.160, 82.000], ["M9", 129.160, 68.000], ["M9", 129.160, 70.000], ["M9", 129.160, 72.000], ["M9", 129.160, 74.000], ["M9", 129.160, 76.000], ["M9", 129.160, 78.000], ["M9", 129.160, 80.000], ["M9", 129.160, 82.000], ["M9", 123.160, 68.000], ["M9", 123.160, 70.000], ["M9", 123.160, 72.000], ["M9", 123.160, 74.000], ["M9", 123.160, 76.000], ["M9", 123.160, 78.000], ["M9", 123.160, 80.000], ["M9", 123.160, 82.000], ["M9", 183.160, 18.000], ["M9", 183.160, 20.000], ["M9", 183.160, 22.000], ["M9", 183.160, 24.000], ["M9", 183.160, 26.000], ["M9", 183.160, 28.000], ["M9", 183.160, 30.000], ["M9", 183.160, 32.000], ["M9", 177.160, 18.000], ["M9", 177.160, 20.000], ["M9", 177.160, 22.000], ["M9", 177.160, 24.000], ["M9", 177.160, 26.000], ["M9", 177.160, 28.000], ["M9", 177.160, 30.000], ["M9", 177.160, 32.000], ["M9", 171.160, 18.000], ["M9", 171.160, 20.000], ["M9", 171.160, 22.000], ["M9", 171.160, 24.000], ["M9", 171.160, 26.000], ["M9", 171.160, 28.000], ["M9", 171.160, 30.000], ["M9", 171.160, 32.000], ["M9", 183.160, 118.000], ["M9", 183.160, 120.000], ["M9", 183.160, 122.000], ["M9", 183.160, 124.000], ["M9", 183.160, 126.000], ["M9", 183.160, 128.000], ["M9", 183.160, 130.000], ["M9", 183.160, 132.000], ["M9", 177.160, 118.000], ["M9", 177.160, 120.000], ["M9", 177.160, 122.000], ["M9", 177.160, 124.000], ["M9", 177.160, 126.000], ["M9", 177.160, 128.000], ["M9", 177.160, 130.000], ["M9", 177.160, 132.000], ["M9", 171.160, 118.000], ["M9", 171.160, 120.000], ["M9", 171.160, 122.000], ["M9", 171.160, 124.000], ["M9", 171.160, 126.000], ["M9", 171.160, 128.000], ["M9", 171.160, 130.000], ["M9", 171.160, 132.000], ["M9", 225.160, 68.000], ["M9", 225.160, 70.000], ["M9", 225.160, 72.000], ["M9", 225.160, 74.000], ["M9", 225.160, 76.000], ["M9", 225.160, 78.000], ["M9", 225.160, 80.000], ["M9", 225.160, 82.000]]
