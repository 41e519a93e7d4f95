# Bumps of cid_top on a 200 um pitch a rail, from flow/supply_sources.py (make supply-sources)
[power]
sources.VDD = [
  ["TopMetal2", 51.200, 66.520],
  ["TopMetal2", 51.200, 293.320],
  ["TopMetal2", 51.200, 444.520],
  ["TopMetal2", 51.200, 671.320],
  ["TopMetal2", 51.200, 898.120],
  ["TopMetal2", 51.200, 1049.320],
  ["TopMetal2", 51.200, 1276.120],
  ["TopMetal2", 51.200, 1502.920],
  ["TopMetal2", 51.200, 1654.120],
  ["TopMetal2", 51.200, 1880.920],
  ["TopMetal2", 51.200, 2107.720],
  ["TopMetal2", 51.200, 2258.920],
  ["TopMetal2", 51.200, 2485.720],
  ["TopMetal2", 251.200, 66.520],
  ["TopMetal2", 251.200, 293.320],
  ["TopMetal2", 251.200, 444.520],
  ["TopMetal2", 251.200, 671.320],
  ["TopMetal2", 251.200, 898.120],
  ["TopMetal2", 251.200, 1049.320],
  ["TopMetal2", 251.200, 1276.120],
  ["TopMetal2", 251.200, 1502.920],
  ["TopMetal2", 251.200, 1654.120],
  ["TopMetal2", 251.200, 1880.920],
  ["TopMetal2", 251.200, 2107.720],
  ["TopMetal2", 251.200, 2258.920],
  ["TopMetal2", 251.200, 2485.720],
  ["TopMetal2", 451.200, 66.520],
  ["TopMetal2", 451.200, 293.320],
  ["TopMetal2", 451.200, 444.520],
  ["TopMetal2", 451.200, 671.320],
  ["TopMetal2", 451.200, 898.120],
  ["TopMetal2", 451.200, 1049.320],
  ["TopMetal2", 451.200, 1276.120],
  ["TopMetal2", 451.200, 1502.920],
  ["TopMetal2", 451.200, 1654.120],
  ["TopMetal2", 451.200, 1880.920],
  ["TopMetal2", 451.200, 2107.720],
  ["TopMetal2", 451.200, 2258.920],
  ["TopMetal2", 451.200, 2485.720],
  ["TopMetal2", 651.200, 66.520],
  ["TopMetal2", 651.200, 293.320],
  ["TopMetal2", 651.200, 444.520],
  ["TopMetal2", 651.200, 671.320],
  ["TopMetal2", 651.200, 898.120],
  ["TopMetal2", 651.200, 1049.320],
  ["TopMetal2", 651.200, 1276.120],
  ["TopMetal2", 651.200, 1502.920],
  ["TopMetal2", 651.200, 1654.120],
  ["TopMetal2", 651.200, 1880.920],
  ["TopMetal2", 651.200, 2107.720],
  ["TopMetal2", 651.200, 2258.920],
  ["TopMetal2", 651.200, 2485.720],
  ["TopMetal2", 851.200, 66.520],
  ["TopMetal2", 851.200, 293.320],
  ["TopMetal2", 851.200, 444.520],
  ["TopMetal2", 851.200, 671.320],
  ["TopMetal2", 851.200, 898.120],
  ["TopMetal2", 851.200, 1049.320],
  ["TopMetal2", 851.200, 1276.120],
  ["TopMetal2", 851.200, 1502.920],
  ["TopMetal2", 851.200, 1654.120],
  ["TopMetal2", 851.200, 1880.920],
  ["TopMetal2", 851.200, 2107.720],
  ["TopMetal2", 851.200, 2258.920],
  ["TopMetal2", 851.200, 2485.720],
  ["TopMetal2", 1051.200, 66.520],
  ["TopMetal2", 1051.200, 293.320],
  ["TopMetal2", 1051.200, 444.520],
  ["TopMetal2", 1051.200, 671.320],
  ["TopMetal2", 1051.200, 898.120],
  ["TopMetal2", 1051.200, 1049.320],
  ["TopMetal2", 1051.200, 1276.120],
  ["TopMetal2", 1051.200, 1502.920],
  ["TopMetal2", 1051.200, 1654.120],
  ["TopMetal2", 1051.200, 1880.920],
  ["TopMetal2", 1051.200, 2107.720],
  ["TopMetal2", 1051.200, 2258.920],
  ["TopMetal2", 1051.200, 2485.720],
  ["TopMetal2", 1251.200, 66.520],
  ["TopMetal2", 1251.200, 293.320],
  ["TopMetal2", 1251.200, 444.520],
  ["TopMetal2", 1251.200, 671.320],
  ["TopMetal2", 1251.200, 898.120],
  ["TopMetal2", 1251.200, 1049.320],
  ["TopMetal2", 1251.200, 1276.120],
  ["TopMetal2", 1251.200, 1502.920],
  ["TopMetal2", 1251.200, 1654.120],
  ["TopMetal2", 1251.200, 1880.920],
  ["TopMetal2", 1251.200, 2107.720],
  ["TopMetal2", 1251.200, 2258.920],
  ["TopMetal2", 1251.200, 2485.720],
  ["TopMetal2", 1451.200, 66.520],
  ["TopMetal2", 1451.200, 293.320],
  ["TopMetal2", 1451.200, 444.520],
  ["TopMetal2", 1451.200, 671.320],
  ["TopMetal2", 1451.200, 898.120],
  ["TopMetal2", 1451.200, 1049.320],
  ["TopMetal2", 1451.200, 1276.120],
  ["TopMetal2", 1451.200, 1502.920],
  ["TopMetal2", 1451.200, 1654.120],
  ["TopMetal2", 1451.200, 1880.920],
  ["TopMetal2", 1451.200, 2107.720],
  ["TopMetal2", 1451.200, 2258.920],
  ["TopMetal2", 1451.200, 2485.720],
  ["TopMetal2", 1651.200, 66.520],
  ["TopMetal2", 1651.200, 293.320],
  ["TopMetal2", 1651.200, 444.520],
  ["TopMetal2", 1651.200, 671.320],
  ["TopMetal2", 1651.200, 898.120],
  ["TopMetal2", 1651.200, 1049.320],
  ["TopMetal2", 1651.200, 1276.120],
  ["TopMetal2", 1651.200, 1502.920],
  ["TopMetal2", 1651.200, 1654.120],
  ["TopMetal2", 1651.200, 1880.920],
  ["TopMetal2", 1651.200, 2107.720],
  ["TopMetal2", 1651.200, 2258.920],
  ["TopMetal2", 1651.200, 2485.720],
  ["TopMetal2", 1851.200, 66.520],
  ["TopMetal2", 1851.200, 293.320],
  ["TopMetal2", 1851.200, 444.520],
  ["TopMetal2", 1851.200, 671.320],
  ["TopMetal2", 1851.200, 898.120],
  ["TopMetal2", 1851.200, 1049.320],
  ["TopMetal2", 1851.200, 1276.120],
  ["TopMetal2", 1851.200, 1502.920],
  ["TopMetal2", 1851.200, 1654.120],
  ["TopMetal2", 1851.200, 1880.920],
  ["TopMetal2", 1851.200, 2107.720],
  ["TopMetal2", 1851.200, 2258.920],
  ["TopMetal2", 1851.200, 2485.720],
  ["TopMetal2", 2051.200, 66.520],
  ["TopMetal2", 2051.200, 293.320],
  ["TopMetal2", 2051.200, 444.520],
  ["TopMetal2", 2051.200, 671.320],
  ["TopMetal2", 2051.200, 898.120],
  ["TopMetal2", 2051.200, 1049.320],
  ["TopMetal2", 2051.200, 1276.120],
  ["TopMetal2", 2051.200, 1502.920],
  ["TopMetal2", 2051.200, 1654.120],
  ["TopMetal2", 2051.200, 1880.920],
  ["TopMetal2", 2051.200, 2107.720],
  ["TopMetal2", 2051.200, 2258.920],
  ["TopMetal2", 2051.200, 2485.720],
  ["TopMetal2", 2251.200, 66.520],
  ["TopMetal2", 2251.200, 293.320],
  ["TopMetal2", 2251.200, 444.520],
  ["TopMetal2", 2251.200, 671.320],
  ["TopMetal2", 2251.200, 898.120],
  ["TopMetal2", 2251.200, 1049.320],
  ["TopMetal2", 2251.200, 1276.120],
  ["TopMetal2", 2251.200, 1502.920],
  ["TopMetal2", 2251.200, 1654.120],
  ["TopMetal2", 2251.200, 1880.920],
  ["TopMetal2", 2251.200, 2107.720],
  ["TopMetal2", 2251.200, 2258.920],
  ["TopMetal2", 2251.200, 2485.720],
  ["TopMetal2", 2451.200, 66.520],
  ["TopMetal2", 2451.200, 293.320],
  ["TopMetal2", 2451.200, 444.520],
  ["TopMetal2", 2451.200, 671.320],
  ["TopMetal2", 2451.200, 898.120],
  ["TopMetal2", 2451.200, 1049.320],
  ["TopMetal2", 2451.200, 1276.120],
  ["TopMetal2", 2451.200, 1502.920],
  ["TopMetal2", 2451.200, 1654.120],
  ["TopMetal2", 2451.200, 1880.920],
  ["TopMetal2", 2451.200, 2107.720],
  ["TopMetal2", 2451.200, 2258.920],
  ["TopMetal2", 2451.200, 2485.720],
  ["TopMetal2", 2651.200, 66.520],
  ["TopMetal2", 2651.200, 293.320],
  ["TopMetal2", 2651.200, 444.520],
  ["TopMetal2", 2651.200, 671.320],
  ["TopMetal2", 2651.200, 898.120],
  ["TopMetal2", 2651.200, 1049.320],
  ["TopMetal2", 2651.200, 1276.120],
  ["TopMetal2", 2651.200, 1502.920],
  ["TopMetal2", 2651.200, 1654.120],
  ["TopMetal2", 2651.200, 1880.920],
  ["TopMetal2", 2651.200, 2107.720],
  ["TopMetal2", 2651.200, 2258.920],
  ["TopMetal2", 2651.200, 2485.720],
  ["TopMetal2", 2851.200, 66.520],
  ["TopMetal2", 2851.200, 293.320],
  ["TopMetal2", 2851.200, 444.520],
  ["TopMetal2", 2851.200, 671.320],
  ["TopMetal2", 2851.200, 898.120],
  ["TopMetal2", 2851.200, 1049.320],
  ["TopMetal2", 2851.200, 1276.120],
  ["TopMetal2", 2851.200, 1502.920],
  ["TopMetal2", 2851.200, 1654.120],
  ["TopMetal2", 2851.200, 1880.920],
  ["TopMetal2", 3051.200, 66.520],
  ["TopMetal2", 3051.200, 293.320],
  ["TopMetal2", 3051.200, 444.520],
  ["TopMetal2", 3051.200, 671.320],
  ["TopMetal2", 3051.200, 898.120],
  ["TopMetal2", 3051.200, 1049.320],
  ["TopMetal2", 3051.200, 1276.120],
  ["TopMetal2", 3051.200, 1502.920],
  ["TopMetal2", 3051.200, 1654.120],
  ["TopMetal2", 3051.200, 1880.920],
  ["TopMetal2", 3251.200, 66.520],
  ["TopMetal2", 3251.200, 293.320],
  ["TopMetal2", 3251.200, 444.520],
  ["TopMetal2", 3251.200, 671.320],
  ["TopMetal2", 3251.200, 898.120],
  ["TopMetal2", 3251.200, 1049.320],
  ["TopMetal2", 3251.200, 1276.120],
  ["TopMetal2", 3251.200, 1502.920],
  ["TopMetal2", 3251.200, 1654.120],
  ["TopMetal2", 3251.200, 1880.920],
]
sources.VSS = [
  ["TopMetal2", 151.200, 179.920],
  ["TopMetal2", 151.200, 406.720],
  ["TopMetal2", 151.200, 557.920],
  ["TopMetal2", 151.200, 784.720],
  ["TopMetal2", 151.200, 935.920],
  ["TopMetal2", 151.200, 1162.720],
  ["TopMetal2", 151.200, 1389.520],
  ["TopMetal2", 151.200, 1540.720],
  ["TopMetal2", 151.200, 1767.520],
  ["TopMetal2", 151.200, 1994.320],
  ["TopMetal2", 151.200, 2145.520],
  ["TopMetal2", 151.200, 2372.320],
  ["TopMetal2", 351.200, 179.920],
  ["TopMetal2", 351.200, 406.720],
  ["TopMetal2", 351.200, 557.920],
  ["TopMetal2", 351.200, 784.720],
  ["TopMetal2", 351.200, 935.920],
  ["TopMetal2", 351.200, 1162.720],
  ["TopMetal2", 351.200, 1389.520],
  ["TopMetal2", 351.200, 1540.720],
  ["TopMetal2", 351.200, 1767.520],
  ["TopMetal2", 351.200, 1994.320],
  ["TopMetal2", 351.200, 2145.520],
  ["TopMetal2", 351.200, 2372.320],
  ["TopMetal2", 551.200, 179.920],
  ["TopMetal2", 551.200, 406.720],
  ["TopMetal2", 551.200, 557.920],
  ["TopMetal2", 551.200, 784.720],
  ["TopMetal2", 551.200, 935.920],
  ["TopMetal2", 551.200, 1162.720],
  ["TopMetal2", 551.200, 1389.520],
  ["TopMetal2", 551.200, 1540.720],
  ["TopMetal2", 551.200, 1767.520],
  ["TopMetal2", 551.200, 1994.320],
  ["TopMetal2", 551.200, 2145.520],
  ["TopMetal2", 551.200, 2372.320],
  ["TopMetal2", 751.200, 179.920],
  ["TopMetal2", 751.200, 406.720],
  ["TopMetal2", 751.200, 557.920],
  ["TopMetal2", 751.200, 784.720],
  ["TopMetal2", 751.200, 935.920],
  ["TopMetal2", 751.200, 1162.720],
  ["TopMetal2", 751.200, 1389.520],
  ["TopMetal2", 751.200, 1540.720],
  ["TopMetal2", 751.200, 1767.520],
  ["TopMetal2", 751.200, 1994.320],
  ["TopMetal2", 751.200, 2145.520],
  ["TopMetal2", 751.200, 2372.320],
  ["TopMetal2", 951.200, 179.920],
  ["TopMetal2", 951.200, 406.720],
  ["TopMetal2", 951.200, 557.920],
  ["TopMetal2", 951.200, 784.720],
  ["TopMetal2", 951.200, 935.920],
  ["TopMetal2", 951.200, 1162.720],
  ["TopMetal2", 951.200, 1389.520],
  ["TopMetal2", 951.200, 1540.720],
  ["TopMetal2", 951.200, 1767.520],
  ["TopMetal2", 951.200, 1994.320],
  ["TopMetal2", 951.200, 2145.520],
  ["TopMetal2", 951.200, 2372.320],
  ["TopMetal2", 1151.200, 179.920],
  ["TopMetal2", 1151.200, 406.720],
  ["TopMetal2", 1151.200, 557.920],
  ["TopMetal2", 1151.200, 784.720],
  ["TopMetal2", 1151.200, 935.920],
  ["TopMetal2", 1151.200, 1162.720],
  ["TopMetal2", 1151.200, 1389.520],
  ["TopMetal2", 1151.200, 1540.720],
  ["TopMetal2", 1151.200, 1767.520],
  ["TopMetal2", 1151.200, 1994.320],
  ["TopMetal2", 1151.200, 2145.520],
  ["TopMetal2", 1151.200, 2372.320],
  ["TopMetal2", 1351.200, 179.920],
  ["TopMetal2", 1351.200, 406.720],
  ["TopMetal2", 1351.200, 557.920],
  ["TopMetal2", 1351.200, 784.720],
  ["TopMetal2", 1351.200, 935.920],
  ["TopMetal2", 1351.200, 1162.720],
  ["TopMetal2", 1351.200, 1389.520],
  ["TopMetal2", 1351.200, 1540.720],
  ["TopMetal2", 1351.200, 1767.520],
  ["TopMetal2", 1351.200, 1994.320],
  ["TopMetal2", 1351.200, 2145.520],
  ["TopMetal2", 1351.200, 2372.320],
  ["TopMetal2", 1551.200, 179.920],
  ["TopMetal2", 1551.200, 406.720],
  ["TopMetal2", 1551.200, 557.920],
  ["TopMetal2", 1551.200, 784.720],
  ["TopMetal2", 1551.200, 935.920],
  ["TopMetal2", 1551.200, 1162.720],
  ["TopMetal2", 1551.200, 1389.520],
  ["TopMetal2", 1551.200, 1540.720],
  ["TopMetal2", 1551.200, 1767.520],
  ["TopMetal2", 1551.200, 1994.320],
  ["TopMetal2", 1551.200, 2145.520],
  ["TopMetal2", 1551.200, 2372.320],
  ["TopMetal2", 1751.200, 179.920],
  ["TopMetal2", 1751.200, 406.720],
  ["TopMetal2", 1751.200, 557.920],
  ["TopMetal2", 1751.200, 784.720],
  ["TopMetal2", 1751.200, 935.920],
  ["TopMetal2", 1751.200, 1162.720],
  ["TopMetal2", 1751.200, 1389.520],
  ["TopMetal2", 1751.200, 1540.720],
  ["TopMetal2", 1751.200, 1767.520],
  ["TopMetal2", 1751.200, 1994.320],
  ["TopMetal2", 1751.200, 2145.520],
  ["TopMetal2", 1751.200, 2372.320],
  ["TopMetal2", 1951.200, 179.920],
  ["TopMetal2", 1951.200, 406.720],
  ["TopMetal2", 1951.200, 557.920],
  ["TopMetal2", 1951.200, 784.720],
  ["TopMetal2", 1951.200, 935.920],
  ["TopMetal2", 1951.200, 1162.720],
  ["TopMetal2", 1951.200, 1389.520],
  ["TopMetal2", 1951.200, 1540.720],
  ["TopMetal2", 1951.200, 1767.520],
  ["TopMetal2", 1951.200, 1994.320],
  ["TopMetal2", 1951.200, 2145.520],
  ["TopMetal2", 1951.200, 2372.320],
  ["TopMetal2", 2151.200, 179.920],
  ["TopMetal2", 2151.200, 406.720],
  ["TopMetal2", 2151.200, 557.920],
  ["TopMetal2", 2151.200, 784.720],
  ["TopMetal2", 2151.200, 935.920],
  ["TopMetal2", 2151.200, 1162.720],
  ["TopMetal2", 2151.200, 1389.520],
  ["TopMetal2", 2151.200, 1540.720],
  ["TopMetal2", 2151.200, 1767.520],
  ["TopMetal2", 2151.200, 1994.320],
  ["TopMetal2", 2151.200, 2145.520],
  ["TopMetal2", 2151.200, 2372.320],
  ["TopMetal2", 2351.200, 179.920],
  ["TopMetal2", 2351.200, 406.720],
  ["TopMetal2", 2351.200, 557.920],
  ["TopMetal2", 2351.200, 784.720],
  ["TopMetal2", 2351.200, 935.920],
  ["TopMetal2", 2351.200, 1162.720],
  ["TopMetal2", 2351.200, 1389.520],
  ["TopMetal2", 2351.200, 1540.720],
  ["TopMetal2", 2351.200, 1767.520],
  ["TopMetal2", 2351.200, 1994.320],
  ["TopMetal2", 2351.200, 2145.520],
  ["TopMetal2", 2351.200, 2372.320],
  ["TopMetal2", 2551.200, 179.920],
  ["TopMetal2", 2551.200, 406.720],
  ["TopMetal2", 2551.200, 557.920],
  ["TopMetal2", 2551.200, 784.720],
  ["TopMetal2", 2551.200, 935.920],
  ["TopMetal2", 2551.200, 1162.720],
  ["TopMetal2", 2551.200, 1389.520],
  ["TopMetal2", 2551.200, 1540.720],
  ["TopMetal2", 2551.200, 1767.520],
  ["TopMetal2", 2551.200, 1994.320],
  ["TopMetal2", 2551.200, 2145.520],
  ["TopMetal2", 2551.200, 2372.320],
  ["TopMetal2", 2751.200, 179.920],
  ["TopMetal2", 2751.200, 406.720],
  ["TopMetal2", 2751.200, 557.920],
  ["TopMetal2", 2751.200, 784.720],
  ["TopMetal2", 2751.200, 935.920],
  ["TopMetal2", 2751.200, 1162.720],
  ["TopMetal2", 2751.200, 1389.520],
  ["TopMetal2", 2751.200, 1540.720],
  ["TopMetal2", 2751.200, 1767.520],
  ["TopMetal2", 2751.200, 1994.320],
  ["TopMetal2", 2751.200, 2145.520],
  ["TopMetal2", 2751.200, 2372.320],
  ["TopMetal2", 2951.200, 179.920],
  ["TopMetal2", 2951.200, 406.720],
  ["TopMetal2", 2951.200, 557.920],
  ["TopMetal2", 2951.200, 784.720],
  ["TopMetal2", 2951.200, 935.920],
  ["TopMetal2", 2951.200, 1162.720],
  ["TopMetal2", 2951.200, 1389.520],
  ["TopMetal2", 2951.200, 1540.720],
  ["TopMetal2", 2951.200, 1767.520],
  ["TopMetal2", 2951.200, 1994.320],
  ["TopMetal2", 3151.200, 179.920],
  ["TopMetal2", 3151.200, 406.720],
  ["TopMetal2", 3151.200, 557.920],
  ["TopMetal2", 3151.200, 784.720],
  ["TopMetal2", 3151.200, 935.920],
  ["TopMetal2", 3151.200, 1162.720],
  ["TopMetal2", 3151.200, 1389.520],
  ["TopMetal2", 3151.200, 1540.720],
  ["TopMetal2", 3151.200, 1767.520],
  ["TopMetal2", 3151.200, 1994.320],
]
