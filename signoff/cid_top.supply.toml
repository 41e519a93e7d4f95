# Bumps of cid_top on a 200 um pitch a rail, from flow/supply_sources.py (make supply-sources)
[power]
sources.VDD = [
  ["TopMetal2", 83.920, 66.520],
  ["TopMetal2", 83.920, 293.320],
  ["TopMetal2", 83.920, 444.520],
  ["TopMetal2", 83.920, 671.320],
  ["TopMetal2", 83.920, 822.520],
  ["TopMetal2", 83.920, 1049.320],
  ["TopMetal2", 83.920, 1276.120],
  ["TopMetal2", 83.920, 1427.320],
  ["TopMetal2", 83.920, 1654.120],
  ["TopMetal2", 83.920, 1880.920],
  ["TopMetal2", 83.920, 2032.120],
  ["TopMetal2", 83.920, 2258.920],
  ["TopMetal2", 83.920, 2485.720],
  ["TopMetal2", 283.920, 66.520],
  ["TopMetal2", 283.920, 293.320],
  ["TopMetal2", 283.920, 444.520],
  ["TopMetal2", 283.920, 671.320],
  ["TopMetal2", 283.920, 822.520],
  ["TopMetal2", 283.920, 1049.320],
  ["TopMetal2", 283.920, 1276.120],
  ["TopMetal2", 283.920, 1427.320],
  ["TopMetal2", 283.920, 1654.120],
  ["TopMetal2", 283.920, 1880.920],
  ["TopMetal2", 283.920, 2032.120],
  ["TopMetal2", 283.920, 2258.920],
  ["TopMetal2", 283.920, 2485.720],
  ["TopMetal2", 483.920, 66.520],
  ["TopMetal2", 483.920, 293.320],
  ["TopMetal2", 483.920, 444.520],
  ["TopMetal2", 483.920, 671.320],
  ["TopMetal2", 483.920, 822.520],
  ["TopMetal2", 483.920, 1049.320],
  ["TopMetal2", 483.920, 1276.120],
  ["TopMetal2", 483.920, 1427.320],
  ["TopMetal2", 483.920, 1654.120],
  ["TopMetal2", 483.920, 1880.920],
  ["TopMetal2", 483.920, 2032.120],
  ["TopMetal2", 483.920, 2258.920],
  ["TopMetal2", 483.920, 2485.720],
  ["TopMetal2", 683.920, 66.520],
  ["TopMetal2", 683.920, 293.320],
  ["TopMetal2", 683.920, 444.520],
  ["TopMetal2", 683.920, 671.320],
  ["TopMetal2", 683.920, 822.520],
  ["TopMetal2", 683.920, 1049.320],
  ["TopMetal2", 683.920, 1276.120],
  ["TopMetal2", 683.920, 1427.320],
  ["TopMetal2", 683.920, 1654.120],
  ["TopMetal2", 683.920, 1880.920],
  ["TopMetal2", 683.920, 2032.120],
  ["TopMetal2", 683.920, 2258.920],
  ["TopMetal2", 683.920, 2485.720],
  ["TopMetal2", 883.920, 66.520],
  ["TopMetal2", 883.920, 293.320],
  ["TopMetal2", 883.920, 444.520],
  ["TopMetal2", 883.920, 671.320],
  ["TopMetal2", 883.920, 822.520],
  ["TopMetal2", 883.920, 1049.320],
  ["TopMetal2", 883.920, 1276.120],
  ["TopMetal2", 883.920, 1427.320],
  ["TopMetal2", 883.920, 1654.120],
  ["TopMetal2", 883.920, 1880.920],
  ["TopMetal2", 883.920, 2032.120],
  ["TopMetal2", 883.920, 2258.920],
  ["TopMetal2", 883.920, 2485.720],
  ["TopMetal2", 1083.920, 66.520],
  ["TopMetal2", 1083.920, 293.320],
  ["TopMetal2", 1083.920, 444.520],
  ["TopMetal2", 1083.920, 671.320],
  ["TopMetal2", 1083.920, 822.520],
  ["TopMetal2", 1083.920, 1049.320],
  ["TopMetal2", 1083.920, 1276.120],
  ["TopMetal2", 1083.920, 1427.320],
  ["TopMetal2", 1083.920, 1654.120],
  ["TopMetal2", 1083.920, 1880.920],
  ["TopMetal2", 1083.920, 2032.120],
  ["TopMetal2", 1083.920, 2258.920],
  ["TopMetal2", 1083.920, 2485.720],
  ["TopMetal2", 1283.920, 66.520],
  ["TopMetal2", 1283.920, 293.320],
  ["TopMetal2", 1283.920, 444.520],
  ["TopMetal2", 1283.920, 671.320],
  ["TopMetal2", 1283.920, 822.520],
  ["TopMetal2", 1283.920, 1049.320],
  ["TopMetal2", 1283.920, 1276.120],
  ["TopMetal2", 1283.920, 1427.320],
  ["TopMetal2", 1283.920, 1654.120],
  ["TopMetal2", 1283.920, 1880.920],
  ["TopMetal2", 1283.920, 2032.120],
  ["TopMetal2", 1283.920, 2258.920],
  ["TopMetal2", 1283.920, 2485.720],
  ["TopMetal2", 1483.920, 66.520],
  ["TopMetal2", 1483.920, 293.320],
  ["TopMetal2", 1483.920, 444.520],
  ["TopMetal2", 1483.920, 671.320],
  ["TopMetal2", 1483.920, 822.520],
  ["TopMetal2", 1483.920, 1049.320],
  ["TopMetal2", 1483.920, 1276.120],
  ["TopMetal2", 1483.920, 1427.320],
  ["TopMetal2", 1483.920, 1654.120],
  ["TopMetal2", 1483.920, 1880.920],
  ["TopMetal2", 1483.920, 2032.120],
  ["TopMetal2", 1483.920, 2258.920],
  ["TopMetal2", 1483.920, 2485.720],
  ["TopMetal2", 1683.920, 66.520],
  ["TopMetal2", 1683.920, 293.320],
  ["TopMetal2", 1683.920, 444.520],
  ["TopMetal2", 1683.920, 671.320],
  ["TopMetal2", 1683.920, 822.520],
  ["TopMetal2", 1683.920, 1049.320],
  ["TopMetal2", 1683.920, 1276.120],
  ["TopMetal2", 1683.920, 1427.320],
  ["TopMetal2", 1683.920, 1654.120],
  ["TopMetal2", 1683.920, 1880.920],
  ["TopMetal2", 1683.920, 2032.120],
  ["TopMetal2", 1683.920, 2258.920],
  ["TopMetal2", 1683.920, 2485.720],
  ["TopMetal2", 1883.920, 66.520],
  ["TopMetal2", 1883.920, 293.320],
  ["TopMetal2", 1883.920, 444.520],
  ["TopMetal2", 1883.920, 671.320],
  ["TopMetal2", 1883.920, 822.520],
  ["TopMetal2", 1883.920, 1049.320],
  ["TopMetal2", 1883.920, 1276.120],
  ["TopMetal2", 1883.920, 1427.320],
  ["TopMetal2", 1883.920, 1654.120],
  ["TopMetal2", 1883.920, 1880.920],
  ["TopMetal2", 1883.920, 2032.120],
  ["TopMetal2", 1883.920, 2258.920],
  ["TopMetal2", 1883.920, 2485.720],
  ["TopMetal2", 2083.920, 66.520],
  ["TopMetal2", 2083.920, 293.320],
  ["TopMetal2", 2083.920, 444.520],
  ["TopMetal2", 2083.920, 671.320],
  ["TopMetal2", 2083.920, 822.520],
  ["TopMetal2", 2083.920, 1049.320],
  ["TopMetal2", 2083.920, 1276.120],
  ["TopMetal2", 2083.920, 1427.320],
  ["TopMetal2", 2083.920, 1654.120],
  ["TopMetal2", 2083.920, 1880.920],
  ["TopMetal2", 2083.920, 2032.120],
  ["TopMetal2", 2083.920, 2258.920],
  ["TopMetal2", 2083.920, 2485.720],
  ["TopMetal2", 2283.920, 66.520],
  ["TopMetal2", 2283.920, 293.320],
  ["TopMetal2", 2283.920, 444.520],
  ["TopMetal2", 2283.920, 671.320],
  ["TopMetal2", 2283.920, 822.520],
  ["TopMetal2", 2283.920, 1049.320],
  ["TopMetal2", 2283.920, 1276.120],
  ["TopMetal2", 2283.920, 1427.320],
  ["TopMetal2", 2283.920, 1654.120],
  ["TopMetal2", 2283.920, 1880.920],
  ["TopMetal2", 2283.920, 2032.120],
  ["TopMetal2", 2283.920, 2258.920],
  ["TopMetal2", 2283.920, 2485.720],
  ["TopMetal2", 2483.920, 66.520],
  ["TopMetal2", 2483.920, 293.320],
  ["TopMetal2", 2483.920, 444.520],
  ["TopMetal2", 2483.920, 671.320],
  ["TopMetal2", 2483.920, 822.520],
  ["TopMetal2", 2483.920, 1049.320],
  ["TopMetal2", 2483.920, 1276.120],
  ["TopMetal2", 2483.920, 1427.320],
  ["TopMetal2", 2483.920, 1654.120],
  ["TopMetal2", 2483.920, 1880.920],
  ["TopMetal2", 2483.920, 2032.120],
  ["TopMetal2", 2483.920, 2258.920],
  ["TopMetal2", 2483.920, 2485.720],
  ["TopMetal2", 2683.920, 66.520],
  ["TopMetal2", 2683.920, 293.320],
  ["TopMetal2", 2683.920, 444.520],
  ["TopMetal2", 2683.920, 671.320],
  ["TopMetal2", 2683.920, 822.520],
  ["TopMetal2", 2683.920, 1049.320],
  ["TopMetal2", 2683.920, 1276.120],
  ["TopMetal2", 2683.920, 1427.320],
  ["TopMetal2", 2683.920, 1654.120],
  ["TopMetal2", 2683.920, 1880.920],
  ["TopMetal2", 2683.920, 2032.120],
  ["TopMetal2", 2683.920, 2258.920],
  ["TopMetal2", 2683.920, 2485.720],
  ["TopMetal2", 2883.920, 66.520],
  ["TopMetal2", 2883.920, 293.320],
  ["TopMetal2", 2883.920, 444.520],
  ["TopMetal2", 2883.920, 671.320],
  ["TopMetal2", 2883.920, 822.520],
  ["TopMetal2", 2883.920, 1049.320],
  ["TopMetal2", 2883.920, 1276.120],
  ["TopMetal2", 2883.920, 1427.320],
  ["TopMetal2", 2883.920, 1654.120],
  ["TopMetal2", 2883.920, 1880.920],
  ["TopMetal2", 3083.920, 66.520],
  ["TopMetal2", 3083.920, 293.320],
  ["TopMetal2", 3083.920, 444.520],
  ["TopMetal2", 3083.920, 671.320],
  ["TopMetal2", 3083.920, 822.520],
  ["TopMetal2", 3083.920, 1049.320],
  ["TopMetal2", 3083.920, 1276.120],
  ["TopMetal2", 3083.920, 1427.320],
  ["TopMetal2", 3083.920, 1654.120],
  ["TopMetal2", 3083.920, 1880.920],
]
sources.VSS = [
  ["TopMetal2", 183.920, 179.920],
  ["TopMetal2", 183.920, 331.120],
  ["TopMetal2", 183.920, 557.920],
  ["TopMetal2", 183.920, 784.720],
  ["TopMetal2", 183.920, 935.920],
  ["TopMetal2", 183.920, 1162.720],
  ["TopMetal2", 183.920, 1389.520],
  ["TopMetal2", 183.920, 1540.720],
  ["TopMetal2", 183.920, 1767.520],
  ["TopMetal2", 183.920, 1994.320],
  ["TopMetal2", 183.920, 2145.520],
  ["TopMetal2", 183.920, 2372.320],
  ["TopMetal2", 383.920, 179.920],
  ["TopMetal2", 383.920, 331.120],
  ["TopMetal2", 383.920, 557.920],
  ["TopMetal2", 383.920, 784.720],
  ["TopMetal2", 383.920, 935.920],
  ["TopMetal2", 383.920, 1162.720],
  ["TopMetal2", 383.920, 1389.520],
  ["TopMetal2", 383.920, 1540.720],
  ["TopMetal2", 383.920, 1767.520],
  ["TopMetal2", 383.920, 1994.320],
  ["TopMetal2", 383.920, 2145.520],
  ["TopMetal2", 383.920, 2372.320],
  ["TopMetal2", 583.920, 179.920],
  ["TopMetal2", 583.920, 331.120],
  ["TopMetal2", 583.920, 557.920],
  ["TopMetal2", 583.920, 784.720],
  ["TopMetal2", 583.920, 935.920],
  ["TopMetal2", 583.920, 1162.720],
  ["TopMetal2", 583.920, 1389.520],
  ["TopMetal2", 583.920, 1540.720],
  ["TopMetal2", 583.920, 1767.520],
  ["TopMetal2", 583.920, 1994.320],
  ["TopMetal2", 583.920, 2145.520],
  ["TopMetal2", 583.920, 2372.320],
  ["TopMetal2", 783.920, 179.920],
  ["TopMetal2", 783.920, 331.120],
  ["TopMetal2", 783.920, 557.920],
  ["TopMetal2", 783.920, 784.720],
  ["TopMetal2", 783.920, 935.920],
  ["TopMetal2", 783.920, 1162.720],
  ["TopMetal2", 783.920, 1389.520],
  ["TopMetal2", 783.920, 1540.720],
  ["TopMetal2", 783.920, 1767.520],
  ["TopMetal2", 783.920, 1994.320],
  ["TopMetal2", 783.920, 2145.520],
  ["TopMetal2", 783.920, 2372.320],
  ["TopMetal2", 983.920, 179.920],
  ["TopMetal2", 983.920, 331.120],
  ["TopMetal2", 983.920, 557.920],
  ["TopMetal2", 983.920, 784.720],
  ["TopMetal2", 983.920, 935.920],
  ["TopMetal2", 983.920, 1162.720],
  ["TopMetal2", 983.920, 1389.520],
  ["TopMetal2", 983.920, 1540.720],
  ["TopMetal2", 983.920, 1767.520],
  ["TopMetal2", 983.920, 1994.320],
  ["TopMetal2", 983.920, 2145.520],
  ["TopMetal2", 983.920, 2372.320],
  ["TopMetal2", 1183.920, 179.920],
  ["TopMetal2", 1183.920, 331.120],
  ["TopMetal2", 1183.920, 557.920],
  ["TopMetal2", 1183.920, 784.720],
  ["TopMetal2", 1183.920, 935.920],
  ["TopMetal2", 1183.920, 1162.720],
  ["TopMetal2", 1183.920, 1389.520],
  ["TopMetal2", 1183.920, 1540.720],
  ["TopMetal2", 1183.920, 1767.520],
  ["TopMetal2", 1183.920, 1994.320],
  ["TopMetal2", 1183.920, 2145.520],
  ["TopMetal2", 1183.920, 2372.320],
  ["TopMetal2", 1383.920, 179.920],
  ["TopMetal2", 1383.920, 331.120],
  ["TopMetal2", 1383.920, 557.920],
  ["TopMetal2", 1383.920, 784.720],
  ["TopMetal2", 1383.920, 935.920],
  ["TopMetal2", 1383.920, 1162.720],
  ["TopMetal2", 1383.920, 1389.520],
  ["TopMetal2", 1383.920, 1540.720],
  ["TopMetal2", 1383.920, 1767.520],
  ["TopMetal2", 1383.920, 1994.320],
  ["TopMetal2", 1383.920, 2145.520],
  ["TopMetal2", 1383.920, 2372.320],
  ["TopMetal2", 1583.920, 179.920],
  ["TopMetal2", 1583.920, 331.120],
  ["TopMetal2", 1583.920, 557.920],
  ["TopMetal2", 1583.920, 784.720],
  ["TopMetal2", 1583.920, 935.920],
  ["TopMetal2", 1583.920, 1162.720],
  ["TopMetal2", 1583.920, 1389.520],
  ["TopMetal2", 1583.920, 1540.720],
  ["TopMetal2", 1583.920, 1767.520],
  ["TopMetal2", 1583.920, 1994.320],
  ["TopMetal2", 1583.920, 2145.520],
  ["TopMetal2", 1583.920, 2372.320],
  ["TopMetal2", 1783.920, 179.920],
  ["TopMetal2", 1783.920, 331.120],
  ["TopMetal2", 1783.920, 557.920],
  ["TopMetal2", 1783.920, 784.720],
  ["TopMetal2", 1783.920, 935.920],
  ["TopMetal2", 1783.920, 1162.720],
  ["TopMetal2", 1783.920, 1389.520],
  ["TopMetal2", 1783.920, 1540.720],
  ["TopMetal2", 1783.920, 1767.520],
  ["TopMetal2", 1783.920, 1994.320],
  ["TopMetal2", 1783.920, 2145.520],
  ["TopMetal2", 1783.920, 2372.320],
  ["TopMetal2", 1983.920, 179.920],
  ["TopMetal2", 1983.920, 331.120],
  ["TopMetal2", 1983.920, 557.920],
  ["TopMetal2", 1983.920, 784.720],
  ["TopMetal2", 1983.920, 935.920],
  ["TopMetal2", 1983.920, 1162.720],
  ["TopMetal2", 1983.920, 1389.520],
  ["TopMetal2", 1983.920, 1540.720],
  ["TopMetal2", 1983.920, 1767.520],
  ["TopMetal2", 1983.920, 1994.320],
  ["TopMetal2", 1983.920, 2145.520],
  ["TopMetal2", 1983.920, 2372.320],
  ["TopMetal2", 2183.920, 179.920],
  ["TopMetal2", 2183.920, 331.120],
  ["TopMetal2", 2183.920, 557.920],
  ["TopMetal2", 2183.920, 784.720],
  ["TopMetal2", 2183.920, 935.920],
  ["TopMetal2", 2183.920, 1162.720],
  ["TopMetal2", 2183.920, 1389.520],
  ["TopMetal2", 2183.920, 1540.720],
  ["TopMetal2", 2183.920, 1767.520],
  ["TopMetal2", 2183.920, 1994.320],
  ["TopMetal2", 2183.920, 2145.520],
  ["TopMetal2", 2183.920, 2372.320],
  ["TopMetal2", 2383.920, 179.920],
  ["TopMetal2", 2383.920, 331.120],
  ["TopMetal2", 2383.920, 557.920],
  ["TopMetal2", 2383.920, 784.720],
  ["TopMetal2", 2383.920, 935.920],
  ["TopMetal2", 2383.920, 1162.720],
  ["TopMetal2", 2383.920, 1389.520],
  ["TopMetal2", 2383.920, 1540.720],
  ["TopMetal2", 2383.920, 1767.520],
  ["TopMetal2", 2383.920, 1994.320],
  ["TopMetal2", 2383.920, 2145.520],
  ["TopMetal2", 2383.920, 2372.320],
  ["TopMetal2", 2583.920, 179.920],
  ["TopMetal2", 2583.920, 331.120],
  ["TopMetal2", 2583.920, 557.920],
  ["TopMetal2", 2583.920, 784.720],
  ["TopMetal2", 2583.920, 935.920],
  ["TopMetal2", 2583.920, 1162.720],
  ["TopMetal2", 2583.920, 1389.520],
  ["TopMetal2", 2583.920, 1540.720],
  ["TopMetal2", 2583.920, 1767.520],
  ["TopMetal2", 2583.920, 1994.320],
  ["TopMetal2", 2583.920, 2145.520],
  ["TopMetal2", 2583.920, 2372.320],
  ["TopMetal2", 2783.920, 179.920],
  ["TopMetal2", 2783.920, 331.120],
  ["TopMetal2", 2783.920, 557.920],
  ["TopMetal2", 2783.920, 784.720],
  ["TopMetal2", 2783.920, 935.920],
  ["TopMetal2", 2783.920, 1162.720],
  ["TopMetal2", 2783.920, 1389.520],
  ["TopMetal2", 2783.920, 1540.720],
  ["TopMetal2", 2783.920, 1767.520],
  ["TopMetal2", 2783.920, 1994.320],
  ["TopMetal2", 2983.920, 179.920],
  ["TopMetal2", 2983.920, 331.120],
  ["TopMetal2", 2983.920, 557.920],
  ["TopMetal2", 2983.920, 784.720],
  ["TopMetal2", 2983.920, 935.920],
  ["TopMetal2", 2983.920, 1162.720],
  ["TopMetal2", 2983.920, 1389.520],
  ["TopMetal2", 2983.920, 1540.720],
  ["TopMetal2", 2983.920, 1767.520],
  ["TopMetal2", 2983.920, 1994.320],
  ["TopMetal2", 3183.920, 179.920],
  ["TopMetal2", 3183.920, 331.120],
  ["TopMetal2", 3183.920, 557.920],
  ["TopMetal2", 3183.920, 784.720],
  ["TopMetal2", 3183.920, 935.920],
  ["TopMetal2", 3183.920, 1162.720],
  ["TopMetal2", 3183.920, 1389.520],
  ["TopMetal2", 3183.920, 1540.720],
  ["TopMetal2", 3183.920, 1767.520],
  ["TopMetal2", 3183.920, 1994.320],
]
