# Written by scripts/power_sources.tcl from the top's layout; do not edit.
[power]
sources.VDD = [
  ["M9", 31.480, 30.680],
  ["M9", 31.480, 34.680],
  ["M9", 31.480, 38.680],
  ["M9", 31.480, 42.680],
  ["M9", 31.480, 46.680],
  ["M9", 38.680, 30.680],
  ["M9", 38.680, 34.680],
  ["M9", 38.680, 38.680],
  ["M9", 38.680, 42.680],
  ["M9", 38.680, 46.680],
  ["M9", 45.880, 30.680],
  ["M9", 45.880, 34.680],
  ["M9", 45.880, 38.680],
  ["M9", 45.880, 42.680],
  ["M9", 45.880, 46.680],
  ["M9", 31.480, 81.080],
  ["M9", 31.480, 85.080],
  ["M9", 31.480, 89.080],
  ["M9", 31.480, 93.080],
  ["M9", 31.480, 97.080],
  ["M9", 38.680, 81.080],
  ["M9", 38.680, 85.080],
  ["M9", 38.680, 89.080],
  ["M9", 38.680, 93.080],
  ["M9", 38.680, 97.080],
  ["M9", 45.880, 81.080],
  ["M9", 45.880, 85.080],
  ["M9", 45.880, 89.080],
  ["M9", 45.880, 93.080],
  ["M9", 45.880, 97.080],
  ["M9", 31.480, 131.480],
  ["M9", 31.480, 135.480],
  ["M9", 31.480, 139.480],
  ["M9", 31.480, 143.480],
  ["M9", 31.480, 147.480],
  ["M9", 38.680, 131.480],
  ["M9", 38.680, 135.480],
  ["M9", 38.680, 139.480],
  ["M9", 38.680, 143.480],
  ["M9", 38.680, 147.480],
  ["M9", 45.880, 131.480],
  ["M9", 45.880, 135.480],
  ["M9", 45.880, 139.480],
  ["M9", 45.880, 143.480],
  ["M9", 45.880, 147.480],
  ["M9", 31.480, 181.880],
  ["M9", 31.480, 185.880],
  ["M9", 31.480, 189.880],
  ["M9", 31.480, 193.880],
  ["M9", 31.480, 197.880],
  ["M9", 38.680, 181.880],
  ["M9", 38.680, 185.880],
  ["M9", 38.680, 189.880],
  ["M9", 38.680, 193.880],
  ["M9", 38.680, 197.880],
  ["M9", 45.880, 181.880],
  ["M9", 45.880, 185.880],
  ["M9", 45.880, 189.880],
  ["M9", 45.880, 193.880],
  ["M9", 45.880, 197.880],
  ["M9", 31.480, 232.280],
  ["M9", 31.480, 236.280],
  ["M9", 31.480, 240.280],
  ["M9", 38.680, 232.280],
  ["M9", 38.680, 236.280],
  ["M9", 38.680, 240.280],
  ["M9", 45.880, 232.280],
  ["M9", 45.880, 236.280],
  ["M9", 45.880, 240.280],
  ["M9", 81.880, 30.680],
  ["M9", 81.880, 34.680],
  ["M9", 81.880, 38.680],
  ["M9", 81.880, 42.680],
  ["M9", 81.880, 46.680],
  ["M9", 89.080, 30.680],
  ["M9", 89.080, 34.680],
  ["M9", 89.080, 38.680],
  ["M9", 89.080, 42.680],
  ["M9", 89.080, 46.680],
  ["M9", 96.280, 30.680],
  ["M9", 96.280, 34.680],
  ["M9", 96.280, 38.680],
  ["M9", 96.280, 42.680],
  ["M9", 96.280, 46.680],
  ["M9", 81.880, 81.080],
  ["M9", 81.880, 85.080],
  ["M9", 81.880, 89.080],
  ["M9", 81.880, 93.080],
  ["M9", 81.880, 97.080],
  ["M9", 89.080, 81.080],
  ["M9", 89.080, 85.080],
  ["M9", 89.080, 89.080],
  ["M9", 89.080, 93.080],
  ["M9", 89.080, 97.080],
  ["M9", 96.280, 81.080],
  ["M9", 96.280, 85.080],
  ["M9", 96.280, 89.080],
  ["M9", 96.280, 93.080],
  ["M9", 96.280, 97.080],
  ["M9", 81.880, 131.480],
  ["M9", 81.880, 135.480],
  ["M9", 81.880, 139.480],
  ["M9", 81.880, 143.480],
  ["M9", 81.880, 147.480],
  ["M9", 89.080, 131.480],
  ["M9", 89.080, 135.480],
  ["M9", 89.080, 139.480],
  ["M9", 89.080, 143.480],
  ["M9", 89.080, 147.480],
  ["M9", 96.280, 131.480],
  ["M9", 96.280, 135.480],
  ["M9", 96.280, 139.480],
  ["M9", 96.280, 143.480],
  ["M9", 96.280, 147.480],
  ["M9", 81.880, 181.880],
  ["M9", 81.880, 185.880],
  ["M9", 81.880, 189.880],
  ["M9", 81.880, 193.880],
  ["M9", 81.880, 197.880],
  ["M9", 89.080, 181.880],
  ["M9", 89.080, 185.880],
  ["M9", 89.080, 189.880],
  ["M9", 89.080, 193.880],
  ["M9", 89.080, 197.880],
  ["M9", 96.280, 181.880],
  ["M9", 96.280, 185.880],
  ["M9", 96.280, 189.880],
  ["M9", 96.280, 193.880],
  ["M9", 96.280, 197.880],
  ["M9", 81.880, 232.280],
  ["M9", 81.880, 236.280],
  ["M9", 81.880, 240.280],
  ["M9", 89.080, 232.280],
  ["M9", 89.080, 236.280],
  ["M9", 89.080, 240.280],
  ["M9", 96.280, 232.280],
  ["M9", 96.280, 236.280],
  ["M9", 96.280, 240.280],
  ["M9", 132.280, 30.680],
  ["M9", 132.280, 34.680],
  ["M9", 132.280, 38.680],
  ["M9", 132.280, 42.680],
  ["M9", 132.280, 46.680],
  ["M9", 139.480, 30.680],
  ["M9", 139.480, 34.680],
  ["M9", 139.480, 38.680],
  ["M9", 139.480, 42.680],
  ["M9", 139.480, 46.680],
  ["M9", 146.680, 30.680],
  ["M9", 146.680, 34.680],
  ["M9", 146.680, 38.680],
  ["M9", 146.680, 42.680],
  ["M9", 146.680, 46.680],
  ["M9", 132.280, 81.080],
  ["M9", 132.280, 85.080],
  ["M9", 132.280, 89.080],
  ["M9", 132.280, 93.080],
  ["M9", 132.280, 97.080],
  ["M9", 139.480, 81.080],
  ["M9", 139.480, 85.080],
  ["M9", 139.480, 89.080],
  ["M9", 139.480, 93.080],
  ["M9", 139.480, 97.080],
  ["M9", 146.680, 81.080],
  ["M9", 146.680, 85.080],
  ["M9", 146.680, 89.080],
  ["M9", 146.680, 93.080],
  ["M9", 146.680, 97.080],
  ["M9", 132.280, 131.480],
  ["M9", 132.280, 135.480],
  ["M9", 132.280, 139.480],
  ["M9", 132.280, 143.480],
  ["M9", 132.280, 147.480],
  ["M9", 139.480, 131.480],
  ["M9", 139.480, 135.480],
  ["M9", 139.480, 139.480],
  ["M9", 139.480, 143.480],
  ["M9", 139.480, 147.480],
  ["M9", 146.680, 131.480],
  ["M9", 146.680, 135.480],
  ["M9", 146.680, 139.480],
  ["M9", 146.680, 143.480],
  ["M9", 146.680, 147.480],
  ["M9", 132.280, 181.880],
  ["M9", 132.280, 185.880],
  ["M9", 132.280, 189.880],
  ["M9", 132.280, 193.880],
  ["M9", 132.280, 197.880],
  ["M9", 139.480, 181.880],
  ["M9", 139.480, 185.880],
  ["M9", 139.480, 189.880],
  ["M9", 139.480, 193.880],
  ["M9", 139.480, 197.880],
  ["M9", 146.680, 181.880],
  ["M9", 146.680, 185.880],
  ["M9", 146.680, 189.880],
  ["M9", 146.680, 193.880],
  ["M9", 146.680, 197.880],
  ["M9", 132.280, 232.280],
  ["M9", 132.280, 236.280],
  ["M9", 132.280, 240.280],
  ["M9", 139.480, 232.280],
  ["M9", 139.480, 236.280],
  ["M9", 139.480, 240.280],
  ["M9", 146.680, 232.280],
  ["M9", 146.680, 236.280],
  ["M9", 146.680, 240.280],
  ["M9", 182.680, 30.680],
  ["M9", 182.680, 34.680],
  ["M9", 182.680, 38.680],
  ["M9", 182.680, 42.680],
  ["M9", 182.680, 46.680],
  ["M9", 189.880, 30.680],
  ["M9", 189.880, 34.680],
  ["M9", 189.880, 38.680],
  ["M9", 189.880, 42.680],
  ["M9", 189.880, 46.680],
  ["M9", 197.080, 30.680],
  ["M9", 197.080, 34.680],
  ["M9", 197.080, 38.680],
  ["M9", 197.080, 42.680],
  ["M9", 197.080, 46.680],
  ["M9", 182.680, 81.080],
  ["M9", 182.680, 85.080],
  ["M9", 182.680, 89.080],
  ["M9", 182.680, 93.080],
  ["M9", 182.680, 97.080],
  ["M9", 189.880, 81.080],
  ["M9", 189.880, 85.080],
  ["M9", 189.880, 89.080],
  ["M9", 189.880, 93.080],
  ["M9", 189.880, 97.080],
  ["M9", 197.080, 81.080],
  ["M9", 197.080, 85.080],
  ["M9", 197.080, 89.080],
  ["M9", 197.080, 93.080],
  ["M9", 197.080, 97.080],
  ["M9", 182.680, 131.480],
  ["M9", 182.680, 135.480],
  ["M9", 182.680, 139.480],
  ["M9", 182.680, 143.480],
  ["M9", 182.680, 147.480],
  ["M9", 189.880, 131.480],
  ["M9", 189.880, 135.480],
  ["M9", 189.880, 139.480],
  ["M9", 189.880, 143.480],
  ["M9", 189.880, 147.480],
  ["M9", 197.080, 131.480],
  ["M9", 197.080, 135.480],
  ["M9", 197.080, 139.480],
  ["M9", 197.080, 143.480],
  ["M9", 197.080, 147.480],
  ["M9", 182.680, 181.880],
  ["M9", 182.680, 185.880],
  ["M9", 182.680, 189.880],
  ["M9", 182.680, 193.880],
  ["M9", 182.680, 197.880],
  ["M9", 189.880, 181.880],
  ["M9", 189.880, 185.880],
  ["M9", 189.880, 189.880],
  ["M9", 189.880, 193.880],
  ["M9", 189.880, 197.880],
  ["M9", 197.080, 181.880],
  ["M9", 197.080, 185.880],
  ["M9", 197.080, 189.880],
  ["M9", 197.080, 193.880],
  ["M9", 197.080, 197.880],
  ["M9", 182.680, 232.280],
  ["M9", 182.680, 236.280],
  ["M9", 182.680, 240.280],
  ["M9", 189.880, 232.280],
  ["M9", 189.880, 236.280],
  ["M9", 189.880, 240.280],
  ["M9", 197.080, 232.280],
  ["M9", 197.080, 236.280],
  ["M9", 197.080, 240.280],
  ["M9", 233.080, 30.680],
  ["M9", 233.080, 34.680],
  ["M9", 233.080, 38.680],
  ["M9", 233.080, 42.680],
  ["M9", 233.080, 46.680],
  ["M9", 240.280, 30.680],
  ["M9", 240.280, 34.680],
  ["M9", 240.280, 38.680],
  ["M9", 240.280, 42.680],
  ["M9", 240.280, 46.680],
  ["M9", 247.480, 30.680],
  ["M9", 247.480, 34.680],
  ["M9", 247.480, 38.680],
  ["M9", 247.480, 42.680],
  ["M9", 247.480, 46.680],
  ["M9", 233.080, 81.080],
  ["M9", 233.080, 85.080],
  ["M9", 233.080, 89.080],
  ["M9", 233.080, 93.080],
  ["M9", 233.080, 97.080],
  ["M9", 240.280, 81.080],
  ["M9", 240.280, 85.080],
  ["M9", 240.280, 89.080],
  ["M9", 240.280, 93.080],
  ["M9", 240.280, 97.080],
  ["M9", 247.480, 81.080],
  ["M9", 247.480, 85.080],
  ["M9", 247.480, 89.080],
  ["M9", 247.480, 93.080],
  ["M9", 247.480, 97.080],
  ["M9", 233.080, 131.480],
  ["M9", 233.080, 135.480],
  ["M9", 233.080, 139.480],
  ["M9", 233.080, 143.480],
  ["M9", 233.080, 147.480],
  ["M9", 240.280, 131.480],
  ["M9", 240.280, 135.480],
  ["M9", 240.280, 139.480],
  ["M9", 240.280, 143.480],
  ["M9", 240.280, 147.480],
  ["M9", 247.480, 131.480],
  ["M9", 247.480, 135.480],
  ["M9", 247.480, 139.480],
  ["M9", 247.480, 143.480],
  ["M9", 247.480, 147.480],
  ["M9", 233.080, 181.880],
  ["M9", 233.080, 185.880],
  ["M9", 233.080, 189.880],
  ["M9", 233.080, 193.880],
  ["M9", 233.080, 197.880],
  ["M9", 240.280, 181.880],
  ["M9", 240.280, 185.880],
  ["M9", 240.280, 189.880],
  ["M9", 240.280, 193.880],
  ["M9", 240.280, 197.880],
  ["M9", 247.480, 181.880],
  ["M9", 247.480, 185.880],
  ["M9", 247.480, 189.880],
  ["M9", 247.480, 193.880],
  ["M9", 247.480, 197.880],
  ["M9", 233.080, 232.280],
  ["M9", 233.080, 236.280],
  ["M9", 233.080, 240.280],
  ["M9", 240.280, 232.280],
  ["M9", 240.280, 236.280],
  ["M9", 240.280, 240.280],
  ["M9", 247.480, 232.280],
  ["M9", 247.480, 236.280],
  ["M9", 247.480, 240.280],
  ["M9", 283.480, 30.680],
  ["M9", 283.480, 34.680],
  ["M9", 283.480, 38.680],
  ["M9", 283.480, 42.680],
  ["M9", 283.480, 46.680],
  ["M9", 290.680, 30.680],
  ["M9", 290.680, 34.680],
  ["M9", 290.680, 38.680],
  ["M9", 290.680, 42.680],
  ["M9", 290.680, 46.680],
  ["M9", 297.880, 30.680],
  ["M9", 297.880, 34.680],
  ["M9", 297.880, 38.680],
  ["M9", 297.880, 42.680],
  ["M9", 297.880, 46.680],
  ["M9", 283.480, 81.080],
  ["M9", 283.480, 85.080],
  ["M9", 283.480, 89.080],
  ["M9", 283.480, 93.080],
  ["M9", 283.480, 97.080],
  ["M9", 290.680, 81.080],
  ["M9", 290.680, 85.080],
  ["M9", 290.680, 89.080],
  ["M9", 290.680, 93.080],
  ["M9", 290.680, 97.080],
  ["M9", 297.880, 81.080],
  ["M9", 297.880, 85.080],
  ["M9", 297.880, 89.080],
  ["M9", 297.880, 93.080],
  ["M9", 297.880, 97.080],
  ["M9", 283.480, 131.480],
  ["M9", 283.480, 135.480],
  ["M9", 283.480, 139.480],
  ["M9", 283.480, 143.480],
  ["M9", 283.480, 147.480],
  ["M9", 290.680, 131.480],
  ["M9", 290.680, 135.480],
  ["M9", 290.680, 139.480],
  ["M9", 290.680, 143.480],
  ["M9", 290.680, 147.480],
  ["M9", 297.880, 131.480],
  ["M9", 297.880, 135.480],
  ["M9", 297.880, 139.480],
  ["M9", 297.880, 143.480],
  ["M9", 297.880, 147.480],
  ["M9", 283.480, 181.880],
  ["M9", 283.480, 185.880],
  ["M9", 283.480, 189.880],
  ["M9", 283.480, 193.880],
  ["M9", 283.480, 197.880],
  ["M9", 290.680, 181.880],
  ["M9", 290.680, 185.880],
  ["M9", 290.680, 189.880],
  ["M9", 290.680, 193.880],
  ["M9", 290.680, 197.880],
  ["M9", 297.880, 181.880],
  ["M9", 297.880, 185.880],
  ["M9", 297.880, 189.880],
  ["M9", 297.880, 193.880],
  ["M9", 297.880, 197.880],
  ["M9", 283.480, 232.280],
  ["M9", 283.480, 236.280],
  ["M9", 283.480, 240.280],
  ["M9", 290.680, 232.280],
  ["M9", 290.680, 236.280],
  ["M9", 290.680, 240.280],
  ["M9", 297.880, 232.280],
  ["M9", 297.880, 236.280],
  ["M9", 297.880, 240.280],
  ["M9", 333.880, 30.680],
  ["M9", 333.880, 34.680],
  ["M9", 333.880, 38.680],
  ["M9", 333.880, 42.680],
  ["M9", 333.880, 46.680],
  ["M9", 341.080, 30.680],
  ["M9", 341.080, 34.680],
  ["M9", 341.080, 38.680],
  ["M9", 341.080, 42.680],
  ["M9", 341.080, 46.680],
  ["M9", 348.280, 30.680],
  ["M9", 348.280, 34.680],
  ["M9", 348.280, 38.680],
  ["M9", 348.280, 42.680],
  ["M9", 348.280, 46.680],
  ["M9", 333.880, 81.080],
  ["M9", 333.880, 85.080],
  ["M9", 333.880, 89.080],
  ["M9", 333.880, 93.080],
  ["M9", 333.880, 97.080],
  ["M9", 341.080, 81.080],
  ["M9", 341.080, 85.080],
  ["M9", 341.080, 89.080],
  ["M9", 341.080, 93.080],
  ["M9", 341.080, 97.080],
  ["M9", 348.280, 81.080],
  ["M9", 348.280, 85.080],
  ["M9", 348.280, 89.080],
  ["M9", 348.280, 93.080],
  ["M9", 348.280, 97.080],
  ["M9", 333.880, 131.480],
  ["M9", 333.880, 135.480],
  ["M9", 333.880, 139.480],
  ["M9", 333.880, 143.480],
  ["M9", 333.880, 147.480],
  ["M9", 341.080, 131.480],
  ["M9", 341.080, 135.480],
  ["M9", 341.080, 139.480],
  ["M9", 341.080, 143.480],
  ["M9", 341.080, 147.480],
  ["M9", 348.280, 131.480],
  ["M9", 348.280, 135.480],
  ["M9", 348.280, 139.480],
  ["M9", 348.280, 143.480],
  ["M9", 348.280, 147.480],
  ["M9", 333.880, 181.880],
  ["M9", 333.880, 185.880],
  ["M9", 333.880, 189.880],
  ["M9", 333.880, 193.880],
  ["M9", 333.880, 197.880],
  ["M9", 341.080, 181.880],
  ["M9", 341.080, 185.880],
  ["M9", 341.080, 189.880],
  ["M9", 341.080, 193.880],
  ["M9", 341.080, 197.880],
  ["M9", 348.280, 181.880],
  ["M9", 348.280, 185.880],
  ["M9", 348.280, 189.880],
  ["M9", 348.280, 193.880],
  ["M9", 348.280, 197.880],
  ["M9", 333.880, 232.280],
  ["M9", 333.880, 236.280],
  ["M9", 333.880, 240.280],
  ["M9", 341.080, 232.280],
  ["M9", 341.080, 236.280],
  ["M9", 341.080, 240.280],
  ["M9", 348.280, 232.280],
  ["M9", 348.280, 236.280],
  ["M9", 348.280, 240.280]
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
