# Written by scripts/power_sources.py from the final DEF: every met5 strap is fed at both die edges.
[power]
sources.VDD = [
    ["met5", 0.800, 34.240],
    ["met5", 2204.440, 34.240],
    ["met5", 0.800, 61.440],
    ["met5", 2204.440, 61.440],
    ["met5", 0.800, 88.640],
    ["met5", 2204.440, 88.640],
    ["met5", 0.800, 115.840],
    ["met5", 2204.440, 115.840],
    ["met5", 0.800, 143.040],
    ["met5", 2204.440, 143.040],
    ["met5", 0.800, 170.240],
    ["met5", 2204.440, 170.240],
    ["met5", 0.800, 197.440],
    ["met5", 2204.440, 197.440],
    ["met5", 0.800, 224.640],
    ["met5", 2204.440, 224.640],
    ["met5", 0.800, 251.840],
    ["met5", 2204.440, 251.840],
    ["met5", 0.800, 279.040],
    ["met5", 2204.440, 279.040],
    ["met5", 0.800, 306.240],
    ["met5", 2204.440, 306.240],
    ["met5", 0.800, 333.440],
    ["met5", 2204.440, 333.440],
    ["met5", 0.800, 360.640],
    ["met5", 2204.440, 360.640],
    ["met5", 0.800, 387.840],
    ["met5", 2204.440, 387.840],
    ["met5", 0.800, 415.040],
    ["met5", 2204.440, 415.040],
    ["met5", 0.800, 442.240],
    ["met5", 2204.440, 442.240],
    ["met5", 0.800, 469.440],
    ["met5", 2204.440, 469.440],
    ["met5", 0.800, 496.640],
    ["met5", 2204.440, 496.640],
    ["met5", 0.800, 523.840],
    ["met5", 2204.440, 523.840],
    ["met5", 0.800, 551.040],
    ["met5", 2204.440, 551.040],
    ["met5", 0.800, 578.240],
    ["met5", 2204.440, 578.240],
    ["met5", 0.800, 605.440],
    ["met5", 2204.440, 605.440],
    ["met5", 0.800, 632.640],
    ["met5", 2204.440, 632.640],
    ["met5", 0.800, 659.840],
    ["met5", 2204.440, 659.840],
    ["met5", 0.800, 687.040],
    ["met5", 2204.440, 687.040],
    ["met5", 0.800, 714.240],
    ["met5", 2204.440, 714.240],
    ["met5", 0.800, 741.440],
    ["met5", 2204.440, 741.440],
    ["met5", 0.800, 768.640],
    ["met5", 2204.440, 768.640],
    ["met5", 0.800, 795.840],
    ["met5", 2204.440, 795.840],
    ["met5", 0.800, 823.040],
    ["met5", 2204.440, 823.040],
    ["met5", 0.800, 850.240],
    ["met5", 2204.440, 850.240],
    ["met5", 0.800, 877.440],
    ["met5", 2204.440, 877.440],
    ["met5", 0.800, 904.640],
    ["met5", 2204.440, 904.640],
    ["met5", 0.800, 931.840],
    ["met5", 2204.440, 931.840],
    ["met5", 0.800, 959.040],
    ["met5", 2204.440, 959.040],
    ["met5", 0.800, 986.240],
    ["met5", 2204.440, 986.240],
    ["met5", 0.800, 1013.440],
    ["met5", 2204.440, 1013.440],
    ["met5", 0.800, 1040.640],
    ["met5", 2204.440, 1040.640],
    ["met5", 0.800, 1067.840],
    ["met5", 2204.440, 1067.840],
    ["met5", 0.800, 1095.040],
    ["met5", 2204.440, 1095.040],
    ["met5", 0.800, 1122.240],
    ["met5", 2204.440, 1122.240],
    ["met5", 0.800, 1149.440],
    ["met5", 2204.440, 1149.440],
    ["met5", 0.800, 1176.640],
    ["met5", 2204.440, 1176.640],
    ["met5", 0.800, 1203.840],
    ["met5", 2204.440, 1203.840],
    ["met5", 0.800, 1231.040],
    ["met5", 2204.440, 1231.040],
    ["met5", 0.800, 1258.240],
    ["met5", 2204.440, 1258.240],
    ["met5", 0.800, 1285.440],
    ["met5", 2204.440, 1285.440],
    ["met5", 0.800, 1312.640],
    ["met5", 2204.440, 1312.640],
    ["met5", 0.800, 1339.840],
    ["met5", 2204.440, 1339.840],
    ["met5", 0.800, 1367.040],
    ["met5", 2204.440, 1367.040],
    ["met5", 0.800, 1394.240],
    ["met5", 2204.440, 1394.240],
    ["met5", 0.800, 1421.440],
    ["met5", 2204.440, 1421.440],
    ["met5", 0.800, 1448.640],
    ["met5", 2204.440, 1448.640],
    ["met5", 0.800, 1475.840],
    ["met5", 2204.440, 1475.840],
    ["met5", 0.800, 1503.040],
    ["met5", 2204.440, 1503.040],
    ["met5", 0.800, 1530.240],
    ["met5", 2204.440, 1530.240],
    ["met5", 0.800, 1557.440],
    ["met5", 2204.440, 1557.440],
    ["met5", 0.800, 1584.640],
    ["met5", 2204.440, 1584.640],
    ["met5", 0.800, 1611.840],
    ["met5", 2204.440, 1611.840],
    ["met5", 0.800, 1639.040],
    ["met5", 2204.440, 1639.040],
    ["met5", 0.800, 1666.240],
    ["met5", 2204.440, 1666.240],
    ["met5", 0.800, 1693.440],
    ["met5", 2204.440, 1693.440],
    ["met5", 0.800, 1720.640],
    ["met5", 2204.440, 1720.640],
    ["met5", 0.800, 1747.840],
    ["met5", 2204.440, 1747.840],
    ["met5", 0.800, 1775.040],
    ["met5", 2204.440, 1775.040],
    ["met5", 0.800, 1802.240],
    ["met5", 2204.440, 1802.240],
    ["met5", 0.800, 1829.440],
    ["met5", 2204.440, 1829.440],
    ["met5", 0.800, 1856.640],
    ["met5", 2204.440, 1856.640],
    ["met5", 0.800, 1883.840],
    ["met5", 2204.440, 1883.840],
    ["met5", 0.800, 1911.040],
    ["met5", 2204.440, 1911.040],
    ["met5", 0.800, 1938.240],
    ["met5", 2204.440, 1938.240],
    ["met5", 0.800, 1965.440],
    ["met5", 2204.440, 1965.440],
    ["met5", 0.800, 1992.640],
    ["met5", 2204.440, 1992.640],
    ["met5", 0.800, 2019.840],
    ["met5", 2204.440, 2019.840],
    ["met5", 0.800, 2047.040],
    ["met5", 2204.440, 2047.040],
    ["met5", 0.800, 2074.240],
    ["met5", 2204.440, 2074.240],
    ["met5", 0.800, 2101.440],
    ["met5", 2204.440, 2101.440],
    ["met5", 0.800, 2128.640],
    ["met5", 2204.440, 2128.640],
    ["met5", 0.800, 2155.840],
    ["met5", 2204.440, 2155.840],
    ["met5", 0.800, 2183.040],
    ["met5", 2204.440, 2183.040],
    ["met5", 0.800, 2210.240],
    ["met5", 2204.440, 2210.240],
    ["met5", 0.800, 2237.440],
    ["met5", 2204.440, 2237.440],
    ["met5", 0.800, 2264.640],
    ["met5", 2204.440, 2264.640],
    ["met5", 0.800, 2291.840],
    ["met5", 2204.440, 2291.840],
    ["met5", 0.800, 2319.040],
    ["met5", 2204.440, 2319.040],
    ["met5", 0.800, 2346.240],
    ["met5", 2204.440, 2346.240],
    ["met5", 0.800, 2373.440],
    ["met5", 2204.440, 2373.440],
    ["met5", 0.800, 2400.640],
    ["met5", 2204.440, 2400.640],
    ["met5", 0.800, 2427.840],
    ["met5", 2204.440, 2427.840],
    ["met5", 0.800, 2455.040],
    ["met5", 2204.440, 2455.040],
    ["met5", 0.800, 2482.240],
    ["met5", 2204.440, 2482.240],
    ["met5", 0.800, 2509.440],
    ["met5", 2204.440, 2509.440],
    ["met5", 0.800, 2536.640],
    ["met5", 2204.440, 2536.640],
    ["met5", 0.800, 2563.840],
    ["met5", 2204.440, 2563.840],
    ["met5", 0.800, 2591.040],
    ["met5", 2204.440, 2591.040],
    ["met5", 0.800, 2618.240],
    ["met5", 2204.440, 2618.240],
    ["met5", 0.800, 2645.440],
    ["met5", 2204.440, 2645.440],
    ["met5", 0.800, 2672.640],
    ["met5", 2204.440, 2672.640],
    ["met5", 0.800, 2699.840],
    ["met5", 2204.440, 2699.840],
]
sources.VSS = [
    ["met5", 0.800, 30.840],
    ["met5", 2204.440, 30.840],
    ["met5", 0.800, 58.040],
    ["met5", 2204.440, 58.040],
    ["met5", 0.800, 85.240],
    ["met5", 2204.440, 85.240],
    ["met5", 0.800, 112.440],
    ["met5", 2204.440, 112.440],
    ["met5", 0.800, 139.640],
    ["met5", 2204.440, 139.640],
    ["met5", 0.800, 166.840],
    ["met5", 2204.440, 166.840],
    ["met5", 0.800, 194.040],
    ["met5", 2204.440, 194.040],
    ["met5", 0.800, 221.240],
    ["met5", 2204.440, 221.240],
    ["met5", 0.800, 248.440],
    ["met5", 2204.440, 248.440],
    ["met5", 0.800, 275.640],
    ["met5", 2204.440, 275.640],
    ["met5", 0.800, 302.840],
    ["met5", 2204.440, 302.840],
    ["met5", 0.800, 330.040],
    ["met5", 2204.440, 330.040],
    ["met5", 0.800, 357.240],
    ["met5", 2204.440, 357.240],
    ["met5", 0.800, 384.440],
    ["met5", 2204.440, 384.440],
    ["met5", 0.800, 411.640],
    ["met5", 2204.440, 411.640],
    ["met5", 0.800, 438.840],
    ["met5", 2204.440, 438.840],
    ["met5", 0.800, 466.040],
    ["met5", 2204.440, 466.040],
    ["met5", 0.800, 493.240],
    ["met5", 2204.440, 493.240],
    ["met5", 0.800, 520.440],
    ["met5", 2204.440, 520.440],
    ["met5", 0.800, 547.640],
    ["met5", 2204.440, 547.640],
    ["met5", 0.800, 574.840],
    ["met5", 2204.440, 574.840],
    ["met5", 0.800, 602.040],
    ["met5", 2204.440, 602.040],
    ["met5", 0.800, 629.240],
    ["met5", 2204.440, 629.240],
    ["met5", 0.800, 656.440],
    ["met5", 2204.440, 656.440],
    ["met5", 0.800, 683.640],
    ["met5", 2204.440, 683.640],
    ["met5", 0.800, 710.840],
    ["met5", 2204.440, 710.840],
    ["met5", 0.800, 738.040],
    ["met5", 2204.440, 738.040],
    ["met5", 0.800, 765.240],
    ["met5", 2204.440, 765.240],
    ["met5", 0.800, 792.440],
    ["met5", 2204.440, 792.440],
    ["met5", 0.800, 819.640],
    ["met5", 2204.440, 819.640],
    ["met5", 0.800, 846.840],
    ["met5", 2204.440, 846.840],
    ["met5", 0.800, 874.040],
    ["met5", 2204.440, 874.040],
    ["met5", 0.800, 901.240],
    ["met5", 2204.440, 901.240],
    ["met5", 0.800, 928.440],
    ["met5", 2204.440, 928.440],
    ["met5", 0.800, 955.640],
    ["met5", 2204.440, 955.640],
    ["met5", 0.800, 982.840],
    ["met5", 2204.440, 982.840],
    ["met5", 0.800, 1010.040],
    ["met5", 2204.440, 1010.040],
    ["met5", 0.800, 1037.240],
    ["met5", 2204.440, 1037.240],
    ["met5", 0.800, 1064.440],
    ["met5", 2204.440, 1064.440],
    ["met5", 0.800, 1091.640],
    ["met5", 2204.440, 1091.640],
    ["met5", 0.800, 1118.840],
    ["met5", 2204.440, 1118.840],
    ["met5", 0.800, 1146.040],
    ["met5", 2204.440, 1146.040],
    ["met5", 0.800, 1173.240],
    ["met5", 2204.440, 1173.240],
    ["met5", 0.800, 1200.440],
    ["met5", 2204.440, 1200.440],
    ["met5", 0.800, 1227.640],
    ["met5", 2204.440, 1227.640],
    ["met5", 0.800, 1254.840],
    ["met5", 2204.440, 1254.840],
    ["met5", 0.800, 1282.040],
    ["met5", 2204.440, 1282.040],
    ["met5", 0.800, 1309.240],
    ["met5", 2204.440, 1309.240],
    ["met5", 0.800, 1336.440],
    ["met5", 2204.440, 1336.440],
    ["met5", 0.800, 1363.640],
    ["met5", 2204.440, 1363.640],
    ["met5", 0.800, 1390.840],
    ["met5", 2204.440, 1390.840],
    ["met5", 0.800, 1418.040],
    ["met5", 2204.440, 1418.040],
    ["met5", 0.800, 1445.240],
    ["met5", 2204.440, 1445.240],
    ["met5", 0.800, 1472.440],
    ["met5", 2204.440, 1472.440],
    ["met5", 0.800, 1499.640],
    ["met5", 2204.440, 1499.640],
    ["met5", 0.800, 1526.840],
    ["met5", 2204.440, 1526.840],
    ["met5", 0.800, 1554.040],
    ["met5", 2204.440, 1554.040],
    ["met5", 0.800, 1581.240],
    ["met5", 2204.440, 1581.240],
    ["met5", 0.800, 1608.440],
    ["met5", 2204.440, 1608.440],
    ["met5", 0.800, 1635.640],
    ["met5", 2204.440, 1635.640],
    ["met5", 0.800, 1662.840],
    ["met5", 2204.440, 1662.840],
    ["met5", 0.800, 1690.040],
    ["met5", 2204.440, 1690.040],
    ["met5", 0.800, 1717.240],
    ["met5", 2204.440, 1717.240],
    ["met5", 0.800, 1744.440],
    ["met5", 2204.440, 1744.440],
    ["met5", 0.800, 1771.640],
    ["met5", 2204.440, 1771.640],
    ["met5", 0.800, 1798.840],
    ["met5", 2204.440, 1798.840],
    ["met5", 0.800, 1826.040],
    ["met5", 2204.440, 1826.040],
    ["met5", 0.800, 1853.240],
    ["met5", 2204.440, 1853.240],
    ["met5", 0.800, 1880.440],
    ["met5", 2204.440, 1880.440],
    ["met5", 0.800, 1907.640],
    ["met5", 2204.440, 1907.640],
    ["met5", 0.800, 1934.840],
    ["met5", 2204.440, 1934.840],
    ["met5", 0.800, 1962.040],
    ["met5", 2204.440, 1962.040],
    ["met5", 0.800, 1989.240],
    ["met5", 2204.440, 1989.240],
    ["met5", 0.800, 2016.440],
    ["met5", 2204.440, 2016.440],
    ["met5", 0.800, 2043.640],
    ["met5", 2204.440, 2043.640],
    ["met5", 0.800, 2070.840],
    ["met5", 2204.440, 2070.840],
    ["met5", 0.800, 2098.040],
    ["met5", 2204.440, 2098.040],
    ["met5", 0.800, 2125.240],
    ["met5", 2204.440, 2125.240],
    ["met5", 0.800, 2152.440],
    ["met5", 2204.440, 2152.440],
    ["met5", 0.800, 2179.640],
    ["met5", 2204.440, 2179.640],
    ["met5", 0.800, 2206.840],
    ["met5", 2204.440, 2206.840],
    ["met5", 0.800, 2234.040],
    ["met5", 2204.440, 2234.040],
    ["met5", 0.800, 2261.240],
    ["met5", 2204.440, 2261.240],
    ["met5", 0.800, 2288.440],
    ["met5", 2204.440, 2288.440],
    ["met5", 0.800, 2315.640],
    ["met5", 2204.440, 2315.640],
    ["met5", 0.800, 2342.840],
    ["met5", 2204.440, 2342.840],
    ["met5", 0.800, 2370.040],
    ["met5", 2204.440, 2370.040],
    ["met5", 0.800, 2397.240],
    ["met5", 2204.440, 2397.240],
    ["met5", 0.800, 2424.440],
    ["met5", 2204.440, 2424.440],
    ["met5", 0.800, 2451.640],
    ["met5", 2204.440, 2451.640],
    ["met5", 0.800, 2478.840],
    ["met5", 2204.440, 2478.840],
    ["met5", 0.800, 2506.040],
    ["met5", 2204.440, 2506.040],
    ["met5", 0.800, 2533.240],
    ["met5", 2204.440, 2533.240],
    ["met5", 0.800, 2560.440],
    ["met5", 2204.440, 2560.440],
    ["met5", 0.800, 2587.640],
    ["met5", 2204.440, 2587.640],
    ["met5", 0.800, 2614.840],
    ["met5", 2204.440, 2614.840],
    ["met5", 0.800, 2642.040],
    ["met5", 2204.440, 2642.040],
    ["met5", 0.800, 2669.240],
    ["met5", 2204.440, 2669.240],
    ["met5", 0.800, 2696.440],
    ["met5", 2204.440, 2696.440],
    ["met5", 0.800, 2723.640],
    ["met5", 2204.440, 2723.640],
]
