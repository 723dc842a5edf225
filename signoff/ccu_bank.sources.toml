# Written by scripts/power_sources.tcl from the top's layout; do not edit.
[power]
sources.VDD = [
  ["M5", 96.930, 51.080],
  ["M5", 91.530, 51.080],
  ["M5", 86.130, 51.080],
  ["M5", 80.730, 51.080],
  ["M5", 75.330, 51.080],
  ["M5", 69.930, 51.080],
  ["M5", 64.530, 51.080],
  ["M5", 59.130, 51.080],
  ["M5", 53.730, 51.080],
  ["M5", 48.330, 51.080],
  ["M5", 42.930, 51.080],
  ["M5", 37.530, 51.080],
  ["M5", 32.130, 51.080],
  ["M5", 26.730, 51.080],
  ["M5", 21.330, 51.080],
  ["M5", 15.930, 51.080],
  ["M5", 10.530, 51.080],
  ["M5", 5.130, 51.080],
  ["M5", 96.930, 50.280],
  ["M5", 91.530, 50.280],
  ["M5", 86.130, 50.280],
  ["M5", 80.730, 50.280],
  ["M5", 75.330, 50.280],
  ["M5", 69.930, 50.280],
  ["M5", 64.530, 50.280],
  ["M5", 59.130, 50.280],
  ["M5", 53.730, 50.280],
  ["M5", 48.330, 50.280],
  ["M5", 42.930, 50.280],
  ["M5", 37.530, 50.280],
  ["M5", 32.130, 50.280],
  ["M5", 26.730, 50.280],
  ["M5", 21.330, 50.280],
  ["M5", 15.930, 50.280],
  ["M5", 10.530, 50.280],
  ["M5", 5.130, 50.280],
  ["M5", 96.930, 49.480],
  ["M5", 91.530, 49.480],
  ["M5", 86.130, 49.480],
  ["M5", 80.730, 49.480],
  ["M5", 75.330, 49.480],
  ["M5", 69.930, 49.480],
  ["M5", 64.530, 49.480],
  ["M5", 59.130, 49.480],
  ["M5", 53.730, 49.480],
  ["M5", 48.330, 49.480],
  ["M5", 42.930, 49.480],
  ["M5", 37.530, 49.480],
  ["M5", 32.130, 49.480],
  ["M5", 26.730, 49.480],
  ["M5", 21.330, 49.480],
  ["M5", 15.930, 49.480],
  ["M5", 10.530, 49.480],
  ["M5", 5.130, 49.480],
  ["M5", 96.930, 48.680],
  ["M5", 91.530, 48.680],
  ["M5", 86.130, 48.680],
  ["M5", 80.730, 48.680],
  ["M5", 75.330, 48.680],
  ["M5", 69.930, 48.680],
  ["M5", 64.530, 48.680],
  ["M5", 59.130, 48.680],
  ["M5", 53.730, 48.680],
  ["M5", 48.330, 48.680],
  ["M5", 42.930, 48.680],
  ["M5", 37.530, 48.680],
  ["M5", 32.130, 48.680],
  ["M5", 26.730, 48.680],
  ["M5", 21.330, 48.680],
  ["M5", 15.930, 48.680],
  ["M5", 10.530, 48.680],
  ["M5", 5.130, 48.680],
  ["M5", 96.930, 95.580],
  ["M5", 91.530, 95.580],
  ["M5", 86.130, 95.580],
  ["M5", 80.730, 95.580],
  ["M5", 75.330, 95.580],
  ["M5", 69.930, 95.580],
  ["M5", 64.530, 95.580],
  ["M5", 59.130, 95.580],
  ["M5", 53.730, 95.580],
  ["M5", 48.330, 95.580],
  ["M5", 42.930, 95.580],
  ["M5", 37.530, 95.580],
  ["M5", 32.130, 95.580],
  ["M5", 26.730, 95.580],
  ["M5", 21.330, 95.580],
  ["M5", 15.930, 95.580],
  ["M5", 10.530, 95.580],
  ["M5", 5.130, 95.580],
  ["M5", 96.930, 84.780],
  ["M5", 91.530, 84.780],
  ["M5", 86.130, 84.780],
  ["M5", 80.730, 84.780],
  ["M5", 75.330, 84.780],
  ["M5", 69.930, 84.780],
  ["M5", 64.530, 84.780],
  ["M5", 59.130, 84.780],
  ["M5", 53.730, 84.780],
  ["M5", 48.330, 84.780],
  ["M5", 42.930, 84.780],
  ["M5", 37.530, 84.780],
  ["M5", 32.130, 84.780],
  ["M5", 26.730, 84.780],
  ["M5", 21.330, 84.780],
  ["M5", 15.930, 84.780],
  ["M5", 10.530, 84.780],
  ["M5", 5.130, 84.780],
  ["M5", 96.930, 73.980],
  ["M5", 91.530, 73.980],
  ["M5", 86.130, 73.980],
  ["M5", 80.730, 73.980],
  ["M5", 75.330, 73.980],
  ["M5", 69.930, 73.980],
  ["M5", 64.530, 73.980],
  ["M5", 59.130, 73.980],
  ["M5", 53.730, 73.980],
  ["M5", 48.330, 73.980],
  ["M5", 42.930, 73.980],
  ["M5", 37.530, 73.980],
  ["M5", 32.130, 73.980],
  ["M5", 26.730, 73.980],
  ["M5", 21.330, 73.980],
  ["M5", 15.930, 73.980],
  ["M5", 10.530, 73.980],
  ["M5", 5.130, 73.980],
  ["M5", 96.930, 63.180],
  ["M5", 91.530, 63.180],
  ["M5", 86.130, 63.180],
  ["M5", 80.730, 63.180],
  ["M5", 75.330, 63.180],
  ["M5", 69.930, 63.180],
  ["M5", 64.530, 63.180],
  ["M5", 59.130, 63.180],
  ["M5", 53.730, 63.180],
  ["M5", 48.330, 63.180],
  ["M5", 42.930, 63.180],
  ["M5", 37.530, 63.180],
  ["M5", 32.130, 63.180],
  ["M5", 26.730, 63.180],
  ["M5", 21.330, 63.180],
  ["M5", 15.930, 63.180],
  ["M5", 10.530, 63.180],
  ["M5", 5.130, 63.180],
  ["M5", 96.930, 52.380],
  ["M5", 91.530, 52.380],
  ["M5", 86.130, 52.380],
  ["M5", 80.730, 52.380],
  ["M5", 75.330, 52.380],
  ["M5", 69.930, 52.380],
  ["M5", 64.530, 52.380],
  ["M5", 59.130, 52.380],
  ["M5", 53.730, 52.380],
  ["M5", 48.330, 52.380],
  ["M5", 42.930, 52.380],
  ["M5", 37.530, 52.380],
  ["M5", 32.130, 52.380],
  ["M5", 26.730, 52.380],
  ["M5", 21.330, 52.380],
  ["M5", 15.930, 52.380],
  ["M5", 10.530, 52.380],
  ["M5", 5.130, 52.380],
  ["M5", 96.930, 41.580],
  ["M5", 91.530, 41.580],
  ["M5", 86.130, 41.580],
  ["M5", 80.730, 41.580],
  ["M5", 75.330, 41.580],
  ["M5", 69.930, 41.580],
  ["M5", 64.530, 41.580],
  ["M5", 59.130, 41.580],
  ["M5", 53.730, 41.580],
  ["M5", 48.330, 41.580],
  ["M5", 42.930, 41.580],
  ["M5", 37.530, 41.580],
  ["M5", 32.130, 41.580],
  ["M5", 26.730, 41.580],
  ["M5", 21.330, 41.580],
  ["M5", 15.930, 41.580],
  ["M5", 10.530, 41.580],
  ["M5", 5.130, 41.580],
  ["M5", 96.930, 30.780],
  ["M5", 91.530, 30.780],
  ["M5", 86.130, 30.780],
  ["M5", 80.730, 30.780],
  ["M5", 75.330, 30.780],
  ["M5", 69.930, 30.780],
  ["M5", 64.530, 30.780],
  ["M5", 59.130, 30.780],
  ["M5", 53.730, 30.780],
  ["M5", 48.330, 30.780],
  ["M5", 42.930, 30.780],
  ["M5", 37.530, 30.780],
  ["M5", 32.130, 30.780],
  ["M5", 26.730, 30.780],
  ["M5", 21.330, 30.780],
  ["M5", 15.930, 30.780],
  ["M5", 10.530, 30.780],
  ["M5", 5.130, 30.780],
  ["M5", 96.930, 19.980],
  ["M5", 91.530, 19.980],
  ["M5", 86.130, 19.980],
  ["M5", 80.730, 19.980],
  ["M5", 75.330, 19.980],
  ["M5", 69.930, 19.980],
  ["M5", 64.530, 19.980],
  ["M5", 59.130, 19.980],
  ["M5", 53.730, 19.980],
  ["M5", 48.330, 19.980],
  ["M5", 42.930, 19.980],
  ["M5", 37.530, 19.980],
  ["M5", 32.130, 19.980],
  ["M5", 26.730, 19.980],
  ["M5", 21.330, 19.980],
  ["M5", 15.930, 19.980],
  ["M5", 10.530, 19.980],
  ["M5", 5.130, 19.980],
  ["M5", 96.930, 9.180],
  ["M5", 91.530, 9.180],
  ["M5", 86.130, 9.180],
  ["M5", 80.730, 9.180],
  ["M5", 75.330, 9.180],
  ["M5", 69.930, 9.180],
  ["M5", 64.530, 9.180],
  ["M5", 59.130, 9.180],
  ["M5", 53.730, 9.180],
  ["M5", 48.330, 9.180],
  ["M5", 42.930, 9.180],
  ["M5", 37.530, 9.180],
  ["M5", 32.130, 9.180],
  ["M5", 26.730, 9.180],
  ["M5", 21.330, 9.180],
  ["M5", 15.930, 9.180],
  ["M5", 10.530, 9.180],
  ["M5", 5.130, 9.180]
]
sources.VSS = [
  ["M5", 94.230, 50.680],
  ["M5", 88.830, 50.680],
  ["M5", 83.430, 50.680],
  ["M5", 78.030, 50.680],
  ["M5", 72.630, 50.680],
  ["M5", 67.230, 50.680],
  ["M5", 61.830, 50.680],
  ["M5", 56.430, 50.680],
  ["M5", 51.030, 50.680],
  ["M5", 45.630, 50.680],
  ["M5", 40.230, 50.680],
  ["M5", 34.830, 50.680],
  ["M5", 29.430, 50.680],
  ["M5", 24.030, 50.680],
  ["M5", 18.630, 50.680],
  ["M5", 13.230, 50.680],
  ["M5", 7.830, 50.680],
  ["M5", 2.430, 50.680],
  ["M5", 94.230, 49.880],
  ["M5", 88.830, 49.880],
  ["M5", 83.430, 49.880],
  ["M5", 78.030, 49.880],
  ["M5", 72.630, 49.880],
  ["M5", 67.230, 49.880],
  ["M5", 61.830, 49.880],
  ["M5", 56.430, 49.880],
  ["M5", 51.030, 49.880],
  ["M5", 45.630, 49.880],
  ["M5", 40.230, 49.880],
  ["M5", 34.830, 49.880],
  ["M5", 29.430, 49.880],
  ["M5", 24.030, 49.880],
  ["M5", 18.630, 49.880],
  ["M5", 13.230, 49.880],
  ["M5", 7.830, 49.880],
  ["M5", 2.430, 49.880],
  ["M5", 94.230, 49.080],
  ["M5", 88.830, 49.080],
  ["M5", 83.430, 49.080],
  ["M5", 78.030, 49.080],
  ["M5", 72.630, 49.080],
  ["M5", 67.230, 49.080],
  ["M5", 61.830, 49.080],
  ["M5", 56.430, 49.080],
  ["M5", 51.030, 49.080],
  ["M5", 45.630, 49.080],
  ["M5", 40.230, 49.080],
  ["M5", 34.830, 49.080],
  ["M5", 29.430, 49.080],
  ["M5", 24.030, 49.080],
  ["M5", 18.630, 49.080],
  ["M5", 13.230, 49.080],
  ["M5", 7.830, 49.080],
  ["M5", 2.430, 49.080],
  ["M5", 94.230, 48.280],
  ["M5", 88.830, 48.280],
  ["M5", 83.430, 48.280],
  ["M5", 78.030, 48.280],
  ["M5", 72.630, 48.280],
  ["M5", 67.230, 48.280],
  ["M5", 61.830, 48.280],
  ["M5", 56.430, 48.280],
  ["M5", 51.030, 48.280],
  ["M5", 45.630, 48.280],
  ["M5", 40.230, 48.280],
  ["M5", 34.830, 48.280],
  ["M5", 29.430, 48.280],
  ["M5", 24.030, 48.280],
  ["M5", 18.630, 48.280],
  ["M5", 13.230, 48.280],
  ["M5", 7.830, 48.280],
  ["M5", 2.430, 48.280],
  ["M5", 94.230, 90.180],
  ["M5", 88.830, 90.180],
  ["M5", 83.430, 90.180],
  ["M5", 78.030, 90.180],
  ["M5", 72.630, 90.180],
  ["M5", 67.230, 90.180],
  ["M5", 61.830, 90.180],
  ["M5", 56.430, 90.180],
  ["M5", 51.030, 90.180],
  ["M5", 45.630, 90.180],
  ["M5", 40.230, 90.180],
  ["M5", 34.830, 90.180],
  ["M5", 29.430, 90.180],
  ["M5", 24.030, 90.180],
  ["M5", 18.630, 90.180],
  ["M5", 13.230, 90.180],
  ["M5", 7.830, 90.180],
  ["M5", 2.430, 90.180],
  ["M5", 94.230, 79.380],
  ["M5", 88.830, 79.380],
  ["M5", 83.430, 79.380],
  ["M5", 78.030, 79.380],
  ["M5", 72.630, 79.380],
  ["M5", 67.230, 79.380],
  ["M5", 61.830, 79.380],
  ["M5", 56.430, 79.380],
  ["M5", 51.030, 79.380],
  ["M5", 45.630, 79.380],
  ["M5", 40.230, 79.380],
  ["M5", 34.830, 79.380],
  ["M5", 29.430, 79.380],
  ["M5", 24.030, 79.380],
  ["M5", 18.630, 79.380],
  ["M5", 13.230, 79.380],
  ["M5", 7.830, 79.380],
  ["M5", 2.430, 79.380],
  ["M5", 94.230, 68.580],
  ["M5", 88.830, 68.580],
  ["M5", 83.430, 68.580],
  ["M5", 78.030, 68.580],
  ["M5", 72.630, 68.580],
  ["M5", 67.230, 68.580],
  ["M5", 61.830, 68.580],
  ["M5", 56.430, 68.580],
  ["M5", 51.030, 68.580],
  ["M5", 45.630, 68.580],
  ["M5", 40.230, 68.580],
  ["M5", 34.830, 68.580],
  ["M5", 29.430, 68.580],
  ["M5", 24.030, 68.580],
  ["M5", 18.630, 68.580],
  ["M5", 13.230, 68.580],
  ["M5", 7.830, 68.580],
  ["M5", 2.430, 68.580],
  ["M5", 94.230, 57.780],
  ["M5", 88.830, 57.780],
  ["M5", 83.430, 57.780],
  ["M5", 78.030, 57.780],
  ["M5", 72.630, 57.780],
  ["M5", 67.230, 57.780],
  ["M5", 61.830, 57.780],
  ["M5", 56.430, 57.780],
  ["M5", 51.030, 57.780],
  ["M5", 45.630, 57.780],
  ["M5", 40.230, 57.780],
  ["M5", 34.830, 57.780],
  ["M5", 29.430, 57.780],
  ["M5", 24.030, 57.780],
  ["M5", 18.630, 57.780],
  ["M5", 13.230, 57.780],
  ["M5", 7.830, 57.780],
  ["M5", 2.430, 57.780],
  ["M5", 94.230, 46.980],
  ["M5", 88.830, 46.980],
  ["M5", 83.430, 46.980],
  ["M5", 78.030, 46.980],
  ["M5", 72.630, 46.980],
  ["M5", 67.230, 46.980],
  ["M5", 61.830, 46.980],
  ["M5", 56.430, 46.980],
  ["M5", 51.030, 46.980],
  ["M5", 45.630, 46.980],
  ["M5", 40.230, 46.980],
  ["M5", 34.830, 46.980],
  ["M5", 29.430, 46.980],
  ["M5", 24.030, 46.980],
  ["M5", 18.630, 46.980],
  ["M5", 13.230, 46.980],
  ["M5", 7.830, 46.980],
  ["M5", 2.430, 46.980],
  ["M5", 94.230, 36.180],
  ["M5", 88.830, 36.180],
  ["M5", 83.430, 36.180],
  ["M5", 78.030, 36.180],
  ["M5", 72.630, 36.180],
  ["M5", 67.230, 36.180],
  ["M5", 61.830, 36.180],
  ["M5", 56.430, 36.180],
  ["M5", 51.030, 36.180],
  ["M5", 45.630, 36.180],
  ["M5", 40.230, 36.180],
  ["M5", 34.830, 36.180],
  ["M5", 29.430, 36.180],
  ["M5", 24.030, 36.180],
  ["M5", 18.630, 36.180],
  ["M5", 13.230, 36.180],
  ["M5", 7.830, 36.180],
  ["M5", 2.430, 36.180],
  ["M5", 94.230, 25.380],
  ["M5", 88.830, 25.380],
  ["M5", 83.430, 25.380],
  ["M5", 78.030, 25.380],
  ["M5", 72.630, 25.380],
  ["M5", 67.230, 25.380],
  ["M5", 61.830, 25.380],
  ["M5", 56.430, 25.380],
  ["M5", 51.030, 25.380],
  ["M5", 45.630, 25.380],
  ["M5", 40.230, 25.380],
  ["M5", 34.830, 25.380],
  ["M5", 29.430, 25.380],
  ["M5", 24.030, 25.380],
  ["M5", 18.630, 25.380],
  ["M5", 13.230, 25.380],
  ["M5", 7.830, 25.380],
  ["M5", 2.430, 25.380],
  ["M5", 94.230, 14.580],
  ["M5", 88.830, 14.580],
  ["M5", 83.430, 14.580],
  ["M5", 78.030, 14.580],
  ["M5", 72.630, 14.580],
  ["M5", 67.230, 14.580],
  ["M5", 61.830, 14.580],
  ["M5", 56.430, 14.580],
  ["M5", 51.030, 14.580],
  ["M5", 45.630, 14.580],
  ["M5", 40.230, 14.580],
  ["M5", 34.830, 14.580],
  ["M5", 29.430, 14.580],
  ["M5", 24.030, 14.580],
  ["M5", 18.630, 14.580],
  ["M5", 13.230, 14.580],
  ["M5", 7.830, 14.580],
  ["M5", 2.430, 14.580],
  ["M5", 94.230, 3.780],
  ["M5", 88.830, 3.780],
  ["M5", 83.430, 3.780],
  ["M5", 78.030, 3.780],
  ["M5", 72.630, 3.780],
  ["M5", 67.230, 3.780],
  ["M5", 61.830, 3.780],
  ["M5", 56.430, 3.780],
  ["M5", 51.030, 3.780],
  ["M5", 45.630, 3.780],
  ["M5", 40.230, 3.780],
  ["M5", 34.830, 3.780],
  ["M5", 29.430, 3.780],
  ["M5", 24.030, 3.780],
  ["M5", 18.630, 3.780],
  ["M5", 13.230, 3.780],
  ["M5", 7.830, 3.780],
  ["M5", 2.430, 3.780]
]
