# written by flow/bumps.tcl from the M9 straps of the floorplan, a VDD bump at 12.616, 25.000 um
[power.sources]
VDD = [["M9", 18.160, 18.000], ["M9", 18.160, 20.000], ["M9", 18.160, 22.000], ["M9", 18.160, 24.000], ["M9", 18.160, 26.000], ["M9", 18.160, 28.000], ["M9", 18.160, 30.000], ["M9", 18.160, 32.000], ["M9", 12.160, 18.000], ["M9", 12.160, 20.000], ["M9", 12.160, 22.000], ["M9", 12.160, 24.000], ["M9", 12.160, 26.000], ["M9", 12.160, 28.000], ["M9", 12.160, 30.000], ["M9", 12.160, 32.000], ["M9", 6.160, 18.000], ["M9", 6.160, 20.000], ["M9", 6.160, 22.000], ["M9", 6.160, 24.000], ["M9", 6.160, 26.000], ["M9", 6.160, 28.000], ["M9", 6.160, 30.000], ["M9", 6.160, 32.000], ["M9", 18.160, 118.000], ["M9", 18.160, 120.000], ["M9", 18.160, 122.000], ["M9", 18.160, 124.000], ["M9", 18.160, 126.000], ["M9", 18.160, 128.000], ["M9", 18.160, 130.000], ["M9", 18.160, 132.000], ["M9", 12.160, 118.000], ["M9", 12.160, 120.000], ["M9", 12.160, 122.000], ["M9", 12.160, 124.000], ["M9", 12.160, 126.000], ["M9", 12.160, 128.000], ["M9", 12.160, 130.000], ["M9", 12.160, 132.000], ["M9", 6.160, 118.000], ["M9", 6.160, 120.000], ["M9", 6.160, 122.000], ["M9", 6.160, 124.000], ["M9", 6.160, 126.000], ["M9", 6.160, 128.000], ["M9", 6.160, 130.000], ["M9", 6.160, 132.000], ["M9", 66.160, 68.000], ["M9", 66.160, 70.000], ["M9", 66.160, 72.000], ["M9", 66.160, 74.000], ["M9", 66.160, 76.000], ["M9", 66.160, 78.000], ["M9", 66.160, 80.000], ["M9", 66.160, 82.000], ["M9", 60.160, 68.000], ["M9", 60.160, 70.000], ["M9", 60.160, 72.000], ["M9", 60.160, 74.000], ["M9", 60.160, 76.000], ["M9", 60.160, 78.000], ["M9", 60.160, 80.000], ["M9", 60.160, 82.000], ["M9", 120.160, 18.000], ["M9", 120.160, 20.000], ["M9", 120.160, 22.000], ["M9", 120.160, 24.000], ["M9", 120.160, 26.000], ["M9", 120.160, 28.000], ["M9", 120.160, 30.000], ["M9", 120.160, 32.000], ["M9", 114.160, 18.000], ["M9", 114.160, 20.000], ["M9", 114.160, 22.000], ["M9", 114.160, 24.000], ["M9", 114.160, 26.000], ["M9", 114.160, 28.000], ["M9", 114.160, 30.000], ["M9", 114.160, 32.000], ["M9", 108.160, 18.000], ["M9", 108.160, 20.000], ["M9", 108.160, 22.000], ["M9", 108.160, 24.000], ["M9", 108.160, 26.000], ["M9", 108.160, 28.000], ["M9", 108.160, 30.000], ["M9", 108.160, 32.000], ["M9", 120.160, 118.000], ["M9", 120.160, 120.000], ["M9", 120.160, 122.000], ["M9", 120.160, 124.000], ["M9", 120.160, 126.000], ["M9", 120.160, 128.000], ["M9", 120.160, 130.000], ["M9", 120.160, 132.000], ["M9", 114.160, 118.000], ["M9", 114.160, 120.000], ["M9", 114.160, 122.000], ["M9", 114.160, 124.000], ["M9", 114.160, 126.000], ["M9", 114.160, 128.000], ["M9", 114.160, 130.000], ["M9", 114.160, 132.000], ["M9", 108.160, 118.000], ["M9", 108.160, 120.000], ["M9", 108.160, 122.000], ["M9", 108.160, 124.000], ["M9", 108.160, 126.000], ["M9", 108.160, 128.000], ["M9", 108.160, 130.000], ["M9", 108.160, 132.000], ["M9", 168.160, 68.000], ["M9", 168.160, 70.000], ["M9", 168.160, 72.000], ["M9", 168.160, 74.000], ["M9", 168.160, 76.000], ["M9", 168.160, 78.000], ["M9", 168.160, 80.000], ["M9", 168.160, 82.000], ["M9", 162.160, 68.000], ["M9", 162.160, 70.000], ["M9", 162.160, 72.000], ["M9", 162.160, 74.000], ["M9", 162.160, 76.000], ["M9", 162.160, 78.000], ["M9", 162.160, 80.000], ["M9", 162.160, 82.000], ["M9", 156.160, 68.000], ["M9", 156.160, 70.000], ["M9", 156.160, 72.000], ["M9", 156.160, 74.000], ["M9", 156.160, 76.000], ["M9", 156.160, 78.000], ["M9", 156.160, 80.000], ["M9", 156.160, 82.000], ["M9", 216.160, 18.000], ["M9", 216.160, 20.000], ["M9", 216.160, 22.000], ["M9", 216.160, 24.000], ["M9", 216.160, 26.000], ["M9", 216.160, 28.000], ["M9", 216.160, 30.000], ["M9", 216.160, 32.000], ["M9", 210.160, 18.000], ["M9", 210.160, 20.000], ["M9", 210.160, 22.000], ["M9", 210.160, 24.000], ["M9", 210.160, 26.000], ["M9", 210.160, 28.000], ["M9", 210.160, 30.000], ["M9", 210.160, 32.000], ["M9", 216.160, 118.000], ["M9", 216.160, 120.000], ["M9", 216.160, 122.000], ["M9", 216.160, 124.000], ["M9", 216.160, 126.000], ["M9", 216.160, 128.000], ["M9", 216.160, 130.000], ["M9", 216.160, 132.000], ["M9", 210.160, 118.000], ["M9", 210.160, 120.000], ["M9", 210.160, 122.000], ["M9", 210.160, 124.000], ["M9", 210.160, 126.000], ["M9", 210.160, 128.000], ["M9", 210.160, 130.000], ["M9", 210.160, 132.000]]
VSS = [["M9", 15.160, 68.000], ["M9", 15.160, 70.000], ["M9", 15.160, 72.000], ["M9", 15.160, 74.000], ["M9", 15.160, 76.000], ["M9", 15.160, 78.000], ["M9", 15.160, 80.000], ["M9", 15.160, 82.000], ["M9", 9.160, 68.000], ["M9", 9.160, 70.000], ["M9", 9.160, 72.000], ["M9", 9.160, 74.000], ["M9", 9.160, 76.000], ["M9", 9.160, 78.000], ["M9", 9.160, 80.000], ["M9", 9.160, 82.000], ["M9", 69.160, 18.000], ["M9", 69.160, 20.000], ["M9", 69.160, 22.000], ["M9", 69.160, 24.000], ["M9", 69.160, 26.000], ["M9", 69.160, 28.000], ["M9", 69.160, 30.000], ["M9", 69.160, 32.000], ["M9", 63.160, 18.000], ["M9", 63.160, 20.000], ["M9", 63.160, 22.000], ["M9", 63.160, 24.000], ["M9", 63.160, 26.000], ["M9", 63.160, 28.000], ["M9", 63.160, 30.000], ["M9", 63.160, 32.000], ["M9", 57.160, 18.000], ["M9", 57.160, 20.000], ["M9", 57.160, 22.000], ["M9", 57.160, 24.000], ["M9", 57.160, 26.000], ["M9", 57.160, 28.000], ["M9", 57.160, 30.000], ["M9", 57.160, 32.000], ["M9", 69.160, 118.000], ["M9", 69.160, 120.000], ["M9", 69.160, 122.000], ["M9", 69.160, 124.000], ["M9", 69.160, 126.000], ["M9", 69.160, 128.000], ["M9", 69.160, 130.000], ["M9", 69.160, 132.000], ["M9", 63.160, 118.000], ["M9", 63.160, 120.000], ["M9", 63.160, 122.000], ["M9", 63.160, 124.000], ["M9", 63.160, 126.000], ["M9", 63.160, 128.000], ["M9", 63.160, 130.000], ["M9", 63.160, 132.000], ["M9", 57.160, 118.000], ["M9", 57.160, 120.000], ["M9", 57.160, 122.000], ["M9", 57.160, 124.000], ["M9", 57.160, 126.000], ["M9", 57.160, 128.000], ["M9", 57.160, 130.000], ["M9", 57.160, 132.000], ["M9", 117.160, 68.000], ["M9", 117.160, 70.000], ["M9", 117.160, 72.000], ["M9", 117.160, 74.000], ["M9", 117.160, 76.000], ["M9", 117.160, 78.000], ["M9", 117.160, 80.000], ["M9", 117.160, 82.000], ["M9", 111.160, 68.000], ["M9", 111.160, 70.000], ["M9", 111.160, 72.000], ["M9", 111.160, 74.000], ["M9", 111.160, 76.000], ["M9", 111.160, 78.000], ["M9", 111.160, 80.000], ["M9", 111.160, 82.000], ["M9", 105.160, 68.000], ["M9", 105.160, 70.000], ["M9", 105.160, 72.000], ["M9", 105.160, 74.000], ["M9", 105.160, 76.000], ["M9", 105.160, 78.000], ["M9", 105.160, 80.000], ["M9", 105.160, 82.000], ["M9", 165.160, 18.000], ["M9", 165.160, 20.000], ["M9", 165.160, 22.000], ["M9", 165.160, 24.000], ["M9", 165.160, 26.000], ["M9", 165.160, 28.000], ["M9", 165.160, 30.000], ["M9", 165.160, 32.000], ["M9", 159.160, 18.000], ["M9", 159.160, 20.000], ["M9", 159.160, 22.000], ["M9", 159.160, 24.000], ["M9", 159.160, 26.000], ["M9", 159.160, 28.000], ["M9", 159.160, 30.000], ["M9", 159.160, 32.000], ["M9", 165.160, 118.000], ["M9", 165.160, 120.000], ["M9", 165.160, 122.000], ["M9", 165.160, 124.000], ["M9", 165.160, 126.000], ["M9", 165.160, 128.000], ["M9", 165.160, 130.000], ["M9", 165.160, 132.000], ["M9", 159.160, 118.000], ["M9", 159.160, 120.000], ["M9", 159.160, 122.000], ["M9", 159.160, 124.000], ["M9", 159.160, 126.000], ["M9", 159.160, 128.000], ["M9", 159.160, 130.000], ["M9", 159.160, 132.000], ["M9", 219.160, 68.000], ["M9", 219.160, 70.000], ["M9", 219.160, 72.000], ["M9", 219.160, 74.000], ["M9", 219.160, 76.000], ["M9", 219.160, 78.000], ["M9", 219.160, 80.000], ["M9", 219.160, 82.000], ["M9", 213.160, 68.000], ["M9", 213.160, 70.000], ["M9", 213.160, 72.000], ["M9", 213.160, 74.000], ["M9", 213.160, 76.000], ["M9", 213.160, 78.000], ["M9", 213.160, 80.000], ["M9", 213.160, 82.000], ["M9", 207.160, 68.000], ["M9", 207.160, 70.000], ["M9", 207.160, 72.000], ["M9", 207.160, 74.000], ["M9", 207.160, 76.000], ["M9", 207.160, 78.000], ["M9", 207.160, 80.000], ["M9", 207.160, 82.000]]
