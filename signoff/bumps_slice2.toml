# written by flow/bumps.tcl from the M9 straps of the floorplan, a VSS bump at 18.808, 25.000 um
[power.sources]
VDD = [["M9", 24.160, 68.000], ["M9", 24.160, 70.000], ["M9", 24.160, 72.000], ["M9", 24.160, 74.000], ["M9", 24.160, 76.000], ["M9", 24.160, 78.000], ["M9", 24.160, 80.000], ["M9", 24.160, 82.000], ["M9", 18.160, 68.000], ["M9", 18.160, 70.000], ["M9", 18.160, 72.000], ["M9", 18.160, 74.000], ["M9", 18.160, 76.000], ["M9", 18.160, 78.000], ["M9", 18.160, 80.000], ["M9", 18.160, 82.000], ["M9", 12.160, 68.000], ["M9", 12.160, 70.000], ["M9", 12.160, 72.000], ["M9", 12.160, 74.000], ["M9", 12.160, 76.000], ["M9", 12.160, 78.000], ["M9", 12.160, 80.000], ["M9", 12.160, 82.000], ["M9", 72.160, 18.000], ["M9", 72.160, 20.000], ["M9", 72.160, 22.000], ["M9", 72.160, 24.000], ["M9", 72.160, 26.000], ["M9", 72.160, 28.000], ["M9", 72.160, 30.000], ["M9", 72.160, 32.000], ["M9", 66.160, 18.000], ["M9", 66.160, 20.000], ["M9", 66.160, 22.000], ["M9", 66.160, 24.000], ["M9", 66.160, 26.000], ["M9", 66.160, 28.000], ["M9", 66.160, 30.000], ["M9", 66.160, 32.000], ["M9", 72.160, 118.000], ["M9", 72.160, 120.000], ["M9", 72.160, 122.000], ["M9", 72.160, 124.000], ["M9", 72.160, 126.000], ["M9", 72.160, 128.000], ["M9", 72.160, 130.000], ["M9", 72.160, 132.000], ["M9", 66.160, 118.000], ["M9", 66.160, 120.000], ["M9", 66.160, 122.000], ["M9", 66.160, 124.000], ["M9", 66.160, 126.000], ["M9", 66.160, 128.000], ["M9", 66.160, 130.000], ["M9", 66.160, 132.000], ["M9", 126.160, 68.000], ["M9", 126.160, 70.000], ["M9", 126.160, 72.000], ["M9", 126.160, 74.000], ["M9", 126.160, 76.000], ["M9", 126.160, 78.000], ["M9", 126.160, 80.000], ["M9", 126.160, 82.000], ["M9", 120.160, 68.000], ["M9", 120.160, 70.000], ["M9", 120.160, 72.000], ["M9", 120.160, 74.000], ["M9", 120.160, 76.000], ["M9", 120.160, 78.000], ["M9", 120.160, 80.000], ["M9", 120.160, 82.000], ["M9", 114.160, 68.000], ["M9", 114.160, 70.000], ["M9", 114.160, 72.000], ["M9", 114.160, 74.000], ["M9", 114.160, 76.000], ["M9", 114.160, 78.000], ["M9", 114.160, 80.000], ["M9", 114.160, 82.000], ["M9", 174.160, 18.000], ["M9", 174.160, 20.000], ["M9", 174.160, 22.000], ["M9", 174.160, 24.000], ["M9", 174.160, 26.000], ["M9", 174.160, 28.000], ["M9", 174.160, 30.000], ["M9", 174.160, 32.000], ["M9", 168.160, 18.000], ["M9", 168.160, 20.000], ["M9", 168.160, 22.000], ["M9", 168.160, 24.000], ["M9", 168.160, 26.000], ["M9", 168.160, 28.000], ["M9", 168.160, 30.000], ["M9", 168.160, 32.000], ["M9", 162.160, 18.000], ["M9", 162.160, 20.000], ["M9", 162.160, 22.000], ["M9", 162.160, 24.000], ["M9", 162.160, 26.000], ["M9", 162.160, 28.000], ["M9", 162.160, 30.000], ["M9", 162.160, 32.000], ["M9", 174.160, 118.000], ["M9", 174.160, 120.000], ["M9", 174.160, 122.000], ["M9", 174.160, 124.000], ["M9", 174.160, 126.000], ["M9", 174.160, 128.000], ["M9", 174.160, 130.000], ["M9", 174.160, 132.000], ["M9", 168.160, 118.000], ["M9", 168.160, 120.000], ["M9", 168.160, 122.000], ["M9", 168.160, 124.000], ["M9", 168.160, 126.000], ["M9", 168.160, 128.000], ["M9", 168.160, 130.000], ["M9", 168.160, 132.000], ["M9", 162.160, 118.000], ["M9", 162.160, 120.000], ["M9", 162.160, 122.000], ["M9", 162.160, 124.000], ["M9", 162.160, 126.000], ["M9", 162.160, 128.000], ["M9", 162.160, 130.000], ["M9", 162.160, 132.000], ["M9", 222.160, 68.000], ["M9", 222.160, 70.000], ["M9", 222.160, 72.000], ["M9", 222.160, 74.000], ["M9", 222.160, 76.000], ["M9", 222.160, 78.000], ["M9", 222.160, 80.000], ["M9", 222.160, 82.000], ["M9", 216.160, 68.000], ["M9", 216.160, 70.000], ["M9", 216.160, 72.000], ["M9", 216.160, 74.000], ["M9", 216.160, 76.000], ["M9", 216.160, 78.000], ["M9", 216.160, 80.000], ["M9", 216.160, 82.000]]
VSS = [["M9", 21.160, 18.000], ["M9", 21.160, 20.000], ["M9", 21.160, 22.000], ["M9", 21.160, 24.000], ["M9", 21.160, 26.000], ["M9", 21.160, 28.000], ["M9", 21.160, 30.000], ["M9", 21.160, 32.000], ["M9", 15.160, 18.000], ["M9", 15.160, 20.000], ["M9", 15.160, 22.000], ["M9", 15.160, 24.000], ["M9", 15.160, 26.000], ["M9", 15.160, 28.000], ["M9", 15.160, 30.000], ["M9", 15.160, 32.000], ["M9", 21.160, 118.000], ["M9", 21.160, 120.000], ["M9", 21.160, 122.000], ["M9", 21.160, 124.000], ["M9", 21.160, 126.000], ["M9", 21.160, 128.000], ["M9", 21.160, 130.000], ["M9", 21.160, 132.000], ["M9", 15.160, 118.000], ["M9", 15.160, 120.000], ["M9", 15.160, 122.000], ["M9", 15.160, 124.000], ["M9", 15.160, 126.000], ["M9", 15.160, 128.000], ["M9", 15.160, 130.000], ["M9", 15.160, 132.000], ["M9", 75.160, 68.000], ["M9", 75.160, 70.000], ["M9", 75.160, 72.000], ["M9", 75.160, 74.000], ["M9", 75.160, 76.000], ["M9", 75.160, 78.000], ["M9", 75.160, 80.000], ["M9", 75.160, 82.000], ["M9", 69.160, 68.000], ["M9", 69.160, 70.000], ["M9", 69.160, 72.000], ["M9", 69.160, 74.000], ["M9", 69.160, 76.000], ["M9", 69.160, 78.000], ["M9", 69.160, 80.000], ["M9", 69.160, 82.000], ["M9", 63.160, 68.000], ["M9", 63.160, 70.000], ["M9", 63.160, 72.000], ["M9", 63.160, 74.000], ["M9", 63.160, 76.000], ["M9", 63.160, 78.000], ["M9", 63.160, 80.000], ["M9", 63.160, 82.000], ["M9", 123.160, 18.000], ["M9", 123.160, 20.000], ["M9", 123.160, 22.000], ["M9", 123.160, 24.000], ["M9", 123.160, 26.000], ["M9", 123.160, 28.000], ["M9", 123.160, 30.000], ["M9", 123.160, 32.000], ["M9", 117.160, 18.000], ["M9", 117.160, 20.000], ["M9", 117.160, 22.000], ["M9", 117.160, 24.000], ["M9", 117.160, 26.000], ["M9", 117.160, 28.000], ["M9", 117.160, 30.000], ["M9", 117.160, 32.000], ["M9", 111.160, 18.000], ["M9", 111.160, 20.000], ["M9", 111.160, 22.000], ["M9", 111.160, 24.000], ["M9", 111.160, 26.000], ["M9", 111.160, 28.000], ["M9", 111.160, 30.000], ["M9", 111.160, 32.000], ["M9", 123.160, 118.000], ["M9", 123.160, 120.000], ["M9", 123.160, 122.000], ["M9", 123.160, 124.000], ["M9", 123.160, 126.000], ["M9", 123.160, 128.000], ["M9", 123.160, 130.000], ["M9", 123.160, 132.000], ["M9", 117.160, 118.000], ["M9", 117.160, 120.000], ["M9", 117.160, 122.000], ["M9", 117.160, 124.000], ["M9", 117.160, 126.000], ["M9", 117.160, 128.000], ["M9", 117.160, 130.000], ["M9", 117.160, 132.000], ["M9", 111.160, 118.000], ["M9", 111.160, 120.000], ["M9", 111.160, 122.000], ["M9", 111.160, 124.000], ["M9", 111.160, 126.000], ["M9", 111.160, 128.000], ["M9", 111.160, 130.000], ["M9", 111.160, 132.000], ["M9", 171.160, 68.000], ["M9", 171.160, 70.000], ["M9", 171.160, 72.000], ["M9", 171.160, 74.000], ["M9", 171.160, 76.000], ["M9", 171.160, 78.000], ["M9", 171.160, 80.000], ["M9", 171.160, 82.000], ["M9", 165.160, 68.000], ["M9", 165.160, 70.000], ["M9", 165.160, 72.000], ["M9", 165.160, 74.000], ["M9", 165.160, 76.000], ["M9", 165.160, 78.000], ["M9", 165.160, 80.000], ["M9", 165.160, 82.000], ["M9", 225.160, 18.000], ["M9", 225.160, 20.000], ["M9", 225.160, 22.000], ["M9", 225.160, 24.000], ["M9", 225.160, 26.000], ["M9", 225.160, 28.000], ["M9", 225.160, 30.000], ["M9", 225.160, 32.000], ["M9", 219.160, 18.000], ["M9", 219.160, 20.000], ["M9", 219.160, 22.000], ["M9", 219.160, 24.000], ["M9", 219.160, 26.000], ["M9", 219.160, 28.000], ["M9", 219.160, 30.000], ["M9", 219.160, 32.000], ["M9", 213.160, 18.000], ["M9", 213.160, 20.000], ["M9", 213.160, 22.000], ["M9", 213.160, 24.000], ["M9", 213.160, 26.000], ["M9", 213.160, 28.000], ["M9", 213.160, 30.000], ["M9", 213.160, 32.000], ["M9", 225.160, 118.000], ["M9", 225.160, 120.000], ["M9", 225.160, 122.000], ["M9", 225.160, 124.000], ["M9", 225.160, 126.000], ["M9", 225.160, 128.000], ["M9", 225.160, 130.000], ["M9", 225.160, 132.000], ["M9", 219.160, 118.000], ["M9", 219.160, 120.000], ["M9", 219.160, 122.000], ["M9", 219.160, 124.000], ["M9", 219.160, 126.000], ["M9", 219.160, 128.000], ["M9", 219.160, 130.000], ["M9", 219.160, 132.000], ["M9", 213.160, 118.000], ["M9", 213.160, 120.000], ["M9", 213.160, 122.000], ["M9", 213.160, 124.000], ["M9", 213.160, 126.000], ["M9", 213.160, 128.000], ["M9", 213.160, 130.000], ["M9", 213.160, 132.000]]
