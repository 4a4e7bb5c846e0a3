# Written by scripts/power_sources.py from build/borage_ppu/5_3_place.def
# The chip's TopMetal2 straps, a VDD and VSS pair every 200 um, feed the level here.
[power]
sources.VDD = [
  ["TopMetal1", 16.840, 50.000],
  ["TopMetal1", 16.840, 250.000],
  ["TopMetal1", 16.840, 450.000],
  ["TopMetal1", 16.840, 650.000],
  ["TopMetal1", 16.840, 850.000],
  ["TopMetal1", 16.840, 1050.000],
  ["TopMetal1", 16.840, 1250.000],
  ["TopMetal1", 16.840, 1450.000],
  ["TopMetal1", 16.840, 1650.000],
  ["TopMetal1", 16.840, 1850.000],
  ["TopMetal1", 16.840, 2050.000],
  ["TopMetal1", 16.840, 2250.000],
  ["TopMetal1", 16.840, 2450.000],
  ["TopMetal1", 16.840, 2650.000],
  ["TopMetal1", 16.840, 2850.000],
  ["TopMetal1", 16.840, 3050.000],
  ["TopMetal1", 16.840, 3250.000],
  ["TopMetal1", 16.840, 3450.000],
  ["TopMetal1", 16.840, 3650.000],
  ["TopMetal1", 99.160, 50.000],
  ["TopMetal1", 99.160, 250.000],
  ["TopMetal1", 99.160, 450.000],
  ["TopMetal1", 99.160, 650.000],
  ["TopMetal1", 99.160, 850.000],
  ["TopMetal1", 99.160, 1050.000],
  ["TopMetal1", 99.160, 1250.000],
  ["TopMetal1", 99.160, 1450.000],
  ["TopMetal1", 99.160, 1650.000],
  ["TopMetal1", 99.160, 1850.000],
  ["TopMetal1", 99.160, 2050.000],
  ["TopMetal1", 99.160, 2250.000],
  ["TopMetal1", 99.160, 2450.000],
  ["TopMetal1", 99.160, 2650.000],
  ["TopMetal1", 99.160, 2850.000],
  ["TopMetal1", 99.160, 3050.000],
  ["TopMetal1", 99.160, 3250.000],
  ["TopMetal1", 99.160, 3450.000],
  ["TopMetal1", 99.160, 3650.000],
  ["TopMetal1", 169.160, 50.000],
  ["TopMetal1", 169.160, 250.000],
  ["TopMetal1", 169.160, 450.000],
  ["TopMetal1", 169.160, 650.000],
  ["TopMetal1", 169.160, 850.000],
  ["TopMetal1", 169.160, 1050.000],
  ["TopMetal1", 169.160, 1250.000],
  ["TopMetal1", 169.160, 1450.000],
  ["TopMetal1", 169.160, 1650.000],
  ["TopMetal1", 169.160, 1850.000],
  ["TopMetal1", 169.160, 2050.000],
  ["TopMetal1", 169.160, 2250.000],
  ["TopMetal1", 169.160, 2450.000],
  ["TopMetal1", 169.160, 2650.000],
  ["TopMetal1", 169.160, 2850.000],
  ["TopMetal1", 169.160, 3050.000],
  ["TopMetal1", 169.160, 3250.000],
  ["TopMetal1", 169.160, 3450.000],
  ["TopMetal1", 169.160, 3650.000],
  ["TopMetal1", 239.160, 50.000],
  ["TopMetal1", 239.160, 250.000],
  ["TopMetal1", 239.160, 450.000],
  ["TopMetal1", 239.160, 650.000],
  ["TopMetal1", 239.160, 850.000],
  ["TopMetal1", 239.160, 1050.000],
  ["TopMetal1", 239.160, 1250.000],
  ["TopMetal1", 239.160, 1450.000],
  ["TopMetal1", 239.160, 1650.000],
  ["TopMetal1", 239.160, 1850.000],
  ["TopMetal1", 239.160, 2050.000],
  ["TopMetal1", 239.160, 2250.000],
  ["TopMetal1", 239.160, 2450.000],
  ["TopMetal1", 239.160, 2650.000],
  ["TopMetal1", 239.160, 2850.000],
  ["TopMetal1", 239.160, 3050.000],
  ["TopMetal1", 239.160, 3250.000],
  ["TopMetal1", 239.160, 3450.000],
  ["TopMetal1", 239.160, 3650.000],
  ["TopMetal1", 309.160, 50.000],
  ["TopMetal1", 309.160, 250.000],
  ["TopMetal1", 309.160, 450.000],
  ["TopMetal1", 309.160, 650.000],
  ["TopMetal1", 309.160, 850.000],
  ["TopMetal1", 309.160, 1050.000],
  ["TopMetal1", 309.160, 1250.000],
  ["TopMetal1", 309.160, 1450.000],
  ["TopMetal1", 309.160, 1650.000],
  ["TopMetal1", 309.160, 1850.000],
  ["TopMetal1", 309.160, 2050.000],
  ["TopMetal1", 309.160, 2250.000],
  ["TopMetal1", 309.160, 2450.000],
  ["TopMetal1", 309.160, 2650.000],
  ["TopMetal1", 309.160, 2850.000],
  ["TopMetal1", 309.160, 3050.000],
  ["TopMetal1", 309.160, 3250.000],
  ["TopMetal1", 309.160, 3450.000],
  ["TopMetal1", 309.160, 3650.000],
  ["TopMetal1", 379.160, 50.000],
  ["TopMetal1", 379.160, 250.000],
  ["TopMetal1", 379.160, 450.000],
  ["TopMetal1", 379.160, 650.000],
  ["TopMetal1", 379.160, 850.000],
  ["TopMetal1", 379.160, 1050.000],
  ["TopMetal1", 379.160, 1250.000],
  ["TopMetal1", 379.160, 1450.000],
  ["TopMetal1", 379.160, 1650.000],
  ["TopMetal1", 379.160, 1850.000],
  ["TopMetal1", 379.160, 2050.000],
  ["TopMetal1", 379.160, 2250.000],
  ["TopMetal1", 379.160, 2450.000],
  ["TopMetal1", 379.160, 2650.000],
  ["TopMetal1", 379.160, 2850.000],
  ["TopMetal1", 379.160, 3050.000],
  ["TopMetal1", 379.160, 3250.000],
  ["TopMetal1", 379.160, 3450.000],
  ["TopMetal1", 379.160, 3650.000],
  ["TopMetal1", 449.160, 50.000],
  ["TopMetal1", 449.160, 250.000],
  ["TopMetal1", 449.160, 450.000],
  ["TopMetal1", 449.160, 650.000],
  ["TopMetal1", 449.160, 850.000],
  ["TopMetal1", 449.160, 1050.000],
  ["TopMetal1", 449.160, 1250.000],
  ["TopMetal1", 449.160, 1450.000],
  ["TopMetal1", 449.160, 1650.000],
  ["TopMetal1", 449.160, 1850.000],
  ["TopMetal1", 449.160, 2050.000],
  ["TopMetal1", 449.160, 2250.000],
  ["TopMetal1", 449.160, 2450.000],
  ["TopMetal1", 449.160, 2650.000],
  ["TopMetal1", 449.160, 2850.000],
  ["TopMetal1", 449.160, 3050.000],
  ["TopMetal1", 449.160, 3250.000],
  ["TopMetal1", 449.160, 3450.000],
  ["TopMetal1", 449.160, 3650.000],
  ["TopMetal1", 519.160, 50.000],
  ["TopMetal1", 519.160, 250.000],
  ["TopMetal1", 519.160, 450.000],
  ["TopMetal1", 519.160, 650.000],
  ["TopMetal1", 519.160, 850.000],
  ["TopMetal1", 519.160, 1050.000],
  ["TopMetal1", 519.160, 1250.000],
  ["TopMetal1", 519.160, 1450.000],
  ["TopMetal1", 519.160, 1650.000],
  ["TopMetal1", 519.160, 1850.000],
  ["TopMetal1", 519.160, 2050.000],
  ["TopMetal1", 519.160, 2250.000],
  ["TopMetal1", 519.160, 2450.000],
  ["TopMetal1", 519.160, 2650.000],
  ["TopMetal1", 519.160, 2850.000],
  ["TopMetal1", 519.160, 3050.000],
  ["TopMetal1", 519.160, 3250.000],
  ["TopMetal1", 519.160, 3450.000],
  ["TopMetal1", 519.160, 3650.000],
  ["TopMetal1", 589.160, 50.000],
  ["TopMetal1", 589.160, 250.000],
  ["TopMetal1", 589.160, 450.000],
  ["TopMetal1", 589.160, 650.000],
  ["TopMetal1", 589.160, 850.000],
  ["TopMetal1", 589.160, 1050.000],
  ["TopMetal1", 589.160, 1250.000],
  ["TopMetal1", 589.160, 1450.000],
  ["TopMetal1", 589.160, 1650.000],
  ["TopMetal1", 589.160, 1850.000],
  ["TopMetal1", 589.160, 2050.000],
  ["TopMetal1", 589.160, 2250.000],
  ["TopMetal1", 589.160, 2450.000],
  ["TopMetal1", 589.160, 2650.000],
  ["TopMetal1", 589.160, 2850.000],
  ["TopMetal1", 589.160, 3050.000],
  ["TopMetal1", 589.160, 3250.000],
  ["TopMetal1", 589.160, 3450.000],
  ["TopMetal1", 589.160, 3650.000],
  ["TopMetal1", 659.160, 50.000],
  ["TopMetal1", 659.160, 250.000],
  ["TopMetal1", 659.160, 450.000],
  ["TopMetal1", 659.160, 650.000],
  ["TopMetal1", 659.160, 850.000],
  ["TopMetal1", 659.160, 1050.000],
  ["TopMetal1", 659.160, 1250.000],
  ["TopMetal1", 659.160, 1450.000],
  ["TopMetal1", 659.160, 1650.000],
  ["TopMetal1", 659.160, 1850.000],
  ["TopMetal1", 659.160, 2050.000],
  ["TopMetal1", 659.160, 2250.000],
  ["TopMetal1", 659.160, 2450.000],
  ["TopMetal1", 659.160, 2650.000],
  ["TopMetal1", 659.160, 2850.000],
  ["TopMetal1", 659.160, 3050.000],
  ["TopMetal1", 659.160, 3250.000],
  ["TopMetal1", 659.160, 3450.000],
  ["TopMetal1", 659.160, 3650.000],
  ["TopMetal1", 729.160, 50.000],
  ["TopMetal1", 729.160, 250.000],
  ["TopMetal1", 729.160, 450.000],
  ["TopMetal1", 729.160, 650.000],
  ["TopMetal1", 729.160, 850.000],
  ["TopMetal1", 729.160, 1050.000],
  ["TopMetal1", 729.160, 1250.000],
  ["TopMetal1", 729.160, 1450.000],
  ["TopMetal1", 729.160, 1650.000],
  ["TopMetal1", 729.160, 1850.000],
  ["TopMetal1", 729.160, 2050.000],
  ["TopMetal1", 729.160, 2250.000],
  ["TopMetal1", 729.160, 2450.000],
  ["TopMetal1", 729.160, 2650.000],
  ["TopMetal1", 729.160, 2850.000],
  ["TopMetal1", 729.160, 3050.000],
  ["TopMetal1", 729.160, 3250.000],
  ["TopMetal1", 729.160, 3450.000],
  ["TopMetal1", 729.160, 3650.000],
  ["TopMetal1", 799.160, 50.000],
  ["TopMetal1", 799.160, 250.000],
  ["TopMetal1", 799.160, 450.000],
  ["TopMetal1", 799.160, 650.000],
  ["TopMetal1", 799.160, 850.000],
  ["TopMetal1", 799.160, 1050.000],
  ["TopMetal1", 799.160, 1250.000],
  ["TopMetal1", 799.160, 1450.000],
  ["TopMetal1", 799.160, 1650.000],
  ["TopMetal1", 799.160, 1850.000],
  ["TopMetal1", 799.160, 2050.000],
  ["TopMetal1", 799.160, 2250.000],
  ["TopMetal1", 799.160, 2450.000],
  ["TopMetal1", 799.160, 2650.000],
  ["TopMetal1", 799.160, 2850.000],
  ["TopMetal1", 799.160, 3050.000],
  ["TopMetal1", 799.160, 3250.000],
  ["TopMetal1", 799.160, 3450.000],
  ["TopMetal1", 799.160, 3650.000],
  ["TopMetal1", 869.160, 50.000],
  ["TopMetal1", 869.160, 250.000],
  ["TopMetal1", 869.160, 450.000],
  ["TopMetal1", 869.160, 650.000],
  ["TopMetal1", 869.160, 850.000],
  ["TopMetal1", 869.160, 1050.000],
  ["TopMetal1", 869.160, 1250.000],
  ["TopMetal1", 869.160, 1450.000],
  ["TopMetal1", 869.160, 1650.000],
  ["TopMetal1", 869.160, 1850.000],
  ["TopMetal1", 869.160, 2050.000],
  ["TopMetal1", 869.160, 2250.000],
  ["TopMetal1", 869.160, 2450.000],
  ["TopMetal1", 869.160, 2650.000],
  ["TopMetal1", 869.160, 2850.000],
  ["TopMetal1", 869.160, 3050.000],
  ["TopMetal1", 869.160, 3250.000],
  ["TopMetal1", 869.160, 3450.000],
  ["TopMetal1", 869.160, 3650.000],
  ["TopMetal1", 939.160, 50.000],
  ["TopMetal1", 939.160, 250.000],
  ["TopMetal1", 939.160, 450.000],
  ["TopMetal1", 939.160, 650.000],
  ["TopMetal1", 939.160, 850.000],
  ["TopMetal1", 939.160, 1050.000],
  ["TopMetal1", 939.160, 1250.000],
  ["TopMetal1", 939.160, 1450.000],
  ["TopMetal1", 939.160, 1650.000],
  ["TopMetal1", 939.160, 1850.000],
  ["TopMetal1", 939.160, 2050.000],
  ["TopMetal1", 939.160, 2250.000],
  ["TopMetal1", 939.160, 2450.000],
  ["TopMetal1", 939.160, 2650.000],
  ["TopMetal1", 939.160, 2850.000],
  ["TopMetal1", 939.160, 3050.000],
  ["TopMetal1", 939.160, 3250.000],
  ["TopMetal1", 939.160, 3450.000],
  ["TopMetal1", 939.160, 3650.000],
  ["TopMetal1", 1009.160, 50.000],
  ["TopMetal1", 1009.160, 250.000],
  ["TopMetal1", 1009.160, 450.000],
  ["TopMetal1", 1009.160, 650.000],
  ["TopMetal1", 1009.160, 850.000],
  ["TopMetal1", 1009.160, 1050.000],
  ["TopMetal1", 1009.160, 1250.000],
  ["TopMetal1", 1009.160, 1450.000],
  ["TopMetal1", 1009.160, 1650.000],
  ["TopMetal1", 1009.160, 1850.000],
  ["TopMetal1", 1009.160, 2050.000],
  ["TopMetal1", 1009.160, 2250.000],
  ["TopMetal1", 1009.160, 2450.000],
  ["TopMetal1", 1009.160, 2650.000],
  ["TopMetal1", 1009.160, 2850.000],
  ["TopMetal1", 1009.160, 3050.000],
  ["TopMetal1", 1009.160, 3250.000],
  ["TopMetal1", 1009.160, 3450.000],
  ["TopMetal1", 1009.160, 3650.000],
  ["TopMetal1", 1079.160, 50.000],
  ["TopMetal1", 1079.160, 250.000],
  ["TopMetal1", 1079.160, 450.000],
  ["TopMetal1", 1079.160, 650.000],
  ["TopMetal1", 1079.160, 850.000],
  ["TopMetal1", 1079.160, 1050.000],
  ["TopMetal1", 1079.160, 1250.000],
  ["TopMetal1", 1079.160, 1450.000],
  ["TopMetal1", 1079.160, 1650.000],
  ["TopMetal1", 1079.160, 1850.000],
  ["TopMetal1", 1079.160, 2050.000],
  ["TopMetal1", 1079.160, 2250.000],
  ["TopMetal1", 1079.160, 2450.000],
  ["TopMetal1", 1079.160, 2650.000],
  ["TopMetal1", 1079.160, 2850.000],
  ["TopMetal1", 1079.160, 3050.000],
  ["TopMetal1", 1079.160, 3250.000],
  ["TopMetal1", 1079.160, 3450.000],
  ["TopMetal1", 1079.160, 3650.000],
  ["TopMetal1", 1149.160, 50.000],
  ["TopMetal1", 1149.160, 250.000],
  ["TopMetal1", 1149.160, 450.000],
  ["TopMetal1", 1149.160, 650.000],
  ["TopMetal1", 1149.160, 850.000],
  ["TopMetal1", 1149.160, 1050.000],
  ["TopMetal1", 1149.160, 1250.000],
  ["TopMetal1", 1149.160, 1450.000],
  ["TopMetal1", 1149.160, 1650.000],
  ["TopMetal1", 1149.160, 1850.000],
  ["TopMetal1", 1149.160, 2050.000],
  ["TopMetal1", 1149.160, 2250.000],
  ["TopMetal1", 1149.160, 2450.000],
  ["TopMetal1", 1149.160, 2650.000],
  ["TopMetal1", 1149.160, 2850.000],
  ["TopMetal1", 1149.160, 3050.000],
  ["TopMetal1", 1149.160, 3250.000],
  ["TopMetal1", 1149.160, 3450.000],
  ["TopMetal1", 1149.160, 3650.000],
  ["TopMetal1", 1219.160, 50.000],
  ["TopMetal1", 1219.160, 250.000],
  ["TopMetal1", 1219.160, 450.000],
  ["TopMetal1", 1219.160, 650.000],
  ["TopMetal1", 1219.160, 850.000],
  ["TopMetal1", 1219.160, 1050.000],
  ["TopMetal1", 1219.160, 1250.000],
  ["TopMetal1", 1219.160, 1450.000],
  ["TopMetal1", 1219.160, 1650.000],
  ["TopMetal1", 1219.160, 1850.000],
  ["TopMetal1", 1219.160, 2050.000],
  ["TopMetal1", 1219.160, 2250.000],
  ["TopMetal1", 1219.160, 2450.000],
  ["TopMetal1", 1219.160, 2650.000],
  ["TopMetal1", 1219.160, 2850.000],
  ["TopMetal1", 1219.160, 3050.000],
  ["TopMetal1", 1219.160, 3250.000],
  ["TopMetal1", 1219.160, 3450.000],
  ["TopMetal1", 1219.160, 3650.000],
  ["TopMetal1", 1289.160, 50.000],
  ["TopMetal1", 1289.160, 250.000],
  ["TopMetal1", 1289.160, 450.000],
  ["TopMetal1", 1289.160, 650.000],
  ["TopMetal1", 1289.160, 850.000],
  ["TopMetal1", 1289.160, 1050.000],
  ["TopMetal1", 1289.160, 1250.000],
  ["TopMetal1", 1289.160, 1450.000],
  ["TopMetal1", 1289.160, 1650.000],
  ["TopMetal1", 1289.160, 1850.000],
  ["TopMetal1", 1289.160, 2050.000],
  ["TopMetal1", 1289.160, 2250.000],
  ["TopMetal1", 1289.160, 2450.000],
  ["TopMetal1", 1289.160, 2650.000],
  ["TopMetal1", 1289.160, 2850.000],
  ["TopMetal1", 1289.160, 3050.000],
  ["TopMetal1", 1289.160, 3250.000],
  ["TopMetal1", 1289.160, 3450.000],
  ["TopMetal1", 1289.160, 3650.000],
  ["TopMetal1", 1359.160, 50.000],
  ["TopMetal1", 1359.160, 250.000],
  ["TopMetal1", 1359.160, 450.000],
  ["TopMetal1", 1359.160, 650.000],
  ["TopMetal1", 1359.160, 850.000],
  ["TopMetal1", 1359.160, 1050.000],
  ["TopMetal1", 1359.160, 1250.000],
  ["TopMetal1", 1359.160, 1450.000],
  ["TopMetal1", 1359.160, 1650.000],
  ["TopMetal1", 1359.160, 1850.000],
  ["TopMetal1", 1359.160, 2050.000],
  ["TopMetal1", 1359.160, 2250.000],
  ["TopMetal1", 1359.160, 2450.000],
  ["TopMetal1", 1359.160, 2650.000],
  ["TopMetal1", 1359.160, 2850.000],
  ["TopMetal1", 1359.160, 3050.000],
  ["TopMetal1", 1359.160, 3250.000],
  ["TopMetal1", 1359.160, 3450.000],
  ["TopMetal1", 1359.160, 3650.000],
  ["TopMetal1", 1429.160, 50.000],
  ["TopMetal1", 1429.160, 250.000],
  ["TopMetal1", 1429.160, 450.000],
  ["TopMetal1", 1429.160, 650.000],
  ["TopMetal1", 1429.160, 850.000],
  ["TopMetal1", 1429.160, 1050.000],
  ["TopMetal1", 1429.160, 1250.000],
  ["TopMetal1", 1429.160, 1450.000],
  ["TopMetal1", 1429.160, 1650.000],
  ["TopMetal1", 1429.160, 1850.000],
  ["TopMetal1", 1429.160, 2050.000],
  ["TopMetal1", 1429.160, 2250.000],
  ["TopMetal1", 1429.160, 2450.000],
  ["TopMetal1", 1429.160, 2650.000],
  ["TopMetal1", 1429.160, 2850.000],
  ["TopMetal1", 1429.160, 3050.000],
  ["TopMetal1", 1429.160, 3250.000],
  ["TopMetal1", 1429.160, 3450.000],
  ["TopMetal1", 1429.160, 3650.000],
  ["TopMetal1", 1499.160, 50.000],
  ["TopMetal1", 1499.160, 250.000],
  ["TopMetal1", 1499.160, 450.000],
  ["TopMetal1", 1499.160, 650.000],
  ["TopMetal1", 1499.160, 850.000],
  ["TopMetal1", 1499.160, 1050.000],
  ["TopMetal1", 1499.160, 1250.000],
  ["TopMetal1", 1499.160, 1450.000],
  ["TopMetal1", 1499.160, 1650.000],
  ["TopMetal1", 1499.160, 1850.000],
  ["TopMetal1", 1499.160, 2050.000],
  ["TopMetal1", 1499.160, 2250.000],
  ["TopMetal1", 1499.160, 2450.000],
  ["TopMetal1", 1499.160, 2650.000],
  ["TopMetal1", 1499.160, 2850.000],
  ["TopMetal1", 1499.160, 3050.000],
  ["TopMetal1", 1499.160, 3250.000],
  ["TopMetal1", 1499.160, 3450.000],
  ["TopMetal1", 1499.160, 3650.000],
  ["TopMetal1", 1569.160, 50.000],
  ["TopMetal1", 1569.160, 250.000],
  ["TopMetal1", 1569.160, 450.000],
  ["TopMetal1", 1569.160, 650.000],
  ["TopMetal1", 1569.160, 850.000],
  ["TopMetal1", 1569.160, 1050.000],
  ["TopMetal1", 1569.160, 1250.000],
  ["TopMetal1", 1569.160, 1450.000],
  ["TopMetal1", 1569.160, 1650.000],
  ["TopMetal1", 1569.160, 1850.000],
  ["TopMetal1", 1569.160, 2050.000],
  ["TopMetal1", 1569.160, 2250.000],
  ["TopMetal1", 1569.160, 2450.000],
  ["TopMetal1", 1569.160, 2650.000],
  ["TopMetal1", 1569.160, 2850.000],
  ["TopMetal1", 1569.160, 3050.000],
  ["TopMetal1", 1569.160, 3250.000],
  ["TopMetal1", 1569.160, 3450.000],
  ["TopMetal1", 1569.160, 3650.000],
  ["TopMetal1", 1639.160, 50.000],
  ["TopMetal1", 1639.160, 250.000],
  ["TopMetal1", 1639.160, 450.000],
  ["TopMetal1", 1639.160, 650.000],
  ["TopMetal1", 1639.160, 850.000],
  ["TopMetal1", 1639.160, 1050.000],
  ["TopMetal1", 1639.160, 1250.000],
  ["TopMetal1", 1639.160, 1450.000],
  ["TopMetal1", 1639.160, 1650.000],
  ["TopMetal1", 1639.160, 1850.000],
  ["TopMetal1", 1639.160, 2050.000],
  ["TopMetal1", 1639.160, 2250.000],
  ["TopMetal1", 1639.160, 2450.000],
  ["TopMetal1", 1639.160, 2650.000],
  ["TopMetal1", 1639.160, 2850.000],
  ["TopMetal1", 1639.160, 3050.000],
  ["TopMetal1", 1639.160, 3250.000],
  ["TopMetal1", 1639.160, 3450.000],
  ["TopMetal1", 1639.160, 3650.000],
  ["TopMetal1", 1709.160, 50.000],
  ["TopMetal1", 1709.160, 250.000],
  ["TopMetal1", 1709.160, 450.000],
  ["TopMetal1", 1709.160, 650.000],
  ["TopMetal1", 1709.160, 850.000],
  ["TopMetal1", 1709.160, 1050.000],
  ["TopMetal1", 1709.160, 1250.000],
  ["TopMetal1", 1709.160, 1450.000],
  ["TopMetal1", 1709.160, 1650.000],
  ["TopMetal1", 1709.160, 1850.000],
  ["TopMetal1", 1709.160, 2050.000],
  ["TopMetal1", 1709.160, 2250.000],
  ["TopMetal1", 1709.160, 2450.000],
  ["TopMetal1", 1709.160, 2650.000],
  ["TopMetal1", 1709.160, 2850.000],
  ["TopMetal1", 1709.160, 3050.000],
  ["TopMetal1", 1709.160, 3250.000],
  ["TopMetal1", 1709.160, 3450.000],
  ["TopMetal1", 1709.160, 3650.000],
  ["TopMetal1", 1779.160, 50.000],
  ["TopMetal1", 1779.160, 250.000],
  ["TopMetal1", 1779.160, 450.000],
  ["TopMetal1", 1779.160, 650.000],
  ["TopMetal1", 1779.160, 850.000],
  ["TopMetal1", 1779.160, 1050.000],
  ["TopMetal1", 1779.160, 1250.000],
  ["TopMetal1", 1779.160, 1450.000],
  ["TopMetal1", 1779.160, 1650.000],
  ["TopMetal1", 1779.160, 1850.000],
  ["TopMetal1", 1779.160, 2050.000],
  ["TopMetal1", 1779.160, 2250.000],
  ["TopMetal1", 1779.160, 2450.000],
  ["TopMetal1", 1779.160, 2650.000],
  ["TopMetal1", 1779.160, 2850.000],
  ["TopMetal1", 1779.160, 3050.000],
  ["TopMetal1", 1779.160, 3250.000],
  ["TopMetal1", 1779.160, 3450.000],
  ["TopMetal1", 1779.160, 3650.000],
]
sources.VSS = [
  ["TopMetal1", 9.840, 150.000],
  ["TopMetal1", 9.840, 350.000],
  ["TopMetal1", 9.840, 550.000],
  ["TopMetal1", 9.840, 750.000],
  ["TopMetal1", 9.840, 950.000],
  ["TopMetal1", 9.840, 1150.000],
  ["TopMetal1", 9.840, 1350.000],
  ["TopMetal1", 9.840, 1550.000],
  ["TopMetal1", 9.840, 1750.000],
  ["TopMetal1", 9.840, 1950.000],
  ["TopMetal1", 9.840, 2150.000],
  ["TopMetal1", 9.840, 2350.000],
  ["TopMetal1", 9.840, 2550.000],
  ["TopMetal1", 9.840, 2750.000],
  ["TopMetal1", 9.840, 2950.000],
  ["TopMetal1", 9.840, 3150.000],
  ["TopMetal1", 9.840, 3350.000],
  ["TopMetal1", 9.840, 3550.000],
  ["TopMetal1", 64.160, 150.000],
  ["TopMetal1", 64.160, 350.000],
  ["TopMetal1", 64.160, 550.000],
  ["TopMetal1", 64.160, 750.000],
  ["TopMetal1", 64.160, 950.000],
  ["TopMetal1", 64.160, 1150.000],
  ["TopMetal1", 64.160, 1350.000],
  ["TopMetal1", 64.160, 1550.000],
  ["TopMetal1", 64.160, 1750.000],
  ["TopMetal1", 64.160, 1950.000],
  ["TopMetal1", 64.160, 2150.000],
  ["TopMetal1", 64.160, 2350.000],
  ["TopMetal1", 64.160, 2550.000],
  ["TopMetal1", 64.160, 2750.000],
  ["TopMetal1", 64.160, 2950.000],
  ["TopMetal1", 64.160, 3150.000],
  ["TopMetal1", 64.160, 3350.000],
  ["TopMetal1", 64.160, 3550.000],
  ["TopMetal1", 134.160, 150.000],
  ["TopMetal1", 134.160, 350.000],
  ["TopMetal1", 134.160, 550.000],
  ["TopMetal1", 134.160, 750.000],
  ["TopMetal1", 134.160, 950.000],
  ["TopMetal1", 134.160, 1150.000],
  ["TopMetal1", 134.160, 1350.000],
  ["TopMetal1", 134.160, 1550.000],
  ["TopMetal1", 134.160, 1750.000],
  ["TopMetal1", 134.160, 1950.000],
  ["TopMetal1", 134.160, 2150.000],
  ["TopMetal1", 134.160, 2350.000],
  ["TopMetal1", 134.160, 2550.000],
  ["TopMetal1", 134.160, 2750.000],
  ["TopMetal1", 134.160, 2950.000],
  ["TopMetal1", 134.160, 3150.000],
  ["TopMetal1", 134.160, 3350.000],
  ["TopMetal1", 134.160, 3550.000],
  ["TopMetal1", 204.160, 150.000],
  ["TopMetal1", 204.160, 350.000],
  ["TopMetal1", 204.160, 550.000],
  ["TopMetal1", 204.160, 750.000],
  ["TopMetal1", 204.160, 950.000],
  ["TopMetal1", 204.160, 1150.000],
  ["TopMetal1", 204.160, 1350.000],
  ["TopMetal1", 204.160, 1550.000],
  ["TopMetal1", 204.160, 1750.000],
  ["TopMetal1", 204.160, 1950.000],
  ["TopMetal1", 204.160, 2150.000],
  ["TopMetal1", 204.160, 2350.000],
  ["TopMetal1", 204.160, 2550.000],
  ["TopMetal1", 204.160, 2750.000],
  ["TopMetal1", 204.160, 2950.000],
  ["TopMetal1", 204.160, 3150.000],
  ["TopMetal1", 204.160, 3350.000],
  ["TopMetal1", 204.160, 3550.000],
  ["TopMetal1", 274.160, 150.000],
  ["TopMetal1", 274.160, 350.000],
  ["TopMetal1", 274.160, 550.000],
  ["TopMetal1", 274.160, 750.000],
  ["TopMetal1", 274.160, 950.000],
  ["TopMetal1", 274.160, 1150.000],
  ["TopMetal1", 274.160, 1350.000],
  ["TopMetal1", 274.160, 1550.000],
  ["TopMetal1", 274.160, 1750.000],
  ["TopMetal1", 274.160, 1950.000],
  ["TopMetal1", 274.160, 2150.000],
  ["TopMetal1", 274.160, 2350.000],
  ["TopMetal1", 274.160, 2550.000],
  ["TopMetal1", 274.160, 2750.000],
  ["TopMetal1", 274.160, 2950.000],
  ["TopMetal1", 274.160, 3150.000],
  ["TopMetal1", 274.160, 3350.000],
  ["TopMetal1", 274.160, 3550.000],
  ["TopMetal1", 344.160, 150.000],
  ["TopMetal1", 344.160, 350.000],
  ["TopMetal1", 344.160, 550.000],
  ["TopMetal1", 344.160, 750.000],
  ["TopMetal1", 344.160, 950.000],
  ["TopMetal1", 344.160, 1150.000],
  ["TopMetal1", 344.160, 1350.000],
  ["TopMetal1", 344.160, 1550.000],
  ["TopMetal1", 344.160, 1750.000],
  ["TopMetal1", 344.160, 1950.000],
  ["TopMetal1", 344.160, 2150.000],
  ["TopMetal1", 344.160, 2350.000],
  ["TopMetal1", 344.160, 2550.000],
  ["TopMetal1", 344.160, 2750.000],
  ["TopMetal1", 344.160, 2950.000],
  ["TopMetal1", 344.160, 3150.000],
  ["TopMetal1", 344.160, 3350.000],
  ["TopMetal1", 344.160, 3550.000],
  ["TopMetal1", 414.160, 150.000],
  ["TopMetal1", 414.160, 350.000],
  ["TopMetal1", 414.160, 550.000],
  ["TopMetal1", 414.160, 750.000],
  ["TopMetal1", 414.160, 950.000],
  ["TopMetal1", 414.160, 1150.000],
  ["TopMetal1", 414.160, 1350.000],
  ["TopMetal1", 414.160, 1550.000],
  ["TopMetal1", 414.160, 1750.000],
  ["TopMetal1", 414.160, 1950.000],
  ["TopMetal1", 414.160, 2150.000],
  ["TopMetal1", 414.160, 2350.000],
  ["TopMetal1", 414.160, 2550.000],
  ["TopMetal1", 414.160, 2750.000],
  ["TopMetal1", 414.160, 2950.000],
  ["TopMetal1", 414.160, 3150.000],
  ["TopMetal1", 414.160, 3350.000],
  ["TopMetal1", 414.160, 3550.000],
  ["TopMetal1", 484.160, 150.000],
  ["TopMetal1", 484.160, 350.000],
  ["TopMetal1", 484.160, 550.000],
  ["TopMetal1", 484.160, 750.000],
  ["TopMetal1", 484.160, 950.000],
  ["TopMetal1", 484.160, 1150.000],
  ["TopMetal1", 484.160, 1350.000],
  ["TopMetal1", 484.160, 1550.000],
  ["TopMetal1", 484.160, 1750.000],
  ["TopMetal1", 484.160, 1950.000],
  ["TopMetal1", 484.160, 2150.000],
  ["TopMetal1", 484.160, 2350.000],
  ["TopMetal1", 484.160, 2550.000],
  ["TopMetal1", 484.160, 2750.000],
  ["TopMetal1", 484.160, 2950.000],
  ["TopMetal1", 484.160, 3150.000],
  ["TopMetal1", 484.160, 3350.000],
  ["TopMetal1", 484.160, 3550.000],
  ["TopMetal1", 554.160, 150.000],
  ["TopMetal1", 554.160, 350.000],
  ["TopMetal1", 554.160, 550.000],
  ["TopMetal1", 554.160, 750.000],
  ["TopMetal1", 554.160, 950.000],
  ["TopMetal1", 554.160, 1150.000],
  ["TopMetal1", 554.160, 1350.000],
  ["TopMetal1", 554.160, 1550.000],
  ["TopMetal1", 554.160, 1750.000],
  ["TopMetal1", 554.160, 1950.000],
  ["TopMetal1", 554.160, 2150.000],
  ["TopMetal1", 554.160, 2350.000],
  ["TopMetal1", 554.160, 2550.000],
  ["TopMetal1", 554.160, 2750.000],
  ["TopMetal1", 554.160, 2950.000],
  ["TopMetal1", 554.160, 3150.000],
  ["TopMetal1", 554.160, 3350.000],
  ["TopMetal1", 554.160, 3550.000],
  ["TopMetal1", 624.160, 150.000],
  ["TopMetal1", 624.160, 350.000],
  ["TopMetal1", 624.160, 550.000],
  ["TopMetal1", 624.160, 750.000],
  ["TopMetal1", 624.160, 950.000],
  ["TopMetal1", 624.160, 1150.000],
  ["TopMetal1", 624.160, 1350.000],
  ["TopMetal1", 624.160, 1550.000],
  ["TopMetal1", 624.160, 1750.000],
  ["TopMetal1", 624.160, 1950.000],
  ["TopMetal1", 624.160, 2150.000],
  ["TopMetal1", 624.160, 2350.000],
  ["TopMetal1", 624.160, 2550.000],
  ["TopMetal1", 624.160, 2750.000],
  ["TopMetal1", 624.160, 2950.000],
  ["TopMetal1", 624.160, 3150.000],
  ["TopMetal1", 624.160, 3350.000],
  ["TopMetal1", 624.160, 3550.000],
  ["TopMetal1", 694.160, 150.000],
  ["TopMetal1", 694.160, 350.000],
  ["TopMetal1", 694.160, 550.000],
  ["TopMetal1", 694.160, 750.000],
  ["TopMetal1", 694.160, 950.000],
  ["TopMetal1", 694.160, 1150.000],
  ["TopMetal1", 694.160, 1350.000],
  ["TopMetal1", 694.160, 1550.000],
  ["TopMetal1", 694.160, 1750.000],
  ["TopMetal1", 694.160, 1950.000],
  ["TopMetal1", 694.160, 2150.000],
  ["TopMetal1", 694.160, 2350.000],
  ["TopMetal1", 694.160, 2550.000],
  ["TopMetal1", 694.160, 2750.000],
  ["TopMetal1", 694.160, 2950.000],
  ["TopMetal1", 694.160, 3150.000],
  ["TopMetal1", 694.160, 3350.000],
  ["TopMetal1", 694.160, 3550.000],
  ["TopMetal1", 764.160, 150.000],
  ["TopMetal1", 764.160, 350.000],
  ["TopMetal1", 764.160, 550.000],
  ["TopMetal1", 764.160, 750.000],
  ["TopMetal1", 764.160, 950.000],
  ["TopMetal1", 764.160, 1150.000],
  ["TopMetal1", 764.160, 1350.000],
  ["TopMetal1", 764.160, 1550.000],
  ["TopMetal1", 764.160, 1750.000],
  ["TopMetal1", 764.160, 1950.000],
  ["TopMetal1", 764.160, 2150.000],
  ["TopMetal1", 764.160, 2350.000],
  ["TopMetal1", 764.160, 2550.000],
  ["TopMetal1", 764.160, 2750.000],
  ["TopMetal1", 764.160, 2950.000],
  ["TopMetal1", 764.160, 3150.000],
  ["TopMetal1", 764.160, 3350.000],
  ["TopMetal1", 764.160, 3550.000],
  ["TopMetal1", 834.160, 150.000],
  ["TopMetal1", 834.160, 350.000],
  ["TopMetal1", 834.160, 550.000],
  ["TopMetal1", 834.160, 750.000],
  ["TopMetal1", 834.160, 950.000],
  ["TopMetal1", 834.160, 1150.000],
  ["TopMetal1", 834.160, 1350.000],
  ["TopMetal1", 834.160, 1550.000],
  ["TopMetal1", 834.160, 1750.000],
  ["TopMetal1", 834.160, 1950.000],
  ["TopMetal1", 834.160, 2150.000],
  ["TopMetal1", 834.160, 2350.000],
  ["TopMetal1", 834.160, 2550.000],
  ["TopMetal1", 834.160, 2750.000],
  ["TopMetal1", 834.160, 2950.000],
  ["TopMetal1", 834.160, 3150.000],
  ["TopMetal1", 834.160, 3350.000],
  ["TopMetal1", 834.160, 3550.000],
  ["TopMetal1", 904.160, 150.000],
  ["TopMetal1", 904.160, 350.000],
  ["TopMetal1", 904.160, 550.000],
  ["TopMetal1", 904.160, 750.000],
  ["TopMetal1", 904.160, 950.000],
  ["TopMetal1", 904.160, 1150.000],
  ["TopMetal1", 904.160, 1350.000],
  ["TopMetal1", 904.160, 1550.000],
  ["TopMetal1", 904.160, 1750.000],
  ["TopMetal1", 904.160, 1950.000],
  ["TopMetal1", 904.160, 2150.000],
  ["TopMetal1", 904.160, 2350.000],
  ["TopMetal1", 904.160, 2550.000],
  ["TopMetal1", 904.160, 2750.000],
  ["TopMetal1", 904.160, 2950.000],
  ["TopMetal1", 904.160, 3150.000],
  ["TopMetal1", 904.160, 3350.000],
  ["TopMetal1", 904.160, 3550.000],
  ["TopMetal1", 974.160, 150.000],
  ["TopMetal1", 974.160, 350.000],
  ["TopMetal1", 974.160, 550.000],
  ["TopMetal1", 974.160, 750.000],
  ["TopMetal1", 974.160, 950.000],
  ["TopMetal1", 974.160, 1150.000],
  ["TopMetal1", 974.160, 1350.000],
  ["TopMetal1", 974.160, 1550.000],
  ["TopMetal1", 974.160, 1750.000],
  ["TopMetal1", 974.160, 1950.000],
  ["TopMetal1", 974.160, 2150.000],
  ["TopMetal1", 974.160, 2350.000],
  ["TopMetal1", 974.160, 2550.000],
  ["TopMetal1", 974.160, 2750.000],
  ["TopMetal1", 974.160, 2950.000],
  ["TopMetal1", 974.160, 3150.000],
  ["TopMetal1", 974.160, 3350.000],
  ["TopMetal1", 974.160, 3550.000],
  ["TopMetal1", 1044.160, 150.000],
  ["TopMetal1", 1044.160, 350.000],
  ["TopMetal1", 1044.160, 550.000],
  ["TopMetal1", 1044.160, 750.000],
  ["TopMetal1", 1044.160, 950.000],
  ["TopMetal1", 1044.160, 1150.000],
  ["TopMetal1", 1044.160, 1350.000],
  ["TopMetal1", 1044.160, 1550.000],
  ["TopMetal1", 1044.160, 1750.000],
  ["TopMetal1", 1044.160, 1950.000],
  ["TopMetal1", 1044.160, 2150.000],
  ["TopMetal1", 1044.160, 2350.000],
  ["TopMetal1", 1044.160, 2550.000],
  ["TopMetal1", 1044.160, 2750.000],
  ["TopMetal1", 1044.160, 2950.000],
  ["TopMetal1", 1044.160, 3150.000],
  ["TopMetal1", 1044.160, 3350.000],
  ["TopMetal1", 1044.160, 3550.000],
  ["TopMetal1", 1114.160, 150.000],
  ["TopMetal1", 1114.160, 350.000],
  ["TopMetal1", 1114.160, 550.000],
  ["TopMetal1", 1114.160, 750.000],
  ["TopMetal1", 1114.160, 950.000],
  ["TopMetal1", 1114.160, 1150.000],
  ["TopMetal1", 1114.160, 1350.000],
  ["TopMetal1", 1114.160, 1550.000],
  ["TopMetal1", 1114.160, 1750.000],
  ["TopMetal1", 1114.160, 1950.000],
  ["TopMetal1", 1114.160, 2150.000],
  ["TopMetal1", 1114.160, 2350.000],
  ["TopMetal1", 1114.160, 2550.000],
  ["TopMetal1", 1114.160, 2750.000],
  ["TopMetal1", 1114.160, 2950.000],
  ["TopMetal1", 1114.160, 3150.000],
  ["TopMetal1", 1114.160, 3350.000],
  ["TopMetal1", 1114.160, 3550.000],
  ["TopMetal1", 1184.160, 150.000],
  ["TopMetal1", 1184.160, 350.000],
  ["TopMetal1", 1184.160, 550.000],
  ["TopMetal1", 1184.160, 750.000],
  ["TopMetal1", 1184.160, 950.000],
  ["TopMetal1", 1184.160, 1150.000],
  ["TopMetal1", 1184.160, 1350.000],
  ["TopMetal1", 1184.160, 1550.000],
  ["TopMetal1", 1184.160, 1750.000],
  ["TopMetal1", 1184.160, 1950.000],
  ["TopMetal1", 1184.160, 2150.000],
  ["TopMetal1", 1184.160, 2350.000],
  ["TopMetal1", 1184.160, 2550.000],
  ["TopMetal1", 1184.160, 2750.000],
  ["TopMetal1", 1184.160, 2950.000],
  ["TopMetal1", 1184.160, 3150.000],
  ["TopMetal1", 1184.160, 3350.000],
  ["TopMetal1", 1184.160, 3550.000],
  ["TopMetal1", 1254.160, 150.000],
  ["TopMetal1", 1254.160, 350.000],
  ["TopMetal1", 1254.160, 550.000],
  ["TopMetal1", 1254.160, 750.000],
  ["TopMetal1", 1254.160, 950.000],
  ["TopMetal1", 1254.160, 1150.000],
  ["TopMetal1", 1254.160, 1350.000],
  ["TopMetal1", 1254.160, 1550.000],
  ["TopMetal1", 1254.160, 1750.000],
  ["TopMetal1", 1254.160, 1950.000],
  ["TopMetal1", 1254.160, 2150.000],
  ["TopMetal1", 1254.160, 2350.000],
  ["TopMetal1", 1254.160, 2550.000],
  ["TopMetal1", 1254.160, 2750.000],
  ["TopMetal1", 1254.160, 2950.000],
  ["TopMetal1", 1254.160, 3150.000],
  ["TopMetal1", 1254.160, 3350.000],
  ["TopMetal1", 1254.160, 3550.000],
  ["TopMetal1", 1324.160, 150.000],
  ["TopMetal1", 1324.160, 350.000],
  ["TopMetal1", 1324.160, 550.000],
  ["TopMetal1", 1324.160, 750.000],
  ["TopMetal1", 1324.160, 950.000],
  ["TopMetal1", 1324.160, 1150.000],
  ["TopMetal1", 1324.160, 1350.000],
  ["TopMetal1", 1324.160, 1550.000],
  ["TopMetal1", 1324.160, 1750.000],
  ["TopMetal1", 1324.160, 1950.000],
  ["TopMetal1", 1324.160, 2150.000],
  ["TopMetal1", 1324.160, 2350.000],
  ["TopMetal1", 1324.160, 2550.000],
  ["TopMetal1", 1324.160, 2750.000],
  ["TopMetal1", 1324.160, 2950.000],
  ["TopMetal1", 1324.160, 3150.000],
  ["TopMetal1", 1324.160, 3350.000],
  ["TopMetal1", 1324.160, 3550.000],
  ["TopMetal1", 1394.160, 150.000],
  ["TopMetal1", 1394.160, 350.000],
  ["TopMetal1", 1394.160, 550.000],
  ["TopMetal1", 1394.160, 750.000],
  ["TopMetal1", 1394.160, 950.000],
  ["TopMetal1", 1394.160, 1150.000],
  ["TopMetal1", 1394.160, 1350.000],
  ["TopMetal1", 1394.160, 1550.000],
  ["TopMetal1", 1394.160, 1750.000],
  ["TopMetal1", 1394.160, 1950.000],
  ["TopMetal1", 1394.160, 2150.000],
  ["TopMetal1", 1394.160, 2350.000],
  ["TopMetal1", 1394.160, 2550.000],
  ["TopMetal1", 1394.160, 2750.000],
  ["TopMetal1", 1394.160, 2950.000],
  ["TopMetal1", 1394.160, 3150.000],
  ["TopMetal1", 1394.160, 3350.000],
  ["TopMetal1", 1394.160, 3550.000],
  ["TopMetal1", 1464.160, 150.000],
  ["TopMetal1", 1464.160, 350.000],
  ["TopMetal1", 1464.160, 550.000],
  ["TopMetal1", 1464.160, 750.000],
  ["TopMetal1", 1464.160, 950.000],
  ["TopMetal1", 1464.160, 1150.000],
  ["TopMetal1", 1464.160, 1350.000],
  ["TopMetal1", 1464.160, 1550.000],
  ["TopMetal1", 1464.160, 1750.000],
  ["TopMetal1", 1464.160, 1950.000],
  ["TopMetal1", 1464.160, 2150.000],
  ["TopMetal1", 1464.160, 2350.000],
  ["TopMetal1", 1464.160, 2550.000],
  ["TopMetal1", 1464.160, 2750.000],
  ["TopMetal1", 1464.160, 2950.000],
  ["TopMetal1", 1464.160, 3150.000],
  ["TopMetal1", 1464.160, 3350.000],
  ["TopMetal1", 1464.160, 3550.000],
  ["TopMetal1", 1534.160, 150.000],
  ["TopMetal1", 1534.160, 350.000],
  ["TopMetal1", 1534.160, 550.000],
  ["TopMetal1", 1534.160, 750.000],
  ["TopMetal1", 1534.160, 950.000],
  ["TopMetal1", 1534.160, 1150.000],
  ["TopMetal1", 1534.160, 1350.000],
  ["TopMetal1", 1534.160, 1550.000],
  ["TopMetal1", 1534.160, 1750.000],
  ["TopMetal1", 1534.160, 1950.000],
  ["TopMetal1", 1534.160, 2150.000],
  ["TopMetal1", 1534.160, 2350.000],
  ["TopMetal1", 1534.160, 2550.000],
  ["TopMetal1", 1534.160, 2750.000],
  ["TopMetal1", 1534.160, 2950.000],
  ["TopMetal1", 1534.160, 3150.000],
  ["TopMetal1", 1534.160, 3350.000],
  ["TopMetal1", 1534.160, 3550.000],
  ["TopMetal1", 1604.160, 150.000],
  ["TopMetal1", 1604.160, 350.000],
  ["TopMetal1", 1604.160, 550.000],
  ["TopMetal1", 1604.160, 750.000],
  ["TopMetal1", 1604.160, 950.000],
  ["TopMetal1", 1604.160, 1150.000],
  ["TopMetal1", 1604.160, 1350.000],
  ["TopMetal1", 1604.160, 1550.000],
  ["TopMetal1", 1604.160, 1750.000],
  ["TopMetal1", 1604.160, 1950.000],
  ["TopMetal1", 1604.160, 2150.000],
  ["TopMetal1", 1604.160, 2350.000],
  ["TopMetal1", 1604.160, 2550.000],
  ["TopMetal1", 1604.160, 2750.000],
  ["TopMetal1", 1604.160, 2950.000],
  ["TopMetal1", 1604.160, 3150.000],
  ["TopMetal1", 1604.160, 3350.000],
  ["TopMetal1", 1604.160, 3550.000],
  ["TopMetal1", 1674.160, 150.000],
  ["TopMetal1", 1674.160, 350.000],
  ["TopMetal1", 1674.160, 550.000],
  ["TopMetal1", 1674.160, 750.000],
  ["TopMetal1", 1674.160, 950.000],
  ["TopMetal1", 1674.160, 1150.000],
  ["TopMetal1", 1674.160, 1350.000],
  ["TopMetal1", 1674.160, 1550.000],
  ["TopMetal1", 1674.160, 1750.000],
  ["TopMetal1", 1674.160, 1950.000],
  ["TopMetal1", 1674.160, 2150.000],
  ["TopMetal1", 1674.160, 2350.000],
  ["TopMetal1", 1674.160, 2550.000],
  ["TopMetal1", 1674.160, 2750.000],
  ["TopMetal1", 1674.160, 2950.000],
  ["TopMetal1", 1674.160, 3150.000],
  ["TopMetal1", 1674.160, 3350.000],
  ["TopMetal1", 1674.160, 3550.000],
  ["TopMetal1", 1744.160, 150.000],
  ["TopMetal1", 1744.160, 350.000],
  ["TopMetal1", 1744.160, 550.000],
  ["TopMetal1", 1744.160, 750.000],
  ["TopMetal1", 1744.160, 950.000],
  ["TopMetal1", 1744.160, 1150.000],
  ["TopMetal1", 1744.160, 1350.000],
  ["TopMetal1", 1744.160, 1550.000],
  ["TopMetal1", 1744.160, 1750.000],
  ["TopMetal1", 1744.160, 1950.000],
  ["TopMetal1", 1744.160, 2150.000],
  ["TopMetal1", 1744.160, 2350.000],
  ["TopMetal1", 1744.160, 2550.000],
  ["TopMetal1", 1744.160, 2750.000],
  ["TopMetal1", 1744.160, 2950.000],
  ["TopMetal1", 1744.160, 3150.000],
  ["TopMetal1", 1744.160, 3350.000],
  ["TopMetal1", 1744.160, 3550.000],
  ["TopMetal1", 1814.160, 150.000],
  ["TopMetal1", 1814.160, 350.000],
  ["TopMetal1", 1814.160, 550.000],
  ["TopMetal1", 1814.160, 750.000],
  ["TopMetal1", 1814.160, 950.000],
  ["TopMetal1", 1814.160, 1150.000],
  ["TopMetal1", 1814.160, 1350.000],
  ["TopMetal1", 1814.160, 1550.000],
  ["TopMetal1", 1814.160, 1750.000],
  ["TopMetal1", 1814.160, 1950.000],
  ["TopMetal1", 1814.160, 2150.000],
  ["TopMetal1", 1814.160, 2350.000],
  ["TopMetal1", 1814.160, 2550.000],
  ["TopMetal1", 1814.160, 2750.000],
  ["TopMetal1", 1814.160, 2950.000],
  ["TopMetal1", 1814.160, 3150.000],
  ["TopMetal1", 1814.160, 3350.000],
  ["TopMetal1", 1814.160, 3550.000],
]
