include = "signoff/dtu_top.limits.toml"
design = "designs/dtu_top.json"

[files]
synth = "build/dtu_top/synth.v"
odb = "build/dtu_top/eco.odb"
gds = "build/dtu_top/eco.gds"

[power]
# BUMPS: written by flow/bump_sources.tcl from the top's grid
sources.VDD = [
  ["M9", 23.052, 14.000], ["M9", 23.052, 18.000], ["M9", 23.052, 22.000], ["M9", 23.052, 26.000],
  ["M9", 15.052, 14.000], ["M9", 15.052, 18.000], ["M9", 15.052, 22.000], ["M9", 15.052, 26.000],
  ["M9", 63.052, 14.000], ["M9", 63.052, 18.000], ["M9", 63.052, 22.000], ["M9", 63.052, 26.000],
  ["M9", 55.052, 14.000], ["M9", 55.052, 18.000], ["M9", 55.052, 22.000], ["M9", 55.052, 26.000],
  ["M9", 103.052, 14.000], ["M9", 103.052, 18.000], ["M9", 103.052, 22.000], ["M9", 103.052, 26.000],
  ["M9", 95.052, 14.000], ["M9", 95.052, 18.000], ["M9", 95.052, 22.000], ["M9", 95.052, 26.000],
  ["M9", 143.052, 14.000], ["M9", 143.052, 18.000], ["M9", 143.052, 22.000], ["M9", 143.052, 26.000],
  ["M9", 135.052, 14.000], ["M9", 135.052, 18.000], ["M9", 135.052, 22.000], ["M9", 135.052, 26.000],
  ["M9", 183.052, 14.000], ["M9", 183.052, 18.000], ["M9", 183.052, 22.000], ["M9", 183.052, 26.000],
  ["M9", 175.052, 14.000], ["M9", 175.052, 18.000], ["M9", 175.052, 22.000], ["M9", 175.052, 26.000],
  ["M9", 223.052, 14.000], ["M9", 223.052, 18.000], ["M9", 223.052, 22.000], ["M9", 223.052, 26.000],
  ["M9", 215.052, 14.000], ["M9", 215.052, 18.000], ["M9", 215.052, 22.000], ["M9", 215.052, 26.000],
  ["M9", 263.052, 14.000], ["M9", 263.052, 18.000], ["M9", 263.052, 22.000], ["M9", 263.052, 26.000],
  ["M9", 255.052, 14.000], ["M9", 255.052, 18.000], ["M9", 255.052, 22.000], ["M9", 255.052, 26.000],
  ["M9", 303.052, 14.000], ["M9", 303.052, 18.000], ["M9", 303.052, 22.000], ["M9", 303.052, 26.000],
  ["M9", 295.052, 14.000], ["M9", 295.052, 18.000], ["M9", 295.052, 22.000], ["M9", 295.052, 26.000],
  ["M9", 343.052, 14.000], ["M9", 343.052, 18.000], ["M9", 343.052, 22.000], ["M9", 343.052, 26.000],
  ["M9", 335.052, 14.000], ["M9", 335.052, 18.000], ["M9", 335.052, 22.000], ["M9", 335.052, 26.000],
  ["M9", 23.052, 54.000], ["M9", 23.052, 58.000], ["M9", 23.052, 62.000], ["M9", 23.052, 66.000],
  ["M9", 15.052, 54.000], ["M9", 15.052, 58.000], ["M9", 15.052, 62.000], ["M9", 15.052, 66.000],
  ["M9", 63.052, 54.000], ["M9", 63.052, 58.000], ["M9", 63.052, 62.000], ["M9", 63.052, 66.000],
  ["M9", 55.052, 54.000], ["M9", 55.052, 58.000], ["M9", 55.052, 62.000], ["M9", 55.052, 66.000],
  ["M9", 103.052, 54.000], ["M9", 103.052, 58.000], ["M9", 103.052, 62.000], ["M9", 103.052, 66.000],
  ["M9", 95.052, 54.000], ["M9", 95.052, 58.000], ["M9", 95.052, 62.000], ["M9", 95.052, 66.000],
  ["M9", 143.052, 54.000], ["M9", 143.052, 58.000], ["M9", 143.052, 62.000], ["M9", 143.052, 66.000],
  ["M9", 135.052, 54.000], ["M9", 135.052, 58.000], ["M9", 135.052, 62.000], ["M9", 135.052, 66.000],
  ["M9", 183.052, 54.000], ["M9", 183.052, 58.000], ["M9", 183.052, 62.000], ["M9", 183.052, 66.000],
  ["M9", 175.052, 54.000], ["M9", 175.052, 58.000], ["M9", 175.052, 62.000], ["M9", 175.052, 66.000],
  ["M9", 223.052, 54.000], ["M9", 223.052, 58.000], ["M9", 223.052, 62.000], ["M9", 223.052, 66.000],
  ["M9", 215.052, 54.000], ["M9", 215.052, 58.000], ["M9", 215.052, 62.000], ["M9", 215.052, 66.000],
  ["M9", 263.052, 54.000], ["M9", 263.052, 58.000], ["M9", 263.052, 62.000], ["M9", 263.052, 66.000],
  ["M9", 255.052, 54.000], ["M9", 255.052, 58.000], ["M9", 255.052, 62.000], ["M9", 255.052, 66.000],
  ["M9", 303.052, 54.000], ["M9", 303.052, 58.000], ["M9", 303.052, 62.000], ["M9", 303.052, 66.000],
  ["M9", 295.052, 54.000], ["M9", 295.052, 58.000], ["M9", 295.052, 62.000], ["M9", 295.052, 66.000],
  ["M9", 343.052, 54.000], ["M9", 343.052, 58.000], ["M9", 343.052, 62.000], ["M9", 343.052, 66.000],
  ["M9", 335.052, 54.000], ["M9", 335.052, 58.000], ["M9", 335.052, 62.000], ["M9", 335.052, 66.000],
  ["M9", 23.052, 94.000], ["M9", 23.052, 98.000], ["M9", 23.052, 102.000], ["M9", 23.052, 106.000],
  ["M9", 15.052, 94.000], ["M9", 15.052, 98.000], ["M9", 15.052, 102.000], ["M9", 15.052, 106.000],
  ["M9", 63.052, 94.000], ["M9", 63.052, 98.000], ["M9", 63.052, 102.000], ["M9", 63.052, 106.000],
  ["M9", 55.052, 94.000], ["M9", 55.052, 98.000], ["M9", 55.052, 102.000], ["M9", 55.052, 106.000],
  ["M9", 103.052, 94.000], ["M9", 103.052, 98.000], ["M9", 103.052, 102.000], ["M9", 103.052, 106.000],
  ["M9", 95.052, 94.000], ["M9", 95.052, 98.000], ["M9", 95.052, 102.000], ["M9", 95.052, 106.000],
  ["M9", 143.052, 94.000], ["M9", 143.052, 98.000], ["M9", 143.052, 102.000], ["M9", 143.052, 106.000],
  ["M9", 135.052, 94.000], ["M9", 135.052, 98.000], ["M9", 135.052, 102.000], ["M9", 135.052, 106.000],
  ["M9", 183.052, 94.000], ["M9", 183.052, 98.000], ["M9", 183.052, 102.000], ["M9", 183.052, 106.000],
  ["M9", 175.052, 94.000], ["M9", 175.052, 98.000], ["M9", 175.052, 102.000], ["M9", 175.052, 106.000],
  ["M9", 223.052, 94.000], ["M9", 223.052, 98.000], ["M9", 223.052, 102.000], ["M9", 223.052, 106.000],
  ["M9", 215.052, 94.000], ["M9", 215.052, 98.000], ["M9", 215.052, 102.000], ["M9", 215.052, 106.000],
  ["M9", 263.052, 94.000], ["M9", 263.052, 98.000], ["M9", 263.052, 102.000], ["M9", 263.052, 106.000],
  ["M9", 255.052, 94.000], ["M9", 255.052, 98.000], ["M9", 255.052, 102.000], ["M9", 255.052, 106.000],
  ["M9", 303.052, 94.000], ["M9", 303.052, 98.000], ["M9", 303.052, 102.000], ["M9", 303.052, 106.000],
  ["M9", 295.052, 94.000], ["M9", 295.052, 98.000], ["M9", 295.052, 102.000], ["M9", 295.052, 106.000],
  ["M9", 343.052, 94.000], ["M9", 343.052, 98.000], ["M9", 343.052, 102.000], ["M9", 343.052, 106.000],
  ["M9", 335.052, 94.000], ["M9", 335.052, 98.000], ["M9", 335.052, 102.000], ["M9", 335.052, 106.000],
  ["M9", 23.052, 134.000], ["M9", 23.052, 138.000], ["M9", 23.052, 142.000], ["M9", 23.052, 146.000],
  ["M9", 15.052, 134.000], ["M9", 15.052, 138.000], ["M9", 15.052, 142.000], ["M9", 15.052, 146.000],
  ["M9", 63.052, 134.000], ["M9", 63.052, 138.000], ["M9", 63.052, 142.000], ["M9", 63.052, 146.000],
  ["M9", 55.052, 134.000], ["M9", 55.052, 138.000], ["M9", 55.052, 142.000], ["M9", 55.052, 146.000],
  ["M9", 103.052, 134.000], ["M9", 103.052, 138.000], ["M9", 103.052, 142.000], ["M9", 103.052, 146.000],
  ["M9", 95.052, 134.000], ["M9", 95.052, 138.000], ["M9", 95.052, 142.000], ["M9", 95.052, 146.000],
  ["M9", 143.052, 134.000], ["M9", 143.052, 138.000], ["M9", 143.052, 142.000], ["M9", 143.052, 146.000],
  ["M9", 135.052, 134.000], ["M9", 135.052, 138.000], ["M9", 135.052, 142.000], ["M9", 135.052, 146.000],
  ["M9", 183.052, 134.000], ["M9", 183.052, 138.000], ["M9", 183.052, 142.000], ["M9", 183.052, 146.000],
  ["M9", 175.052, 134.000], ["M9", 175.052, 138.000], ["M9", 175.052, 142.000], ["M9", 175.052, 146.000],
  ["M9", 223.052, 134.000], ["M9", 223.052, 138.000], ["M9", 223.052, 142.000], ["M9", 223.052, 146.000],
  ["M9", 215.052, 134.000], ["M9", 215.052, 138.000], ["M9", 215.052, 142.000], ["M9", 215.052, 146.000],
  ["M9", 263.052, 134.000], ["M9", 263.052, 138.000], ["M9", 263.052, 142.000], ["M9", 263.052, 146.000],
  ["M9", 255.052, 134.000], ["M9", 255.052, 138.000], ["M9", 255.052, 142.000], ["M9", 255.052, 146.000],
  ["M9", 303.052, 134.000], ["M9", 303.052, 138.000], ["M9", 303.052, 142.000], ["M9", 303.052, 146.000],
  ["M9", 295.052, 134.000], ["M9", 295.052, 138.000], ["M9", 295.052, 142.000], ["M9", 295.052, 146.000],
  ["M9", 343.052, 134.000], ["M9", 343.052, 138.000], ["M9", 343.052, 142.000], ["M9", 343.052, 146.000],
  ["M9", 335.052, 134.000], ["M9", 335.052, 138.000], ["M9", 335.052, 142.000], ["M9", 335.052, 146.000],
  ["M9", 23.052, 174.000], ["M9", 23.052, 178.000], ["M9", 23.052, 182.000], ["M9", 23.052, 186.000],
  ["M9", 15.052, 174.000], ["M9", 15.052, 178.000], ["M9", 15.052, 182.000], ["M9", 15.052, 186.000],
  ["M9", 63.052, 174.000], ["M9", 63.052, 178.000], ["M9", 63.052, 182.000], ["M9", 63.052, 186.000],
  ["M9", 55.052, 174.000], ["M9", 55.052, 178.000], ["M9", 55.052, 182.000], ["M9", 55.052, 186.000],
  ["M9", 103.052, 174.000], ["M9", 103.052, 178.000], ["M9", 103.052, 182.000], ["M9", 103.052, 186.000],
  ["M9", 95.052, 174.000], ["M9", 95.052, 178.000], ["M9", 95.052, 182.000], ["M9", 95.052, 186.000],
  ["M9", 143.052, 174.000], ["M9", 143.052, 178.000], ["M9", 143.052, 182.000], ["M9", 143.052, 186.000],
  ["M9", 135.052, 174.000], ["M9", 135.052, 178.000], ["M9", 135.052, 182.000], ["M9", 135.052, 186.000],
  ["M9", 183.052, 174.000], ["M9", 183.052, 178.000], ["M9", 183.052, 182.000], ["M9", 183.052, 186.000],
  ["M9", 175.052, 174.000], ["M9", 175.052, 178.000], ["M9", 175.052, 182.000], ["M9", 175.052, 186.000],
  ["M9", 223.052, 174.000], ["M9", 223.052, 178.000], ["M9", 223.052, 182.000], ["M9", 223.052, 186.000],
  ["M9", 215.052, 174.000], ["M9", 215.052, 178.000], ["M9", 215.052, 182.000], ["M9", 215.052, 186.000],
  ["M9", 263.052, 174.000], ["M9", 263.052, 178.000], ["M9", 263.052, 182.000], ["M9", 263.052, 186.000],
  ["M9", 255.052, 174.000], ["M9", 255.052, 178.000], ["M9", 255.052, 182.000], ["M9", 255.052, 186.000],
  ["M9", 303.052, 174.000], ["M9", 303.052, 178.000], ["M9", 303.052, 182.000], ["M9", 303.052, 186.000],
  ["M9", 295.052, 174.000], ["M9", 295.052, 178.000], ["M9", 295.052, 182.000], ["M9", 295.052, 186.000],
  ["M9", 343.052, 174.000], ["M9", 343.052, 178.000], ["M9", 343.052, 182.000], ["M9", 343.052, 186.000],
  ["M9", 335.052, 174.000], ["M9", 335.052, 178.000], ["M9", 335.052, 182.000], ["M9", 335.052, 186.000],
]
sources.VSS = [
  ["M9", 43.052, 14.000], ["M9", 43.052, 18.000], ["M9", 43.052, 22.000], ["M9", 43.052, 26.000],
  ["M9", 35.052, 14.000], ["M9", 35.052, 18.000], ["M9", 35.052, 22.000], ["M9", 35.052, 26.000],
  ["M9", 83.052, 14.000], ["M9", 83.052, 18.000], ["M9", 83.052, 22.000], ["M9", 83.052, 26.000],
  ["M9", 75.052, 14.000], ["M9", 75.052, 18.000], ["M9", 75.052, 22.000], ["M9", 75.052, 26.000],
  ["M9", 123.052, 14.000], ["M9", 123.052, 18.000], ["M9", 123.052, 22.000], ["M9", 123.052, 26.000],
  ["M9", 115.052, 14.000], ["M9", 115.052, 18.000], ["M9", 115.052, 22.000], ["M9", 115.052, 26.000],
  ["M9", 163.052, 14.000], ["M9", 163.052, 18.000], ["M9", 163.052, 22.000], ["M9", 163.052, 26.000],
  ["M9", 155.052, 14.000], ["M9", 155.052, 18.000], ["M9", 155.052, 22.000], ["M9", 155.052, 26.000],
  ["M9", 203.052, 14.000], ["M9", 203.052, 18.000], ["M9", 203.052, 22.000], ["M9", 203.052, 26.000],
  ["M9", 195.052, 14.000], ["M9", 195.052, 18.000], ["M9", 195.052, 22.000], ["M9", 195.052, 26.000],
  ["M9", 243.052, 14.000], ["M9", 243.052, 18.000], ["M9", 243.052, 22.000], ["M9", 243.052, 26.000],
  ["M9", 235.052, 14.000], ["M9", 235.052, 18.000], ["M9", 235.052, 22.000], ["M9", 235.052, 26.000],
  ["M9", 283.052, 14.000], ["M9", 283.052, 18.000], ["M9", 283.052, 22.000], ["M9", 283.052, 26.000],
  ["M9", 275.052, 14.000], ["M9", 275.052, 18.000], ["M9", 275.052, 22.000], ["M9", 275.052, 26.000],
  ["M9", 323.052, 14.000], ["M9", 323.052, 18.000], ["M9", 323.052, 22.000], ["M9", 323.052, 26.000],
  ["M9", 315.052, 14.000], ["M9", 315.052, 18.000], ["M9", 315.052, 22.000], ["M9", 315.052, 26.000],
  ["M9", 363.052, 14.000], ["M9", 363.052, 18.000], ["M9", 363.052, 22.000], ["M9", 363.052, 26.000],
  ["M9", 355.052, 14.000], ["M9", 355.052, 18.000], ["M9", 355.052, 22.000], ["M9", 355.052, 26.000],
  ["M9", 43.052, 54.000], ["M9", 43.052, 58.000], ["M9", 43.052, 62.000], ["M9", 43.052, 66.000],
  ["M9", 35.052, 54.000], ["M9", 35.052, 58.000], ["M9", 35.052, 62.000], ["M9", 35.052, 66.000],
  ["M9", 83.052, 54.000], ["M9", 83.052, 58.000], ["M9", 83.052, 62.000], ["M9", 83.052, 66.000],
  ["M9", 75.052, 54.000], ["M9", 75.052, 58.000], ["M9", 75.052, 62.000], ["M9", 75.052, 66.000],
  ["M9", 123.052, 54.000], ["M9", 123.052, 58.000], ["M9", 123.052, 62.000], ["M9", 123.052, 66.000],
  ["M9", 115.052, 54.000], ["M9", 115.052, 58.000], ["M9", 115.052, 62.000], ["M9", 115.052, 66.000],
  ["M9", 163.052, 54.000], ["M9", 163.052, 58.000], ["M9", 163.052, 62.000], ["M9", 163.052, 66.000],
  ["M9", 155.052, 54.000], ["M9", 155.052, 58.000], ["M9", 155.052, 62.000], ["M9", 155.052, 66.000],
  ["M9", 203.052, 54.000], ["M9", 203.052, 58.000], ["M9", 203.052, 62.000], ["M9", 203.052, 66.000],
  ["M9", 195.052, 54.000], ["M9", 195.052, 58.000], ["M9", 195.052, 62.000], ["M9", 195.052, 66.000],
  ["M9", 243.052, 54.000], ["M9", 243.052, 58.000], ["M9", 243.052, 62.000], ["M9", 243.052, 66.000],
  ["M9", 235.052, 54.000], ["M9", 235.052, 58.000], ["M9", 235.052, 62.000], ["M9", 235.052, 66.000],
  ["M9", 283.052, 54.000], ["M9", 283.052, 58.000], ["M9", 283.052, 62.000], ["M9", 283.052, 66.000],
  ["M9", 275.052, 54.000], ["M9", 275.052, 58.000], ["M9", 275.052, 62.000], ["M9", 275.052, 66.000],
  ["M9", 323.052, 54.000], ["M9", 323.052, 58.000], ["M9", 323.052, 62.000], ["M9", 323.052, 66.000],
  ["M9", 315.052, 54.000], ["M9", 315.052, 58.000], ["M9", 315.052, 62.000], ["M9", 315.052, 66.000],
  ["M9", 363.052, 54.000], ["M9", 363.052, 58.000], ["M9", 363.052, 62.000], ["M9", 363.052, 66.000],
  ["M9", 355.052, 54.000], ["M9", 355.052, 58.000], ["M9", 355.052, 62.000], ["M9", 355.052, 66.000],
  ["M9", 43.052, 94.000], ["M9", 43.052, 98.000], ["M9", 43.052, 102.000], ["M9", 43.052, 106.000],
  ["M9", 35.052, 94.000], ["M9", 35.052, 98.000], ["M9", 35.052, 102.000], ["M9", 35.052, 106.000],
  ["M9", 83.052, 94.000], ["M9", 83.052, 98.000], ["M9", 83.052, 102.000], ["M9", 83.052, 106.000],
  ["M9", 75.052, 94.000], ["M9", 75.052, 98.000], ["M9", 75.052, 102.000], ["M9", 75.052, 106.000],
  ["M9", 123.052, 94.000], ["M9", 123.052, 98.000], ["M9", 123.052, 102.000], ["M9", 123.052, 106.000],
  ["M9", 115.052, 94.000], ["M9", 115.052, 98.000], ["M9", 115.052, 102.000], ["M9", 115.052, 106.000],
  ["M9", 163.052, 94.000], ["M9", 163.052, 98.000], ["M9", 163.052, 102.000], ["M9", 163.052, 106.000],
  ["M9", 155.052, 94.000], ["M9", 155.052, 98.000], ["M9", 155.052, 102.000], ["M9", 155.052, 106.000],
  ["M9", 203.052, 94.000], ["M9", 203.052, 98.000], ["M9", 203.052, 102.000], ["M9", 203.052, 106.000],
  ["M9", 195.052, 94.000], ["M9", 195.052, 98.000], ["M9", 195.052, 102.000], ["M9", 195.052, 106.000],
  ["M9", 243.052, 94.000], ["M9", 243.052, 98.000], ["M9", 243.052, 102.000], ["M9", 243.052, 106.000],
  ["M9", 235.052, 94.000], ["M9", 235.052, 98.000], ["M9", 235.052, 102.000], ["M9", 235.052, 106.000],
  ["M9", 283.052, 94.000], ["M9", 283.052, 98.000], ["M9", 283.052, 102.000], ["M9", 283.052, 106.000],
  ["M9", 275.052, 94.000], ["M9", 275.052, 98.000], ["M9", 275.052, 102.000], ["M9", 275.052, 106.000],
  ["M9", 323.052, 94.000], ["M9", 323.052, 98.000], ["M9", 323.052, 102.000], ["M9", 323.052, 106.000],
  ["M9", 315.052, 94.000], ["M9", 315.052, 98.000], ["M9", 315.052, 102.000], ["M9", 315.052, 106.000],
  ["M9", 363.052, 94.000], ["M9", 363.052, 98.000], ["M9", 363.052, 102.000], ["M9", 363.052, 106.000],
  ["M9", 355.052, 94.000], ["M9", 355.052, 98.000], ["M9", 355.052, 102.000], ["M9", 355.052, 106.000],
  ["M9", 43.052, 134.000], ["M9", 43.052, 138.000], ["M9", 43.052, 142.000], ["M9", 43.052, 146.000],
  ["M9", 35.052, 134.000], ["M9", 35.052, 138.000], ["M9", 35.052, 142.000], ["M9", 35.052, 146.000],
  ["M9", 83.052, 134.000], ["M9", 83.052, 138.000], ["M9", 83.052, 142.000], ["M9", 83.052, 146.000],
  ["M9", 75.052, 134.000], ["M9", 75.052, 138.000], ["M9", 75.052, 142.000], ["M9", 75.052, 146.000],
  ["M9", 123.052, 134.000], ["M9", 123.052, 138.000], ["M9", 123.052, 142.000], ["M9", 123.052, 146.000],
  ["M9", 115.052, 134.000], ["M9", 115.052, 138.000], ["M9", 115.052, 142.000], ["M9", 115.052, 146.000],
  ["M9", 163.052, 134.000], ["M9", 163.052, 138.000], ["M9", 163.052, 142.000], ["M9", 163.052, 146.000],
  ["M9", 155.052, 134.000], ["M9", 155.052, 138.000], ["M9", 155.052, 142.000], ["M9", 155.052, 146.000],
  ["M9", 203.052, 134.000], ["M9", 203.052, 138.000], ["M9", 203.052, 142.000], ["M9", 203.052, 146.000],
  ["M9", 195.052, 134.000], ["M9", 195.052, 138.000], ["M9", 195.052, 142.000], ["M9", 195.052, 146.000],
  ["M9", 243.052, 134.000], ["M9", 243.052, 138.000], ["M9", 243.052, 142.000], ["M9", 243.052, 146.000],
  ["M9", 235.052, 134.000], ["M9", 235.052, 138.000], ["M9", 235.052, 142.000], ["M9", 235.052, 146.000],
  ["M9", 283.052, 134.000], ["M9", 283.052, 138.000], ["M9", 283.052, 142.000], ["M9", 283.052, 146.000],
  ["M9", 275.052, 134.000], ["M9", 275.052, 138.000], ["M9", 275.052, 142.000], ["M9", 275.052, 146.000],
  ["M9", 323.052, 134.000], ["M9", 323.052, 138.000], ["M9", 323.052, 142.000], ["M9", 323.052, 146.000],
  ["M9", 315.052, 134.000], ["M9", 315.052, 138.000], ["M9", 315.052, 142.000], ["M9", 315.052, 146.000],
  ["M9", 363.052, 134.000], ["M9", 363.052, 138.000], ["M9", 363.052, 142.000], ["M9", 363.052, 146.000],
  ["M9", 355.052, 134.000], ["M9", 355.052, 138.000], ["M9", 355.052, 142.000], ["M9", 355.052, 146.000],
  ["M9", 43.052, 174.000], ["M9", 43.052, 178.000], ["M9", 43.052, 182.000], ["M9", 43.052, 186.000],
  ["M9", 35.052, 174.000], ["M9", 35.052, 178.000], ["M9", 35.052, 182.000], ["M9", 35.052, 186.000],
  ["M9", 83.052, 174.000], ["M9", 83.052, 178.000], ["M9", 83.052, 182.000], ["M9", 83.052, 186.000],
  ["M9", 75.052, 174.000], ["M9", 75.052, 178.000], ["M9", 75.052, 182.000], ["M9", 75.052, 186.000],
  ["M9", 123.052, 174.000], ["M9", 123.052, 178.000], ["M9", 123.052, 182.000], ["M9", 123.052, 186.000],
  ["M9", 115.052, 174.000], ["M9", 115.052, 178.000], ["M9", 115.052, 182.000], ["M9", 115.052, 186.000],
  ["M9", 163.052, 174.000], ["M9", 163.052, 178.000], ["M9", 163.052, 182.000], ["M9", 163.052, 186.000],
  ["M9", 155.052, 174.000], ["M9", 155.052, 178.000], ["M9", 155.052, 182.000], ["M9", 155.052, 186.000],
  ["M9", 203.052, 174.000], ["M9", 203.052, 178.000], ["M9", 203.052, 182.000], ["M9", 203.052, 186.000],
  ["M9", 195.052, 174.000], ["M9", 195.052, 178.000], ["M9", 195.052, 182.000], ["M9", 195.052, 186.000],
  ["M9", 243.052, 174.000], ["M9", 243.052, 178.000], ["M9", 243.052, 182.000], ["M9", 243.052, 186.000],
  ["M9", 235.052, 174.000], ["M9", 235.052, 178.000], ["M9", 235.052, 182.000], ["M9", 235.052, 186.000],
  ["M9", 283.052, 174.000], ["M9", 283.052, 178.000], ["M9", 283.052, 182.000], ["M9", 283.052, 186.000],
  ["M9", 275.052, 174.000], ["M9", 275.052, 178.000], ["M9", 275.052, 182.000], ["M9", 275.052, 186.000],
  ["M9", 323.052, 174.000], ["M9", 323.052, 178.000], ["M9", 323.052, 182.000], ["M9", 323.052, 186.000],
  ["M9", 315.052, 174.000], ["M9", 315.052, 178.000], ["M9", 315.052, 182.000], ["M9", 315.052, 186.000],
  ["M9", 363.052, 174.000], ["M9", 363.052, 178.000], ["M9", 363.052, 182.000], ["M9", 363.052, 186.000],
  ["M9", 355.052, 174.000], ["M9", 355.052, 178.000], ["M9", 355.052, 182.000], ["M9", 355.052, 186.000],
]
# END OF BUMPS

[[mode]]
name = "func"
sdc = ["constraints/dtu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtu_top.shift.sdc"]

[[macro]]
name = "dtu_slice"
lef = "build/dtu_slice/routed/dtu_slice.lef"
gds = "build/dtu_slice/eco.gds"
lib = { slow = "build/dtu_slice/routed/dtu_slice_SS.lib", fast = "build/dtu_slice/routed/dtu_slice_FF.lib", typical = "build/dtu_slice/routed/dtu_slice_TT.lib" }
report = "build/signoff/dtu_slice/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/models/fakeram7_256x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; the RTL ties the top's own scan outputs low"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["l2_rd_req_addr[0]", "l2_rd_req_addr[1]", "l2_rd_req_addr[2]", "l2_rd_req_addr[3]", "l2_rd_req_addr[4]", "l2_wr_addr[0]", "l2_wr_addr[1]", "l2_wr_addr[2]", "l2_wr_addr[3]", "l2_wr_addr[4]"]
reason = "L2 addresses are 32-byte aligned, so their bits 4:0 are tied low"

[[allow]]
what = "constant_output"
names = ["l2_wr_strb"]
reason = "every write beat carries a whole row, so all 32 strobes are tied high"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the registers are 32-bit words, so bits 1:0 of the byte address are ignored"

[[allow]]
what = "unread_input"
names = ["l2_rd_rsp_last"]
reason = "a fill or walk response is taken beat by beat by its source, and the drain of a core reset lasts its full 256 cycles rather than counting responses to their last beat"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "both resets are asynchronous inputs, each taken into its clock domains by two-flop synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_level"]
reason = "the four-phase request level of the register port, from reg_clk into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.busy_level", "u_regs.ack_level"]
reason = "the core side's busy and acknowledge levels, from core_clk back into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.host_write", "u_regs.host_word", "u_regs.host_wdata"]
reason = "access fields loaded before the request rises and held until the core has dropped busy; core_clk reads them only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "read data held while the acknowledge level is high; reg_clk loads it only after the synchronised acknowledge"

# PROJECT CHECKS THAT MUST SEE THEIR FAULT
[[fault]]
patch = "tests/faults/fourstate_no_reset.patch"
command = "bash scripts/fourstate.sh"
says = "FOURSTATE FAIL"

[[fault]]
patch = "tests/faults/xlat_check_before_reset.patch"
command = "bash scripts/power_on.sh"
says = "POWER-ON FAIL"
