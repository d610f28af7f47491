# Written by scripts/power_sources.py from the final DEF: every met5 strap is fed at both die edges.
[power]
sources.VDD = [
    ["met5", 0.800, 34.240],
    ["met5", 2203.060, 34.240],
    ["met5", 0.800, 61.440],
    ["met5", 2203.060, 61.440],
    ["met5", 0.800, 88.640],
    ["met5", 2203.060, 88.640],
    ["met5", 0.800, 115.840],
    ["met5", 2203.060, 115.840],
    ["met5", 0.800, 143.040],
    ["met5", 2203.060, 143.040],
    ["met5", 0.800, 170.240],
    ["met5", 2203.060, 170.240],
    ["met5", 0.800, 197.440],
    ["met5", 2203.060, 197.440],
    ["met5", 0.800, 224.640],
    ["met5", 2203.060, 224.640],
    ["met5", 0.800, 251.840],
    ["met5", 2203.060, 251.840],
    ["met5", 0.800, 279.040],
    ["met5", 2203.060, 279.040],
    ["met5", 0.800, 306.240],
    ["met5", 2203.060, 306.240],
    ["met5", 0.800, 333.440],
    ["met5", 2203.060, 333.440],
    ["met5", 0.800, 360.640],
    ["met5", 2203.060, 360.640],
    ["met5", 0.800, 387.840],
    ["met5", 2203.060, 387.840],
    ["met5", 0.800, 415.040],
    ["met5", 2203.060, 415.040],
    ["met5", 0.800, 442.240],
    ["met5", 2203.060, 442.240],
    ["met5", 0.800, 469.440],
    ["met5", 2203.060, 469.440],
    ["met5", 0.800, 496.640],
    ["met5", 2203.060, 496.640],
    ["met5", 0.800, 523.840],
    ["met5", 2203.060, 523.840],
    ["met5", 0.800, 551.040],
    ["met5", 2203.060, 551.040],
    ["met5", 0.800, 578.240],
    ["met5", 2203.060, 578.240],
    ["met5", 0.800, 605.440],
    ["met5", 2203.060, 605.440],
    ["met5", 0.800, 632.640],
    ["met5", 2203.060, 632.640],
    ["met5", 0.800, 659.840],
    ["met5", 2203.060, 659.840],
    ["met5", 0.800, 687.040],
    ["met5", 2203.060, 687.040],
    ["met5", 0.800, 714.240],
    ["met5", 2203.060, 714.240],
    ["met5", 0.800, 741.440],
    ["met5", 2203.060, 741.440],
    ["met5", 0.800, 768.640],
    ["met5", 2203.060, 768.640],
    ["met5", 0.800, 795.840],
    ["met5", 2203.060, 795.840],
    ["met5", 0.800, 823.040],
    ["met5", 2203.060, 823.040],
    ["met5", 0.800, 850.240],
    ["met5", 2203.060, 850.240],
    ["met5", 0.800, 877.440],
    ["met5", 2203.060, 877.440],
    ["met5", 0.800, 904.640],
    ["met5", 2203.060, 904.640],
    ["met5", 0.800, 931.840],
    ["met5", 2203.060, 931.840],
    ["met5", 0.800, 959.040],
    ["met5", 2203.060, 959.040],
    ["met5", 0.800, 986.240],
    ["met5", 2203.060, 986.240],
    ["met5", 0.800, 1013.440],
    ["met5", 2203.060, 1013.440],
    ["met5", 0.800, 1040.640],
    ["met5", 2203.060, 1040.640],
    ["met5", 0.800, 1067.840],
    ["met5", 2203.060, 1067.840],
    ["met5", 0.800, 1095.040],
    ["met5", 2203.060, 1095.040],
    ["met5", 0.800, 1122.240],
    ["met5", 2203.060, 1122.240],
    ["met5", 0.800, 1149.440],
    ["met5", 2203.060, 1149.440],
    ["met5", 0.800, 1176.640],
    ["met5", 2203.060, 1176.640],
    ["met5", 0.800, 1203.840],
    ["met5", 2203.060, 1203.840],
    ["met5", 0.800, 1231.040],
    ["met5", 2203.060, 1231.040],
    ["met5", 0.800, 1258.240],
    ["met5", 2203.060, 1258.240],
    ["met5", 0.800, 1285.440],
    ["met5", 2203.060, 1285.440],
    ["met5", 0.800, 1312.640],
    ["met5", 2203.060, 1312.640],
    ["met5", 0.800, 1339.840],
    ["met5", 2203.060, 1339.840],
    ["met5", 0.800, 1367.040],
    ["met5", 2203.060, 1367.040],
    ["met5", 0.800, 1394.240],
    ["met5", 2203.060, 1394.240],
    ["met5", 0.800, 1421.440],
    ["met5", 2203.060, 1421.440],
    ["met5", 0.800, 1448.640],
    ["met5", 2203.060, 1448.640],
    ["met5", 0.800, 1475.840],
    ["met5", 2203.060, 1475.840],
    ["met5", 0.800, 1503.040],
    ["met5", 2203.060, 1503.040],
    ["met5", 0.800, 1530.240],
    ["met5", 2203.060, 1530.240],
    ["met5", 0.800, 1557.440],
    ["met5", 2203.060, 1557.440],
    ["met5", 0.800, 1584.640],
    ["met5", 2203.060, 1584.640],
    ["met5", 0.800, 1611.840],
    ["met5", 2203.060, 1611.840],
    ["met5", 0.800, 1639.040],
    ["met5", 2203.060, 1639.040],
    ["met5", 0.800, 1666.240],
    ["met5", 2203.060, 1666.240],
    ["met5", 0.800, 1693.440],
    ["met5", 2203.060, 1693.440],
    ["met5", 0.800, 1720.640],
    ["met5", 2203.060, 1720.640],
    ["met5", 0.800, 1747.840],
    ["met5", 2203.060, 1747.840],
    ["met5", 0.800, 1775.040],
    ["met5", 2203.060, 1775.040],
    ["met5", 0.800, 1802.240],
    ["met5", 2203.060, 1802.240],
    ["met5", 0.800, 1829.440],
    ["met5", 2203.060, 1829.440],
    ["met5", 0.800, 1856.640],
    ["met5", 2203.060, 1856.640],
    ["met5", 0.800, 1883.840],
    ["met5", 2203.060, 1883.840],
    ["met5", 0.800, 1911.040],
    ["met5", 2203.060, 1911.040],
    ["met5", 0.800, 1938.240],
    ["met5", 2203.060, 1938.240],
    ["met5", 0.800, 1965.440],
    ["met5", 2203.060, 1965.440],
    ["met5", 0.800, 1992.640],
    ["met5", 2203.060, 1992.640],
    ["met5", 0.800, 2019.840],
    ["met5", 2203.060, 2019.840],
    ["met5", 0.800, 2047.040],
    ["met5", 2203.060, 2047.040],
    ["met5", 0.800, 2074.240],
    ["met5", 2203.060, 2074.240],
    ["met5", 0.800, 2101.440],
    ["met5", 2203.060, 2101.440],
    ["met5", 0.800, 2128.640],
    ["met5", 2203.060, 2128.640],
    ["met5", 0.800, 2155.840],
    ["met5", 2203.060, 2155.840],
    ["met5", 0.800, 2183.040],
    ["met5", 2203.060, 2183.040],
    ["met5", 0.800, 2210.240],
    ["met5", 2203.060, 2210.240],
    ["met5", 0.800, 2237.440],
    ["met5", 2203.060, 2237.440],
    ["met5", 0.800, 2264.640],
    ["met5", 2203.060, 2264.640],
    ["met5", 0.800, 2291.840],
    ["met5", 2203.060, 2291.840],
    ["met5", 0.800, 2319.040],
    ["met5", 2203.060, 2319.040],
    ["met5", 0.800, 2346.240],
    ["met5", 2203.060, 2346.240],
    ["met5", 0.800, 2373.440],
    ["met5", 2203.060, 2373.440],
    ["met5", 0.800, 2400.640],
    ["met5", 2203.060, 2400.640],
    ["met5", 0.800, 2427.840],
    ["met5", 2203.060, 2427.840],
    ["met5", 0.800, 2455.040],
    ["met5", 2203.060, 2455.040],
    ["met5", 0.800, 2482.240],
    ["met5", 2203.060, 2482.240],
    ["met5", 0.800, 2509.440],
    ["met5", 2203.060, 2509.440],
    ["met5", 0.800, 2536.640],
    ["met5", 2203.060, 2536.640],
    ["met5", 0.800, 2563.840],
    ["met5", 2203.060, 2563.840],
    ["met5", 0.800, 2591.040],
    ["met5", 2203.060, 2591.040],
    ["met5", 0.800, 2618.240],
    ["met5", 2203.060, 2618.240],
    ["met5", 0.800, 2645.440],
    ["met5", 2203.060, 2645.440],
    ["met5", 0.800, 2672.640],
    ["met5", 2203.060, 2672.640],
    ["met5", 0.800, 2699.840],
    ["met5", 2203.060, 2699.840],
]
sources.VSS = [
    ["met5", 0.800, 30.840],
    ["met5", 2203.060, 30.840],
    ["met5", 0.800, 58.040],
    ["met5", 2203.060, 58.040],
    ["met5", 0.800, 85.240],
    ["met5", 2203.060, 85.240],
    ["met5", 0.800, 112.440],
    ["met5", 2203.060, 112.440],
    ["met5", 0.800, 139.640],
    ["met5", 2203.060, 139.640],
    ["met5", 0.800, 166.840],
    ["met5", 2203.060, 166.840],
    ["met5", 0.800, 194.040],
    ["met5", 2203.060, 194.040],
    ["met5", 0.800, 221.240],
    ["met5", 2203.060, 221.240],
    ["met5", 0.800, 248.440],
    ["met5", 2203.060, 248.440],
    ["met5", 0.800, 275.640],
    ["met5", 2203.060, 275.640],
    ["met5", 0.800, 302.840],
    ["met5", 2203.060, 302.840],
    ["met5", 0.800, 330.040],
    ["met5", 2203.060, 330.040],
    ["met5", 0.800, 357.240],
    ["met5", 2203.060, 357.240],
    ["met5", 0.800, 384.440],
    ["met5", 2203.060, 384.440],
    ["met5", 0.800, 411.640],
    ["met5", 2203.060, 411.640],
    ["met5", 0.800, 438.840],
    ["met5", 2203.060, 438.840],
    ["met5", 0.800, 466.040],
    ["met5", 2203.060, 466.040],
    ["met5", 0.800, 493.240],
    ["met5", 2203.060, 493.240],
    ["met5", 0.800, 520.440],
    ["met5", 2203.060, 520.440],
    ["met5", 0.800, 547.640],
    ["met5", 2203.060, 547.640],
    ["met5", 0.800, 574.840],
    ["met5", 2203.060, 574.840],
    ["met5", 0.800, 602.040],
    ["met5", 2203.060, 602.040],
    ["met5", 0.800, 629.240],
    ["met5", 2203.060, 629.240],
    ["met5", 0.800, 656.440],
    ["met5", 2203.060, 656.440],
    ["met5", 0.800, 683.640],
    ["met5", 2203.060, 683.640],
    ["met5", 0.800, 710.840],
    ["met5", 2203.060, 710.840],
    ["met5", 0.800, 738.040],
    ["met5", 2203.060, 738.040],
    ["met5", 0.800, 765.240],
    ["met5", 2203.060, 765.240],
    ["met5", 0.800, 792.440],
    ["met5", 2203.060, 792.440],
    ["met5", 0.800, 819.640],
    ["met5", 2203.060, 819.640],
    ["met5", 0.800, 846.840],
    ["met5", 2203.060, 846.840],
    ["met5", 0.800, 874.040],
    ["met5", 2203.060, 874.040],
    ["met5", 0.800, 901.240],
    ["met5", 2203.060, 901.240],
    ["met5", 0.800, 928.440],
    ["met5", 2203.060, 928.440],
    ["met5", 0.800, 955.640],
    ["met5", 2203.060, 955.640],
    ["met5", 0.800, 982.840],
    ["met5", 2203.060, 982.840],
    ["met5", 0.800, 1010.040],
    ["met5", 2203.060, 1010.040],
    ["met5", 0.800, 1037.240],
    ["met5", 2203.060, 1037.240],
    ["met5", 0.800, 1064.440],
    ["met5", 2203.060, 1064.440],
    ["met5", 0.800, 1091.640],
    ["met5", 2203.060, 1091.640],
    ["met5", 0.800, 1118.840],
    ["met5", 2203.060, 1118.840],
    ["met5", 0.800, 1146.040],
    ["met5", 2203.060, 1146.040],
    ["met5", 0.800, 1173.240],
    ["met5", 2203.060, 1173.240],
    ["met5", 0.800, 1200.440],
    ["met5", 2203.060, 1200.440],
    ["met5", 0.800, 1227.640],
    ["met5", 2203.060, 1227.640],
    ["met5", 0.800, 1254.840],
    ["met5", 2203.060, 1254.840],
    ["met5", 0.800, 1282.040],
    ["met5", 2203.060, 1282.040],
    ["met5", 0.800, 1309.240],
    ["met5", 2203.060, 1309.240],
    ["met5", 0.800, 1336.440],
    ["met5", 2203.060, 1336.440],
    ["met5", 0.800, 1363.640],
    ["met5", 2203.060, 1363.640],
    ["met5", 0.800, 1390.840],
    ["met5", 2203.060, 1390.840],
    ["met5", 0.800, 1418.040],
    ["met5", 2203.060, 1418.040],
    ["met5", 0.800, 1445.240],
    ["met5", 2203.060, 1445.240],
    ["met5", 0.800, 1472.440],
    ["met5", 2203.060, 1472.440],
    ["met5", 0.800, 1499.640],
    ["met5", 2203.060, 1499.640],
    ["met5", 0.800, 1526.840],
    ["met5", 2203.060, 1526.840],
    ["met5", 0.800, 1554.040],
    ["met5", 2203.060, 1554.040],
    ["met5", 0.800, 1581.240],
    ["met5", 2203.060, 1581.240],
    ["met5", 0.800, 1608.440],
    ["met5", 2203.060, 1608.440],
    ["met5", 0.800, 1635.640],
    ["met5", 2203.060, 1635.640],
    ["met5", 0.800, 1662.840],
    ["met5", 2203.060, 1662.840],
    ["met5", 0.800, 1690.040],
    ["met5", 2203.060, 1690.040],
    ["met5", 0.800, 1717.240],
    ["met5", 2203.060, 1717.240],
    ["met5", 0.800, 1744.440],
    ["met5", 2203.060, 1744.440],
    ["met5", 0.800, 1771.640],
    ["met5", 2203.060, 1771.640],
    ["met5", 0.800, 1798.840],
    ["met5", 2203.060, 1798.840],
    ["met5", 0.800, 1826.040],
    ["met5", 2203.060, 1826.040],
    ["met5", 0.800, 1853.240],
    ["met5", 2203.060, 1853.240],
    ["met5", 0.800, 1880.440],
    ["met5", 2203.060, 1880.440],
    ["met5", 0.800, 1907.640],
    ["met5", 2203.060, 1907.640],
    ["met5", 0.800, 1934.840],
    ["met5", 2203.060, 1934.840],
    ["met5", 0.800, 1962.040],
    ["met5", 2203.060, 1962.040],
    ["met5", 0.800, 1989.240],
    ["met5", 2203.060, 1989.240],
    ["met5", 0.800, 2016.440],
    ["met5", 2203.060, 2016.440],
    ["met5", 0.800, 2043.640],
    ["met5", 2203.060, 2043.640],
    ["met5", 0.800, 2070.840],
    ["met5", 2203.060, 2070.840],
    ["met5", 0.800, 2098.040],
    ["met5", 2203.060, 2098.040],
    ["met5", 0.800, 2125.240],
    ["met5", 2203.060, 2125.240],
    ["met5", 0.800, 2152.440],
    ["met5", 2203.060, 2152.440],
    ["met5", 0.800, 2179.640],
    ["met5", 2203.060, 2179.640],
    ["met5", 0.800, 2206.840],
    ["met5", 2203.060, 2206.840],
    ["met5", 0.800, 2234.040],
    ["met5", 2203.060, 2234.040],
    ["met5", 0.800, 2261.240],
    ["met5", 2203.060, 2261.240],
    ["met5", 0.800, 2288.440],
    ["met5", 2203.060, 2288.440],
    ["met5", 0.800, 2315.640],
    ["met5", 2203.060, 2315.640],
    ["met5", 0.800, 2342.840],
    ["met5", 2203.060, 2342.840],
    ["met5", 0.800, 2370.040],
    ["met5", 2203.060, 2370.040],
    ["met5", 0.800, 2397.240],
    ["met5", 2203.060, 2397.240],
    ["met5", 0.800, 2424.440],
    ["met5", 2203.060, 2424.440],
    ["met5", 0.800, 2451.640],
    ["met5", 2203.060, 2451.640],
    ["met5", 0.800, 2478.840],
    ["met5", 2203.060, 2478.840],
    ["met5", 0.800, 2506.040],
    ["met5", 2203.060, 2506.040],
    ["met5", 0.800, 2533.240],
    ["met5", 2203.060, 2533.240],
    ["met5", 0.800, 2560.440],
    ["met5", 2203.060, 2560.440],
    ["met5", 0.800, 2587.640],
    ["met5", 2203.060, 2587.640],
    ["met5", 0.800, 2614.840],
    ["met5", 2203.060, 2614.840],
    ["met5", 0.800, 2642.040],
    ["met5", 2203.060, 2642.040],
    ["met5", 0.800, 2669.240],
    ["met5", 2203.060, 2669.240],
    ["met5", 0.800, 2696.440],
    ["met5", 2203.060, 2696.440],
]
