# Supply feed points of the top, from the bump grid that flow/fdt_top/floorplan.tcl writes to
# build/fdt_top/2_floorplan/bumps.toml; copied here when the floorplan's bump grid changes.
[power]
sources.VDD = [
  ["M9", 18.500, 6.500],
  ["M9", 18.500, 9.500],
  ["M9", 18.500, 12.500],
  ["M9", 18.500, 15.500],
  ["M9", 18.500, 18.500],
  ["M9", 18.500, 56.500],
  ["M9", 18.500, 59.500],
  ["M9", 18.500, 62.500],
  ["M9", 18.500, 65.500],
  ["M9", 18.500, 68.500],
  ["M9", 18.500, 106.500],
  ["M9", 18.500, 109.500],
  ["M9", 18.500, 112.500],
  ["M9", 18.500, 115.500],
  ["M9", 18.500, 118.500],
  ["M9", 18.500, 156.500],
  ["M9", 18.500, 159.500],
  ["M9", 18.500, 162.500],
  ["M9", 18.500, 165.500],
  ["M9", 18.500, 168.500],
  ["M9", 18.500, 206.500],
  ["M9", 18.500, 209.500],
  ["M9", 18.500, 212.500],
  ["M9", 18.500, 215.500],
  ["M9", 18.500, 218.500],
  ["M9", 18.500, 256.500],
  ["M9", 18.500, 259.500],
  ["M9", 18.500, 262.500],
  ["M9", 18.500, 265.500],
  ["M9", 18.500, 268.500],
  ["M9", 18.500, 306.500],
  ["M9", 18.500, 309.500],
  ["M9", 18.500, 312.500],
  ["M9", 18.500, 315.500],
  ["M9", 18.500, 318.500],
  ["M9", 18.500, 356.500],
  ["M9", 18.500, 359.500],
  ["M9", 18.500, 362.500],
  ["M9", 18.500, 365.500],
  ["M9", 18.500, 368.500],
  ["M9", 68.500, 6.500],
  ["M9", 68.500, 9.500],
  ["M9", 68.500, 12.500],
  ["M9", 68.500, 15.500],
  ["M9", 68.500, 18.500],
  ["M9", 68.500, 56.500],
  ["M9", 68.500, 59.500],
  ["M9", 68.500, 62.500],
  ["M9", 68.500, 65.500],
  ["M9", 68.500, 68.500],
  ["M9", 68.500, 106.500],
  ["M9", 68.500, 109.500],
  ["M9", 68.500, 112.500],
  ["M9", 68.500, 115.500],
  ["M9", 68.500, 118.500],
  ["M9", 68.500, 156.500],
  ["M9", 68.500, 159.500],
  ["M9", 68.500, 162.500],
  ["M9", 68.500, 165.500],
  ["M9", 68.500, 168.500],
  ["M9", 68.500, 206.500],
  ["M9", 68.500, 209.500],
  ["M9", 68.500, 212.500],
  ["M9", 68.500, 215.500],
  ["M9", 68.500, 218.500],
  ["M9", 68.500, 256.500],
  ["M9", 68.500, 259.500],
  ["M9", 68.500, 262.500],
  ["M9", 68.500, 265.500],
  ["M9", 68.500, 268.500],
  ["M9", 68.500, 306.500],
  ["M9", 68.500, 309.500],
  ["M9", 68.500, 312.500],
  ["M9", 68.500, 315.500],
  ["M9", 68.500, 318.500],
  ["M9", 68.500, 356.500],
  ["M9", 68.500, 359.500],
  ["M9", 68.500, 362.500],
  ["M9", 68.500, 365.500],
  ["M9", 68.500, 368.500],
  ["M9", 118.500, 6.500],
  ["M9", 118.500, 9.500],
  ["M9", 118.500, 12.500],
  ["M9", 118.500, 15.500],
  ["M9", 118.500, 18.500],
  ["M9", 118.500, 56.500],
  ["M9", 118.500, 59.500],
  ["M9", 118.500, 62.500],
  ["M9", 118.500, 65.500],
  ["M9", 118.500, 68.500],
  ["M9", 118.500, 106.500],
  ["M9", 118.500, 109.500],
  ["M9", 118.500, 112.500],
  ["M9", 118.500, 115.500],
  ["M9", 118.500, 118.500],
  ["M9", 118.500, 156.500],
  ["M9", 118.500, 159.500],
  ["M9", 118.500, 162.500],
  ["M9", 118.500, 165.500],
  ["M9", 118.500, 168.500],
  ["M9", 118.500, 206.500],
  ["M9", 118.500, 209.500],
  ["M9", 118.500, 212.500],
  ["M9", 118.500, 215.500],
  ["M9", 118.500, 218.500],
  ["M9", 118.500, 256.500],
  ["M9", 118.500, 259.500],
  ["M9", 118.500, 262.500],
  ["M9", 118.500, 265.500],
  ["M9", 118.500, 268.500],
  ["M9", 118.500, 306.500],
  ["M9", 118.500, 309.500],
  ["M9", 118.500, 312.500],
  ["M9", 118.500, 315.500],
  ["M9", 118.500, 318.500],
  ["M9", 118.500, 356.500],
  ["M9", 118.500, 359.500],
  ["M9", 118.500, 362.500],
  ["M9", 118.500, 365.500],
  ["M9", 118.500, 368.500],
  ["M9", 168.500, 6.500],
  ["M9", 168.500, 9.500],
  ["M9", 168.500, 12.500],
  ["M9", 168.500, 15.500],
  ["M9", 168.500, 18.500],
  ["M9", 168.500, 56.500],
  ["M9", 168.500, 59.500],
  ["M9", 168.500, 62.500],
  ["M9", 168.500, 65.500],
  ["M9", 168.500, 68.500],
  ["M9", 168.500, 106.500],
  ["M9", 168.500, 109.500],
  ["M9", 168.500, 112.500],
  ["M9", 168.500, 115.500],
  ["M9", 168.500, 118.500],
  ["M9", 168.500, 156.500],
  ["M9", 168.500, 159.500],
  ["M9", 168.500, 162.500],
  ["M9", 168.500, 165.500],
  ["M9", 168.500, 168.500],
  ["M9", 168.500, 206.500],
  ["M9", 168.500, 209.500],
  ["M9", 168.500, 212.500],
  ["M9", 168.500, 215.500],
  ["M9", 168.500, 218.500],
  ["M9", 168.500, 256.500],
  ["M9", 168.500, 259.500],
  ["M9", 168.500, 262.500],
  ["M9", 168.500, 265.500],
  ["M9", 168.500, 268.500],
  ["M9", 168.500, 306.500],
  ["M9", 168.500, 309.500],
  ["M9", 168.500, 312.500],
  ["M9", 168.500, 315.500],
  ["M9", 168.500, 318.500],
  ["M9", 168.500, 356.500],
  ["M9", 168.500, 359.500],
  ["M9", 168.500, 362.500],
  ["M9", 168.500, 365.500],
  ["M9", 168.500, 368.500],
  ["M9", 218.500, 6.500],
  ["M9", 218.500, 9.500],
  ["M9", 218.500, 12.500],
  ["M9", 218.500, 15.500],
  ["M9", 218.500, 18.500],
  ["M9", 218.500, 56.500],
  ["M9", 218.500, 59.500],
  ["M9", 218.500, 62.500],
  ["M9", 218.500, 65.500],
  ["M9", 218.500, 68.500],
  ["M9", 218.500, 106.500],
  ["M9", 218.500, 109.500],
  ["M9", 218.500, 112.500],
  ["M9", 218.500, 115.500],
  ["M9", 218.500, 118.500],
  ["M9", 218.500, 156.500],
  ["M9", 218.500, 159.500],
  ["M9", 218.500, 162.500],
  ["M9", 218.500, 165.500],
  ["M9", 218.500, 168.500],
  ["M9", 218.500, 206.500],
  ["M9", 218.500, 209.500],
  ["M9", 218.500, 212.500],
  ["M9", 218.500, 215.500],
  ["M9", 218.500, 218.500],
  ["M9", 218.500, 256.500],
  ["M9", 218.500, 259.500],
  ["M9", 218.500, 262.500],
  ["M9", 218.500, 265.500],
  ["M9", 218.500, 268.500],
  ["M9", 218.500, 306.500],
  ["M9", 218.500, 309.500],
  ["M9", 218.500, 312.500],
  ["M9", 218.500, 315.500],
  ["M9", 218.500, 318.500],
  ["M9", 218.500, 356.500],
  ["M9", 218.500, 359.500],
  ["M9", 218.500, 362.500],
  ["M9", 218.500, 365.500],
  ["M9", 218.500, 368.500],
  ["M9", 268.500, 6.500],
  ["M9", 268.500, 9.500],
  ["M9", 268.500, 12.500],
  ["M9", 268.500, 15.500],
  ["M9", 268.500, 18.500],
  ["M9", 268.500, 56.500],
  ["M9", 268.500, 59.500],
  ["M9", 268.500, 62.500],
  ["M9", 268.500, 65.500],
  ["M9", 268.500, 68.500],
  ["M9", 268.500, 106.500],
  ["M9", 268.500, 109.500],
  ["M9", 268.500, 112.500],
  ["M9", 268.500, 115.500],
  ["M9", 268.500, 118.500],
  ["M9", 268.500, 156.500],
  ["M9", 268.500, 159.500],
  ["M9", 268.500, 162.500],
  ["M9", 268.500, 165.500],
  ["M9", 268.500, 168.500],
  ["M9", 268.500, 206.500],
  ["M9", 268.500, 209.500],
  ["M9", 268.500, 212.500],
  ["M9", 268.500, 215.500],
  ["M9", 268.500, 218.500],
  ["M9", 268.500, 256.500],
  ["M9", 268.500, 259.500],
  ["M9", 268.500, 262.500],
  ["M9", 268.500, 265.500],
  ["M9", 268.500, 268.500],
  ["M9", 268.500, 306.500],
  ["M9", 268.500, 309.500],
  ["M9", 268.500, 312.500],
  ["M9", 268.500, 315.500],
  ["M9", 268.500, 318.500],
  ["M9", 268.500, 356.500],
  ["M9", 268.500, 359.500],
  ["M9", 268.500, 362.500],
  ["M9", 268.500, 365.500],
  ["M9", 268.500, 368.500],
  ["M9", 318.500, 6.500],
  ["M9", 318.500, 9.500],
  ["M9", 318.500, 12.500],
  ["M9", 318.500, 15.500],
  ["M9", 318.500, 18.500],
  ["M9", 318.500, 56.500],
  ["M9", 318.500, 59.500],
  ["M9", 318.500, 62.500],
  ["M9", 318.500, 65.500],
  ["M9", 318.500, 68.500],
  ["M9", 318.500, 106.500],
  ["M9", 318.500, 109.500],
  ["M9", 318.500, 112.500],
  ["M9", 318.500, 115.500],
  ["M9", 318.500, 118.500],
  ["M9", 318.500, 156.500],
  ["M9", 318.500, 159.500],
  ["M9", 318.500, 162.500],
  ["M9", 318.500, 165.500],
  ["M9", 318.500, 168.500],
  ["M9", 318.500, 206.500],
  ["M9", 318.500, 209.500],
  ["M9", 318.500, 212.500],
  ["M9", 318.500, 215.500],
  ["M9", 318.500, 218.500],
  ["M9", 318.500, 256.500],
  ["M9", 318.500, 259.500],
  ["M9", 318.500, 262.500],
  ["M9", 318.500, 265.500],
  ["M9", 318.500, 268.500],
  ["M9", 318.500, 306.500],
  ["M9", 318.500, 309.500],
  ["M9", 318.500, 312.500],
  ["M9", 318.500, 315.500],
  ["M9", 318.500, 318.500],
  ["M9", 318.500, 356.500],
  ["M9", 318.500, 359.500],
  ["M9", 318.500, 362.500],
  ["M9", 318.500, 365.500],
  ["M9", 318.500, 368.500],
  ["M9", 368.500, 6.500],
  ["M9", 368.500, 9.500],
  ["M9", 368.500, 12.500],
  ["M9", 368.500, 15.500],
  ["M9", 368.500, 18.500],
  ["M9", 368.500, 56.500],
  ["M9", 368.500, 59.500],
  ["M9", 368.500, 62.500],
  ["M9", 368.500, 65.500],
  ["M9", 368.500, 68.500],
  ["M9", 368.500, 106.500],
  ["M9", 368.500, 109.500],
  ["M9", 368.500, 112.500],
  ["M9", 368.500, 115.500],
  ["M9", 368.500, 118.500],
  ["M9", 368.500, 156.500],
  ["M9", 368.500, 159.500],
  ["M9", 368.500, 162.500],
  ["M9", 368.500, 165.500],
  ["M9", 368.500, 168.500],
  ["M9", 368.500, 206.500],
  ["M9", 368.500, 209.500],
  ["M9", 368.500, 212.500],
  ["M9", 368.500, 215.500],
  ["M9", 368.500, 218.500],
  ["M9", 418.500, 6.500],
  ["M9", 418.500, 9.500],
  ["M9", 418.500, 12.500],
  ["M9", 418.500, 15.500],
  ["M9", 418.500, 18.500],
  ["M9", 418.500, 56.500],
  ["M9", 418.500, 59.500],
  ["M9", 418.500, 62.500],
  ["M9", 418.500, 65.500],
  ["M9", 418.500, 68.500],
  ["M9", 418.500, 106.500],
  ["M9", 418.500, 109.500],
  ["M9", 418.500, 112.500],
  ["M9", 418.500, 115.500],
  ["M9", 418.500, 118.500],
  ["M9", 418.500, 156.500],
  ["M9", 418.500, 159.500],
  ["M9", 418.500, 162.500],
  ["M9", 418.500, 165.500],
  ["M9", 418.500, 168.500],
  ["M9", 418.500, 206.500],
  ["M9", 418.500, 209.500],
  ["M9", 418.500, 212.500],
  ["M9", 418.500, 215.500],
  ["M9", 418.500, 218.500],
  ["M9", 468.500, 6.500],
  ["M9", 468.500, 9.500],
  ["M9", 468.500, 12.500],
  ["M9", 468.500, 15.500],
  ["M9", 468.500, 18.500],
  ["M9", 468.500, 56.500],
  ["M9", 468.500, 59.500],
  ["M9", 468.500, 62.500],
  ["M9", 468.500, 65.500],
  ["M9", 468.500, 68.500],
  ["M9", 468.500, 106.500],
  ["M9", 468.500, 109.500],
  ["M9", 468.500, 112.500],
  ["M9", 468.500, 115.500],
  ["M9", 468.500, 118.500],
  ["M9", 468.500, 156.500],
  ["M9", 468.500, 159.500],
  ["M9", 468.500, 162.500],
  ["M9", 468.500, 165.500],
  ["M9", 468.500, 168.500],
  ["M9", 468.500, 206.500],
  ["M9", 468.500, 209.500],
  ["M9", 468.500, 212.500],
  ["M9", 468.500, 215.500],
  ["M9", 468.500, 218.500],
  ["M9", 518.500, 6.500],
  ["M9", 518.500, 9.500],
  ["M9", 518.500, 12.500],
  ["M9", 518.500, 15.500],
  ["M9", 518.500, 18.500],
  ["M9", 518.500, 56.500],
  ["M9", 518.500, 59.500],
  ["M9", 518.500, 62.500],
  ["M9", 518.500, 65.500],
  ["M9", 518.500, 68.500],
  ["M9", 518.500, 106.500],
  ["M9", 518.500, 109.500],
  ["M9", 518.500, 112.500],
  ["M9", 518.500, 115.500],
  ["M9", 518.500, 118.500],
  ["M9", 518.500, 156.500],
  ["M9", 518.500, 159.500],
  ["M9", 518.500, 162.500],
  ["M9", 518.500, 165.500],
  ["M9", 518.500, 168.500],
  ["M9", 518.500, 206.500],
  ["M9", 518.500, 209.500],
  ["M9", 518.500, 212.500],
  ["M9", 518.500, 215.500],
  ["M9", 518.500, 218.500],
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
