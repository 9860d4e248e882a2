# written by flow/bumps.tcl from the M9 straps of the floorplan, a VDD bump at 5.0, 25.0 um
[power.sources]
VDD = [["M9", 12.160, 18.000], ["M9", 12.160, 20.000], ["M9", 12.160, 22.000], ["M9", 12.160, 24.000], ["M9", 12.160, 26.000], ["M9", 12.160, 28.000], ["M9", 12.160, 30.000], ["M9", 12.160, 32.000], ["M9", 6.160, 18.000], ["M9", 6.160, 20.000], ["M9", 6.160, 22.000], ["M9", 6.160, 24.000], ["M9", 6.160, 26.000], ["M9", 6.160, 28.000], ["M9", 6.160, 30.000], ["M9", 6.160, 32.000], ["M9", 12.160, 118.000], ["M9", 12.160, 120.000], ["M9", 12.160, 122.000], ["M9", 12.160, 124.000], ["M9", 12.160, 126.000], ["M9", 12.160, 128.000], ["M9", 12.160, 130.000], ["M9", 12.160, 132.000], ["M9", 6.160, 118.000], ["M9", 6.160, 120.000], ["M9", 6.160, 122.000], ["M9", 6.160, 124.000], ["M9", 6.160, 126.000], ["M9", 6.160, 128.000], ["M9", 6.160, 130.000], ["M9", 6.160, 132.000], ["M9", 60.160, 68.000], ["M9", 60.160, 70.000], ["M9", 60.160, 72.000], ["M9", 60.160, 74.000], ["M9", 60.160, 76.000], ["M9", 60.160, 78.000], ["M9", 60.160, 80.000], ["M9", 60.160, 82.000], ["M9", 54.160, 68.000], ["M9", 54.160, 70.000], ["M9", 54.160, 72.000], ["M9", 54.160, 74.000], ["M9", 54.160, 76.000], ["M9", 54.160, 78.000], ["M9", 54.160, 80.000], ["M9", 54.160, 82.000], ["M9", 48.160, 68.000], ["M9", 48.160, 70.000], ["M9", 48.160, 72.000], ["M9", 48.160, 74.000], ["M9", 48.160, 76.000], ["M9", 48.160, 78.000], ["M9", 48.160, 80.000], ["M9", 48.160, 82.000], ["M9", 108.160, 18.000], ["M9", 108.160, 20.000], ["M9", 108.160, 22.000], ["M9", 108.160, 24.000], ["M9", 108.160, 26.000], ["M9", 108.160, 28.000], ["M9", 108.160, 30.000], ["M9", 108.160, 32.000], ["M9", 102.160, 18.000], ["M9", 102.160, 20.000], ["M9", 102.160, 22.000], ["M9", 102.160, 24.000], ["M9", 102.160, 26.000], ["M9", 102.160, 28.000], ["M9", 102.160, 30.000], ["M9", 102.160, 32.000], ["M9", 108.160, 118.000], ["M9", 108.160, 120.000], ["M9", 108.160, 122.000], ["M9", 108.160, 124.000], ["M9", 108.160, 126.000], ["M9", 108.160, 128.000], ["M9", 108.160, 130.000], ["M9", 108.160, 132.000], ["M9", 102.160, 118.000], ["M9", 102.160, 120.000], ["M9", 102.160, 122.000], ["M9", 102.160, 124.000], ["M9", 102.160, 126.000], ["M9", 102.160, 128.000], ["M9", 102.160, 130.000], ["M9", 102.160, 132.000], ["M9", 162.160, 68.000], ["M9", 162.160, 70.000], ["M9", 162.160, 72.000], ["M9", 162.160, 74.000], ["M9", 162.160, 76.000], ["M9", 162.160, 78.000], ["M9", 162.160, 80.000], ["M9", 162.160, 82.000], ["M9", 156.160, 68.000], ["M9", 156.160, 70.000], ["M9", 156.160, 72.000], ["M9", 156.160, 74.000], ["M9", 156.160, 76.000], ["M9", 156.160, 78.000], ["M9", 156.160, 80.000], ["M9", 156.160, 82.000], ["M9", 150.160, 68.000], ["M9", 150.160, 70.000], ["M9", 150.160, 72.000], ["M9", 150.160, 74.000], ["M9", 150.160, 76.000], ["M9", 150.160, 78.000], ["M9", 150.160, 80.000], ["M9", 150.160, 82.000], ["M9", 210.160, 18.000], ["M9", 210.160, 20.000], ["M9", 210.160, 22.000], ["M9", 210.160, 24.000], ["M9", 210.160, 26.000], ["M9", 210.160, 28.000], ["M9", 210.160, 30.000], ["M9", 210.160, 32.000], ["M9", 204.160, 18.000], ["M9", 204.160, 20.000], ["M9", 204.160, 22.000], ["M9", 204.160, 24.000], ["M9", 204.160, 26.000], ["M9", 204.160, 28.000], ["M9", 204.160, 30.000], ["M9", 204.160, 32.000], ["M9", 198.160, 18.000], ["M9", 198.160, 20.000], ["M9", 198.160, 22.000], ["M9", 198.160, 24.000], ["M9", 198.160, 26.000], ["M9", 198.160, 28.000], ["M9", 198.160, 30.000], ["M9", 198.160, 32.000], ["M9", 210.160, 118.000], ["M9", 210.160, 120.000], ["M9", 210.160, 122.000], ["M9", 210.160, 124.000], ["M9", 210.160, 126.000], ["M9", 210.160, 128.000], ["M9", 210.160, 130.000], ["M9", 210.160, 132.000], ["M9", 204.160, 118.000], ["M9", 204.160, 120.000], ["M9", 204.160, 122.000], ["M9", 204.160, 124.000], ["M9", 204.160, 126.000], ["M9", 204.160, 128.000], ["M9", 204.160, 130.000], ["M9", 204.160, 132.000], ["M9", 198.160, 118.000], ["M9", 198.160, 120.000], ["M9", 198.160, 122.000], ["M9", 198.160, 124.000], ["M9", 198.160, 126.000], ["M9", 198.160, 128.000], ["M9", 198.160, 130.000], ["M9", 198.160, 132.000]]
VSS = [["M9", 9.160, 68.000], ["M9", 9.160, 70.000], ["M9", 9.160, 72.000], ["M9", 9.160, 74.000], ["M9", 9.160, 76.000], ["M9", 9.160, 78.000], ["M9", 9.160, 80.000], ["M9", 9.160, 82.000], ["M9", 3.160, 68.000], ["M9", 3.160, 70.000], ["M9", 3.160, 72.000], ["M9", 3.160, 74.000], ["M9", 3.160, 76.000], ["M9", 3.160, 78.000], ["M9", 3.160, 80.000], ["M9", 3.160, 82.000], ["M9", 57.160, 18.000], ["M9", 57.160, 20.000], ["M9", 57.160, 22.000], ["M9", 57.160, 24.000], ["M9", 57.160, 26.000], ["M9", 57.160, 28.000], ["M9", 57.160, 30.000], ["M9", 57.160, 32.000], ["M9", 51.160, 18.000], ["M9", 51.160, 20.000], ["M9", 51.160, 22.000], ["M9", 51.160, 24.000], ["M9", 51.160, 26.000], ["M9", 51.160, 28.000], ["M9", 51.160, 30.000], ["M9", 51.160, 32.000], ["M9", 57.160, 118.000], ["M9", 57.160, 120.000], ["M9", 57.160, 122.000], ["M9", 57.160, 124.000], ["M9", 57.160, 126.000], ["M9", 57.160, 128.000], ["M9", 57.160, 130.000], ["M9", 57.160, 132.000], ["M9", 51.160, 118.000], ["M9", 51.160, 120.000], ["M9", 51.160, 122.000], ["M9", 51.160, 124.000], ["M9", 51.160, 126.000], ["M9", 51.160, 128.000], ["M9", 51.160, 130.000], ["M9", 51.160, 132.000], ["M9", 111.160, 68.000], ["M9", 111.160, 70.000], ["M9", 111.160, 72.000], ["M9", 111.160, 74.000], ["M9", 111.160, 76.000], ["M9", 111.160, 78.000], ["M9", 111.160, 80.000], ["M9", 111.160, 82.000], ["M9", 105.160, 68.000], ["M9", 105.160, 70.000], ["M9", 105.160, 72.000], ["M9", 105.160, 74.000], ["M9", 105.160, 76.000], ["M9", 105.160, 78.000], ["M9", 105.160, 80.000], ["M9", 105.160, 82.000], ["M9", 99.160, 68.000], ["M9", 99.160, 70.000], ["M9", 99.160, 72.000], ["M9", 99.160, 74.000], ["M9", 99.160, 76.000], ["M9", 99.160, 78.000], ["M9", 99.160, 80.000], ["M9", 99.160, 82.000], ["M9", 159.160, 18.000], ["M9", 159.160, 20.000], ["M9", 159.160, 22.000], ["M9", 159.160, 24.000], ["M9", 159.160, 26.000], ["M9", 159.160, 28.000], ["M9", 159.160, 30.000], ["M9", 159.160, 32.000], ["M9", 153.160, 18.000], ["M9", 153.160, 20.000], ["M9", 153.160, 22.000], ["M9", 153.160, 24.000], ["M9", 153.160, 26.000], ["M9", 153.160, 28.000], ["M9", 153.160, 30.000], ["M9", 153.160, 32.000], ["M9", 147.160, 18.000], ["M9", 147.160, 20.000], ["M9", 147.160, 22.000], ["M9", 147.160, 24.000], ["M9", 147.160, 26.000], ["M9", 147.160, 28.000], ["M9", 147.160, 30.000], ["M9", 147.160, 32.000], ["M9", 159.160, 118.000], ["M9", 159.160, 120.000], ["M9", 159.160, 122.000], ["M9", 159.160, 124.000], ["M9", 159.160, 126.000], ["M9", 159.160, 128.000], ["M9", 159.160, 130.000], ["M9", 159.160, 132.000], ["M9", 153.160, 118.000], ["M9", 153.160, 120.000], ["M9", 153.160, 122.000], ["M9", 153.160, 124.000], ["M9", 153.160, 126.000], ["M9", 153.160, 128.000], ["M9", 153.160, 130.000], ["M9", 153.160, 132.000], ["M9", 147.160, 118.000], ["M9", 147.160, 120.000], ["M9", 147.160, 122.000], ["M9", 147.160, 124.000], ["M9", 147.160, 126.000], ["M9", 147.160, 128.000], ["M9", 147.160, 130.000], ["M9", 147.160, 132.000], ["M9", 207.160, 68.000], ["M9", 207.160, 70.000], ["M9", 207.160, 72.000], ["M9", 207.160, 74.000], ["M9", 207.160, 76.000], ["M9", 207.160, 78.000], ["M9", 207.160, 80.000], ["M9", 207.160, 82.000], ["M9", 201.160, 68.000], ["M9", 201.160, 70.000], ["M9", 201.160, 72.000], ["M9", 201.160, 74.000], ["M9", 201.160, 76.000], ["M9", 201.160, 78.000], ["M9", 201.160, 80.000], ["M9", 201.160, 82.000]]
