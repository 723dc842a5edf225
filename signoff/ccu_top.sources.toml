# Written by scripts/power_sources.tcl from the top's layout; do not edit.
[power]
sources.VDD = [
  ["M9", 9.880, 30.680],
  ["M9", 9.880, 34.680],
  ["M9", 9.880, 38.680],
  ["M9", 9.880, 42.680],
  ["M9", 9.880, 46.680],
  ["M9", 17.080, 30.680],
  ["M9", 17.080, 34.680],
  ["M9", 17.080, 38.680],
  ["M9", 17.080, 42.680],
  ["M9", 17.080, 46.680],
  ["M9", 24.280, 30.680],
  ["M9", 24.280, 34.680],
  ["M9", 24.280, 38.680],
  ["M9", 24.280, 42.680],
  ["M9", 24.280, 46.680],
  ["M9", 9.880, 81.080],
  ["M9", 9.880, 85.080],
  ["M9", 9.880, 89.080],
  ["M9", 9.880, 93.080],
  ["M9", 9.880, 97.080],
  ["M9", 17.080, 81.080],
  ["M9", 17.080, 85.080],
  ["M9", 17.080, 89.080],
  ["M9", 17.080, 93.080],
  ["M9", 17.080, 97.080],
  ["M9", 24.280, 81.080],
  ["M9", 24.280, 85.080],
  ["M9", 24.280, 89.080],
  ["M9", 24.280, 93.080],
  ["M9", 24.280, 97.080],
  ["M9", 9.880, 131.480],
  ["M9", 9.880, 135.480],
  ["M9", 9.880, 139.480],
  ["M9", 9.880, 143.480],
  ["M9", 9.880, 147.480],
  ["M9", 17.080, 131.480],
  ["M9", 17.080, 135.480],
  ["M9", 17.080, 139.480],
  ["M9", 17.080, 143.480],
  ["M9", 17.080, 147.480],
  ["M9", 24.280, 131.480],
  ["M9", 24.280, 135.480],
  ["M9", 24.280, 139.480],
  ["M9", 24.280, 143.480],
  ["M9", 24.280, 147.480],
  ["M9", 9.880, 181.880],
  ["M9", 9.880, 185.880],
  ["M9", 9.880, 189.880],
  ["M9", 9.880, 193.880],
  ["M9", 9.880, 197.880],
  ["M9", 17.080, 181.880],
  ["M9", 17.080, 185.880],
  ["M9", 17.080, 189.880],
  ["M9", 17.080, 193.880],
  ["M9", 17.080, 197.880],
  ["M9", 24.280, 181.880],
  ["M9", 24.280, 185.880],
  ["M9", 24.280, 189.880],
  ["M9", 24.280, 193.880],
  ["M9", 24.280, 197.880],
  ["M9", 9.880, 232.280],
  ["M9", 9.880, 236.280],
  ["M9", 9.880, 240.280],
  ["M9", 17.080, 232.280],
  ["M9", 17.080, 236.280],
  ["M9", 17.080, 240.280],
  ["M9", 24.280, 232.280],
  ["M9", 24.280, 236.280],
  ["M9", 24.280, 240.280],
  ["M9", 60.280, 30.680],
  ["M9", 60.280, 34.680],
  ["M9", 60.280, 38.680],
  ["M9", 60.280, 42.680],
  ["M9", 60.280, 46.680],
  ["M9", 67.480, 30.680],
  ["M9", 67.480, 34.680],
  ["M9", 67.480, 38.680],
  ["M9", 67.480, 42.680],
  ["M9", 67.480, 46.680],
  ["M9", 74.680, 30.680],
  ["M9", 74.680, 34.680],
  ["M9", 74.680, 38.680],
  ["M9", 74.680, 42.680],
  ["M9", 74.680, 46.680],
  ["M9", 60.280, 81.080],
  ["M9", 60.280, 85.080],
  ["M9", 60.280, 89.080],
  ["M9", 60.280, 93.080],
  ["M9", 60.280, 97.080],
  ["M9", 67.480, 81.080],
  ["M9", 67.480, 85.080],
  ["M9", 67.480, 89.080],
  ["M9", 67.480, 93.080],
  ["M9", 67.480, 97.080],
  ["M9", 74.680, 81.080],
  ["M9", 74.680, 85.080],
  ["M9", 74.680, 89.080],
  ["M9", 74.680, 93.080],
  ["M9", 74.680, 97.080],
  ["M9", 60.280, 131.480],
  ["M9", 60.280, 135.480],
  ["M9", 60.280, 139.480],
  ["M9", 60.280, 143.480],
  ["M9", 60.280, 147.480],
  ["M9", 67.480, 131.480],
  ["M9", 67.480, 135.480],
  ["M9", 67.480, 139.480],
  ["M9", 67.480, 143.480],
  ["M9", 67.480, 147.480],
  ["M9", 74.680, 131.480],
  ["M9", 74.680, 135.480],
  ["M9", 74.680, 139.480],
  ["M9", 74.680, 143.480],
  ["M9", 74.680, 147.480],
  ["M9", 60.280, 181.880],
  ["M9", 60.280, 185.880],
  ["M9", 60.280, 189.880],
  ["M9", 60.280, 193.880],
  ["M9", 60.280, 197.880],
  ["M9", 67.480, 181.880],
  ["M9", 67.480, 185.880],
  ["M9", 67.480, 189.880],
  ["M9", 67.480, 193.880],
  ["M9", 67.480, 197.880],
  ["M9", 74.680, 181.880],
  ["M9", 74.680, 185.880],
  ["M9", 74.680, 189.880],
  ["M9", 74.680, 193.880],
  ["M9", 74.680, 197.880],
  ["M9", 60.280, 232.280],
  ["M9", 60.280, 236.280],
  ["M9", 60.280, 240.280],
  ["M9", 67.480, 232.280],
  ["M9", 67.480, 236.280],
  ["M9", 67.480, 240.280],
  ["M9", 74.680, 232.280],
  ["M9", 74.680, 236.280],
  ["M9", 74.680, 240.280],
  ["M9", 110.680, 30.680],
  ["M9", 110.680, 34.680],
  ["M9", 110.680, 38.680],
  ["M9", 110.680, 42.680],
  ["M9", 110.680, 46.680],
  ["M9", 117.880, 30.680],
  ["M9", 117.880, 34.680],
  ["M9", 117.880, 38.680],
  ["M9", 117.880, 42.680],
  ["M9", 117.880, 46.680],
  ["M9", 125.080, 30.680],
  ["M9", 125.080, 34.680],
  ["M9", 125.080, 38.680],
  ["M9", 125.080, 42.680],
  ["M9", 125.080, 46.680],
  ["M9", 110.680, 81.080],
  ["M9", 110.680, 85.080],
  ["M9", 110.680, 89.080],
  ["M9", 110.680, 93.080],
  ["M9", 110.680, 97.080],
  ["M9", 117.880, 81.080],
  ["M9", 117.880, 85.080],
  ["M9", 117.880, 89.080],
  ["M9", 117.880, 93.080],
  ["M9", 117.880, 97.080],
  ["M9", 125.080, 81.080],
  ["M9", 125.080, 85.080],
  ["M9", 125.080, 89.080],
  ["M9", 125.080, 93.080],
  ["M9", 125.080, 97.080],
  ["M9", 110.680, 131.480],
  ["M9", 110.680, 135.480],
  ["M9", 110.680, 139.480],
  ["M9", 110.680, 143.480],
  ["M9", 110.680, 147.480],
  ["M9", 117.880, 131.480],
  ["M9", 117.880, 135.480],
  ["M9", 117.880, 139.480],
  ["M9", 117.880, 143.480],
  ["M9", 117.880, 147.480],
  ["M9", 125.080, 131.480],
  ["M9", 125.080, 135.480],
  ["M9", 125.080, 139.480],
  ["M9", 125.080, 143.480],
  ["M9", 125.080, 147.480],
  ["M9", 110.680, 181.880],
  ["M9", 110.680, 185.880],
  ["M9", 110.680, 189.880],
  ["M9", 110.680, 193.880],
  ["M9", 110.680, 197.880],
  ["M9", 117.880, 181.880],
  ["M9", 117.880, 185.880],
  ["M9", 117.880, 189.880],
  ["M9", 117.880, 193.880],
  ["M9", 117.880, 197.880],
  ["M9", 125.080, 181.880],
  ["M9", 125.080, 185.880],
  ["M9", 125.080, 189.880],
  ["M9", 125.080, 193.880],
  ["M9", 125.080, 197.880],
  ["M9", 110.680, 232.280],
  ["M9", 110.680, 236.280],
  ["M9", 110.680, 240.280],
  ["M9", 117.880, 232.280],
  ["M9", 117.880, 236.280],
  ["M9", 117.880, 240.280],
  ["M9", 125.080, 232.280],
  ["M9", 125.080, 236.280],
  ["M9", 125.080, 240.280],
  ["M9", 161.080, 30.680],
  ["M9", 161.080, 34.680],
  ["M9", 161.080, 38.680],
  ["M9", 161.080, 42.680],
  ["M9", 161.080, 46.680],
  ["M9", 168.280, 30.680],
  ["M9", 168.280, 34.680],
  ["M9", 168.280, 38.680],
  ["M9", 168.280, 42.680],
  ["M9", 168.280, 46.680],
  ["M9", 175.480, 30.680],
  ["M9", 175.480, 34.680],
  ["M9", 175.480, 38.680],
  ["M9", 175.480, 42.680],
  ["M9", 175.480, 46.680],
  ["M9", 161.080, 81.080],
  ["M9", 161.080, 85.080],
  ["M9", 161.080, 89.080],
  ["M9", 161.080, 93.080],
  ["M9", 161.080, 97.080],
  ["M9", 168.280, 81.080],
  ["M9", 168.280, 85.080],
  ["M9", 168.280, 89.080],
  ["M9", 168.280, 93.080],
  ["M9", 168.280, 97.080],
  ["M9", 175.480, 81.080],
  ["M9", 175.480, 85.080],
  ["M9", 175.480, 89.080],
  ["M9", 175.480, 93.080],
  ["M9", 175.480, 97.080],
  ["M9", 161.080, 131.480],
  ["M9", 161.080, 135.480],
  ["M9", 161.080, 139.480],
  ["M9", 161.080, 143.480],
  ["M9", 161.080, 147.480],
  ["M9", 168.280, 131.480],
  ["M9", 168.280, 135.480],
  ["M9", 168.280, 139.480],
  ["M9", 168.280, 143.480],
  ["M9", 168.280, 147.480],
  ["M9", 175.480, 131.480],
  ["M9", 175.480, 135.480],
  ["M9", 175.480, 139.480],
  ["M9", 175.480, 143.480],
  ["M9", 175.480, 147.480],
  ["M9", 161.080, 181.880],
  ["M9", 161.080, 185.880],
  ["M9", 161.080, 189.880],
  ["M9", 161.080, 193.880],
  ["M9", 161.080, 197.880],
  ["M9", 168.280, 181.880],
  ["M9", 168.280, 185.880],
  ["M9", 168.280, 189.880],
  ["M9", 168.280, 193.880],
  ["M9", 168.280, 197.880],
  ["M9", 175.480, 181.880],
  ["M9", 175.480, 185.880],
  ["M9", 175.480, 189.880],
  ["M9", 175.480, 193.880],
  ["M9", 175.480, 197.880],
  ["M9", 161.080, 232.280],
  ["M9", 161.080, 236.280],
  ["M9", 161.080, 240.280],
  ["M9", 168.280, 232.280],
  ["M9", 168.280, 236.280],
  ["M9", 168.280, 240.280],
  ["M9", 175.480, 232.280],
  ["M9", 175.480, 236.280],
  ["M9", 175.480, 240.280],
  ["M9", 211.480, 30.680],
  ["M9", 211.480, 34.680],
  ["M9", 211.480, 38.680],
  ["M9", 211.480, 42.680],
  ["M9", 211.480, 46.680],
  ["M9", 218.680, 30.680],
  ["M9", 218.680, 34.680],
  ["M9", 218.680, 38.680],
  ["M9", 218.680, 42.680],
  ["M9", 218.680, 46.680],
  ["M9", 225.880, 30.680],
  ["M9", 225.880, 34.680],
  ["M9", 225.880, 38.680],
  ["M9", 225.880, 42.680],
  ["M9", 225.880, 46.680],
  ["M9", 211.480, 81.080],
  ["M9", 211.480, 85.080],
  ["M9", 211.480, 89.080],
  ["M9", 211.480, 93.080],
  ["M9", 211.480, 97.080],
  ["M9", 218.680, 81.080],
  ["M9", 218.680, 85.080],
  ["M9", 218.680, 89.080],
  ["M9", 218.680, 93.080],
  ["M9", 218.680, 97.080],
  ["M9", 225.880, 81.080],
  ["M9", 225.880, 85.080],
  ["M9", 225.880, 89.080],
  ["M9", 225.880, 93.080],
  ["M9", 225.880, 97.080],
  ["M9", 211.480, 131.480],
  ["M9", 211.480, 135.480],
  ["M9", 211.480, 139.480],
  ["M9", 211.480, 143.480],
  ["M9", 211.480, 147.480],
  ["M9", 218.680, 131.480],
  ["M9", 218.680, 135.480],
  ["M9", 218.680, 139.480],
  ["M9", 218.680, 143.480],
  ["M9", 218.680, 147.480],
  ["M9", 225.880, 131.480],
  ["M9", 225.880, 135.480],
  ["M9", 225.880, 139.480],
  ["M9", 225.880, 143.480],
  ["M9", 225.880, 147.480],
  ["M9", 211.480, 181.880],
  ["M9", 211.480, 185.880],
  ["M9", 211.480, 189.880],
  ["M9", 211.480, 193.880],
  ["M9", 211.480, 197.880],
  ["M9", 218.680, 181.880],
  ["M9", 218.680, 185.880],
  ["M9", 218.680, 189.880],
  ["M9", 218.680, 193.880],
  ["M9", 218.680, 197.880],
  ["M9", 225.880, 181.880],
  ["M9", 225.880, 185.880],
  ["M9", 225.880, 189.880],
  ["M9", 225.880, 193.880],
  ["M9", 225.880, 197.880],
  ["M9", 211.480, 232.280],
  ["M9", 211.480, 236.280],
  ["M9", 211.480, 240.280],
  ["M9", 218.680, 232.280],
  ["M9", 218.680, 236.280],
  ["M9", 218.680, 240.280],
  ["M9", 225.880, 232.280],
  ["M9", 225.880, 236.280],
  ["M9", 225.880, 240.280],
  ["M9", 261.880, 30.680],
  ["M9", 261.880, 34.680],
  ["M9", 261.880, 38.680],
  ["M9", 261.880, 42.680],
  ["M9", 261.880, 46.680],
  ["M9", 269.080, 30.680],
  ["M9", 269.080, 34.680],
  ["M9", 269.080, 38.680],
  ["M9", 269.080, 42.680],
  ["M9", 269.080, 46.680],
  ["M9", 276.280, 30.680],
  ["M9", 276.280, 34.680],
  ["M9", 276.280, 38.680],
  ["M9", 276.280, 42.680],
  ["M9", 276.280, 46.680],
  ["M9", 261.880, 81.080],
  ["M9", 261.880, 85.080],
  ["M9", 261.880, 89.080],
  ["M9", 261.880, 93.080],
  ["M9", 261.880, 97.080],
  ["M9", 269.080, 81.080],
  ["M9", 269.080, 85.080],
  ["M9", 269.080, 89.080],
  ["M9", 269.080, 93.080],
  ["M9", 269.080, 97.080],
  ["M9", 276.280, 81.080],
  ["M9", 276.280, 85.080],
  ["M9", 276.280, 89.080],
  ["M9", 276.280, 93.080],
  ["M9", 276.280, 97.080],
  ["M9", 261.880, 131.480],
  ["M9", 261.880, 135.480],
  ["M9", 261.880, 139.480],
  ["M9", 261.880, 143.480],
  ["M9", 261.880, 147.480],
  ["M9", 269.080, 131.480],
  ["M9", 269.080, 135.480],
  ["M9", 269.080, 139.480],
  ["M9", 269.080, 143.480],
  ["M9", 269.080, 147.480],
  ["M9", 276.280, 131.480],
  ["M9", 276.280, 135.480],
  ["M9", 276.280, 139.480],
  ["M9", 276.280, 143.480],
  ["M9", 276.280, 147.480],
  ["M9", 261.880, 181.880],
  ["M9", 261.880, 185.880],
  ["M9", 261.880, 189.880],
  ["M9", 261.880, 193.880],
  ["M9", 261.880, 197.880],
  ["M9", 269.080, 181.880],
  ["M9", 269.080, 185.880],
  ["M9", 269.080, 189.880],
  ["M9", 269.080, 193.880],
  ["M9", 269.080, 197.880],
  ["M9", 276.280, 181.880],
  ["M9", 276.280, 185.880],
  ["M9", 276.280, 189.880],
  ["M9", 276.280, 193.880],
  ["M9", 276.280, 197.880],
  ["M9", 261.880, 232.280],
  ["M9", 261.880, 236.280],
  ["M9", 261.880, 240.280],
  ["M9", 269.080, 232.280],
  ["M9", 269.080, 236.280],
  ["M9", 269.080, 240.280],
  ["M9", 276.280, 232.280],
  ["M9", 276.280, 236.280],
  ["M9", 276.280, 240.280],
  ["M9", 312.280, 30.680],
  ["M9", 312.280, 34.680],
  ["M9", 312.280, 38.680],
  ["M9", 312.280, 42.680],
  ["M9", 312.280, 46.680],
  ["M9", 319.480, 30.680],
  ["M9", 319.480, 34.680],
  ["M9", 319.480, 38.680],
  ["M9", 319.480, 42.680],
  ["M9", 319.480, 46.680],
  ["M9", 326.680, 30.680],
  ["M9", 326.680, 34.680],
  ["M9", 326.680, 38.680],
  ["M9", 326.680, 42.680],
  ["M9", 326.680, 46.680],
  ["M9", 312.280, 81.080],
  ["M9", 312.280, 85.080],
  ["M9", 312.280, 89.080],
  ["M9", 312.280, 93.080],
  ["M9", 312.280, 97.080],
  ["M9", 319.480, 81.080],
  ["M9", 319.480, 85.080],
  ["M9", 319.480, 89.080],
  ["M9", 319.480, 93.080],
  ["M9", 319.480, 97.080],
  ["M9", 326.680, 81.080],
  ["M9", 326.680, 85.080],
  ["M9", 326.680, 89.080],
  ["M9", 326.680, 93.080],
  ["M9", 326.680, 97.080],
  ["M9", 312.280, 131.480],
  ["M9", 312.280, 135.480],
  ["M9", 312.280, 139.480],
  ["M9", 312.280, 143.480],
  ["M9", 312.280, 147.480],
  ["M9", 319.480, 131.480],
  ["M9", 319.480, 135.480],
  ["M9", 319.480, 139.480],
  ["M9", 319.480, 143.480],
  ["M9", 319.480, 147.480],
  ["M9", 326.680, 131.480],
  ["M9", 326.680, 135.480],
  ["M9", 326.680, 139.480],
  ["M9", 326.680, 143.480],
  ["M9", 326.680, 147.480],
  ["M9", 312.280, 181.880],
  ["M9", 312.280, 185.880],
  ["M9", 312.280, 189.880],
  ["M9", 312.280, 193.880],
  ["M9", 312.280, 197.880],
  ["M9", 319.480, 181.880],
  ["M9", 319.480, 185.880],
  ["M9", 319.480, 189.880],
  ["M9", 319.480, 193.880],
  ["M9", 319.480, 197.880],
  ["M9", 326.680, 181.880],
  ["M9", 326.680, 185.880],
  ["M9", 326.680, 189.880],
  ["M9", 326.680, 193.880],
  ["M9", 326.680, 197.880],
  ["M9", 312.280, 232.280],
  ["M9", 312.280, 236.280],
  ["M9", 312.280, 240.280],
  ["M9", 319.480, 232.280],
  ["M9", 319.480, 236.280],
  ["M9", 319.480, 240.280],
  ["M9", 326.680, 232.280],
  ["M9", 326.680, 236.280],
  ["M9", 326.680, 240.280]
]
sources.VSS = [
  ["M9", 6.280, 5.480],
  ["M9", 6.280, 9.480],
  ["M9", 6.280, 13.480],
  ["M9", 6.280, 17.480],
  ["M9", 6.280, 21.480],
  ["M9", 13.480, 5.480],
  ["M9", 13.480, 9.480],
  ["M9", 13.480, 13.480],
  ["M9", 13.480, 17.480],
  ["M9", 13.480, 21.480],
  ["M9", 20.680, 5.480],
  ["M9", 20.680, 9.480],
  ["M9", 20.680, 13.480],
  ["M9", 20.680, 17.480],
  ["M9", 20.680, 21.480],
  ["M9", 6.280, 55.880],
  ["M9", 6.280, 59.880],
  ["M9", 6.280, 63.880],
  ["M9", 6.280, 67.880],
  ["M9", 6.280, 71.880],
  ["M9", 13.480, 55.880],
  ["M9", 13.480, 59.880],
  ["M9", 13.480, 63.880],
  ["M9", 13.480, 67.880],
  ["M9", 13.480, 71.880],
  ["M9", 20.680, 55.880],
  ["M9", 20.680, 59.880],
  ["M9", 20.680, 63.880],
  ["M9", 20.680, 67.880],
  ["M9", 20.680, 71.880],
  ["M9", 6.280, 106.280],
  ["M9", 6.280, 110.280],
  ["M9", 6.280, 114.280],
  ["M9", 6.280, 118.280],
  ["M9", 6.280, 122.280],
  ["M9", 13.480, 106.280],
  ["M9", 13.480, 110.280],
  ["M9", 13.480, 114.280],
  ["M9", 13.480, 118.280],
  ["M9", 13.480, 122.280],
  ["M9", 20.680, 106.280],
  ["M9", 20.680, 110.280],
  ["M9", 20.680, 114.280],
  ["M9", 20.680, 118.280],
  ["M9", 20.680, 122.280],
  ["M9", 6.280, 156.680],
  ["M9", 6.280, 160.680],
  ["M9", 6.280, 164.680],
  ["M9", 6.280, 168.680],
  ["M9", 6.280, 172.680],
  ["M9", 13.480, 156.680],
  ["M9", 13.480, 160.680],
  ["M9", 13.480, 164.680],
  ["M9", 13.480, 168.680],
  ["M9", 13.480, 172.680],
  ["M9", 20.680, 156.680],
  ["M9", 20.680, 160.680],
  ["M9", 20.680, 164.680],
  ["M9", 20.680, 168.680],
  ["M9", 20.680, 172.680],
  ["M9", 6.280, 207.080],
  ["M9", 6.280, 211.080],
  ["M9", 6.280, 215.080],
  ["M9", 6.280, 219.080],
  ["M9", 6.280, 223.080],
  ["M9", 13.480, 207.080],
  ["M9", 13.480, 211.080],
  ["M9", 13.480, 215.080],
  ["M9", 13.480, 219.080],
  ["M9", 13.480, 223.080],
  ["M9", 20.680, 207.080],
  ["M9", 20.680, 211.080],
  ["M9", 20.680, 215.080],
  ["M9", 20.680, 219.080],
  ["M9", 20.680, 223.080],
  ["M9", 56.680, 5.480],
  ["M9", 56.680, 9.480],
  ["M9", 56.680, 13.480],
  ["M9", 56.680, 17.480],
  ["M9", 56.680, 21.480],
  ["M9", 63.880, 5.480],
  ["M9", 63.880, 9.480],
  ["M9", 63.880, 13.480],
  ["M9", 63.880, 17.480],
  ["M9", 63.880, 21.480],
  ["M9", 71.080, 5.480],
  ["M9", 71.080, 9.480],
  ["M9", 71.080, 13.480],
  ["M9", 71.080, 17.480],
  ["M9", 71.080, 21.480],
  ["M9", 56.680, 55.880],
  ["M9", 56.680, 59.880],
  ["M9", 56.680, 63.880],
  ["M9", 56.680, 67.880],
  ["M9", 56.680, 71.880],
  ["M9", 63.880, 55.880],
  ["M9", 63.880, 59.880],
  ["M9", 63.880, 63.880],
  ["M9", 63.880, 67.880],
  ["M9", 63.880, 71.880],
  ["M9", 71.080, 55.880],
  ["M9", 71.080, 59.880],
  ["M9", 71.080, 63.880],
  ["M9", 71.080, 67.880],
  ["M9", 71.080, 71.880],
  ["M9", 56.680, 106.280],
  ["M9", 56.680, 110.280],
  ["M9", 56.680, 114.280],
  ["M9", 56.680, 118.280],
  ["M9", 56.680, 122.280],
  ["M9", 63.880, 106.280],
  ["M9", 63.880, 110.280],
  ["M9", 63.880, 114.280],
  ["M9", 63.880, 118.280],
  ["M9", 63.880, 122.280],
  ["M9", 71.080, 106.280],
  ["M9", 71.080, 110.280],
  ["M9", 71.080, 114.280],
  ["M9", 71.080, 118.280],
  ["M9", 71.080, 122.280],
  ["M9", 56.680, 156.680],
  ["M9", 56.680, 160.680],
  ["M9", 56.680, 164.680],
  ["M9", 56.680, 168.680],
  ["M9", 56.680, 172.680],
  ["M9", 63.880, 156.680],
  ["M9", 63.880, 160.680],
  ["M9", 63.880, 164.680],
  ["M9", 63.880, 168.680],
  ["M9", 63.880, 172.680],
  ["M9", 71.080, 156.680],
  ["M9", 71.080, 160.680],
  ["M9", 71.080, 164.680],
  ["M9", 71.080, 168.680],
  ["M9", 71.080, 172.680],
  ["M9", 56.680, 207.080],
  ["M9", 56.680, 211.080],
  ["M9", 56.680, 215.080],
  ["M9", 56.680, 219.080],
  ["M9", 56.680, 223.080],
  ["M9", 63.880, 207.080],
  ["M9", 63.880, 211.080],
  ["M9", 63.880, 215.080],
  ["M9", 63.880, 219.080],
  ["M9", 63.880, 223.080],
  ["M9", 71.080, 207.080],
  ["M9", 71.080, 211.080],
  ["M9", 71.080, 215.080],
  ["M9", 71.080, 219.080],
  ["M9", 71.080, 223.080],
  ["M9", 107.080, 5.480],
  ["M9", 107.080, 9.480],
  ["M9", 107.080, 13.480],
  ["M9", 107.080, 17.480],
  ["M9", 107.080, 21.480],
  ["M9", 114.280, 5.480],
  ["M9", 114.280, 9.480],
  ["M9", 114.280, 13.480],
  ["M9", 114.280, 17.480],
  ["M9", 114.280, 21.480],
  ["M9", 121.480, 5.480],
  ["M9", 121.480, 9.480],
  ["M9", 121.480, 13.480],
  ["M9", 121.480, 17.480],
  ["M9", 121.480, 21.480],
  ["M9", 107.080, 55.880],
  ["M9", 107.080, 59.880],
  ["M9", 107.080, 63.880],
  ["M9", 107.080, 67.880],
  ["M9", 107.080, 71.880],
  ["M9", 114.280, 55.880],
  ["M9", 114.280, 59.880],
  ["M9", 114.280, 63.880],
  ["M9", 114.280, 67.880],
  ["M9", 114.280, 71.880],
  ["M9", 121.480, 55.880],
  ["M9", 121.480, 59.880],
  ["M9", 121.480, 63.880],
  ["M9", 121.480, 67.880],
  ["M9", 121.480, 71.880],
  ["M9", 107.080, 106.280],
  ["M9", 107.080, 110.280],
  ["M9", 107.080, 114.280],
  ["M9", 107.080, 118.280],
  ["M9", 107.080, 122.280],
  ["M9", 114.280, 106.280],
  ["M9", 114.280, 110.280],
  ["M9", 114.280, 114.280],
  ["M9", 114.280, 118.280],
  ["M9", 114.280, 122.280],
  ["M9", 121.480, 106.280],
  ["M9", 121.480, 110.280],
  ["M9", 121.480, 114.280],
  ["M9", 121.480, 118.280],
  ["M9", 121.480, 122.280],
  ["M9", 107.080, 156.680],
  ["M9", 107.080, 160.680],
  ["M9", 107.080, 164.680],
  ["M9", 107.080, 168.680],
  ["M9", 107.080, 172.680],
  ["M9", 114.280, 156.680],
  ["M9", 114.280, 160.680],
  ["M9", 114.280, 164.680],
  ["M9", 114.280, 168.680],
  ["M9", 114.280, 172.680],
  ["M9", 121.480, 156.680],
  ["M9", 121.480, 160.680],
  ["M9", 121.480, 164.680],
  ["M9", 121.480, 168.680],
  ["M9", 121.480, 172.680],
  ["M9", 107.080, 207.080],
  ["M9", 107.080, 211.080],
  ["M9", 107.080, 215.080],
  ["M9", 107.080, 219.080],
  ["M9", 107.080, 223.080],
  ["M9", 114.280, 207.080],
  ["M9", 114.280, 211.080],
  ["M9", 114.280, 215.080],
  ["M9", 114.280, 219.080],
  ["M9", 114.280, 223.080],
  ["M9", 121.480, 207.080],
  ["M9", 121.480, 211.080],
  ["M9", 121.480, 215.080],
  ["M9", 121.480, 219.080],
  ["M9", 121.480, 223.080],
  ["M9", 157.480, 5.480],
  ["M9", 157.480, 9.480],
  ["M9", 157.480, 13.480],
  ["M9", 157.480, 17.480],
  ["M9", 157.480, 21.480],
  ["M9", 164.680, 5.480],
  ["M9", 164.680, 9.480],
  ["M9", 164.680, 13.480],
  ["M9", 164.680, 17.480],
  ["M9", 164.680, 21.480],
  ["M9", 171.880, 5.480],
  ["M9", 171.880, 9.480],
  ["M9", 171.880, 13.480],
  ["M9", 171.880, 17.480],
  ["M9", 171.880, 21.480],
  ["M9", 157.480, 55.880],
  ["M9", 157.480, 59.880],
  ["M9", 157.480, 63.880],
  ["M9", 157.480, 67.880],
  ["M9", 157.480, 71.880],
  ["M9", 164.680, 55.880],
  ["M9", 164.680, 59.880],
  ["M9", 164.680, 63.880],
  ["M9", 164.680, 67.880],
  ["M9", 164.680, 71.880],
  ["M9", 171.880, 55.880],
  ["M9", 171.880, 59.880],
  ["M9", 171.880, 63.880],
  ["M9", 171.880, 67.880],
  ["M9", 171.880, 71.880],
  ["M9", 157.480, 106.280],
  ["M9", 157.480, 110.280],
  ["M9", 157.480, 114.280],
  ["M9", 157.480, 118.280],
  ["M9", 157.480, 122.280],
  ["M9", 164.680, 106.280],
  ["M9", 164.680, 110.280],
  ["M9", 164.680, 114.280],
  ["M9", 164.680, 118.280],
  ["M9", 164.680, 122.280],
  ["M9", 171.880, 106.280],
  ["M9", 171.880, 110.280],
  ["M9", 171.880, 114.280],
  ["M9", 171.880, 118.280],
  ["M9", 171.880, 122.280],
  ["M9", 157.480, 156.680],
  ["M9", 157.480, 160.680],
  ["M9", 157.480, 164.680],
  ["M9", 157.480, 168.680],
  ["M9", 157.480, 172.680],
  ["M9", 164.680, 156.680],
  ["M9", 164.680, 160.680],
  ["M9", 164.680, 164.680],
  ["M9", 164.680, 168.680],
  ["M9", 164.680, 172.680],
  ["M9", 171.880, 156.680],
  ["M9", 171.880, 160.680],
  ["M9", 171.880, 164.680],
  ["M9", 171.880, 168.680],
  ["M9", 171.880, 172.680],
  ["M9", 157.480, 207.080],
  ["M9", 157.480, 211.080],
  ["M9", 157.480, 215.080],
  ["M9", 157.480, 219.080],
  ["M9", 157.480, 223.080],
  ["M9", 164.680, 207.080],
  ["M9", 164.680, 211.080],
  ["M9", 164.680, 215.080],
  ["M9", 164.680, 219.080],
  ["M9", 164.680, 223.080],
  ["M9", 171.880, 207.080],
  ["M9", 171.880, 211.080],
  ["M9", 171.880, 215.080],
  ["M9", 171.880, 219.080],
  ["M9", 171.880, 223.080],
  ["M9", 207.880, 5.480],
  ["M9", 207.880, 9.480],
  ["M9", 207.880, 13.480],
  ["M9", 207.880, 17.480],
  ["M9", 207.880, 21.480],
  ["M9", 215.080, 5.480],
  ["M9", 215.080, 9.480],
  ["M9", 215.080, 13.480],
  ["M9", 215.080, 17.480],
  ["M9", 215.080, 21.480],
  ["M9", 222.280, 5.480],
  ["M9", 222.280, 9.480],
  ["M9", 222.280, 13.480],
  ["M9", 222.280, 17.480],
  ["M9", 222.280, 21.480],
  ["M9", 207.880, 55.880],
  ["M9", 207.880, 59.880],
  ["M9", 207.880, 63.880],
  ["M9", 207.880, 67.880],
  ["M9", 207.880, 71.880],
  ["M9", 215.080, 55.880],
  ["M9", 215.080, 59.880],
  ["M9", 215.080, 63.880],
  ["M9", 215.080, 67.880],
  ["M9", 215.080, 71.880],
  ["M9", 222.280, 55.880],
  ["M9", 222.280, 59.880],
  ["M9", 222.280, 63.880],
  ["M9", 222.280, 67.880],
  ["M9", 222.280, 71.880],
  ["M9", 207.880, 106.280],
  ["M9", 207.880, 110.280],
  ["M9", 207.880, 114.280],
  ["M9", 207.880, 118.280],
  ["M9", 207.880, 122.280],
  ["M9", 215.080, 106.280],
  ["M9", 215.080, 110.280],
  ["M9", 215.080, 114.280],
  ["M9", 215.080, 118.280],
  ["M9", 215.080, 122.280],
  ["M9", 222.280, 106.280],
  ["M9", 222.280, 110.280],
  ["M9", 222.280, 114.280],
  ["M9", 222.280, 118.280],
  ["M9", 222.280, 122.280],
  ["M9", 207.880, 156.680],
  ["M9", 207.880, 160.680],
  ["M9", 207.880, 164.680],
  ["M9", 207.880, 168.680],
  ["M9", 207.880, 172.680],
  ["M9", 215.080, 156.680],
  ["M9", 215.080, 160.680],
  ["M9", 215.080, 164.680],
  ["M9", 215.080, 168.680],
  ["M9", 215.080, 172.680],
  ["M9", 222.280, 156.680],
  ["M9", 222.280, 160.680],
  ["M9", 222.280, 164.680],
  ["M9", 222.280, 168.680],
  ["M9", 222.280, 172.680],
  ["M9", 207.880, 207.080],
  ["M9", 207.880, 211.080],
  ["M9", 207.880, 215.080],
  ["M9", 207.880, 219.080],
  ["M9", 207.880, 223.080],
  ["M9", 215.080, 207.080],
  ["M9", 215.080, 211.080],
  ["M9", 215.080, 215.080],
  ["M9", 215.080, 219.080],
  ["M9", 215.080, 223.080],
  ["M9", 222.280, 207.080],
  ["M9", 222.280, 211.080],
  ["M9", 222.280, 215.080],
  ["M9", 222.280, 219.080],
  ["M9", 222.280, 223.080],
  ["M9", 258.280, 5.480],
  ["M9", 258.280, 9.480],
  ["M9", 258.280, 13.480],
  ["M9", 258.280, 17.480],
  ["M9", 258.280, 21.480],
  ["M9", 265.480, 5.480],
  ["M9", 265.480, 9.480],
  ["M9", 265.480, 13.480],
  ["M9", 265.480, 17.480],
  ["M9", 265.480, 21.480],
  ["M9", 272.680, 5.480],
  ["M9", 272.680, 9.480],
  ["M9", 272.680, 13.480],
  ["M9", 272.680, 17.480],
  ["M9", 272.680, 21.480],
  ["M9", 258.280, 55.880],
  ["M9", 258.280, 59.880],
  ["M9", 258.280, 63.880],
  ["M9", 258.280, 67.880],
  ["M9", 258.280, 71.880],
  ["M9", 265.480, 55.880],
  ["M9", 265.480, 59.880],
  ["M9", 265.480, 63.880],
  ["M9", 265.480, 67.880],
  ["M9", 265.480, 71.880],
  ["M9", 272.680, 55.880],
  ["M9", 272.680, 59.880],
  ["M9", 272.680, 63.880],
  ["M9", 272.680, 67.880],
  ["M9", 272.680, 71.880],
  ["M9", 258.280, 106.280],
  ["M9", 258.280, 110.280],
  ["M9", 258.280, 114.280],
  ["M9", 258.280, 118.280],
  ["M9", 258.280, 122.280],
  ["M9", 265.480, 106.280],
  ["M9", 265.480, 110.280],
  ["M9", 265.480, 114.280],
  ["M9", 265.480, 118.280],
  ["M9", 265.480, 122.280],
  ["M9", 272.680, 106.280],
  ["M9", 272.680, 110.280],
  ["M9", 272.680, 114.280],
  ["M9", 272.680, 118.280],
  ["M9", 272.680, 122.280],
  ["M9", 258.280, 156.680],
  ["M9", 258.280, 160.680],
  ["M9", 258.280, 164.680],
  ["M9", 258.280, 168.680],
  ["M9", 258.280, 172.680],
  ["M9", 265.480, 156.680],
  ["M9", 265.480, 160.680],
  ["M9", 265.480, 164.680],
  ["M9", 265.480, 168.680],
  ["M9", 265.480, 172.680],
  ["M9", 272.680, 156.680],
  ["M9", 272.680, 160.680],
  ["M9", 272.680, 164.680],
  ["M9", 272.680, 168.680],
  ["M9", 272.680, 172.680],
  ["M9", 258.280, 207.080],
  ["M9", 258.280, 211.080],
  ["M9", 258.280, 215.080],
  ["M9", 258.280, 219.080],
  ["M9", 258.280, 223.080],
  ["M9", 265.480, 207.080],
  ["M9", 265.480, 211.080],
  ["M9", 265.480, 215.080],
  ["M9", 265.480, 219.080],
  ["M9", 265.480, 223.080],
  ["M9", 272.680, 207.080],
  ["M9", 272.680, 211.080],
  ["M9", 272.680, 215.080],
  ["M9", 272.680, 219.080],
  ["M9", 272.680, 223.080],
  ["M9", 308.680, 5.480],
  ["M9", 308.680, 9.480],
  ["M9", 308.680, 13.480],
  ["M9", 308.680, 17.480],
  ["M9", 308.680, 21.480],
  ["M9", 315.880, 5.480],
  ["M9", 315.880, 9.480],
  ["M9", 315.880, 13.480],
  ["M9", 315.880, 17.480],
  ["M9", 315.880, 21.480],
  ["M9", 323.080, 5.480],
  ["M9", 323.080, 9.480],
  ["M9", 323.080, 13.480],
  ["M9", 323.080, 17.480],
  ["M9", 323.080, 21.480],
  ["M9", 308.680, 55.880],
  ["M9", 308.680, 59.880],
  ["M9", 308.680, 63.880],
  ["M9", 308.680, 67.880],
  ["M9", 308.680, 71.880],
  ["M9", 315.880, 55.880],
  ["M9", 315.880, 59.880],
  ["M9", 315.880, 63.880],
  ["M9", 315.880, 67.880],
  ["M9", 315.880, 71.880],
  ["M9", 323.080, 55.880],
  ["M9", 323.080, 59.880],
  ["M9", 323.080, 63.880],
  ["M9", 323.080, 67.880],
  ["M9", 323.080, 71.880],
  ["M9", 308.680, 106.280],
  ["M9", 308.680, 110.280],
  ["M9", 308.680, 114.280],
  ["M9", 308.680, 118.280],
  ["M9", 308.680, 122.280],
  ["M9", 315.880, 106.280],
  ["M9", 315.880, 110.280],
  ["M9", 315.880, 114.280],
  ["M9", 315.880, 118.280],
  ["M9", 315.880, 122.280],
  ["M9", 323.080, 106.280],
  ["M9", 323.080, 110.280],
  ["M9", 323.080, 114.280],
  ["M9", 323.080, 118.280],
  ["M9", 323.080, 122.280],
  ["M9", 308.680, 156.680],
  ["M9", 308.680, 160.680],
  ["M9", 308.680, 164.680],
  ["M9", 308.680, 168.680],
  ["M9", 308.680, 172.680],
  ["M9", 315.880, 156.680],
  ["M9", 315.880, 160.680],
  ["M9", 315.880, 164.680],
  ["M9", 315.880, 168.680],
  ["M9", 315.880, 172.680],
  ["M9", 323.080, 156.680],
  ["M9", 323.080, 160.680],
  ["M9", 323.080, 164.680],
  ["M9", 323.080, 168.680],
  ["M9", 323.080, 172.680],
  ["M9", 308.680, 207.080],
  ["M9", 308.680, 211.080],
  ["M9", 308.680, 215.080],
  ["M9", 308.680, 219.080],
  ["M9", 308.680, 223.080],
  ["M9", 315.880, 207.080],
  ["M9", 315.880, 211.080],
  ["M9", 315.880, 215.080],
  ["M9", 315.880, 219.080],
  ["M9", 315.880, 223.080],
  ["M9", 323.080, 207.080],
  ["M9", 323.080, 211.080],
  ["M9", 323.080, 215.080],
  ["M9", 323.080, 219.080],
  ["M9", 323.080, 223.080]
]
