# Supply feed points of the top, from the bump grid that flow/fdt_top/floorplan.tcl writes to
# build/fdt_top/2_floorplan/bumps.toml; copied here when the floorplan's bump grid changes.
[power]
sources.VDD = [
  ["M9", 12.250, 6.500],
  ["M9", 12.250, 9.500],
  ["M9", 12.250, 12.500],
  ["M9", 12.250, 15.500],
  ["M9", 12.250, 18.500],
  ["M9", 12.250, 56.500],
  ["M9", 12.250, 59.500],
  ["M9", 12.250, 62.500],
  ["M9", 12.250, 65.500],
  ["M9", 12.250, 68.500],
  ["M9", 12.250, 106.500],
  ["M9", 12.250, 109.500],
  ["M9", 12.250, 112.500],
  ["M9", 12.250, 115.500],
  ["M9", 12.250, 118.500],
  ["M9", 12.250, 156.500],
  ["M9", 12.250, 159.500],
  ["M9", 12.250, 162.500],
  ["M9", 12.250, 165.500],
  ["M9", 12.250, 168.500],
  ["M9", 12.250, 206.500],
  ["M9", 12.250, 209.500],
  ["M9", 12.250, 212.500],
  ["M9", 12.250, 215.500],
  ["M9", 12.250, 218.500],
  ["M9", 12.250, 256.500],
  ["M9", 12.250, 259.500],
  ["M9", 12.250, 262.500],
  ["M9", 12.250, 265.500],
  ["M9", 12.250, 268.500],
  ["M9", 12.250, 306.500],
  ["M9", 12.250, 309.500],
  ["M9", 12.250, 312.500],
  ["M9", 12.250, 315.500],
  ["M9", 12.250, 318.500],
  ["M9", 12.250, 356.500],
  ["M9", 12.250, 359.500],
  ["M9", 12.250, 362.500],
  ["M9", 12.250, 365.500],
  ["M9", 12.250, 368.500],
  ["M9", 62.250, 6.500],
  ["M9", 62.250, 9.500],
  ["M9", 62.250, 12.500],
  ["M9", 62.250, 15.500],
  ["M9", 62.250, 18.500],
  ["M9", 62.250, 56.500],
  ["M9", 62.250, 59.500],
  ["M9", 62.250, 62.500],
  ["M9", 62.250, 65.500],
  ["M9", 62.250, 68.500],
  ["M9", 62.250, 106.500],
  ["M9", 62.250, 109.500],
  ["M9", 62.250, 112.500],
  ["M9", 62.250, 115.500],
  ["M9", 62.250, 118.500],
  ["M9", 62.250, 156.500],
  ["M9", 62.250, 159.500],
  ["M9", 62.250, 162.500],
  ["M9", 62.250, 165.500],
  ["M9", 62.250, 168.500],
  ["M9", 62.250, 206.500],
  ["M9", 62.250, 209.500],
  ["M9", 62.250, 212.500],
  ["M9", 62.250, 215.500],
  ["M9", 62.250, 218.500],
  ["M9", 62.250, 256.500],
  ["M9", 62.250, 259.500],
  ["M9", 62.250, 262.500],
  ["M9", 62.250, 265.500],
  ["M9", 62.250, 268.500],
  ["M9", 62.250, 306.500],
  ["M9", 62.250, 309.500],
  ["M9", 62.250, 312.500],
  ["M9", 62.250, 315.500],
  ["M9", 62.250, 318.500],
  ["M9", 62.250, 356.500],
  ["M9", 62.250, 359.500],
  ["M9", 62.250, 362.500],
  ["M9", 62.250, 365.500],
  ["M9", 62.250, 368.500],
  ["M9", 112.250, 6.500],
  ["M9", 112.250, 9.500],
  ["M9", 112.250, 12.500],
  ["M9", 112.250, 15.500],
  ["M9", 112.250, 18.500],
  ["M9", 112.250, 56.500],
  ["M9", 112.250, 59.500],
  ["M9", 112.250, 62.500],
  ["M9", 112.250, 65.500],
  ["M9", 112.250, 68.500],
  ["M9", 112.250, 106.500],
  ["M9", 112.250, 109.500],
  ["M9", 112.250, 112.500],
  ["M9", 112.250, 115.500],
  ["M9", 112.250, 118.500],
  ["M9", 112.250, 156.500],
  ["M9", 112.250, 159.500],
  ["M9", 112.250, 162.500],
  ["M9", 112.250, 165.500],
  ["M9", 112.250, 168.500],
  ["M9", 112.250, 206.500],
  ["M9", 112.250, 209.500],
  ["M9", 112.250, 212.500],
  ["M9", 112.250, 215.500],
  ["M9", 112.250, 218.500],
  ["M9", 112.250, 256.500],
  ["M9", 112.250, 259.500],
  ["M9", 112.250, 262.500],
  ["M9", 112.250, 265.500],
  ["M9", 112.250, 268.500],
  ["M9", 112.250, 306.500],
  ["M9", 112.250, 309.500],
  ["M9", 112.250, 312.500],
  ["M9", 112.250, 315.500],
  ["M9", 112.250, 318.500],
  ["M9", 112.250, 356.500],
  ["M9", 112.250, 359.500],
  ["M9", 112.250, 362.500],
  ["M9", 112.250, 365.500],
  ["M9", 112.250, 368.500],
  ["M9", 162.250, 6.500],
  ["M9", 162.250, 9.500],
  ["M9", 162.250, 12.500],
  ["M9", 162.250, 15.500],
  ["M9", 162.250, 18.500],
  ["M9", 162.250, 56.500],
  ["M9", 162.250, 59.500],
  ["M9", 162.250, 62.500],
  ["M9", 162.250, 65.500],
  ["M9", 162.250, 68.500],
  ["M9", 162.250, 106.500],
  ["M9", 162.250, 109.500],
  ["M9", 162.250, 112.500],
  ["M9", 162.250, 115.500],
  ["M9", 162.250, 118.500],
  ["M9", 162.250, 156.500],
  ["M9", 162.250, 159.500],
  ["M9", 162.250, 162.500],
  ["M9", 162.250, 165.500],
  ["M9", 162.250, 168.500],
  ["M9", 162.250, 206.500],
  ["M9", 162.250, 209.500],
  ["M9", 162.250, 212.500],
  ["M9", 162.250, 215.500],
  ["M9", 162.250, 218.500],
  ["M9", 162.250, 256.500],
  ["M9", 162.250, 259.500],
  ["M9", 162.250, 262.500],
  ["M9", 162.250, 265.500],
  ["M9", 162.250, 268.500],
  ["M9", 162.250, 306.500],
  ["M9", 162.250, 309.500],
  ["M9", 162.250, 312.500],
  ["M9", 162.250, 315.500],
  ["M9", 162.250, 318.500],
  ["M9", 162.250, 356.500],
  ["M9", 162.250, 359.500],
  ["M9", 162.250, 362.500],
  ["M9", 162.250, 365.500],
  ["M9", 162.250, 368.500],
  ["M9", 212.250, 6.500],
  ["M9", 212.250, 9.500],
  ["M9", 212.250, 12.500],
  ["M9", 212.250, 15.500],
  ["M9", 212.250, 18.500],
  ["M9", 212.250, 56.500],
  ["M9", 212.250, 59.500],
  ["M9", 212.250, 62.500],
  ["M9", 212.250, 65.500],
  ["M9", 212.250, 68.500],
  ["M9", 212.250, 106.500],
  ["M9", 212.250, 109.500],
  ["M9", 212.250, 112.500],
  ["M9", 212.250, 115.500],
  ["M9", 212.250, 118.500],
  ["M9", 212.250, 156.500],
  ["M9", 212.250, 159.500],
  ["M9", 212.250, 162.500],
  ["M9", 212.250, 165.500],
  ["M9", 212.250, 168.500],
  ["M9", 212.250, 206.500],
  ["M9", 212.250, 209.500],
  ["M9", 212.250, 212.500],
  ["M9", 212.250, 215.500],
  ["M9", 212.250, 218.500],
  ["M9", 212.250, 256.500],
  ["M9", 212.250, 259.500],
  ["M9", 212.250, 262.500],
  ["M9", 212.250, 265.500],
  ["M9", 212.250, 268.500],
  ["M9", 212.250, 306.500],
  ["M9", 212.250, 309.500],
  ["M9", 212.250, 312.500],
  ["M9", 212.250, 315.500],
  ["M9", 212.250, 318.500],
  ["M9", 212.250, 356.500],
  ["M9", 212.250, 359.500],
  ["M9", 212.250, 362.500],
  ["M9", 212.250, 365.500],
  ["M9", 212.250, 368.500],
  ["M9", 262.250, 6.500],
  ["M9", 262.250, 9.500],
  ["M9", 262.250, 12.500],
  ["M9", 262.250, 15.500],
  ["M9", 262.250, 18.500],
  ["M9", 262.250, 56.500],
  ["M9", 262.250, 59.500],
  ["M9", 262.250, 62.500],
  ["M9", 262.250, 65.500],
  ["M9", 262.250, 68.500],
  ["M9", 262.250, 106.500],
  ["M9", 262.250, 109.500],
  ["M9", 262.250, 112.500],
  ["M9", 262.250, 115.500],
  ["M9", 262.250, 118.500],
  ["M9", 262.250, 156.500],
  ["M9", 262.250, 159.500],
  ["M9", 262.250, 162.500],
  ["M9", 262.250, 165.500],
  ["M9", 262.250, 168.500],
  ["M9", 262.250, 206.500],
  ["M9", 262.250, 209.500],
  ["M9", 262.250, 212.500],
  ["M9", 262.250, 215.500],
  ["M9", 262.250, 218.500],
  ["M9", 262.250, 256.500],
  ["M9", 262.250, 259.500],
  ["M9", 262.250, 262.500],
  ["M9", 262.250, 265.500],
  ["M9", 262.250, 268.500],
  ["M9", 262.250, 306.500],
  ["M9", 262.250, 309.500],
  ["M9", 262.250, 312.500],
  ["M9", 262.250, 315.500],
  ["M9", 262.250, 318.500],
  ["M9", 262.250, 356.500],
  ["M9", 262.250, 359.500],
  ["M9", 262.250, 362.500],
  ["M9", 262.250, 365.500],
  ["M9", 262.250, 368.500],
  ["M9", 312.250, 6.500],
  ["M9", 312.250, 9.500],
  ["M9", 312.250, 12.500],
  ["M9", 312.250, 15.500],
  ["M9", 312.250, 18.500],
  ["M9", 312.250, 56.500],
  ["M9", 312.250, 59.500],
  ["M9", 312.250, 62.500],
  ["M9", 312.250, 65.500],
  ["M9", 312.250, 68.500],
  ["M9", 312.250, 106.500],
  ["M9", 312.250, 109.500],
  ["M9", 312.250, 112.500],
  ["M9", 312.250, 115.500],
  ["M9", 312.250, 118.500],
  ["M9", 312.250, 156.500],
  ["M9", 312.250, 159.500],
  ["M9", 312.250, 162.500],
  ["M9", 312.250, 165.500],
  ["M9", 312.250, 168.500],
  ["M9", 312.250, 206.500],
  ["M9", 312.250, 209.500],
  ["M9", 312.250, 212.500],
  ["M9", 312.250, 215.500],
  ["M9", 312.250, 218.500],
  ["M9", 312.250, 256.500],
  ["M9", 312.250, 259.500],
  ["M9", 312.250, 262.500],
  ["M9", 312.250, 265.500],
  ["M9", 312.250, 268.500],
  ["M9", 312.250, 306.500],
  ["M9", 312.250, 309.500],
  ["M9", 312.250, 312.500],
  ["M9", 312.250, 315.500],
  ["M9", 312.250, 318.500],
  ["M9", 312.250, 356.500],
  ["M9", 312.250, 359.500],
  ["M9", 312.250, 362.500],
  ["M9", 312.250, 365.500],
  ["M9", 312.250, 368.500],
  ["M9", 362.250, 6.500],
  ["M9", 362.250, 9.500],
  ["M9", 362.250, 12.500],
  ["M9", 362.250, 15.500],
  ["M9", 362.250, 18.500],
  ["M9", 362.250, 56.500],
  ["M9", 362.250, 59.500],
  ["M9", 362.250, 62.500],
  ["M9", 362.250, 65.500],
  ["M9", 362.250, 68.500],
  ["M9", 362.250, 106.500],
  ["M9", 362.250, 109.500],
  ["M9", 362.250, 112.500],
  ["M9", 362.250, 115.500],
  ["M9", 362.250, 118.500],
  ["M9", 362.250, 156.500],
  ["M9", 362.250, 159.500],
  ["M9", 362.250, 162.500],
  ["M9", 362.250, 165.500],
  ["M9", 362.250, 168.500],
  ["M9", 362.250, 206.500],
  ["M9", 362.250, 209.500],
  ["M9", 362.250, 212.500],
  ["M9", 362.250, 215.500],
  ["M9", 362.250, 218.500],
  ["M9", 412.250, 6.500],
  ["M9", 412.250, 9.500],
  ["M9", 412.250, 12.500],
  ["M9", 412.250, 15.500],
  ["M9", 412.250, 18.500],
  ["M9", 412.250, 56.500],
  ["M9", 412.250, 59.500],
  ["M9", 412.250, 62.500],
  ["M9", 412.250, 65.500],
  ["M9", 412.250, 68.500],
  ["M9", 412.250, 106.500],
  ["M9", 412.250, 109.500],
  ["M9", 412.250, 112.500],
  ["M9", 412.250, 115.500],
  ["M9", 412.250, 118.500],
  ["M9", 412.250, 156.500],
  ["M9", 412.250, 159.500],
  ["M9", 412.250, 162.500],
  ["M9", 412.250, 165.500],
  ["M9", 412.250, 168.500],
  ["M9", 412.250, 206.500],
  ["M9", 412.250, 209.500],
  ["M9", 412.250, 212.500],
  ["M9", 412.250, 215.500],
  ["M9", 412.250, 218.500],
  ["M9", 462.250, 6.500],
  ["M9", 462.250, 9.500],
  ["M9", 462.250, 12.500],
  ["M9", 462.250, 15.500],
  ["M9", 462.250, 18.500],
  ["M9", 462.250, 56.500],
  ["M9", 462.250, 59.500],
  ["M9", 462.250, 62.500],
  ["M9", 462.250, 65.500],
  ["M9", 462.250, 68.500],
  ["M9", 462.250, 106.500],
  ["M9", 462.250, 109.500],
  ["M9", 462.250, 112.500],
  ["M9", 462.250, 115.500],
  ["M9", 462.250, 118.500],
  ["M9", 462.250, 156.500],
  ["M9", 462.250, 159.500],
  ["M9", 462.250, 162.500],
  ["M9", 462.250, 165.500],
  ["M9", 462.250, 168.500],
  ["M9", 462.250, 206.500],
  ["M9", 462.250, 209.500],
  ["M9", 462.250, 212.500],
  ["M9", 462.250, 215.500],
  ["M9", 462.250, 218.500],
  ["M9", 512.250, 6.500],
  ["M9", 512.250, 9.500],
  ["M9", 512.250, 12.500],
  ["M9", 512.250, 15.500],
  ["M9", 512.250, 18.500],
  ["M9", 512.250, 56.500],
  ["M9", 512.250, 59.500],
  ["M9", 512.250, 62.500],
  ["M9", 512.250, 65.500],
  ["M9", 512.250, 68.500],
  ["M9", 512.250, 106.500],
  ["M9", 512.250, 109.500],
  ["M9", 512.250, 112.500],
  ["M9", 512.250, 115.500],
  ["M9", 512.250, 118.500],
  ["M9", 512.250, 156.500],
  ["M9", 512.250, 159.500],
  ["M9", 512.250, 162.500],
  ["M9", 512.250, 165.500],
  ["M9", 512.250, 168.500],
  ["M9", 512.250, 206.500],
  ["M9", 512.250, 209.500],
  ["M9", 512.250, 212.500],
  ["M9", 512.250, 215.500],
  ["M9", 512.250, 218.500],
]
sources.VSS = [
  ["M9", 6.000, 31.500],
  ["M9", 6.000, 34.500],
  ["M9", 6.000, 37.500],
  ["M9", 6.000, 40.500],
  ["M9", 6.000, 43.500],
  ["M9", 6.000, 81.500],
  ["M9", 6.000, 84.500],
  ["M9", 6.000, 87.500],
  ["M9", 6.000, 90.500],
  ["M9", 6.000, 93.500],
  ["M9", 6.000, 131.500],
  ["M9", 6.000, 134.500],
  ["M9", 6.000, 137.500],
  ["M9", 6.000, 140.500],
  ["M9", 6.000, 143.500],
  ["M9", 6.000, 181.500],
  ["M9", 6.000, 184.500],
  ["M9", 6.000, 187.500],
  ["M9", 6.000, 190.500],
  ["M9", 6.000, 193.500],
  ["M9", 6.000, 231.500],
  ["M9", 6.000, 234.500],
  ["M9", 6.000, 237.500],
  ["M9", 6.000, 240.500],
  ["M9", 6.000, 243.500],
  ["M9", 6.000, 281.500],
  ["M9", 6.000, 284.500],
  ["M9", 6.000, 287.500],
  ["M9", 6.000, 290.500],
  ["M9", 6.000, 293.500],
  ["M9", 6.000, 331.500],
  ["M9", 6.000, 334.500],
  ["M9", 6.000, 337.500],
  ["M9", 6.000, 340.500],
  ["M9", 6.000, 343.500],
  ["M9", 56.000, 31.500],
  ["M9", 56.000, 34.500],
  ["M9", 56.000, 37.500],
  ["M9", 56.000, 40.500],
  ["M9", 56.000, 43.500],
  ["M9", 56.000, 81.500],
  ["M9", 56.000, 84.500],
  ["M9", 56.000, 87.500],
  ["M9", 56.000, 90.500],
  ["M9", 56.000, 93.500],
  ["M9", 56.000, 131.500],
  ["M9", 56.000, 134.500],
  ["M9", 56.000, 137.500],
  ["M9", 56.000, 140.500],
  ["M9", 56.000, 143.500],
  ["M9", 56.000, 181.500],
  ["M9", 56.000, 184.500],
  ["M9", 56.000, 187.500],
  ["M9", 56.000, 190.500],
  ["M9", 56.000, 193.500],
  ["M9", 56.000, 231.500],
  ["M9", 56.000, 234.500],
  ["M9", 56.000, 237.500],
  ["M9", 56.000, 240.500],
  ["M9", 56.000, 243.500],
  ["M9", 56.000, 281.500],
  ["M9", 56.000, 284.500],
  ["M9", 56.000, 287.500],
  ["M9", 56.000, 290.500],
  ["M9", 56.000, 293.500],
  ["M9", 56.000, 331.500],
  ["M9", 56.000, 334.500],
  ["M9", 56.000, 337.500],
  ["M9", 56.000, 340.500],
  ["M9", 56.000, 343.500],
  ["M9", 106.000, 31.500],
  ["M9", 106.000, 34.500],
  ["M9", 106.000, 37.500],
  ["M9", 106.000, 40.500],
  ["M9", 106.000, 43.500],
  ["M9", 106.000, 81.500],
  ["M9", 106.000, 84.500],
  ["M9", 106.000, 87.500],
  ["M9", 106.000, 90.500],
  ["M9", 106.000, 93.500],
  ["M9", 106.000, 131.500],
  ["M9", 106.000, 134.500],
  ["M9", 106.000, 137.500],
  ["M9", 106.000, 140.500],
  ["M9", 106.000, 143.500],
  ["M9", 106.000, 181.500],
  ["M9", 106.000, 184.500],
  ["M9", 106.000, 187.500],
  ["M9", 106.000, 190.500],
  ["M9", 106.000, 193.500],
  ["M9", 106.000, 231.500],
  ["M9", 106.000, 234.500],
  ["M9", 106.000, 237.500],
  ["M9", 106.000, 240.500],
  ["M9", 106.000, 243.500],
  ["M9", 106.000, 281.500],
  ["M9", 106.000, 284.500],
  ["M9", 106.000, 287.500],
  ["M9", 106.000, 290.500],
  ["M9", 106.000, 293.500],
  ["M9", 106.000, 331.500],
  ["M9", 106.000, 334.500],
  ["M9", 106.000, 337.500],
  ["M9", 106.000, 340.500],
  ["M9", 106.000, 343.500],
  ["M9", 156.000, 31.500],
  ["M9", 156.000, 34.500],
  ["M9", 156.000, 37.500],
  ["M9", 156.000, 40.500],
  ["M9", 156.000, 43.500],
  ["M9", 156.000, 81.500],
  ["M9", 156.000, 84.500],
  ["M9", 156.000, 87.500],
  ["M9", 156.000, 90.500],
  ["M9", 156.000, 93.500],
  ["M9", 156.000, 131.500],
  ["M9", 156.000, 134.500],
  ["M9", 156.000, 137.500],
  ["M9", 156.000, 140.500],
  ["M9", 156.000, 143.500],
  ["M9", 156.000, 181.500],
  ["M9", 156.000, 184.500],
  ["M9", 156.000, 187.500],
  ["M9", 156.000, 190.500],
  ["M9", 156.000, 193.500],
  ["M9", 156.000, 231.500],
  ["M9", 156.000, 234.500],
  ["M9", 156.000, 237.500],
  ["M9", 156.000, 240.500],
  ["M9", 156.000, 243.500],
  ["M9", 156.000, 281.500],
  ["M9", 156.000, 284.500],
  ["M9", 156.000, 287.500],
  ["M9", 156.000, 290.500],
  ["M9", 156.000, 293.500],
  ["M9", 156.000, 331.500],
  ["M9", 156.000, 334.500],
  ["M9", 156.000, 337.500],
  ["M9", 156.000, 340.500],
  ["M9", 156.000, 343.500],
  ["M9", 206.000, 31.500],
  ["M9", 206.000, 34.500],
  ["M9", 206.000, 37.500],
  ["M9", 206.000, 40.500],
  ["M9", 206.000, 43.500],
  ["M9", 206.000, 81.500],
  ["M9", 206.000, 84.500],
  ["M9", 206.000, 87.500],
  ["M9", 206.000, 90.500],
  ["M9", 206.000, 93.500],
  ["M9", 206.000, 131.500],
  ["M9", 206.000, 134.500],
  ["M9", 206.000, 137.500],
  ["M9", 206.000, 140.500],
  ["M9", 206.000, 143.500],
  ["M9", 206.000, 181.500],
  ["M9", 206.000, 184.500],
  ["M9", 206.000, 187.500],
  ["M9", 206.000, 190.500],
  ["M9", 206.000, 193.500],
  ["M9", 206.000, 231.500],
  ["M9", 206.000, 234.500],
  ["M9", 206.000, 237.500],
  ["M9", 206.000, 240.500],
  ["M9", 206.000, 243.500],
  ["M9", 206.000, 281.500],
  ["M9", 206.000, 284.500],
  ["M9", 206.000, 287.500],
  ["M9", 206.000, 290.500],
  ["M9", 206.000, 293.500],
  ["M9", 206.000, 331.500],
  ["M9", 206.000, 334.500],
  ["M9", 206.000, 337.500],
  ["M9", 206.000, 340.500],
  ["M9", 206.000, 343.500],
  ["M9", 256.000, 31.500],
  ["M9", 256.000, 34.500],
  ["M9", 256.000, 37.500],
  ["M9", 256.000, 40.500],
  ["M9", 256.000, 43.500],
  ["M9", 256.000, 81.500],
  ["M9", 256.000, 84.500],
  ["M9", 256.000, 87.500],
  ["M9", 256.000, 90.500],
  ["M9", 256.000, 93.500],
  ["M9", 256.000, 131.500],
  ["M9", 256.000, 134.500],
  ["M9", 256.000, 137.500],
  ["M9", 256.000, 140.500],
  ["M9", 256.000, 143.500],
  ["M9", 256.000, 181.500],
  ["M9", 256.000, 184.500],
  ["M9", 256.000, 187.500],
  ["M9", 256.000, 190.500],
  ["M9", 256.000, 193.500],
  ["M9", 256.000, 231.500],
  ["M9", 256.000, 234.500],
  ["M9", 256.000, 237.500],
  ["M9", 256.000, 240.500],
  ["M9", 256.000, 243.500],
  ["M9", 256.000, 281.500],
  ["M9", 256.000, 284.500],
  ["M9", 256.000, 287.500],
  ["M9", 256.000, 290.500],
  ["M9", 256.000, 293.500],
  ["M9", 256.000, 331.500],
  ["M9", 256.000, 334.500],
  ["M9", 256.000, 337.500],
  ["M9", 256.000, 340.500],
  ["M9", 256.000, 343.500],
  ["M9", 306.000, 31.500],
  ["M9", 306.000, 34.500],
  ["M9", 306.000, 37.500],
  ["M9", 306.000, 40.500],
  ["M9", 306.000, 43.500],
  ["M9", 306.000, 81.500],
  ["M9", 306.000, 84.500],
  ["M9", 306.000, 87.500],
  ["M9", 306.000, 90.500],
  ["M9", 306.000, 93.500],
  ["M9", 306.000, 131.500],
  ["M9", 306.000, 134.500],
  ["M9", 306.000, 137.500],
  ["M9", 306.000, 140.500],
  ["M9", 306.000, 143.500],
  ["M9", 306.000, 181.500],
  ["M9", 306.000, 184.500],
  ["M9", 306.000, 187.500],
  ["M9", 306.000, 190.500],
  ["M9", 306.000, 193.500],
  ["M9", 306.000, 231.500],
  ["M9", 306.000, 234.500],
  ["M9", 306.000, 237.500],
  ["M9", 306.000, 240.500],
  ["M9", 306.000, 243.500],
  ["M9", 306.000, 281.500],
  ["M9", 306.000, 284.500],
  ["M9", 306.000, 287.500],
  ["M9", 306.000, 290.500],
  ["M9", 306.000, 293.500],
  ["M9", 306.000, 331.500],
  ["M9", 306.000, 334.500],
  ["M9", 306.000, 337.500],
  ["M9", 306.000, 340.500],
  ["M9", 306.000, 343.500],
  ["M9", 356.000, 31.500],
  ["M9", 356.000, 34.500],
  ["M9", 356.000, 37.500],
  ["M9", 356.000, 40.500],
  ["M9", 356.000, 43.500],
  ["M9", 356.000, 81.500],
  ["M9", 356.000, 84.500],
  ["M9", 356.000, 87.500],
  ["M9", 356.000, 90.500],
  ["M9", 356.000, 93.500],
  ["M9", 356.000, 131.500],
  ["M9", 356.000, 134.500],
  ["M9", 356.000, 137.500],
  ["M9", 356.000, 140.500],
  ["M9", 356.000, 143.500],
  ["M9", 356.000, 181.500],
  ["M9", 356.000, 184.500],
  ["M9", 356.000, 187.500],
  ["M9", 356.000, 190.500],
  ["M9", 356.000, 193.500],
  ["M9", 356.000, 231.500],
  ["M9", 356.000, 234.500],
  ["M9", 356.000, 237.500],
  ["M9", 356.000, 240.500],
  ["M9", 356.000, 243.500],
  ["M9", 406.000, 31.500],
  ["M9", 406.000, 34.500],
  ["M9", 406.000, 37.500],
  ["M9", 406.000, 40.500],
  ["M9", 406.000, 43.500],
  ["M9", 406.000, 81.500],
  ["M9", 406.000, 84.500],
  ["M9", 406.000, 87.500],
  ["M9", 406.000, 90.500],
  ["M9", 406.000, 93.500],
  ["M9", 406.000, 131.500],
  ["M9", 406.000, 134.500],
  ["M9", 406.000, 137.500],
  ["M9", 406.000, 140.500],
  ["M9", 406.000, 143.500],
  ["M9", 406.000, 181.500],
  ["M9", 406.000, 184.500],
  ["M9", 406.000, 187.500],
  ["M9", 406.000, 190.500],
  ["M9", 406.000, 193.500],
  ["M9", 406.000, 231.500],
  ["M9", 406.000, 234.500],
  ["M9", 406.000, 237.500],
  ["M9", 406.000, 240.500],
  ["M9", 406.000, 243.500],
  ["M9", 456.000, 31.500],
  ["M9", 456.000, 34.500],
  ["M9", 456.000, 37.500],
  ["M9", 456.000, 40.500],
  ["M9", 456.000, 43.500],
  ["M9", 456.000, 81.500],
  ["M9", 456.000, 84.500],
  ["M9", 456.000, 87.500],
  ["M9", 456.000, 90.500],
  ["M9", 456.000, 93.500],
  ["M9", 456.000, 131.500],
  ["M9", 456.000, 134.500],
  ["M9", 456.000, 137.500],
  ["M9", 456.000, 140.500],
  ["M9", 456.000, 143.500],
  ["M9", 456.000, 181.500],
  ["M9", 456.000, 184.500],
  ["M9", 456.000, 187.500],
  ["M9", 456.000, 190.500],
  ["M9", 456.000, 193.500],
  ["M9", 456.000, 231.500],
  ["M9", 456.000, 234.500],
  ["M9", 456.000, 237.500],
  ["M9", 456.000, 240.500],
  ["M9", 456.000, 243.500],
  ["M9", 506.000, 31.500],
  ["M9", 506.000, 34.500],
  ["M9", 506.000, 37.500],
  ["M9", 506.000, 40.500],
  ["M9", 506.000, 43.500],
  ["M9", 506.000, 81.500],
  ["M9", 506.000, 84.500],
  ["M9", 506.000, 87.500],
  ["M9", 506.000, 90.500],
  ["M9", 506.000, 93.500],
  ["M9", 506.000, 131.500],
  ["M9", 506.000, 134.500],
  ["M9", 506.000, 137.500],
  ["M9", 506.000, 140.500],
  ["M9", 506.000, 143.500],
  ["M9", 506.000, 181.500],
  ["M9", 506.000, 184.500],
  ["M9", 506.000, 187.500],
  ["M9", 506.000, 190.500],
  ["M9", 506.000, 193.500],
  ["M9", 506.000, 231.500],
  ["M9", 506.000, 234.500],
  ["M9", 506.000, 237.500],
  ["M9", 506.000, 240.500],
  ["M9", 506.000, 243.500],
]
