# written by flow/bumps.tcl from the M9 straps of the floorplan, a VSS bump at 25.0, 25.0 um
[power.sources]
VDD = [["M9", 30.160, 68.000], ["M9", 30.160, 70.000], ["M9", 30.160, 72.000], ["M9", 30.160, 74.000], ["M9", 30.160, 76.000], ["M9", 30.160, 78.000], ["M9", 30.160, 80.000], ["M9", 30.160, 82.000], ["M9", 24.160, 68.000], ["M9", 24.160, 70.000], ["M9", 24.160, 72.000], ["M9", 24.160, 74.000], ["M9", 24.160, 76.000], ["M9", 24.160, 78.000], ["M9", 24.160, 80.000], ["M9", 24.160, 82.000], ["M9", 18.160, 68.000], ["M9", 18.160, 70.000], ["M9", 18.160, 72.000], ["M9", 18.160, 74.000], ["M9", 18.160, 76.000], ["M9", 18.160, 78.000], ["M9", 18.160, 80.000], ["M9", 18.160, 82.000], ["M9", 78.160, 18.000], ["M9", 78.160, 20.000], ["M9", 78.160, 22.000], ["M9", 78.160, 24.000], ["M9", 78.160, 26.000], ["M9", 78.160, 28.000], ["M9", 78.160, 30.000], ["M9", 78.160, 32.000], ["M9", 72.160, 18.000], ["M9", 72.160, 20.000], ["M9", 72.160, 22.000], ["M9", 72.160, 24.000], ["M9", 72.160, 26.000], ["M9", 72.160, 28.000], ["M9", 72.160, 30.000], ["M9", 72.160, 32.000], ["M9", 78.160, 118.000], ["M9", 78.160, 120.000], ["M9", 78.160, 122.000], ["M9", 78.160, 124.000], ["M9", 78.160, 126.000], ["M9", 78.160, 128.000], ["M9", 78.160, 130.000], ["M9", 78.160, 132.000], ["M9", 72.160, 118.000], ["M9", 72.160, 120.000], ["M9", 72.160, 122.000], ["M9", 72.160, 124.000], ["M9", 72.160, 126.000], ["M9", 72.160, 128.000], ["M9", 72.160, 130.000], ["M9", 72.160, 132.000], ["M9", 132.160, 68.000], ["M9", 132.160, 70.000], ["M9", 132.160, 72.000], ["M9", 132.160, 74.000], ["M9", 132.160, 76.000], ["M9", 132.160, 78.000], ["M9", 132.160, 80.000], ["M9", 132.160, 82.000], ["M9", 126.160, 68.000], ["M9", 126.160, 70.000], ["M9", 126.160, 72.000], ["M9", 126.160, 74.000], ["M9", 126.160, 76.000], ["M9", 126.160, 78.000], ["M9", 126.160, 80.000], ["M9", 126.160, 82.000], ["M9", 120.160, 68.000], ["M9", 120.160, 70.000], ["M9", 120.160, 72.000], ["M9", 120.160, 74.000], ["M9", 120.160, 76.000], ["M9", 120.160, 78.000], ["M9", 120.160, 80.000], ["M9", 120.160, 82.000], ["M9", 180.160, 18.000], ["M9", 180.160, 20.000], ["M9", 180.160, 22.000], ["M9", 180.160, 24.000], ["M9", 180.160, 26.000], ["M9", 180.160, 28.000], ["M9", 180.160, 30.000], ["M9", 180.160, 32.000], ["M9", 174.160, 18.000], ["M9", 174.160, 20.000], ["M9", 174.160, 22.000], ["M9", 174.160, 24.000], ["M9", 174.160, 26.000], ["M9", 174.160, 28.000], ["M9", 174.160, 30.000], ["M9", 174.160, 32.000], ["M9", 168.160, 18.000], ["M9", 168.160, 20.000], ["M9", 168.160, 22.000], ["M9", 168.160, 24.000], ["M9", 168.160, 26.000], ["M9", 168.160, 28.000], ["M9", 168.160, 30.000], ["M9", 168.160, 32.000], ["M9", 180.160, 118.000], ["M9", 180.160, 120.000], ["M9", 180.160, 122.000], ["M9", 180.160, 124.000], ["M9", 180.160, 126.000], ["M9", 180.160, 128.000], ["M9", 180.160, 130.000], ["M9", 180.160, 132.000], ["M9", 174.160, 118.000], ["M9", 174.160, 120.000], ["M9", 174.160, 122.000], ["M9", 174.160, 124.000], ["M9", 174.160, 126.000], ["M9", 174.160, 128.000], ["M9", 174.160, 130.000], ["M9", 174.160, 132.000], ["M9", 168.160, 118.000], ["M9", 168.160, 120.000], ["M9", 168.160, 122.000], ["M9", 168.160, 124.000], ["M9", 168.160, 126.000], ["M9", 168.160, 128.000], ["M9", 168.160, 130.000], ["M9", 168.160, 132.000], ["M9", 222.160, 68.000], ["M9", 222.160, 70.000], ["M9", 222.160, 72.000], ["M9", 222.160, 74.000], ["M9", 222.160, 76.000], ["M9", 222.160, 78.000], ["M9", 222.160, 80.000], ["M9", 222.160, 82.000]]
VSS = [["M9", 27.160, 18.000], ["M9", 27.160, 20.000], ["M9", 27.160, 22.000], ["M9", 27.160, 24.000], ["M9", 27.160, 26.000], ["M9", 27.160, 28.000], ["M9", 27.160, 30.000], ["M9", 27.160, 32.000], ["M9", 21.160, 18.000], ["M9", 21.160, 20.000], ["M9", 21.160, 22.000], ["M9", 21.160, 24.000], ["M9", 21.160, 26.000], ["M9", 21.160, 28.000], ["M9", 21.160, 30.000], ["M9", 21.160, 32.000], ["M9", 27.160, 118.000], ["M9", 27.160, 120.000], ["M9", 27.160, 122.000], ["M9", 27.160, 124.000], ["M9", 27.160, 126.000], ["M9", 27.160, 128.000], ["M9", 27.160, 130.000], ["M9", 27.160, 132.000], ["M9", 21.160, 118.000], ["M9", 21.160, 120.000], ["M9", 21.160, 122.000], ["M9", 21.160, 124.000], ["M9", 21.160, 126.000], ["M9", 21.160, 128.000], ["M9", 21.160, 130.000], ["M9", 21.160, 132.000], ["M9", 81.160, 68.000], ["M9", 81.160, 70.000], ["M9", 81.160, 72.000], ["M9", 81.160, 74.000], ["M9", 81.160, 76.000], ["M9", 81.160, 78.000], ["M9", 81.160, 80.000], ["M9", 81.160, 82.000], ["M9", 75.160, 68.000], ["M9", 75.160, 70.000], ["M9", 75.160, 72.000], ["M9", 75.160, 74.000], ["M9", 75.160, 76.000], ["M9", 75.160, 78.000], ["M9", 75.160, 80.000], ["M9", 75.160, 82.000], ["M9", 69.160, 68.000], ["M9", 69.160, 70.000], ["M9", 69.160, 72.000], ["M9", 69.160, 74.000], ["M9", 69.160, 76.000], ["M9", 69.160, 78.000], ["M9", 69.160, 80.000], ["M9", 69.160, 82.000], ["M9", 129.160, 18.000], ["M9", 129.160, 20.000], ["M9", 129.160, 22.000], ["M9", 129.160, 24.000], ["M9", 129.160, 26.000], ["M9", 129.160, 28.000], ["M9", 129.160, 30.000], ["M9", 129.160, 32.000], ["M9", 123.160, 18.000], ["M9", 123.160, 20.000], ["M9", 123.160, 22.000], ["M9", 123.160, 24.000], ["M9", 123.160, 26.000], ["M9", 123.160, 28.000], ["M9", 123.160, 30.000], ["M9", 123.160, 32.000], ["M9", 117.160, 18.000], ["M9", 117.160, 20.000], ["M9", 117.160, 22.000], ["M9", 117.160, 24.000], ["M9", 117.160, 26.000], ["M9", 117.160, 28.000], ["M9", 117.160, 30.000], ["M9", 117.160, 32.000], ["M9", 129.160, 118.000], ["M9", 129.160, 120.000], ["M9", 129.160, 122.000], ["M9", 129.160, 124.000], ["M9", 129.160, 126.000], ["M9", 129.160, 128.000], ["M9", 129.160, 130.000], ["M9", 129.160, 132.000], ["M9", 123.160, 118.000], ["M9", 123.160, 120.000], ["M9", 123.160, 122.000], ["M9", 123.160, 124.000], ["M9", 123.160, 126.000], ["M9", 123.160, 128.000], ["M9", 123.160, 130.000], ["M9", 123.160, 132.000], ["M9", 117.160, 118.000], ["M9", 117.160, 120.000], ["M9", 117.160, 122.000], ["M9", 117.160, 124.000], ["M9", 117.160, 126.000], ["M9", 117.160, 128.000], ["M9", 117.160, 130.000], ["M9", 117.160, 132.000], ["M9", 177.160, 68.000], ["M9", 177.160, 70.000], ["M9", 177.160, 72.000], ["M9", 177.160, 74.000], ["M9", 177.160, 76.000], ["M9", 177.160, 78.000], ["M9", 177.160, 80.000], ["M9", 177.160, 82.000], ["M9", 171.160, 68.000], ["M9", 171.160, 70.000], ["M9", 171.160, 72.000], ["M9", 171.160, 74.000], ["M9", 171.160, 76.000], ["M9", 171.160, 78.000], ["M9", 171.160, 80.000], ["M9", 171.160, 82.000], ["M9", 225.160, 18.000], ["M9", 225.160, 20.000], ["M9", 225.160, 22.000], ["M9", 225.160, 24.000], ["M9", 225.160, 26.000], ["M9", 225.160, 28.000], ["M9", 225.160, 30.000], ["M9", 225.160, 32.000], ["M9", 219.160, 18.000], ["M9", 219.160, 20.000], ["M9", 219.160, 22.000], ["M9", 219.160, 24.000], ["M9", 219.160, 26.000], ["M9", 219.160, 28.000], ["M9", 219.160, 30.000], ["M9", 219.160, 32.000], ["M9", 225.160, 118.000], ["M9", 225.160, 120.000], ["M9", 225.160, 122.000], ["M9", 225.160, 124.000], ["M9", 225.160, 126.000], ["M9", 225.160, 128.000], ["M9", 225.160, 130.000], ["M9", 225.160, 132.000], ["M9", 219.160, 118.000], ["M9", 219.160, 120.000], ["M9", 219.160, 122.000], ["M9", 219.160, 124.000], ["M9", 219.160, 126.000], ["M9", 219.160, 128.000], ["M9", 219.160, 130.000], ["M9", 219.160, 132.000]]
