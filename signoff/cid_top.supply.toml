# Bumps of cid_top on a 200 um pitch a rail, from flow/supply_sources.py (make supply-sources)
[power]
sources.VDD = [
  ["TopMetal2", 60.480, 66.520],
  ["TopMetal2", 60.480, 217.720],
  ["TopMetal2", 60.480, 444.520],
  ["TopMetal2", 60.480, 671.320],
  ["TopMetal2", 60.480, 822.520],
  ["TopMetal2", 60.480, 1049.320],
  ["TopMetal2", 60.480, 1276.120],
  ["TopMetal2", 60.480, 1427.320],
  ["TopMetal2", 60.480, 1654.120],
  ["TopMetal2", 60.480, 1880.920],
  ["TopMetal2", 60.480, 2032.120],
  ["TopMetal2", 60.480, 2258.920],
  ["TopMetal2", 260.480, 66.520],
  ["TopMetal2", 260.480, 217.720],
  ["TopMetal2", 260.480, 444.520],
  ["TopMetal2", 260.480, 671.320],
  ["TopMetal2", 260.480, 822.520],
  ["TopMetal2", 260.480, 1049.320],
  ["TopMetal2", 260.480, 1276.120],
  ["TopMetal2", 260.480, 1427.320],
  ["TopMetal2", 260.480, 1654.120],
  ["TopMetal2", 260.480, 1880.920],
  ["TopMetal2", 260.480, 2032.120],
  ["TopMetal2", 260.480, 2258.920],
  ["TopMetal2", 460.480, 66.520],
  ["TopMetal2", 460.480, 217.720],
  ["TopMetal2", 460.480, 444.520],
  ["TopMetal2", 460.480, 671.320],
  ["TopMetal2", 460.480, 822.520],
  ["TopMetal2", 460.480, 1049.320],
  ["TopMetal2", 460.480, 1276.120],
  ["TopMetal2", 460.480, 1427.320],
  ["TopMetal2", 460.480, 1654.120],
  ["TopMetal2", 460.480, 1880.920],
  ["TopMetal2", 460.480, 2032.120],
  ["TopMetal2", 460.480, 2258.920],
  ["TopMetal2", 660.480, 66.520],
  ["TopMetal2", 660.480, 217.720],
  ["TopMetal2", 660.480, 444.520],
  ["TopMetal2", 660.480, 671.320],
  ["TopMetal2", 660.480, 822.520],
  ["TopMetal2", 660.480, 1049.320],
  ["TopMetal2", 660.480, 1276.120],
  ["TopMetal2", 660.480, 1427.320],
  ["TopMetal2", 660.480, 1654.120],
  ["TopMetal2", 660.480, 1880.920],
  ["TopMetal2", 660.480, 2032.120],
  ["TopMetal2", 660.480, 2258.920],
  ["TopMetal2", 860.480, 66.520],
  ["TopMetal2", 860.480, 217.720],
  ["TopMetal2", 860.480, 444.520],
  ["TopMetal2", 860.480, 671.320],
  ["TopMetal2", 860.480, 822.520],
  ["TopMetal2", 860.480, 1049.320],
  ["TopMetal2", 860.480, 1276.120],
  ["TopMetal2", 860.480, 1427.320],
  ["TopMetal2", 860.480, 1654.120],
  ["TopMetal2", 860.480, 1880.920],
  ["TopMetal2", 860.480, 2032.120],
  ["TopMetal2", 860.480, 2258.920],
  ["TopMetal2", 1060.480, 66.520],
  ["TopMetal2", 1060.480, 217.720],
  ["TopMetal2", 1060.480, 444.520],
  ["TopMetal2", 1060.480, 671.320],
  ["TopMetal2", 1060.480, 822.520],
  ["TopMetal2", 1060.480, 1049.320],
  ["TopMetal2", 1060.480, 1276.120],
  ["TopMetal2", 1060.480, 1427.320],
  ["TopMetal2", 1060.480, 1654.120],
  ["TopMetal2", 1060.480, 1880.920],
  ["TopMetal2", 1060.480, 2032.120],
  ["TopMetal2", 1060.480, 2258.920],
  ["TopMetal2", 1260.480, 66.520],
  ["TopMetal2", 1260.480, 217.720],
  ["TopMetal2", 1260.480, 444.520],
  ["TopMetal2", 1260.480, 671.320],
  ["TopMetal2", 1260.480, 822.520],
  ["TopMetal2", 1260.480, 1049.320],
  ["TopMetal2", 1260.480, 1276.120],
  ["TopMetal2", 1260.480, 1427.320],
  ["TopMetal2", 1260.480, 1654.120],
  ["TopMetal2", 1260.480, 1880.920],
  ["TopMetal2", 1260.480, 2032.120],
  ["TopMetal2", 1260.480, 2258.920],
  ["TopMetal2", 1460.480, 66.520],
  ["TopMetal2", 1460.480, 217.720],
  ["TopMetal2", 1460.480, 444.520],
  ["TopMetal2", 1460.480, 671.320],
  ["TopMetal2", 1460.480, 822.520],
  ["TopMetal2", 1460.480, 1049.320],
  ["TopMetal2", 1460.480, 1276.120],
  ["TopMetal2", 1460.480, 1427.320],
  ["TopMetal2", 1460.480, 1654.120],
  ["TopMetal2", 1460.480, 1880.920],
  ["TopMetal2", 1460.480, 2032.120],
  ["TopMetal2", 1460.480, 2258.920],
  ["TopMetal2", 1660.480, 66.520],
  ["TopMetal2", 1660.480, 217.720],
  ["TopMetal2", 1660.480, 444.520],
  ["TopMetal2", 1660.480, 671.320],
  ["TopMetal2", 1660.480, 822.520],
  ["TopMetal2", 1660.480, 1049.320],
  ["TopMetal2", 1660.480, 1276.120],
  ["TopMetal2", 1660.480, 1427.320],
  ["TopMetal2", 1660.480, 1654.120],
  ["TopMetal2", 1660.480, 1880.920],
  ["TopMetal2", 1660.480, 2032.120],
  ["TopMetal2", 1660.480, 2258.920],
  ["TopMetal2", 1860.480, 66.520],
  ["TopMetal2", 1860.480, 217.720],
  ["TopMetal2", 1860.480, 444.520],
  ["TopMetal2", 1860.480, 671.320],
  ["TopMetal2", 1860.480, 822.520],
  ["TopMetal2", 1860.480, 1049.320],
  ["TopMetal2", 1860.480, 1276.120],
  ["TopMetal2", 1860.480, 1427.320],
  ["TopMetal2", 1860.480, 1654.120],
  ["TopMetal2", 1860.480, 1880.920],
  ["TopMetal2", 1860.480, 2032.120],
  ["TopMetal2", 1860.480, 2258.920],
  ["TopMetal2", 2060.480, 66.520],
  ["TopMetal2", 2060.480, 217.720],
  ["TopMetal2", 2060.480, 444.520],
  ["TopMetal2", 2060.480, 671.320],
  ["TopMetal2", 2060.480, 822.520],
  ["TopMetal2", 2060.480, 1049.320],
  ["TopMetal2", 2060.480, 1276.120],
  ["TopMetal2", 2060.480, 1427.320],
  ["TopMetal2", 2060.480, 1654.120],
  ["TopMetal2", 2060.480, 1880.920],
  ["TopMetal2", 2060.480, 2032.120],
  ["TopMetal2", 2060.480, 2258.920],
  ["TopMetal2", 2260.480, 66.520],
  ["TopMetal2", 2260.480, 217.720],
  ["TopMetal2", 2260.480, 444.520],
  ["TopMetal2", 2260.480, 671.320],
  ["TopMetal2", 2260.480, 822.520],
  ["TopMetal2", 2260.480, 1049.320],
  ["TopMetal2", 2260.480, 1276.120],
  ["TopMetal2", 2260.480, 1427.320],
  ["TopMetal2", 2260.480, 1654.120],
  ["TopMetal2", 2260.480, 1880.920],
  ["TopMetal2", 2260.480, 2032.120],
  ["TopMetal2", 2260.480, 2258.920],
  ["TopMetal2", 2460.480, 66.520],
  ["TopMetal2", 2460.480, 217.720],
  ["TopMetal2", 2460.480, 444.520],
  ["TopMetal2", 2460.480, 671.320],
  ["TopMetal2", 2460.480, 822.520],
  ["TopMetal2", 2460.480, 1049.320],
  ["TopMetal2", 2460.480, 1276.120],
  ["TopMetal2", 2460.480, 1427.320],
  ["TopMetal2", 2460.480, 1654.120],
  ["TopMetal2", 2460.480, 1880.920],
  ["TopMetal2", 2460.480, 2032.120],
  ["TopMetal2", 2460.480, 2258.920],
  ["TopMetal2", 2660.480, 66.520],
  ["TopMetal2", 2660.480, 217.720],
  ["TopMetal2", 2660.480, 444.520],
  ["TopMetal2", 2660.480, 671.320],
  ["TopMetal2", 2660.480, 822.520],
  ["TopMetal2", 2660.480, 1049.320],
  ["TopMetal2", 2660.480, 1276.120],
  ["TopMetal2", 2660.480, 1427.320],
  ["TopMetal2", 2660.480, 1654.120],
  ["TopMetal2", 2660.480, 1880.920],
  ["TopMetal2", 2860.480, 66.520],
  ["TopMetal2", 2860.480, 217.720],
  ["TopMetal2", 2860.480, 444.520],
  ["TopMetal2", 2860.480, 671.320],
  ["TopMetal2", 2860.480, 822.520],
  ["TopMetal2", 2860.480, 1049.320],
  ["TopMetal2", 2860.480, 1276.120],
  ["TopMetal2", 2860.480, 1427.320],
  ["TopMetal2", 2860.480, 1654.120],
  ["TopMetal2", 2860.480, 1880.920],
  ["TopMetal2", 3060.480, 66.520],
  ["TopMetal2", 3060.480, 217.720],
  ["TopMetal2", 3060.480, 444.520],
  ["TopMetal2", 3060.480, 671.320],
  ["TopMetal2", 3060.480, 822.520],
  ["TopMetal2", 3060.480, 1049.320],
  ["TopMetal2", 3060.480, 1276.120],
  ["TopMetal2", 3060.480, 1427.320],
  ["TopMetal2", 3060.480, 1654.120],
  ["TopMetal2", 3060.480, 1880.920],
]
sources.VSS = [
  ["TopMetal2", 160.480, 179.920],
  ["TopMetal2", 160.480, 331.120],
  ["TopMetal2", 160.480, 557.920],
  ["TopMetal2", 160.480, 784.720],
  ["TopMetal2", 160.480, 935.920],
  ["TopMetal2", 160.480, 1162.720],
  ["TopMetal2", 160.480, 1313.920],
  ["TopMetal2", 160.480, 1540.720],
  ["TopMetal2", 160.480, 1767.520],
  ["TopMetal2", 160.480, 1918.720],
  ["TopMetal2", 160.480, 2145.520],
  ["TopMetal2", 160.480, 2372.320],
  ["TopMetal2", 360.480, 179.920],
  ["TopMetal2", 360.480, 331.120],
  ["TopMetal2", 360.480, 557.920],
  ["TopMetal2", 360.480, 784.720],
  ["TopMetal2", 360.480, 935.920],
  ["TopMetal2", 360.480, 1162.720],
  ["TopMetal2", 360.480, 1313.920],
  ["TopMetal2", 360.480, 1540.720],
  ["TopMetal2", 360.480, 1767.520],
  ["TopMetal2", 360.480, 1918.720],
  ["TopMetal2", 360.480, 2145.520],
  ["TopMetal2", 360.480, 2372.320],
  ["TopMetal2", 560.480, 179.920],
  ["TopMetal2", 560.480, 331.120],
  ["TopMetal2", 560.480, 557.920],
  ["TopMetal2", 560.480, 784.720],
  ["TopMetal2", 560.480, 935.920],
  ["TopMetal2", 560.480, 1162.720],
  ["TopMetal2", 560.480, 1313.920],
  ["TopMetal2", 560.480, 1540.720],
  ["TopMetal2", 560.480, 1767.520],
  ["TopMetal2", 560.480, 1918.720],
  ["TopMetal2", 560.480, 2145.520],
  ["TopMetal2", 560.480, 2372.320],
  ["TopMetal2", 760.480, 179.920],
  ["TopMetal2", 760.480, 331.120],
  ["TopMetal2", 760.480, 557.920],
  ["TopMetal2", 760.480, 784.720],
  ["TopMetal2", 760.480, 935.920],
  ["TopMetal2", 760.480, 1162.720],
  ["TopMetal2", 760.480, 1313.920],
  ["TopMetal2", 760.480, 1540.720],
  ["TopMetal2", 760.480, 1767.520],
  ["TopMetal2", 760.480, 1918.720],
  ["TopMetal2", 760.480, 2145.520],
  ["TopMetal2", 760.480, 2372.320],
  ["TopMetal2", 960.480, 179.920],
  ["TopMetal2", 960.480, 331.120],
  ["TopMetal2", 960.480, 557.920],
  ["TopMetal2", 960.480, 784.720],
  ["TopMetal2", 960.480, 935.920],
  ["TopMetal2", 960.480, 1162.720],
  ["TopMetal2", 960.480, 1313.920],
  ["TopMetal2", 960.480, 1540.720],
  ["TopMetal2", 960.480, 1767.520],
  ["TopMetal2", 960.480, 1918.720],
  ["TopMetal2", 960.480, 2145.520],
  ["TopMetal2", 960.480, 2372.320],
  ["TopMetal2", 1160.480, 179.920],
  ["TopMetal2", 1160.480, 331.120],
  ["TopMetal2", 1160.480, 557.920],
  ["TopMetal2", 1160.480, 784.720],
  ["TopMetal2", 1160.480, 935.920],
  ["TopMetal2", 1160.480, 1162.720],
  ["TopMetal2", 1160.480, 1313.920],
  ["TopMetal2", 1160.480, 1540.720],
  ["TopMetal2", 1160.480, 1767.520],
  ["TopMetal2", 1160.480, 1918.720],
  ["TopMetal2", 1160.480, 2145.520],
  ["TopMetal2", 1160.480, 2372.320],
  ["TopMetal2", 1360.480, 179.920],
  ["TopMetal2", 1360.480, 331.120],
  ["TopMetal2", 1360.480, 557.920],
  ["TopMetal2", 1360.480, 784.720],
  ["TopMetal2", 1360.480, 935.920],
  ["TopMetal2", 1360.480, 1162.720],
  ["TopMetal2", 1360.480, 1313.920],
  ["TopMetal2", 1360.480, 1540.720],
  ["TopMetal2", 1360.480, 1767.520],
  ["TopMetal2", 1360.480, 1918.720],
  ["TopMetal2", 1360.480, 2145.520],
  ["TopMetal2", 1360.480, 2372.320],
  ["TopMetal2", 1560.480, 179.920],
  ["TopMetal2", 1560.480, 331.120],
  ["TopMetal2", 1560.480, 557.920],
  ["TopMetal2", 1560.480, 784.720],
  ["TopMetal2", 1560.480, 935.920],
  ["TopMetal2", 1560.480, 1162.720],
  ["TopMetal2", 1560.480, 1313.920],
  ["TopMetal2", 1560.480, 1540.720],
  ["TopMetal2", 1560.480, 1767.520],
  ["TopMetal2", 1560.480, 1918.720],
  ["TopMetal2", 1560.480, 2145.520],
  ["TopMetal2", 1560.480, 2372.320],
  ["TopMetal2", 1760.480, 179.920],
  ["TopMetal2", 1760.480, 331.120],
  ["TopMetal2", 1760.480, 557.920],
  ["TopMetal2", 1760.480, 784.720],
  ["TopMetal2", 1760.480, 935.920],
  ["TopMetal2", 1760.480, 1162.720],
  ["TopMetal2", 1760.480, 1313.920],
  ["TopMetal2", 1760.480, 1540.720],
  ["TopMetal2", 1760.480, 1767.520],
  ["TopMetal2", 1760.480, 1918.720],
  ["TopMetal2", 1760.480, 2145.520],
  ["TopMetal2", 1760.480, 2372.320],
  ["TopMetal2", 1960.480, 179.920],
  ["TopMetal2", 1960.480, 331.120],
  ["TopMetal2", 1960.480, 557.920],
  ["TopMetal2", 1960.480, 784.720],
  ["TopMetal2", 1960.480, 935.920],
  ["TopMetal2", 1960.480, 1162.720],
  ["TopMetal2", 1960.480, 1313.920],
  ["TopMetal2", 1960.480, 1540.720],
  ["TopMetal2", 1960.480, 1767.520],
  ["TopMetal2", 1960.480, 1918.720],
  ["TopMetal2", 1960.480, 2145.520],
  ["TopMetal2", 1960.480, 2372.320],
  ["TopMetal2", 2160.480, 179.920],
  ["TopMetal2", 2160.480, 331.120],
  ["TopMetal2", 2160.480, 557.920],
  ["TopMetal2", 2160.480, 784.720],
  ["TopMetal2", 2160.480, 935.920],
  ["TopMetal2", 2160.480, 1162.720],
  ["TopMetal2", 2160.480, 1313.920],
  ["TopMetal2", 2160.480, 1540.720],
  ["TopMetal2", 2160.480, 1767.520],
  ["TopMetal2", 2160.480, 1918.720],
  ["TopMetal2", 2160.480, 2145.520],
  ["TopMetal2", 2160.480, 2372.320],
  ["TopMetal2", 2360.480, 179.920],
  ["TopMetal2", 2360.480, 331.120],
  ["TopMetal2", 2360.480, 557.920],
  ["TopMetal2", 2360.480, 784.720],
  ["TopMetal2", 2360.480, 935.920],
  ["TopMetal2", 2360.480, 1162.720],
  ["TopMetal2", 2360.480, 1313.920],
  ["TopMetal2", 2360.480, 1540.720],
  ["TopMetal2", 2360.480, 1767.520],
  ["TopMetal2", 2360.480, 1918.720],
  ["TopMetal2", 2360.480, 2145.520],
  ["TopMetal2", 2360.480, 2372.320],
  ["TopMetal2", 2560.480, 179.920],
  ["TopMetal2", 2560.480, 331.120],
  ["TopMetal2", 2560.480, 557.920],
  ["TopMetal2", 2560.480, 784.720],
  ["TopMetal2", 2560.480, 935.920],
  ["TopMetal2", 2560.480, 1162.720],
  ["TopMetal2", 2560.480, 1313.920],
  ["TopMetal2", 2560.480, 1540.720],
  ["TopMetal2", 2560.480, 1767.520],
  ["TopMetal2", 2560.480, 1918.720],
  ["TopMetal2", 2560.480, 2145.520],
  ["TopMetal2", 2560.480, 2372.320],
  ["TopMetal2", 2760.480, 179.920],
  ["TopMetal2", 2760.480, 331.120],
  ["TopMetal2", 2760.480, 557.920],
  ["TopMetal2", 2760.480, 784.720],
  ["TopMetal2", 2760.480, 935.920],
  ["TopMetal2", 2760.480, 1162.720],
  ["TopMetal2", 2760.480, 1313.920],
  ["TopMetal2", 2760.480, 1540.720],
  ["TopMetal2", 2760.480, 1767.520],
  ["TopMetal2", 2960.480, 179.920],
  ["TopMetal2", 2960.480, 331.120],
  ["TopMetal2", 2960.480, 557.920],
  ["TopMetal2", 2960.480, 784.720],
  ["TopMetal2", 2960.480, 935.920],
  ["TopMetal2", 2960.480, 1162.720],
  ["TopMetal2", 2960.480, 1313.920],
  ["TopMetal2", 2960.480, 1540.720],
  ["TopMetal2", 2960.480, 1767.520],
]
