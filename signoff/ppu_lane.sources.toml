# Written by scripts/power_sources.py from build/ppu_lane/5_3_place.def
# The chip's TopMetal2 straps, a VDD and VSS pair every 200 um, feed the level here.
[power]
sources.VDD = [
  ["TopMetal1", 58.840, 50.000],
  ["TopMetal1", 58.840, 250.000],
  ["TopMetal1", 58.840, 450.000],
  ["TopMetal1", 58.840, 650.000],
  ["TopMetal1", 128.840, 50.000],
  ["TopMetal1", 128.840, 250.000],
  ["TopMetal1", 128.840, 450.000],
  ["TopMetal1", 128.840, 650.000],
  ["TopMetal1", 198.840, 50.000],
  ["TopMetal1", 198.840, 250.000],
  ["TopMetal1", 198.840, 450.000],
  ["TopMetal1", 198.840, 650.000],
  ["TopMetal1", 268.840, 50.000],
  ["TopMetal1", 268.840, 250.000],
  ["TopMetal1", 268.840, 450.000],
  ["TopMetal1", 268.840, 650.000],
  ["TopMetal1", 338.840, 50.000],
  ["TopMetal1", 338.840, 250.000],
  ["TopMetal1", 338.840, 450.000],
  ["TopMetal1", 338.840, 650.000],
  ["TopMetal1", 408.840, 50.000],
  ["TopMetal1", 408.840, 250.000],
  ["TopMetal1", 408.840, 450.000],
  ["TopMetal1", 408.840, 650.000],
  ["TopMetal1", 478.840, 50.000],
  ["TopMetal1", 478.840, 250.000],
  ["TopMetal1", 478.840, 450.000],
  ["TopMetal1", 478.840, 650.000],
  ["TopMetal1", 548.840, 50.000],
  ["TopMetal1", 548.840, 250.000],
  ["TopMetal1", 548.840, 450.000],
  ["TopMetal1", 548.840, 650.000],
  ["TopMetal1", 618.840, 50.000],
  ["TopMetal1", 618.840, 250.000],
  ["TopMetal1", 618.840, 450.000],
  ["TopMetal1", 618.840, 650.000],
  ["TopMetal1", 688.840, 50.000],
  ["TopMetal1", 688.840, 250.000],
  ["TopMetal1", 688.840, 450.000],
  ["TopMetal1", 688.840, 650.000],
  ["TopMetal1", 758.840, 50.000],
  ["TopMetal1", 758.840, 250.000],
  ["TopMetal1", 758.840, 450.000],
  ["TopMetal1", 758.840, 650.000],
  ["TopMetal1", 828.840, 50.000],
  ["TopMetal1", 828.840, 250.000],
  ["TopMetal1", 828.840, 450.000],
  ["TopMetal1", 828.840, 650.000],
  ["TopMetal1", 898.840, 50.000],
  ["TopMetal1", 898.840, 250.000],
  ["TopMetal1", 898.840, 450.000],
  ["TopMetal1", 898.840, 650.000],
  ["TopMetal1", 968.840, 50.000],
  ["TopMetal1", 968.840, 250.000],
  ["TopMetal1", 968.840, 450.000],
  ["TopMetal1", 968.840, 650.000],
  ["TopMetal1", 1038.840, 50.000],
  ["TopMetal1", 1038.840, 250.000],
  ["TopMetal1", 1038.840, 450.000],
  ["TopMetal1", 1038.840, 650.000],
  ["TopMetal1", 1108.840, 50.000],
  ["TopMetal1", 1108.840, 250.000],
  ["TopMetal1", 1108.840, 450.000],
  ["TopMetal1", 1108.840, 650.000],
  ["TopMetal1", 1178.840, 50.000],
  ["TopMetal1", 1178.840, 250.000],
  ["TopMetal1", 1178.840, 450.000],
  ["TopMetal1", 1178.840, 650.000],
  ["TopMetal1", 1248.840, 50.000],
  ["TopMetal1", 1248.840, 250.000],
  ["TopMetal1", 1248.840, 450.000],
  ["TopMetal1", 1248.840, 650.000],
  ["TopMetal1", 1318.840, 50.000],
  ["TopMetal1", 1318.840, 250.000],
  ["TopMetal1", 1318.840, 450.000],
  ["TopMetal1", 1318.840, 650.000],
  ["TopMetal1", 1388.840, 50.000],
  ["TopMetal1", 1388.840, 250.000],
  ["TopMetal1", 1388.840, 450.000],
  ["TopMetal1", 1388.840, 650.000],
  ["TopMetal1", 1458.840, 50.000],
  ["TopMetal1", 1458.840, 250.000],
  ["TopMetal1", 1458.840, 450.000],
  ["TopMetal1", 1458.840, 650.000],
  ["TopMetal1", 1528.840, 50.000],
  ["TopMetal1", 1528.840, 250.000],
  ["TopMetal1", 1528.840, 450.000],
  ["TopMetal1", 1528.840, 650.000],
]
sources.VSS = [
  ["TopMetal1", 23.840, 150.000],
  ["TopMetal1", 23.840, 350.000],
  ["TopMetal1", 23.840, 550.000],
  ["TopMetal1", 23.840, 750.000],
  ["TopMetal1", 93.840, 150.000],
  ["TopMetal1", 93.840, 350.000],
  ["TopMetal1", 93.840, 550.000],
  ["TopMetal1", 93.840, 750.000],
  ["TopMetal1", 163.840, 150.000],
  ["TopMetal1", 163.840, 350.000],
  ["TopMetal1", 163.840, 550.000],
  ["TopMetal1", 163.840, 750.000],
  ["TopMetal1", 233.840, 150.000],
  ["TopMetal1", 233.840, 350.000],
  ["TopMetal1", 233.840, 550.000],
  ["TopMetal1", 233.840, 750.000],
  ["TopMetal1", 303.840, 150.000],
  ["TopMetal1", 303.840, 350.000],
  ["TopMetal1", 303.840, 550.000],
  ["TopMetal1", 303.840, 750.000],
  ["TopMetal1", 373.840, 150.000],
  ["TopMetal1", 373.840, 350.000],
  ["TopMetal1", 373.840, 550.000],
  ["TopMetal1", 373.840, 750.000],
  ["TopMetal1", 443.840, 150.000],
  ["TopMetal1", 443.840, 350.000],
  ["TopMetal1", 443.840, 550.000],
  ["TopMetal1", 443.840, 750.000],
  ["TopMetal1", 513.840, 150.000],
  ["TopMetal1", 513.840, 350.000],
  ["TopMetal1", 513.840, 550.000],
  ["TopMetal1", 513.840, 750.000],
  ["TopMetal1", 583.840, 150.000],
  ["TopMetal1", 583.840, 350.000],
  ["TopMetal1", 583.840, 550.000],
  ["TopMetal1", 583.840, 750.000],
  ["TopMetal1", 653.840, 150.000],
  ["TopMetal1", 653.840, 350.000],
  ["TopMetal1", 653.840, 550.000],
  ["TopMetal1", 653.840, 750.000],
  ["TopMetal1", 723.840, 150.000],
  ["TopMetal1", 723.840, 350.000],
  ["TopMetal1", 723.840, 550.000],
  ["TopMetal1", 723.840, 750.000],
  ["TopMetal1", 793.840, 150.000],
  ["TopMetal1", 793.840, 350.000],
  ["TopMetal1", 793.840, 550.000],
  ["TopMetal1", 793.840, 750.000],
  ["TopMetal1", 863.840, 150.000],
  ["TopMetal1", 863.840, 350.000],
  ["TopMetal1", 863.840, 550.000],
  ["TopMetal1", 863.840, 750.000],
  ["TopMetal1", 933.840, 150.000],
  ["TopMetal1", 933.840, 350.000],
  ["TopMetal1", 933.840, 550.000],
  ["TopMetal1", 933.840, 750.000],
  ["TopMetal1", 1003.840, 150.000],
  ["TopMetal1", 1003.840, 350.000],
  ["TopMetal1", 1003.840, 550.000],
  ["TopMetal1", 1003.840, 750.000],
  ["TopMetal1", 1073.840, 150.000],
  ["TopMetal1", 1073.840, 350.000],
  ["TopMetal1", 1073.840, 550.000],
  ["TopMetal1", 1073.840, 750.000],
  ["TopMetal1", 1143.840, 150.000],
  ["TopMetal1", 1143.840, 350.000],
  ["TopMetal1", 1143.840, 550.000],
  ["TopMetal1", 1143.840, 750.000],
  ["TopMetal1", 1213.840, 150.000],
  ["TopMetal1", 1213.840, 350.000],
  ["TopMetal1", 1213.840, 550.000],
  ["TopMetal1", 1213.840, 750.000],
  ["TopMetal1", 1283.840, 150.000],
  ["TopMetal1", 1283.840, 350.000],
  ["TopMetal1", 1283.840, 550.000],
  ["TopMetal1", 1283.840, 750.000],
  ["TopMetal1", 1353.840, 150.000],
  ["TopMetal1", 1353.840, 350.000],
  ["TopMetal1", 1353.840, 550.000],
  ["TopMetal1", 1353.840, 750.000],
  ["TopMetal1", 1423.840, 150.000],
  ["TopMetal1", 1423.840, 350.000],
  ["TopMetal1", 1423.840, 550.000],
  ["TopMetal1", 1423.840, 750.000],
  ["TopMetal1", 1493.840, 150.000],
  ["TopMetal1", 1493.840, 350.000],
  ["TopMetal1", 1493.840, 550.000],
  ["TopMetal1", 1493.840, 750.000],
  ["TopMetal1", 1563.840, 150.000],
  ["TopMetal1", 1563.840, 350.000],
  ["TopMetal1", 1563.840, 550.000],
  ["TopMetal1", 1563.840, 750.000],
]
