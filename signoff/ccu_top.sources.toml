# Written by scripts/power_sources.tcl from the top's layout; do not edit.
[power]
sources.VDD = [
  ["M9", 341.280, 232.480],
  ["M9", 341.280, 236.480],
  ["M9", 341.280, 240.480],
  ["M9", 341.280, 182.080],
  ["M9", 341.280, 186.080],
  ["M9", 341.280, 190.080],
  ["M9", 341.280, 194.080],
  ["M9", 341.280, 198.080],
  ["M9", 341.280, 131.680],
  ["M9", 341.280, 135.680],
  ["M9", 341.280, 139.680],
  ["M9", 341.280, 143.680],
  ["M9", 341.280, 147.680],
  ["M9", 341.280, 81.280],
  ["M9", 341.280, 85.280],
  ["M9", 341.280, 89.280],
  ["M9", 341.280, 93.280],
  ["M9", 341.280, 97.280],
  ["M9", 341.280, 30.880],
  ["M9", 341.280, 34.880],
  ["M9", 341.280, 38.880],
  ["M9", 341.280, 42.880],
  ["M9", 341.280, 46.880],
  ["M9", 290.880, 232.480],
  ["M9", 290.880, 236.480],
  ["M9", 290.880, 240.480],
  ["M9", 290.880, 182.080],
  ["M9", 290.880, 186.080],
  ["M9", 290.880, 190.080],
  ["M9", 290.880, 194.080],
  ["M9", 290.880, 198.080],
  ["M9", 290.880, 131.680],
  ["M9", 290.880, 135.680],
  ["M9", 290.880, 139.680],
  ["M9", 290.880, 143.680],
  ["M9", 290.880, 147.680],
  ["M9", 290.880, 81.280],
  ["M9", 290.880, 85.280],
  ["M9", 290.880, 89.280],
  ["M9", 290.880, 93.280],
  ["M9", 290.880, 97.280],
  ["M9", 290.880, 30.880],
  ["M9", 290.880, 34.880],
  ["M9", 290.880, 38.880],
  ["M9", 290.880, 42.880],
  ["M9", 290.880, 46.880],
  ["M9", 240.480, 232.480],
  ["M9", 240.480, 236.480],
  ["M9", 240.480, 240.480],
  ["M9", 240.480, 182.080],
  ["M9", 240.480, 186.080],
  ["M9", 240.480, 190.080],
  ["M9", 240.480, 194.080],
  ["M9", 240.480, 198.080],
  ["M9", 240.480, 131.680],
  ["M9", 240.480, 135.680],
  ["M9", 240.480, 139.680],
  ["M9", 240.480, 143.680],
  ["M9", 240.480, 147.680],
  ["M9", 240.480, 81.280],
  ["M9", 240.480, 85.280],
  ["M9", 240.480, 89.280],
  ["M9", 240.480, 93.280],
  ["M9", 240.480, 97.280],
  ["M9", 240.480, 30.880],
  ["M9", 240.480, 34.880],
  ["M9", 240.480, 38.880],
  ["M9", 240.480, 42.880],
  ["M9", 240.480, 46.880],
  ["M9", 190.080, 232.480],
  ["M9", 190.080, 236.480],
  ["M9", 190.080, 240.480],
  ["M9", 190.080, 182.080],
  ["M9", 190.080, 186.080],
  ["M9", 190.080, 190.080],
  ["M9", 190.080, 194.080],
  ["M9", 190.080, 198.080],
  ["M9", 190.080, 131.680],
  ["M9", 190.080, 135.680],
  ["M9", 190.080, 139.680],
  ["M9", 190.080, 143.680],
  ["M9", 190.080, 147.680],
  ["M9", 190.080, 81.280],
  ["M9", 190.080, 85.280],
  ["M9", 190.080, 89.280],
  ["M9", 190.080, 93.280],
  ["M9", 190.080, 97.280],
  ["M9", 190.080, 30.880],
  ["M9", 190.080, 34.880],
  ["M9", 190.080, 38.880],
  ["M9", 190.080, 42.880],
  ["M9", 190.080, 46.880],
  ["M9", 139.680, 232.480],
  ["M9", 139.680, 236.480],
  ["M9", 139.680, 240.480],
  ["M9", 139.680, 182.080],
  ["M9", 139.680, 186.080],
  ["M9", 139.680, 190.080],
  ["M9", 139.680, 194.080],
  ["M9", 139.680, 198.080],
  ["M9", 139.680, 131.680],
  ["M9", 139.680, 135.680],
  ["M9", 139.680, 139.680],
  ["M9", 139.680, 143.680],
  ["M9", 139.680, 147.680],
  ["M9", 139.680, 81.280],
  ["M9", 139.680, 85.280],
  ["M9", 139.680, 89.280],
  ["M9", 139.680, 93.280],
  ["M9", 139.680, 97.280],
  ["M9", 139.680, 30.880],
  ["M9", 139.680, 34.880],
  ["M9", 139.680, 38.880],
  ["M9", 139.680, 42.880],
  ["M9", 139.680, 46.880],
  ["M9", 89.280, 232.480],
  ["M9", 89.280, 236.480],
  ["M9", 89.280, 240.480],
  ["M9", 89.280, 182.080],
  ["M9", 89.280, 186.080],
  ["M9", 89.280, 190.080],
  ["M9", 89.280, 194.080],
  ["M9", 89.280, 198.080],
  ["M9", 89.280, 131.680],
  ["M9", 89.280, 135.680],
  ["M9", 89.280, 139.680],
  ["M9", 89.280, 143.680],
  ["M9", 89.280, 147.680],
  ["M9", 89.280, 81.280],
  ["M9", 89.280, 85.280],
  ["M9", 89.280, 89.280],
  ["M9", 89.280, 93.280],
  ["M9", 89.280, 97.280],
  ["M9", 89.280, 30.880],
  ["M9", 89.280, 34.880],
  ["M9", 89.280, 38.880],
  ["M9", 89.280, 42.880],
  ["M9", 89.280, 46.880],
  ["M9", 38.880, 232.480],
  ["M9", 38.880, 236.480],
  ["M9", 38.880, 240.480],
  ["M9", 38.880, 182.080],
  ["M9", 38.880, 186.080],
  ["M9", 38.880, 190.080],
  ["M9", 38.880, 194.080],
  ["M9", 38.880, 198.080],
  ["M9", 38.880, 131.680],
  ["M9", 38.880, 135.680],
  ["M9", 38.880, 139.680],
  ["M9", 38.880, 143.680],
  ["M9", 38.880, 147.680],
  ["M9", 38.880, 81.280],
  ["M9", 38.880, 85.280],
  ["M9", 38.880, 89.280],
  ["M9", 38.880, 93.280],
  ["M9", 38.880, 97.280],
  ["M9", 38.880, 30.880],
  ["M9", 38.880, 34.880],
  ["M9", 38.880, 38.880],
  ["M9", 38.880, 42.880],
  ["M9", 38.880, 46.880]
]
sources.VSS = [
  ["M9", 316.080, 207.280],
  ["M9", 316.080, 211.280],
  ["M9", 316.080, 215.280],
  ["M9", 316.080, 219.280],
  ["M9", 316.080, 223.280],
  ["M9", 316.080, 156.880],
  ["M9", 316.080, 160.880],
  ["M9", 316.080, 164.880],
  ["M9", 316.080, 168.880],
  ["M9", 316.080, 172.880],
  ["M9", 316.080, 106.480],
  ["M9", 316.080, 110.480],
  ["M9", 316.080, 114.480],
  ["M9", 316.080, 118.480],
  ["M9", 316.080, 122.480],
  ["M9", 316.080, 56.080],
  ["M9", 316.080, 60.080],
  ["M9", 316.080, 64.080],
  ["M9", 316.080, 68.080],
  ["M9", 316.080, 72.080],
  ["M9", 316.080, 5.680],
  ["M9", 316.080, 9.680],
  ["M9", 316.080, 13.680],
  ["M9", 316.080, 17.680],
  ["M9", 316.080, 21.680],
  ["M9", 265.680, 207.280],
  ["M9", 265.680, 211.280],
  ["M9", 265.680, 215.280],
  ["M9", 265.680, 219.280],
  ["M9", 265.680, 223.280],
  ["M9", 265.680, 156.880],
  ["M9", 265.680, 160.880],
  ["M9", 265.680, 164.880],
  ["M9", 265.680, 168.880],
  ["M9", 265.680, 172.880],
  ["M9", 265.680, 106.480],
  ["M9", 265.680, 110.480],
  ["M9", 265.680, 114.480],
  ["M9", 265.680, 118.480],
  ["M9", 265.680, 122.480],
  ["M9", 265.680, 56.080],
  ["M9", 265.680, 60.080],
  ["M9", 265.680, 64.080],
  ["M9", 265.680, 68.080],
  ["M9", 265.680, 72.080],
  ["M9", 265.680, 5.680],
  ["M9", 265.680, 9.680],
  ["M9", 265.680, 13.680],
  ["M9", 265.680, 17.680],
  ["M9", 265.680, 21.680],
  ["M9", 215.280, 207.280],
  ["M9", 215.280, 211.280],
  ["M9", 215.280, 215.280],
  ["M9", 215.280, 219.280],
  ["M9", 215.280, 223.280],
  ["M9", 215.280, 156.880],
  ["M9", 215.280, 160.880],
  ["M9", 215.280, 164.880],
  ["M9", 215.280, 168.880],
  ["M9", 215.280, 172.880],
  ["M9", 215.280, 106.480],
  ["M9", 215.280, 110.480],
  ["M9", 215.280, 114.480],
  ["M9", 215.280, 118.480],
  ["M9", 215.280, 122.480],
  ["M9", 215.280, 56.080],
  ["M9", 215.280, 60.080],
  ["M9", 215.280, 64.080],
  ["M9", 215.280, 68.080],
  ["M9", 215.280, 72.080],
  ["M9", 215.280, 5.680],
  ["M9", 215.280, 9.680],
  ["M9", 215.280, 13.680],
  ["M9", 215.280, 17.680],
  ["M9", 215.280, 21.680],
  ["M9", 164.880, 207.280],
  ["M9", 164.880, 211.280],
  ["M9", 164.880, 215.280],
  ["M9", 164.880, 219.280],
  ["M9", 164.880, 223.280],
  ["M9", 164.880, 156.880],
  ["M9", 164.880, 160.880],
  ["M9", 164.880, 164.880],
  ["M9", 164.880, 168.880],
  ["M9", 164.880, 172.880],
  ["M9", 164.880, 106.480],
  ["M9", 164.880, 110.480],
  ["M9", 164.880, 114.480],
  ["M9", 164.880, 118.480],
  ["M9", 164.880, 122.480],
  ["M9", 164.880, 56.080],
  ["M9", 164.880, 60.080],
  ["M9", 164.880, 64.080],
  ["M9", 164.880, 68.080],
  ["M9", 164.880, 72.080],
  ["M9", 164.880, 5.680],
  ["M9", 164.880, 9.680],
  ["M9", 164.880, 13.680],
  ["M9", 164.880, 17.680],
  ["M9", 164.880, 21.680],
  ["M9", 114.480, 207.280],
  ["M9", 114.480, 211.280],
  ["M9", 114.480, 215.280],
  ["M9", 114.480, 219.280],
  ["M9", 114.480, 223.280],
  ["M9", 114.480, 156.880],
  ["M9", 114.480, 160.880],
  ["M9", 114.480, 164.880],
  ["M9", 114.480, 168.880],
  ["M9", 114.480, 172.880],
  ["M9", 114.480, 106.480],
  ["M9", 114.480, 110.480],
  ["M9", 114.480, 114.480],
  ["M9", 114.480, 118.480],
  ["M9", 114.480, 122.480],
  ["M9", 114.480, 56.080],
  ["M9", 114.480, 60.080],
  ["M9", 114.480, 64.080],
  ["M9", 114.480, 68.080],
  ["M9", 114.480, 72.080],
  ["M9", 114.480, 5.680],
  ["M9", 114.480, 9.680],
  ["M9", 114.480, 13.680],
  ["M9", 114.480, 17.680],
  ["M9", 114.480, 21.680],
  ["M9", 64.080, 207.280],
  ["M9", 64.080, 211.280],
  ["M9", 64.080, 215.280],
  ["M9", 64.080, 219.280],
  ["M9", 64.080, 223.280],
  ["M9", 64.080, 156.880],
  ["M9", 64.080, 160.880],
  ["M9", 64.080, 164.880],
  ["M9", 64.080, 168.880],
  ["M9", 64.080, 172.880],
  ["M9", 64.080, 106.480],
  ["M9", 64.080, 110.480],
  ["M9", 64.080, 114.480],
  ["M9", 64.080, 118.480],
  ["M9", 64.080, 122.480],
  ["M9", 64.080, 56.080],
  ["M9", 64.080, 60.080],
  ["M9", 64.080, 64.080],
  ["M9", 64.080, 68.080],
  ["M9", 64.080, 72.080],
  ["M9", 64.080, 5.680],
  ["M9", 64.080, 9.680],
  ["M9", 64.080, 13.680],
  ["M9", 64.080, 17.680],
  ["M9", 64.080, 21.680],
  ["M9", 13.680, 207.280],
  ["M9", 13.680, 211.280],
  ["M9", 13.680, 215.280],
  ["M9", 13.680, 219.280],
  ["M9", 13.680, 223.280],
  ["M9", 13.680, 156.880],
  ["M9", 13.680, 160.880],
  ["M9", 13.680, 164.880],
  ["M9", 13.680, 168.880],
  ["M9", 13.680, 172.880],
  ["M9", 13.680, 106.480],
  ["M9", 13.680, 110.480],
  ["M9", 13.680, 114.480],
  ["M9", 13.680, 118.480],
  ["M9", 13.680, 122.480],
  ["M9", 13.680, 56.080],
  ["M9", 13.680, 60.080],
  ["M9", 13.680, 64.080],
  ["M9", 13.680, 68.080],
  ["M9", 13.680, 72.080],
  ["M9", 13.680, 5.680],
  ["M9", 13.680, 9.680],
  ["M9", 13.680, 13.680],
  ["M9", 13.680, 17.680],
  ["M9", 13.680, 21.680]
]
