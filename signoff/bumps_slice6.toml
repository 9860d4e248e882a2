# written by flow/bumps.tcl from the M9 straps of the floorplan, a VSS bump at 6.424, 25.000 um
[power.sources]
VDD = [["M9", 12.160, 68.000], ["M9", 12.160, 70.000], ["M9", 12.160, 72.000], ["M9", 12.160, 74.000], ["M9", 12.160, 76.000], ["M9", 12.160, 78.000], ["M9", 12.160, 80.000], ["M9", 12.160, 82.000], ["M9", 6.160, 68.000], ["M9", 6.160, 70.000], ["M9", 6.160, 72.000], ["M9", 6.160, 74.000], ["M9", 6.160, 76.000], ["M9", 6.160, 78.000], ["M9", 6.160, 80.000], ["M9", 6.160, 82.000], ["M9", 60.160, 18.000], ["M9", 60.160, 20.000], ["M9", 60.160, 22.000], ["M9", 60.160, 24.000], ["M9", 60.160, 26.000], ["M9", 60.160, 28.000], ["M9", 60.160, 30.000], ["M9", 60.160, 32.000], ["M9", 54.160, 18.000], ["M9", 54.160, 20.000], ["M9", 54.160, 22.000], ["M9", 54.160, 24.000], ["M9", 54.160, 26.000], ["M9", 54.160, 28.000], ["M9", 54.160, 30.000], ["M9", 54.160, 32.000], ["M9", 60.160, 118.000], ["M9", 60.160, 120.000], ["M9", 60.160, 122.000], ["M9", 60.160, 124.000], ["M9", 60.160, 126.000], ["M9", 60.160, 128.000], ["M9", 60.160, 130.000], ["M9", 60.160, 132.000], ["M9", 54.160, 118.000], ["M9", 54.160, 120.000], ["M9", 54.160, 122.000], ["M9", 54.160, 124.000], ["M9", 54.160, 126.000], ["M9", 54.160, 128.000], ["M9", 54.160, 130.000], ["M9", 54.160, 132.000], ["M9", 114.160, 68.000], ["M9", 114.160, 70.000], ["M9", 114.160, 72.000], ["M9", 114.160, 74.000], ["M9", 114.160, 76.000], ["M9", 114.160, 78.000], ["M9", 114.160, 80.000], ["M9", 114.160, 82.000], ["M9", 108.160, 68.000], ["M9", 108.160, 70.000], ["M9", 108.160, 72.000], ["M9", 108.160, 74.000], ["M9", 108.160, 76.000], ["M9", 108.160, 78.000], ["M9", 108.160, 80.000], ["M9", 108.160, 82.000], ["M9", 102.160, 68.000], ["M9", 102.160, 70.000], ["M9", 102.160, 72.000], ["M9", 102.160, 74.000], ["M9", 102.160, 76.000], ["M9", 102.160, 78.000], ["M9", 102.160, 80.000], ["M9", 102.160, 82.000], ["M9", 162.160, 18.000], ["M9", 162.160, 20.000], ["M9", 162.160, 22.000], ["M9", 162.160, 24.000], ["M9", 162.160, 26.000], ["M9", 162.160, 28.000], ["M9", 162.160, 30.000], ["M9", 162.160, 32.000], ["M9", 156.160, 18.000], ["M9", 156.160, 20.000], ["M9", 156.160, 22.000], ["M9", 156.160, 24.000], ["M9", 156.160, 26.000], ["M9", 156.160, 28.000], ["M9", 156.160, 30.000], ["M9", 156.160, 32.000], ["M9", 150.160, 18.000], ["M9", 150.160, 20.000], ["M9", 150.160, 22.000], ["M9", 150.160, 24.000], ["M9", 150.160, 26.000], ["M9", 150.160, 28.000], ["M9", 150.160, 30.000], ["M9", 150.160, 32.000], ["M9", 162.160, 118.000], ["M9", 162.160, 120.000], ["M9", 162.160, 122.000], ["M9", 162.160, 124.000], ["M9", 162.160, 126.000], ["M9", 162.160, 128.000], ["M9", 162.160, 130.000], ["M9", 162.160, 132.000], ["M9", 156.160, 118.000], ["M9", 156.160, 120.000], ["M9", 156.160, 122.000], ["M9", 156.160, 124.000], ["M9", 156.160, 126.000], ["M9", 156.160, 128.000], ["M9", 156.160, 130.000], ["M9", 156.160, 132.000], ["M9", 150.160, 118.000], ["M9", 150.160, 120.000], ["M9", 150.160, 122.000], ["M9", 150.160, 124.000], ["M9", 150.160, 126.000], ["M9", 150.160, 128.000], ["M9", 150.160, 130.000], ["M9", 150.160, 132.000], ["M9", 210.160, 68.000], ["M9", 210.160, 70.000], ["M9", 210.160, 72.000], ["M9", 210.160, 74.000], ["M9", 210.160, 76.000], ["M9", 210.160, 78.000], ["M9", 210.160, 80.000], ["M9", 210.160, 82.000], ["M9", 204.160, 68.000], ["M9", 204.160, 70.000], ["M9", 204.160, 72.000], ["M9", 204.160, 74.000], ["M9", 204.160, 76.000], ["M9", 204.160, 78.000], ["M9", 204.160, 80.000], ["M9", 204.160, 82.000]]
VSS = [["M9", 9.160, 18.000], ["M9", 9.160, 20.000], ["M9", 9.160, 22.000], ["M9", 9.160, 24.000], ["M9", 9.160, 26.000], ["M9", 9.160, 28.000], ["M9", 9.160, 30.000], ["M9", 9.160, 32.000], ["M9", 3.160, 18.000], ["M9", 3.160, 20.000], ["M9", 3.160, 22.000], ["M9", 3.160, 24.000], ["M9", 3.160, 26.000], ["M9", 3.160, 28.000], ["M9", 3.160, 30.000], ["M9", 3.160, 32.000], ["M9", 9.160, 118.000], ["M9", 9.160, 120.000], ["M9", 9.160, 122.000], ["M9", 9.160, 124.000], ["M9", 9.160, 126.000], ["M9", 9.160, 128.000], ["M9", 9.160, 130.000], ["M9", 9.160, 132.000], ["M9", 3.160, 118.000], ["M9", 3.160, 120.000], ["M9", 3.160, 122.000], ["M9", 3.160, 124.000], ["M9", 3.160, 126.000], ["M9", 3.160, 128.000], ["M9", 3.160, 130.000], ["M9", 3.160, 132.000], ["M9", 63.160, 68.000], ["M9", 63.160, 70.000], ["M9", 63.160, 72.000], ["M9", 63.160, 74.000], ["M9", 63.160, 76.000], ["M9", 63.160, 78.000], ["M9", 63.160, 80.000], ["M9", 63.160, 82.000], ["M9", 57.160, 68.000], ["M9", 57.160, 70.000], ["M9", 57.160, 72.000], ["M9", 57.160, 74.000], ["M9", 57.160, 76.000], ["M9", 57.160, 78.000], ["M9", 57.160, 80.000], ["M9", 57.160, 82.000], ["M9", 51.160, 68.000], ["M9", 51.160, 70.000], ["M9", 51.160, 72.000], ["M9", 51.160, 74.000], ["M9", 51.160, 76.000], ["M9", 51.160, 78.000], ["M9", 51.160, 80.000], ["M9", 51.160, 82.000], ["M9", 111.160, 18.000], ["M9", 111.160, 20.000], ["M9", 111.160, 22.000], ["M9", 111.160, 24.000], ["M9", 111.160, 26.000], ["M9", 111.160, 28.000], ["M9", 111.160, 30.000], ["M9", 111.160, 32.000], ["M9", 105.160, 18.000], ["M9", 105.160, 20.000], ["M9", 105.160, 22.000], ["M9", 105.160, 24.000], ["M9", 105.160, 26.000], ["M9", 105.160, 28.000], ["M9", 105.160, 30.000], ["M9", 105.160, 32.000], ["M9", 99.160, 18.000], ["M9", 99.160, 20.000], ["M9", 99.160, 22.000], ["M9", 99.160, 24.000], ["M9", 99.160, 26.000], ["M9", 99.160, 28.000], ["M9", 99.160, 30.000], ["M9", 99.160, 32.000], ["M9", 111.160, 118.000], ["M9", 111.160, 120.000], ["M9", 111.160, 122.000], ["M9", 111.160, 124.000], ["M9", 111.160, 126.000], ["M9", 111.160, 128.000], ["M9", 111.160, 130.000], ["M9", 111.160, 132.000], ["M9", 105.160, 118.000], ["M9", 105.160, 120.000], ["M9", 105.160, 122.000], ["M9", 105.160, 124.000], ["M9", 105.160, 126.000], ["M9", 105.160, 128.000], ["M9", 105.160, 130.000], ["M9", 105.160, 132.000], ["M9", 99.160, 118.000], ["M9", 99.160, 120.000], ["M9", 99.160, 122.000], ["M9", 99.160, 124.000], ["M9", 99.160, 126.000], ["M9", 99.160, 128.000], ["M9", 99.160, 130.000], ["M9", 99.160, 132.000], ["M9", 159.160, 68.000], ["M9", 159.160, 70.000], ["M9", 159.160, 72.000], ["M9", 159.160, 74.000], ["M9", 159.160, 76.000], ["M9", 159.160, 78.000], ["M9", 159.160, 80.000], ["M9", 159.160, 82.000], ["M9", 153.160, 68.000], ["M9", 153.160, 70.000], ["M9", 153.160, 72.000], ["M9", 153.160, 74.000], ["M9", 153.160, 76.000], ["M9", 153.160, 78.000], ["M9", 153.160, 80.000], ["M9", 153.160, 82.000], ["M9", 213.160, 18.000], ["M9", 213.160, 20.000], ["M9", 213.160, 22.000], ["M9", 213.160, 24.000], ["M9", 213.160, 26.000], ["M9", 213.160, 28.000], ["M9", 213.160, 30.000], ["M9", 213.160, 32.000], ["M9", 207.160, 18.000], ["M9", 207.160, 20.000], ["M9", 207.160, 22.000], ["M9", 207.160, 24.000], ["M9", 207.160, 26.000], ["M9", 207.160, 28.000], ["M9", 207.160, 30.000], ["M9", 207.160, 32.000], ["M9", 201.160, 18.000], ["M9", 201.160, 20.000], ["M9", 201.160, 22.000], ["M9", 201.160, 24.000], ["M9", 201.160, 26.000], ["M9", 201.160, 28.000], ["M9", 201.160, 30.000], ["M9", 201.160, 32.000], ["M9", 213.160, 118.000], ["M9", 213.160, 120.000], ["M9", 213.160, 122.000], ["M9", 213.160, 124.000], ["M9", 213.160, 126.000], ["M9", 213.160, 128.000], ["M9", 213.160, 130.000], ["M9", 213.160, 132.000], ["M9", 207.160, 118.000], ["M9", 207.160, 120.000], ["M9", 207.160, 122.000], ["M9", 207.160, 124.000], ["M9", 207.160, 126.000], ["M9", 207.160, 128.000], ["M9", 207.160, 130.000], ["M9", 207.160, 132.000], ["M9", 201.160, 118.000], ["M9", 201.160, 120.000], ["M9", 201.160, 122.000], ["M9", 201.160, 124.000], ["M9", 201.160, 126.000], ["M9", 201.160, 128.000], ["M9", 201.160, 130.000], ["M9", 201.160, 132.000]]
