# Written by flow/pdn.tcl: M8 pairs every 21.6 um from y = 2.240 um, VSS 2 um above VDD.
[power]
sources.VDD = [
    ["M7", 140.532, 2.240],
    ["M7", 140.532, 23.840],
    ["M7", 140.532, 45.440],
    ["M7", 140.532, 67.040],
    ["M7", 140.532, 88.640],
    ["M7", 140.532, 110.240],
    ["M7", 140.532, 131.840],
    ["M7", 140.532, 153.440],
    ["M7", 140.532, 175.040],
    ["M7", 140.532, 196.640],
    ["M7", 140.532, 218.240],
    ["M7", 140.532, 239.840],
    ["M7", 135.132, 2.240],
    ["M7", 135.132, 23.840],
    ["M7", 135.132, 45.440],
    ["M7", 135.132, 67.040],
    ["M7", 135.132, 88.640],
    ["M7", 135.132, 110.240],
    ["M7", 135.132, 131.840],
    ["M7", 135.132, 153.440],
    ["M7", 135.132, 175.040],
    ["M7", 135.132, 196.640],
    ["M7", 135.132, 218.240],
    ["M7", 135.132, 239.840],
    ["M7", 129.732, 2.240],
    ["M7", 129.732, 23.840],
    ["M7", 129.732, 45.440],
    ["M7", 129.732, 67.040],
    ["M7", 129.732, 88.640],
    ["M7", 129.732, 110.240],
    ["M7", 129.732, 131.840],
    ["M7", 129.732, 153.440],
    ["M7", 129.732, 175.040],
    ["M7", 129.732, 196.640],
    ["M7", 129.732, 218.240],
    ["M7", 129.732, 239.840],
    ["M7", 124.332, 2.240],
    ["M7", 124.332, 23.840],
    ["M7", 124.332, 45.440],
    ["M7", 124.332, 67.040],
    ["M7", 124.332, 88.640],
    ["M7", 124.332, 110.240],
    ["M7", 124.332, 131.840],
    ["M7", 124.332, 153.440],
    ["M7", 124.332, 175.040],
    ["M7", 124.332, 196.640],
    ["M7", 124.332, 218.240],
    ["M7", 124.332, 239.840],
    ["M7", 118.932, 2.240],
    ["M7", 118.932, 23.840],
    ["M7", 118.932, 45.440],
    ["M7", 118.932, 67.040],
    ["M7", 118.932, 88.640],
    ["M7", 118.932, 110.240],
    ["M7", 118.932, 131.840],
    ["M7", 118.932, 153.440],
    ["M7", 118.932, 175.040],
    ["M7", 118.932, 196.640],
    ["M7", 118.932, 218.240],
    ["M7", 118.932, 239.840],
    ["M7", 113.532, 2.240],
    ["M7", 113.532, 23.840],
    ["M7", 113.532, 45.440],
    ["M7", 113.532, 67.040],
    ["M7", 113.532, 88.640],
    ["M7", 113.532, 110.240],
    ["M7", 113.532, 131.840],
    ["M7", 113.532, 153.440],
    ["M7", 113.532, 175.040],
    ["M7", 113.532, 196.640],
    ["M7", 113.532, 218.240],
    ["M7", 113.532, 239.840],
    ["M7", 113.532, 261.440],
    ["M7", 113.532, 283.040],
    ["M7", 108.132, 2.240],
    ["M7", 108.132, 23.840],
    ["M7", 108.132, 45.440],
    ["M7", 108.132, 67.040],
    ["M7", 108.132, 88.640],
    ["M7", 108.132, 110.240],
    ["M7", 108.132, 131.840],
    ["M7", 108.132, 153.440],
    ["M7", 108.132, 175.040],
    ["M7", 108.132, 196.640],
    ["M7", 108.132, 218.240],
    ["M7", 108.132, 239.840],
    ["M7", 108.132, 261.440],
    ["M7", 108.132, 283.040],
    ["M7", 102.732, 2.240],
    ["M7", 102.732, 23.840],
    ["M7", 102.732, 45.440],
    ["M7", 102.732, 67.040],
    ["M7", 102.732, 88.640],
    ["M7", 102.732, 110.240],
    ["M7", 102.732, 131.840],
    ["M7", 102.732, 153.440],
    ["M7", 102.732, 175.040],
    ["M7", 102.732, 196.640],
    ["M7", 102.732, 218.240],
    ["M7", 102.732, 239.840],
    ["M7", 102.732, 261.440],
    ["M7", 102.732, 283.040],
    ["M7", 97.332, 2.240],
    ["M7", 97.332, 23.840],
    ["M7", 97.332, 45.440],
    ["M7", 97.332, 67.040],
    ["M7", 97.332, 88.640],
    ["M7", 97.332, 110.240],
    ["M7", 97.332, 131.840],
    ["M7", 97.332, 153.440],
    ["M7", 97.332, 175.040],
    ["M7", 97.332, 196.640],
    ["M7", 97.332, 218.240],
    ["M7", 97.332, 239.840],
    ["M7", 97.332, 261.440],
    ["M7", 97.332, 283.040],
    ["M7", 91.932, 2.240],
    ["M7", 91.932, 23.840],
    ["M7", 91.932, 45.440],
    ["M7", 91.932, 67.040],
    ["M7", 91.932, 88.640],
    ["M7", 91.932, 110.240],
    ["M7", 91.932, 131.840],
    ["M7", 91.932, 153.440],
    ["M7", 91.932, 175.040],
    ["M7", 91.932, 196.640],
    ["M7", 91.932, 218.240],
    ["M7", 91.932, 239.840],
    ["M7", 91.932, 261.440],
    ["M7", 91.932, 283.040],
    ["M7", 86.532, 2.240],
    ["M7", 86.532, 23.840],
    ["M7", 86.532, 45.440],
    ["M7", 86.532, 67.040],
    ["M7", 86.532, 88.640],
    ["M7", 86.532, 110.240],
    ["M7", 86.532, 131.840],
    ["M7", 86.532, 153.440],
    ["M7", 86.532, 175.040],
    ["M7", 86.532, 196.640],
    ["M7", 86.532, 218.240],
    ["M7", 86.532, 239.840],
    ["M7", 86.532, 261.440],
    ["M7", 86.532, 283.040],
    ["M7", 81.132, 2.240],
    ["M7", 81.132, 23.840],
    ["M7", 81.132, 45.440],
    ["M7", 81.132, 67.040],
    ["M7", 81.132, 88.640],
    ["M7", 81.132, 110.240],
    ["M7", 81.132, 131.840],
    ["M7", 81.132, 153.440],
    ["M7", 81.132, 175.040],
    ["M7", 81.132, 196.640],
    ["M7", 81.132, 218.240],
    ["M7", 81.132, 239.840],
    ["M7", 81.132, 261.440],
    ["M7", 81.132, 283.040],
    ["M7", 75.732, 2.240],
    ["M7", 75.732, 23.840],
    ["M7", 75.732, 45.440],
    ["M7", 75.732, 67.040],
    ["M7", 75.732, 88.640],
    ["M7", 75.732, 110.240],
    ["M7", 75.732, 131.840],
    ["M7", 75.732, 153.440],
    ["M7", 75.732, 175.040],
    ["M7", 75.732, 196.640],
    ["M7", 75.732, 218.240],
    ["M7", 75.732, 239.840],
    ["M7", 75.732, 261.440],
    ["M7", 75.732, 283.040],
    ["M7", 70.332, 2.240],
    ["M7", 70.332, 23.840],
    ["M7", 70.332, 45.440],
    ["M7", 70.332, 67.040],
    ["M7", 70.332, 88.640],
    ["M7", 70.332, 110.240],
    ["M7", 70.332, 131.840],
    ["M7", 70.332, 153.440],
    ["M7", 70.332, 175.040],
    ["M7", 70.332, 196.640],
    ["M7", 70.332, 218.240],
    ["M7", 70.332, 239.840],
    ["M7", 70.332, 261.440],
    ["M7", 70.332, 283.040],
    ["M7", 64.932, 2.240],
    ["M7", 64.932, 23.840],
    ["M7", 64.932, 45.440],
    ["M7", 64.932, 67.040],
    ["M7", 64.932, 88.640],
    ["M7", 64.932, 110.240],
    ["M7", 64.932, 131.840],
    ["M7", 64.932, 153.440],
    ["M7", 64.932, 175.040],
    ["M7", 64.932, 196.640],
    ["M7", 64.932, 218.240],
    ["M7", 64.932, 239.840],
    ["M7", 64.932, 261.440],
    ["M7", 64.932, 283.040],
    ["M7", 59.532, 2.240],
    ["M7", 59.532, 23.840],
    ["M7", 59.532, 45.440],
    ["M7", 59.532, 67.040],
    ["M7", 59.532, 88.640],
    ["M7", 59.532, 110.240],
    ["M7", 59.532, 131.840],
    ["M7", 59.532, 153.440],
    ["M7", 59.532, 175.040],
    ["M7", 59.532, 196.640],
    ["M7", 59.532, 218.240],
    ["M7", 59.532, 239.840],
    ["M7", 59.532, 261.440],
    ["M7", 59.532, 283.040],
    ["M7", 54.132, 2.240],
    ["M7", 54.132, 23.840],
    ["M7", 54.132, 45.440],
    ["M7", 54.132, 67.040],
    ["M7", 54.132, 88.640],
    ["M7", 54.132, 110.240],
    ["M7", 54.132, 131.840],
    ["M7", 54.132, 153.440],
    ["M7", 54.132, 175.040],
    ["M7", 54.132, 196.640],
    ["M7", 54.132, 218.240],
    ["M7", 54.132, 239.840],
    ["M7", 54.132, 261.440],
    ["M7", 54.132, 283.040],
    ["M7", 48.732, 2.240],
    ["M7", 48.732, 23.840],
    ["M7", 48.732, 45.440],
    ["M7", 48.732, 67.040],
    ["M7", 48.732, 88.640],
    ["M7", 48.732, 110.240],
    ["M7", 48.732, 131.840],
    ["M7", 48.732, 153.440],
    ["M7", 48.732, 175.040],
    ["M7", 48.732, 196.640],
    ["M7", 48.732, 218.240],
    ["M7", 48.732, 239.840],
    ["M7", 48.732, 261.440],
    ["M7", 48.732, 283.040],
    ["M7", 43.332, 2.240],
    ["M7", 43.332, 23.840],
    ["M7", 43.332, 45.440],
    ["M7", 43.332, 67.040],
    ["M7", 43.332, 88.640],
    ["M7", 43.332, 110.240],
    ["M7", 43.332, 131.840],
    ["M7", 43.332, 153.440],
    ["M7", 43.332, 175.040],
    ["M7", 43.332, 196.640],
    ["M7", 43.332, 218.240],
    ["M7", 43.332, 239.840],
    ["M7", 43.332, 261.440],
    ["M7", 43.332, 283.040],
    ["M7", 37.932, 2.240],
    ["M7", 37.932, 23.840],
    ["M7", 37.932, 45.440],
    ["M7", 37.932, 67.040],
    ["M7", 37.932, 88.640],
    ["M7", 37.932, 110.240],
    ["M7", 37.932, 131.840],
    ["M7", 37.932, 153.440],
    ["M7", 37.932, 175.040],
    ["M7", 37.932, 196.640],
    ["M7", 37.932, 218.240],
    ["M7", 37.932, 239.840],
    ["M7", 37.932, 261.440],
    ["M7", 37.932, 283.040],
    ["M7", 32.532, 2.240],
    ["M7", 32.532, 23.840],
    ["M7", 32.532, 45.440],
    ["M7", 32.532, 67.040],
    ["M7", 32.532, 88.640],
    ["M7", 32.532, 110.240],
    ["M7", 32.532, 131.840],
    ["M7", 32.532, 153.440],
    ["M7", 32.532, 175.040],
    ["M7", 32.532, 196.640],
    ["M7", 32.532, 218.240],
    ["M7", 32.532, 239.840],
    ["M7", 32.532, 261.440],
    ["M7", 32.532, 283.040],
    ["M7", 27.132, 2.240],
    ["M7", 27.132, 23.840],
    ["M7", 27.132, 45.440],
    ["M7", 27.132, 67.040],
    ["M7", 27.132, 88.640],
    ["M7", 27.132, 110.240],
    ["M7", 27.132, 131.840],
    ["M7", 27.132, 153.440],
    ["M7", 27.132, 175.040],
    ["M7", 27.132, 196.640],
    ["M7", 27.132, 218.240],
    ["M7", 27.132, 239.840],
    ["M7", 27.132, 261.440],
    ["M7", 27.132, 283.040],
    ["M7", 21.732, 2.240],
    ["M7", 21.732, 23.840],
    ["M7", 21.732, 45.440],
    ["M7", 21.732, 67.040],
    ["M7", 21.732, 88.640],
    ["M7", 21.732, 110.240],
    ["M7", 21.732, 131.840],
    ["M7", 21.732, 153.440],
    ["M7", 21.732, 175.040],
    ["M7", 21.732, 196.640],
    ["M7", 21.732, 218.240],
    ["M7", 21.732, 239.840],
    ["M7", 21.732, 261.440],
    ["M7", 21.732, 283.040],
    ["M7", 16.332, 2.240],
    ["M7", 16.332, 23.840],
    ["M7", 16.332, 45.440],
    ["M7", 16.332, 67.040],
    ["M7", 16.332, 88.640],
    ["M7", 16.332, 110.240],
    ["M7", 16.332, 131.840],
    ["M7", 16.332, 153.440],
    ["M7", 16.332, 175.040],
    ["M7", 16.332, 196.640],
    ["M7", 16.332, 218.240],
    ["M7", 16.332, 239.840],
    ["M7", 16.332, 261.440],
    ["M7", 16.332, 283.040],
    ["M7", 10.932, 2.240],
    ["M7", 10.932, 23.840],
    ["M7", 10.932, 45.440],
    ["M7", 10.932, 67.040],
    ["M7", 10.932, 88.640],
    ["M7", 10.932, 110.240],
    ["M7", 10.932, 131.840],
    ["M7", 10.932, 153.440],
    ["M7", 10.932, 175.040],
    ["M7", 10.932, 196.640],
    ["M7", 10.932, 218.240],
    ["M7", 10.932, 239.840],
    ["M7", 10.932, 261.440],
    ["M7", 10.932, 283.040],
    ["M7", 5.532, 2.240],
    ["M7", 5.532, 23.840],
    ["M7", 5.532, 45.440],
    ["M7", 5.532, 67.040],
    ["M7", 5.532, 88.640],
    ["M7", 5.532, 110.240],
    ["M7", 5.532, 131.840],
    ["M7", 5.532, 153.440],
    ["M7", 5.532, 175.040],
    ["M7", 5.532, 196.640],
    ["M7", 5.532, 218.240],
    ["M7", 5.532, 239.840],
    ["M7", 5.532, 261.440],
    ["M7", 5.532, 283.040]
]
sources.VSS = [
    ["M7", 139.860, 4.240],
    ["M7", 139.860, 25.840],
    ["M7", 139.860, 47.440],
    ["M7", 139.860, 69.040],
    ["M7", 139.860, 90.640],
    ["M7", 139.860, 112.240],
    ["M7", 139.860, 133.840],
    ["M7", 139.860, 155.440],
    ["M7", 139.860, 177.040],
    ["M7", 139.860, 198.640],
    ["M7", 139.860, 220.240],
    ["M7", 139.860, 241.840],
    ["M7", 134.460, 4.240],
    ["M7", 134.460, 25.840],
    ["M7", 134.460, 47.440],
    ["M7", 134.460, 69.040],
    ["M7", 134.460, 90.640],
    ["M7", 134.460, 112.240],
    ["M7", 134.460, 133.840],
    ["M7", 134.460, 155.440],
    ["M7", 134.460, 177.040],
    ["M7", 134.460, 198.640],
    ["M7", 134.460, 220.240],
    ["M7", 134.460, 241.840],
    ["M7", 129.060, 4.240],
    ["M7", 129.060, 25.840],
    ["M7", 129.060, 47.440],
    ["M7", 129.060, 69.040],
    ["M7", 129.060, 90.640],
    ["M7", 129.060, 112.240],
    ["M7", 129.060, 133.840],
    ["M7", 129.060, 155.440],
    ["M7", 129.060, 177.040],
    ["M7", 129.060, 198.640],
    ["M7", 129.060, 220.240],
    ["M7", 129.060, 241.840],
    ["M7", 123.660, 4.240],
    ["M7", 123.660, 25.840],
    ["M7", 123.660, 47.440],
    ["M7", 123.660, 69.040],
    ["M7", 123.660, 90.640],
    ["M7", 123.660, 112.240],
    ["M7", 123.660, 133.840],
    ["M7", 123.660, 155.440],
    ["M7", 123.660, 177.040],
    ["M7", 123.660, 198.640],
    ["M7", 123.660, 220.240],
    ["M7", 123.660, 241.840],
    ["M7", 118.260, 4.240],
    ["M7", 118.260, 25.840],
    ["M7", 118.260, 47.440],
    ["M7", 118.260, 69.040],
    ["M7", 118.260, 90.640],
    ["M7", 118.260, 112.240],
    ["M7", 118.260, 133.840],
    ["M7", 118.260, 155.440],
    ["M7", 118.260, 177.040],
    ["M7", 118.260, 198.640],
    ["M7", 118.260, 220.240],
    ["M7", 118.260, 241.840],
    ["M7", 112.860, 4.240],
    ["M7", 112.860, 25.840],
    ["M7", 112.860, 47.440],
    ["M7", 112.860, 69.040],
    ["M7", 112.860, 90.640],
    ["M7", 112.860, 112.240],
    ["M7", 112.860, 133.840],
    ["M7", 112.860, 155.440],
    ["M7", 112.860, 177.040],
    ["M7", 112.860, 198.640],
    ["M7", 112.860, 220.240],
    ["M7", 112.860, 241.840],
    ["M7", 112.860, 263.440],
    ["M7", 112.860, 285.040],
    ["M7", 107.460, 4.240],
    ["M7", 107.460, 25.840],
    ["M7", 107.460, 47.440],
    ["M7", 107.460, 69.040],
    ["M7", 107.460, 90.640],
    ["M7", 107.460, 112.240],
    ["M7", 107.460, 133.840],
    ["M7", 107.460, 155.440],
    ["M7", 107.460, 177.040],
    ["M7", 107.460, 198.640],
    ["M7", 107.460, 220.240],
    ["M7", 107.460, 241.840],
    ["M7", 107.460, 263.440],
    ["M7", 107.460, 285.040],
    ["M7", 102.060, 4.240],
    ["M7", 102.060, 25.840],
    ["M7", 102.060, 47.440],
    ["M7", 102.060, 69.040],
    ["M7", 102.060, 90.640],
    ["M7", 102.060, 112.240],
    ["M7", 102.060, 133.840],
    ["M7", 102.060, 155.440],
    ["M7", 102.060, 177.040],
    ["M7", 102.060, 198.640],
    ["M7", 102.060, 220.240],
    ["M7", 102.060, 241.840],
    ["M7", 102.060, 263.440],
    ["M7", 102.060, 285.040],
    ["M7", 96.660, 4.240],
    ["M7", 96.660, 25.840],
    ["M7", 96.660, 47.440],
    ["M7", 96.660, 69.040],
    ["M7", 96.660, 90.640],
    ["M7", 96.660, 112.240],
    ["M7", 96.660, 133.840],
    ["M7", 96.660, 155.440],
    ["M7", 96.660, 177.040],
    ["M7", 96.660, 198.640],
    ["M7", 96.660, 220.240],
    ["M7", 96.660, 241.840],
    ["M7", 96.660, 263.440],
    ["M7", 96.660, 285.040],
    ["M7", 91.260, 4.240],
    ["M7", 91.260, 25.840],
    ["M7", 91.260, 47.440],
    ["M7", 91.260, 69.040],
    ["M7", 91.260, 90.640],
    ["M7", 91.260, 112.240],
    ["M7", 91.260, 133.840],
    ["M7", 91.260, 155.440],
    ["M7", 91.260, 177.040],
    ["M7", 91.260, 198.640],
    ["M7", 91.260, 220.240],
    ["M7", 91.260, 241.840],
    ["M7", 91.260, 263.440],
    ["M7", 91.260, 285.040],
    ["M7", 85.860, 4.240],
    ["M7", 85.860, 25.840],
    ["M7", 85.860, 47.440],
    ["M7", 85.860, 69.040],
    ["M7", 85.860, 90.640],
    ["M7", 85.860, 112.240],
    ["M7", 85.860, 133.840],
    ["M7", 85.860, 155.440],
    ["M7", 85.860, 177.040],
    ["M7", 85.860, 198.640],
    ["M7", 85.860, 220.240],
    ["M7", 85.860, 241.840],
    ["M7", 85.860, 263.440],
    ["M7", 85.860, 285.040],
    ["M7", 80.460, 4.240],
    ["M7", 80.460, 25.840],
    ["M7", 80.460, 47.440],
    ["M7", 80.460, 69.040],
    ["M7", 80.460, 90.640],
    ["M7", 80.460, 112.240],
    ["M7", 80.460, 133.840],
    ["M7", 80.460, 155.440],
    ["M7", 80.460, 177.040],
    ["M7", 80.460, 198.640],
    ["M7", 80.460, 220.240],
    ["M7", 80.460, 241.840],
    ["M7", 80.460, 263.440],
    ["M7", 80.460, 285.040],
    ["M7", 75.060, 4.240],
    ["M7", 75.060, 25.840],
    ["M7", 75.060, 47.440],
    ["M7", 75.060, 69.040],
    ["M7", 75.060, 90.640],
    ["M7", 75.060, 112.240],
    ["M7", 75.060, 133.840],
    ["M7", 75.060, 155.440],
    ["M7", 75.060, 177.040],
    ["M7", 75.060, 198.640],
    ["M7", 75.060, 220.240],
    ["M7", 75.060, 241.840],
    ["M7", 75.060, 263.440],
    ["M7", 75.060, 285.040],
    ["M7", 69.660, 4.240],
    ["M7", 69.660, 25.840],
    ["M7", 69.660, 47.440],
    ["M7", 69.660, 69.040],
    ["M7", 69.660, 90.640],
    ["M7", 69.660, 112.240],
    ["M7", 69.660, 133.840],
    ["M7", 69.660, 155.440],
    ["M7", 69.660, 177.040],
    ["M7", 69.660, 198.640],
    ["M7", 69.660, 220.240],
    ["M7", 69.660, 241.840],
    ["M7", 69.660, 263.440],
    ["M7", 69.660, 285.040],
    ["M7", 64.260, 4.240],
    ["M7", 64.260, 25.840],
    ["M7", 64.260, 47.440],
    ["M7", 64.260, 69.040],
    ["M7", 64.260, 90.640],
    ["M7", 64.260, 112.240],
    ["M7", 64.260, 133.840],
    ["M7", 64.260, 155.440],
    ["M7", 64.260, 177.040],
    ["M7", 64.260, 198.640],
    ["M7", 64.260, 220.240],
    ["M7", 64.260, 241.840],
    ["M7", 64.260, 263.440],
    ["M7", 64.260, 285.040],
    ["M7", 58.860, 4.240],
    ["M7", 58.860, 25.840],
    ["M7", 58.860, 47.440],
    ["M7", 58.860, 69.040],
    ["M7", 58.860, 90.640],
    ["M7", 58.860, 112.240],
    ["M7", 58.860, 133.840],
    ["M7", 58.860, 155.440],
    ["M7", 58.860, 177.040],
    ["M7", 58.860, 198.640],
    ["M7", 58.860, 220.240],
    ["M7", 58.860, 241.840],
    ["M7", 58.860, 263.440],
    ["M7", 58.860, 285.040],
    ["M7", 53.460, 4.240],
    ["M7", 53.460, 25.840],
    ["M7", 53.460, 47.440],
    ["M7", 53.460, 69.040],
    ["M7", 53.460, 90.640],
    ["M7", 53.460, 112.240],
    ["M7", 53.460, 133.840],
    ["M7", 53.460, 155.440],
    ["M7", 53.460, 177.040],
    ["M7", 53.460, 198.640],
    ["M7", 53.460, 220.240],
    ["M7", 53.460, 241.840],
    ["M7", 53.460, 263.440],
    ["M7", 53.460, 285.040],
    ["M7", 48.060, 4.240],
    ["M7", 48.060, 25.840],
    ["M7", 48.060, 47.440],
    ["M7", 48.060, 69.040],
    ["M7", 48.060, 90.640],
    ["M7", 48.060, 112.240],
    ["M7", 48.060, 133.840],
    ["M7", 48.060, 155.440],
    ["M7", 48.060, 177.040],
    ["M7", 48.060, 198.640],
    ["M7", 48.060, 220.240],
    ["M7", 48.060, 241.840],
    ["M7", 48.060, 263.440],
    ["M7", 48.060, 285.040],
    ["M7", 42.660, 4.240],
    ["M7", 42.660, 25.840],
    ["M7", 42.660, 47.440],
    ["M7", 42.660, 69.040],
    ["M7", 42.660, 90.640],
    ["M7", 42.660, 112.240],
    ["M7", 42.660, 133.840],
    ["M7", 42.660, 155.440],
    ["M7", 42.660, 177.040],
    ["M7", 42.660, 198.640],
    ["M7", 42.660, 220.240],
    ["M7", 42.660, 241.840],
    ["M7", 42.660, 263.440],
    ["M7", 42.660, 285.040],
    ["M7", 37.260, 4.240],
    ["M7", 37.260, 25.840],
    ["M7", 37.260, 47.440],
    ["M7", 37.260, 69.040],
    ["M7", 37.260, 90.640],
    ["M7", 37.260, 112.240],
    ["M7", 37.260, 133.840],
    ["M7", 37.260, 155.440],
    ["M7", 37.260, 177.040],
    ["M7", 37.260, 198.640],
    ["M7", 37.260, 220.240],
    ["M7", 37.260, 241.840],
    ["M7", 37.260, 263.440],
    ["M7", 37.260, 285.040],
    ["M7", 31.860, 4.240],
    ["M7", 31.860, 25.840],
    ["M7", 31.860, 47.440],
    ["M7", 31.860, 69.040],
    ["M7", 31.860, 90.640],
    ["M7", 31.860, 112.240],
    ["M7", 31.860, 133.840],
    ["M7", 31.860, 155.440],
    ["M7", 31.860, 177.040],
    ["M7", 31.860, 198.640],
    ["M7", 31.860, 220.240],
    ["M7", 31.860, 241.840],
    ["M7", 31.860, 263.440],
    ["M7", 31.860, 285.040],
    ["M7", 26.460, 4.240],
    ["M7", 26.460, 25.840],
    ["M7", 26.460, 47.440],
    ["M7", 26.460, 69.040],
    ["M7", 26.460, 90.640],
    ["M7", 26.460, 112.240],
    ["M7", 26.460, 133.840],
    ["M7", 26.460, 155.440],
    ["M7", 26.460, 177.040],
    ["M7", 26.460, 198.640],
    ["M7", 26.460, 220.240],
    ["M7", 26.460, 241.840],
    ["M7", 26.460, 263.440],
    ["M7", 26.460, 285.040],
    ["M7", 21.060, 4.240],
    ["M7", 21.060, 25.840],
    ["M7", 21.060, 47.440],
    ["M7", 21.060, 69.040],
    ["M7", 21.060, 90.640],
    ["M7", 21.060, 112.240],
    ["M7", 21.060, 133.840],
    ["M7", 21.060, 155.440],
    ["M7", 21.060, 177.040],
    ["M7", 21.060, 198.640],
    ["M7", 21.060, 220.240],
    ["M7", 21.060, 241.840],
    ["M7", 21.060, 263.440],
    ["M7", 21.060, 285.040],
    ["M7", 15.660, 4.240],
    ["M7", 15.660, 25.840],
    ["M7", 15.660, 47.440],
    ["M7", 15.660, 69.040],
    ["M7", 15.660, 90.640],
    ["M7", 15.660, 112.240],
    ["M7", 15.660, 133.840],
    ["M7", 15.660, 155.440],
    ["M7", 15.660, 177.040],
    ["M7", 15.660, 198.640],
    ["M7", 15.660, 220.240],
    ["M7", 15.660, 241.840],
    ["M7", 15.660, 263.440],
    ["M7", 15.660, 285.040],
    ["M7", 10.260, 4.240],
    ["M7", 10.260, 25.840],
    ["M7", 10.260, 47.440],
    ["M7", 10.260, 69.040],
    ["M7", 10.260, 90.640],
    ["M7", 10.260, 112.240],
    ["M7", 10.260, 133.840],
    ["M7", 10.260, 155.440],
    ["M7", 10.260, 177.040],
    ["M7", 10.260, 198.640],
    ["M7", 10.260, 220.240],
    ["M7", 10.260, 241.840],
    ["M7", 10.260, 263.440],
    ["M7", 10.260, 285.040],
    ["M7", 4.860, 4.240],
    ["M7", 4.860, 25.840],
    ["M7", 4.860, 47.440],
    ["M7", 4.860, 69.040],
    ["M7", 4.860, 90.640],
    ["M7", 4.860, 112.240],
    ["M7", 4.860, 133.840],
    ["M7", 4.860, 155.440],
    ["M7", 4.860, 177.040],
    ["M7", 4.860, 198.640],
    ["M7", 4.860, 220.240],
    ["M7", 4.860, 241.840],
    ["M7", 4.860, 263.440],
    ["M7", 4.860, 285.040]
]
