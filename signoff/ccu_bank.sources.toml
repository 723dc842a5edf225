# Written by scripts/power_sources.tcl from the top's layout; do not edit.
[power]
sources.VDD = [
  ["M5", 96.930, 89.910],
  ["M5", 91.530, 89.910],
  ["M5", 86.130, 89.910],
  ["M5", 80.730, 89.910],
  ["M5", 75.330, 89.910],
  ["M5", 69.930, 89.910],
  ["M5", 64.530, 89.910],
  ["M5", 59.130, 89.910],
  ["M5", 53.730, 89.910],
  ["M5", 48.330, 89.910],
  ["M5", 42.930, 89.910],
  ["M5", 37.530, 89.910],
  ["M5", 32.130, 89.910],
  ["M5", 26.730, 89.910],
  ["M5", 21.330, 89.910],
  ["M5", 15.930, 89.910],
  ["M5", 10.530, 89.910],
  ["M5", 5.130, 89.910],
  ["M5", 96.930, 79.110],
  ["M5", 91.530, 79.110],
  ["M5", 86.130, 79.110],
  ["M5", 80.730, 79.110],
  ["M5", 75.330, 79.110],
  ["M5", 69.930, 79.110],
  ["M5", 64.530, 79.110],
  ["M5", 59.130, 79.110],
  ["M5", 53.730, 79.110],
  ["M5", 48.330, 79.110],
  ["M5", 42.930, 79.110],
  ["M5", 37.530, 79.110],
  ["M5", 32.130, 79.110],
  ["M5", 26.730, 79.110],
  ["M5", 21.330, 79.110],
  ["M5", 15.930, 79.110],
  ["M5", 10.530, 79.110],
  ["M5", 5.130, 79.110],
  ["M5", 96.930, 68.310],
  ["M5", 91.530, 68.310],
  ["M5", 86.130, 68.310],
  ["M5", 80.730, 68.310],
  ["M5", 75.330, 68.310],
  ["M5", 69.930, 68.310],
  ["M5", 64.530, 68.310],
  ["M5", 59.130, 68.310],
  ["M5", 53.730, 68.310],
  ["M5", 48.330, 68.310],
  ["M5", 42.930, 68.310],
  ["M5", 37.530, 68.310],
  ["M5", 32.130, 68.310],
  ["M5", 26.730, 68.310],
  ["M5", 21.330, 68.310],
  ["M5", 15.930, 68.310],
  ["M5", 10.530, 68.310],
  ["M5", 5.130, 68.310],
  ["M5", 96.930, 57.510],
  ["M5", 91.530, 57.510],
  ["M5", 86.130, 57.510],
  ["M5", 80.730, 57.510],
  ["M5", 75.330, 57.510],
  ["M5", 69.930, 57.510],
  ["M5", 64.530, 57.510],
  ["M5", 59.130, 57.510],
  ["M5", 53.730, 57.510],
  ["M5", 48.330, 57.510],
  ["M5", 42.930, 57.510],
  ["M5", 37.530, 57.510],
  ["M5", 32.130, 57.510],
  ["M5", 26.730, 57.510],
  ["M5", 21.330, 57.510],
  ["M5", 15.930, 57.510],
  ["M5", 10.530, 57.510],
  ["M5", 5.130, 57.510],
  ["M5", 96.930, 46.710],
  ["M5", 91.530, 46.710],
  ["M5", 86.130, 46.710],
  ["M5", 80.730, 46.710],
  ["M5", 75.330, 46.710],
  ["M5", 69.930, 46.710],
  ["M5", 64.530, 46.710],
  ["M5", 59.130, 46.710],
  ["M5", 53.730, 46.710],
  ["M5", 48.330, 46.710],
  ["M5", 42.930, 46.710],
  ["M5", 37.530, 46.710],
  ["M5", 32.130, 46.710],
  ["M5", 26.730, 46.710],
  ["M5", 21.330, 46.710],
  ["M5", 15.930, 46.710],
  ["M5", 10.530, 46.710],
  ["M5", 5.130, 46.710],
  ["M5", 96.930, 35.910],
  ["M5", 91.530, 35.910],
  ["M5", 86.130, 35.910],
  ["M5", 80.730, 35.910],
  ["M5", 75.330, 35.910],
  ["M5", 69.930, 35.910],
  ["M5", 64.530, 35.910],
  ["M5", 59.130, 35.910],
  ["M5", 53.730, 35.910],
  ["M5", 48.330, 35.910],
  ["M5", 42.930, 35.910],
  ["M5", 37.530, 35.910],
  ["M5", 32.130, 35.910],
  ["M5", 26.730, 35.910],
  ["M5", 21.330, 35.910],
  ["M5", 15.930, 35.910],
  ["M5", 10.530, 35.910],
  ["M5", 5.130, 35.910],
  ["M5", 96.930, 25.110],
  ["M5", 91.530, 25.110],
  ["M5", 86.130, 25.110],
  ["M5", 80.730, 25.110],
  ["M5", 75.330, 25.110],
  ["M5", 69.930, 25.110],
  ["M5", 64.530, 25.110],
  ["M5", 59.130, 25.110],
  ["M5", 53.730, 25.110],
  ["M5", 48.330, 25.110],
  ["M5", 42.930, 25.110],
  ["M5", 37.530, 25.110],
  ["M5", 32.130, 25.110],
  ["M5", 26.730, 25.110],
  ["M5", 21.330, 25.110],
  ["M5", 15.930, 25.110],
  ["M5", 10.530, 25.110],
  ["M5", 5.130, 25.110],
  ["M5", 96.930, 14.310],
  ["M5", 91.530, 14.310],
  ["M5", 86.130, 14.310],
  ["M5", 80.730, 14.310],
  ["M5", 75.330, 14.310],
  ["M5", 69.930, 14.310],
  ["M5", 64.530, 14.310],
  ["M5", 59.130, 14.310],
  ["M5", 53.730, 14.310],
  ["M5", 48.330, 14.310],
  ["M5", 42.930, 14.310],
  ["M5", 37.530, 14.310],
  ["M5", 32.130, 14.310],
  ["M5", 26.730, 14.310],
  ["M5", 21.330, 14.310],
  ["M5", 15.930, 14.310],
  ["M5", 10.530, 14.310],
  ["M5", 5.130, 14.310],
  ["M5", 96.930, 3.510],
  ["M5", 91.530, 3.510],
  ["M5", 86.130, 3.510],
  ["M5", 80.730, 3.510],
  ["M5", 75.330, 3.510],
  ["M5", 69.930, 3.510],
  ["M5", 64.530, 3.510],
  ["M5", 59.130, 3.510],
  ["M5", 53.730, 3.510],
  ["M5", 48.330, 3.510],
  ["M5", 42.930, 3.510],
  ["M5", 37.530, 3.510],
  ["M5", 32.130, 3.510],
  ["M5", 26.730, 3.510],
  ["M5", 21.330, 3.510],
  ["M5", 15.930, 3.510],
  ["M5", 10.530, 3.510],
  ["M5", 5.130, 3.510]
]
sources.VSS = [
  ["M5", 94.230, 95.310],
  ["M5", 88.830, 95.310],
  ["M5", 83.430, 95.310],
  ["M5", 78.030, 95.310],
  ["M5", 72.630, 95.310],
  ["M5", 67.230, 95.310],
  ["M5", 61.830, 95.310],
  ["M5", 56.430, 95.310],
  ["M5", 51.030, 95.310],
  ["M5", 45.630, 95.310],
  ["M5", 40.230, 95.310],
  ["M5", 34.830, 95.310],
  ["M5", 29.430, 95.310],
  ["M5", 24.030, 95.310],
  ["M5", 18.630, 95.310],
  ["M5", 13.230, 95.310],
  ["M5", 7.830, 95.310],
  ["M5", 2.430, 95.310],
  ["M5", 94.230, 84.510],
  ["M5", 88.830, 84.510],
  ["M5", 83.430, 84.510],
  ["M5", 78.030, 84.510],
  ["M5", 72.630, 84.510],
  ["M5", 67.230, 84.510],
  ["M5", 61.830, 84.510],
  ["M5", 56.430, 84.510],
  ["M5", 51.030, 84.510],
  ["M5", 45.630, 84.510],
  ["M5", 40.230, 84.510],
  ["M5", 34.830, 84.510],
  ["M5", 29.430, 84.510],
  ["M5", 24.030, 84.510],
  ["M5", 18.630, 84.510],
  ["M5", 13.230, 84.510],
  ["M5", 7.830, 84.510],
  ["M5", 2.430, 84.510],
  ["M5", 94.230, 73.710],
  ["M5", 88.830, 73.710],
  ["M5", 83.430, 73.710],
  ["M5", 78.030, 73.710],
  ["M5", 72.630, 73.710],
  ["M5", 67.230, 73.710],
  ["M5", 61.830, 73.710],
  ["M5", 56.430, 73.710],
  ["M5", 51.030, 73.710],
  ["M5", 45.630, 73.710],
  ["M5", 40.230, 73.710],
  ["M5", 34.830, 73.710],
  ["M5", 29.430, 73.710],
  ["M5", 24.030, 73.710],
  ["M5", 18.630, 73.710],
  ["M5", 13.230, 73.710],
  ["M5", 7.830, 73.710],
  ["M5", 2.430, 73.710],
  ["M5", 94.230, 62.910],
  ["M5", 88.830, 62.910],
  ["M5", 83.430, 62.910],
  ["M5", 78.030, 62.910],
  ["M5", 72.630, 62.910],
  ["M5", 67.230, 62.910],
  ["M5", 61.830, 62.910],
  ["M5", 56.430, 62.910],
  ["M5", 51.030, 62.910],
  ["M5", 45.630, 62.910],
  ["M5", 40.230, 62.910],
  ["M5", 34.830, 62.910],
  ["M5", 29.430, 62.910],
  ["M5", 24.030, 62.910],
  ["M5", 18.630, 62.910],
  ["M5", 13.230, 62.910],
  ["M5", 7.830, 62.910],
  ["M5", 2.430, 62.910],
  ["M5", 94.230, 52.110],
  ["M5", 88.830, 52.110],
  ["M5", 83.430, 52.110],
  ["M5", 78.030, 52.110],
  ["M5", 72.630, 52.110],
  ["M5", 67.230, 52.110],
  ["M5", 61.830, 52.110],
  ["M5", 56.430, 52.110],
  ["M5", 51.030, 52.110],
  ["M5", 45.630, 52.110],
  ["M5", 40.230, 52.110],
  ["M5", 34.830, 52.110],
  ["M5", 29.430, 52.110],
  ["M5", 24.030, 52.110],
  ["M5", 18.630, 52.110],
  ["M5", 13.230, 52.110],
  ["M5", 7.830, 52.110],
  ["M5", 2.430, 52.110],
  ["M5", 94.230, 41.310],
  ["M5", 88.830, 41.310],
  ["M5", 83.430, 41.310],
  ["M5", 78.030, 41.310],
  ["M5", 72.630, 41.310],
  ["M5", 67.230, 41.310],
  ["M5", 61.830, 41.310],
  ["M5", 56.430, 41.310],
  ["M5", 51.030, 41.310],
  ["M5", 45.630, 41.310],
  ["M5", 40.230, 41.310],
  ["M5", 34.830, 41.310],
  ["M5", 29.430, 41.310],
  ["M5", 24.030, 41.310],
  ["M5", 18.630, 41.310],
  ["M5", 13.230, 41.310],
  ["M5", 7.830, 41.310],
  ["M5", 2.430, 41.310],
  ["M5", 94.230, 30.510],
  ["M5", 88.830, 30.510],
  ["M5", 83.430, 30.510],
  ["M5", 78.030, 30.510],
  ["M5", 72.630, 30.510],
  ["M5", 67.230, 30.510],
  ["M5", 61.830, 30.510],
  ["M5", 56.430, 30.510],
  ["M5", 51.030, 30.510],
  ["M5", 45.630, 30.510],
  ["M5", 40.230, 30.510],
  ["M5", 34.830, 30.510],
  ["M5", 29.430, 30.510],
  ["M5", 24.030, 30.510],
  ["M5", 18.630, 30.510],
  ["M5", 13.230, 30.510],
  ["M5", 7.830, 30.510],
  ["M5", 2.430, 30.510],
  ["M5", 94.230, 19.710],
  ["M5", 88.830, 19.710],
  ["M5", 83.430, 19.710],
  ["M5", 78.030, 19.710],
  ["M5", 72.630, 19.710],
  ["M5", 67.230, 19.710],
  ["M5", 61.830, 19.710],
  ["M5", 56.430, 19.710],
  ["M5", 51.030, 19.710],
  ["M5", 45.630, 19.710],
  ["M5", 40.230, 19.710],
  ["M5", 34.830, 19.710],
  ["M5", 29.430, 19.710],
  ["M5", 24.030, 19.710],
  ["M5", 18.630, 19.710],
  ["M5", 13.230, 19.710],
  ["M5", 7.830, 19.710],
  ["M5", 2.430, 19.710],
  ["M5", 94.230, 8.910],
  ["M5", 88.830, 8.910],
  ["M5", 83.430, 8.910],
  ["M5", 78.030, 8.910],
  ["M5", 72.630, 8.910],
  ["M5", 67.230, 8.910],
  ["M5", 61.830, 8.910],
  ["M5", 56.430, 8.910],
  ["M5", 51.030, 8.910],
  ["M5", 45.630, 8.910],
  ["M5", 40.230, 8.910],
  ["M5", 34.830, 8.910],
  ["M5", 29.430, 8.910],
  ["M5", 24.030, 8.910],
  ["M5", 18.630, 8.910],
  ["M5", 13.230, 8.910],
  ["M5", 7.830, 8.910],
  ["M5", 2.430, 8.910]
]
