# TopMetal1 vias of cid_top over cid_slice, from flow/supply_sources.py (make supply-sources)
[power]
sources.VDD = [
  ["Metal5", 56.920, 25.200],
  ["Metal5", 56.920, 55.440],
  ["Metal5", 56.920, 85.680],
  ["Metal5", 56.920, 115.920],
  ["Metal5", 56.920, 146.160],
  ["Metal5", 56.920, 176.400],
  ["Metal5", 56.920, 206.640],
  ["Metal5", 56.920, 236.880],
  ["Metal5", 56.920, 267.120],
  ["Metal5", 56.920, 297.360],
  ["Metal5", 56.920, 327.600],
  ["Metal5", 56.920, 357.840],
  ["Metal5", 56.920, 388.080],
  ["Metal5", 56.920, 418.320],
  ["Metal5", 56.920, 448.560],
  ["Metal5", 56.920, 478.800],
  ["Metal5", 56.920, 509.040],
  ["Metal5", 56.920, 539.280],
  ["Metal5", 56.920, 569.520],
  ["Metal5", 132.520, 25.200],
  ["Metal5", 132.520, 55.440],
  ["Metal5", 132.520, 85.680],
  ["Metal5", 132.520, 115.920],
  ["Metal5", 132.520, 146.160],
  ["Metal5", 132.520, 176.400],
  ["Metal5", 132.520, 206.640],
  ["Metal5", 132.520, 236.880],
  ["Metal5", 132.520, 267.120],
  ["Metal5", 132.520, 297.360],
  ["Metal5", 132.520, 327.600],
  ["Metal5", 132.520, 357.840],
  ["Metal5", 132.520, 388.080],
  ["Metal5", 132.520, 418.320],
  ["Metal5", 132.520, 448.560],
  ["Metal5", 132.520, 478.800],
  ["Metal5", 132.520, 509.040],
  ["Metal5", 132.520, 539.280],
  ["Metal5", 132.520, 569.520],
  ["Metal5", 208.120, 25.200],
  ["Metal5", 208.120, 55.440],
  ["Metal5", 208.120, 85.680],
  ["Metal5", 208.120, 115.920],
  ["Metal5", 208.120, 146.160],
  ["Metal5", 208.120, 176.400],
  ["Metal5", 208.120, 206.640],
  ["Metal5", 208.120, 236.880],
  ["Metal5", 208.120, 267.120],
  ["Metal5", 208.120, 297.360],
  ["Metal5", 208.120, 327.600],
  ["Metal5", 208.120, 357.840],
  ["Metal5", 208.120, 388.080],
  ["Metal5", 208.120, 418.320],
  ["Metal5", 208.120, 448.560],
  ["Metal5", 208.120, 478.800],
  ["Metal5", 208.120, 509.040],
  ["Metal5", 208.120, 539.280],
  ["Metal5", 208.120, 569.520],
  ["Metal5", 283.720, 25.200],
  ["Metal5", 283.720, 55.440],
  ["Metal5", 283.720, 85.680],
  ["Metal5", 283.720, 115.920],
  ["Metal5", 283.720, 146.160],
  ["Metal5", 283.720, 176.400],
  ["Metal5", 283.720, 206.640],
  ["Metal5", 283.720, 236.880],
  ["Metal5", 283.720, 267.120],
  ["Metal5", 283.720, 297.360],
  ["Metal5", 283.720, 327.600],
  ["Metal5", 283.720, 357.840],
  ["Metal5", 283.720, 388.080],
  ["Metal5", 283.720, 418.320],
  ["Metal5", 283.720, 448.560],
  ["Metal5", 283.720, 478.800],
  ["Metal5", 283.720, 509.040],
  ["Metal5", 283.720, 539.280],
  ["Metal5", 283.720, 569.520],
  ["Metal5", 359.320, 25.200],
  ["Metal5", 359.320, 55.440],
  ["Metal5", 359.320, 85.680],
  ["Metal5", 359.320, 115.920],
  ["Metal5", 359.320, 146.160],
  ["Metal5", 359.320, 176.400],
  ["Metal5", 359.320, 206.640],
  ["Metal5", 359.320, 236.880],
  ["Metal5", 359.320, 267.120],
  ["Metal5", 359.320, 297.360],
  ["Metal5", 359.320, 327.600],
  ["Metal5", 359.320, 357.840],
  ["Metal5", 359.320, 388.080],
  ["Metal5", 359.320, 418.320],
  ["Metal5", 359.320, 448.560],
  ["Metal5", 359.320, 478.800],
  ["Metal5", 359.320, 509.040],
  ["Metal5", 359.320, 539.280],
  ["Metal5", 359.320, 569.520],
  ["Metal5", 434.920, 25.200],
  ["Metal5", 434.920, 55.440],
  ["Metal5", 434.920, 85.680],
  ["Metal5", 434.920, 115.920],
  ["Metal5", 434.920, 146.160],
  ["Metal5", 434.920, 176.400],
  ["Metal5", 434.920, 206.640],
  ["Metal5", 434.920, 236.880],
  ["Metal5", 434.920, 267.120],
  ["Metal5", 434.920, 297.360],
  ["Metal5", 434.920, 327.600],
  ["Metal5", 434.920, 357.840],
  ["Metal5", 434.920, 388.080],
  ["Metal5", 434.920, 418.320],
  ["Metal5", 434.920, 448.560],
  ["Metal5", 434.920, 478.800],
  ["Metal5", 434.920, 509.040],
  ["Metal5", 434.920, 539.280],
  ["Metal5", 434.920, 569.520],
  ["Metal5", 510.520, 25.200],
  ["Metal5", 510.520, 55.440],
  ["Metal5", 510.520, 85.680],
  ["Metal5", 510.520, 115.920],
  ["Metal5", 510.520, 146.160],
  ["Metal5", 510.520, 176.400],
  ["Metal5", 510.520, 206.640],
  ["Metal5", 510.520, 236.880],
  ["Metal5", 510.520, 267.120],
  ["Metal5", 510.520, 297.360],
  ["Metal5", 510.520, 327.600],
  ["Metal5", 510.520, 357.840],
  ["Metal5", 510.520, 388.080],
  ["Metal5", 510.520, 418.320],
  ["Metal5", 510.520, 448.560],
  ["Metal5", 510.520, 478.800],
  ["Metal5", 510.520, 509.040],
  ["Metal5", 510.520, 539.280],
  ["Metal5", 510.520, 569.520],
  ["Metal5", 586.120, 25.200],
  ["Metal5", 586.120, 55.440],
  ["Metal5", 586.120, 85.680],
  ["Metal5", 586.120, 115.920],
  ["Metal5", 586.120, 146.160],
  ["Metal5", 586.120, 176.400],
  ["Metal5", 586.120, 206.640],
  ["Metal5", 586.120, 236.880],
  ["Metal5", 586.120, 267.120],
  ["Metal5", 586.120, 297.360],
  ["Metal5", 586.120, 327.600],
  ["Metal5", 586.120, 357.840],
  ["Metal5", 586.120, 388.080],
  ["Metal5", 586.120, 418.320],
  ["Metal5", 586.120, 448.560],
  ["Metal5", 586.120, 478.800],
  ["Metal5", 586.120, 509.040],
  ["Metal5", 586.120, 539.280],
  ["Metal5", 586.120, 569.520],
  ["Metal5", 661.720, 25.200],
  ["Metal5", 661.720, 55.440],
  ["Metal5", 661.720, 85.680],
  ["Metal5", 661.720, 115.920],
  ["Metal5", 661.720, 146.160],
  ["Metal5", 661.720, 176.400],
  ["Metal5", 661.720, 206.640],
  ["Metal5", 661.720, 236.880],
  ["Metal5", 661.720, 267.120],
  ["Metal5", 661.720, 297.360],
  ["Metal5", 661.720, 327.600],
  ["Metal5", 661.720, 357.840],
  ["Metal5", 661.720, 388.080],
  ["Metal5", 661.720, 418.320],
  ["Metal5", 661.720, 448.560],
  ["Metal5", 661.720, 478.800],
  ["Metal5", 661.720, 509.040],
  ["Metal5", 661.720, 539.280],
  ["Metal5", 661.720, 569.520],
  ["Metal5", 737.320, 25.200],
  ["Metal5", 737.320, 55.440],
  ["Metal5", 737.320, 85.680],
  ["Metal5", 737.320, 115.920],
  ["Metal5", 737.320, 146.160],
  ["Metal5", 737.320, 176.400],
  ["Metal5", 737.320, 206.640],
  ["Metal5", 737.320, 236.880],
  ["Metal5", 737.320, 267.120],
  ["Metal5", 737.320, 297.360],
  ["Metal5", 737.320, 327.600],
  ["Metal5", 737.320, 357.840],
  ["Metal5", 737.320, 388.080],
  ["Metal5", 737.320, 418.320],
  ["Metal5", 737.320, 448.560],
  ["Metal5", 737.320, 478.800],
  ["Metal5", 737.320, 509.040],
  ["Metal5", 737.320, 539.280],
  ["Metal5", 737.320, 569.520],
  ["Metal5", 812.920, 25.200],
  ["Metal5", 812.920, 55.440],
  ["Metal5", 812.920, 85.680],
  ["Metal5", 812.920, 115.920],
  ["Metal5", 812.920, 146.160],
  ["Metal5", 812.920, 176.400],
  ["Metal5", 812.920, 206.640],
  ["Metal5", 812.920, 236.880],
  ["Metal5", 812.920, 267.120],
  ["Metal5", 812.920, 297.360],
  ["Metal5", 812.920, 327.600],
  ["Metal5", 812.920, 357.840],
  ["Metal5", 812.920, 388.080],
  ["Metal5", 812.920, 418.320],
  ["Metal5", 812.920, 448.560],
  ["Metal5", 812.920, 478.800],
  ["Metal5", 812.920, 509.040],
  ["Metal5", 812.920, 539.280],
  ["Metal5", 812.920, 569.520],
  ["Metal5", 888.520, 25.200],
  ["Metal5", 888.520, 55.440],
  ["Metal5", 888.520, 85.680],
  ["Metal5", 888.520, 115.920],
  ["Metal5", 888.520, 146.160],
  ["Metal5", 888.520, 176.400],
  ["Metal5", 888.520, 206.640],
  ["Metal5", 888.520, 236.880],
  ["Metal5", 888.520, 267.120],
  ["Metal5", 888.520, 297.360],
  ["Metal5", 888.520, 327.600],
  ["Metal5", 888.520, 357.840],
  ["Metal5", 888.520, 388.080],
  ["Metal5", 888.520, 418.320],
  ["Metal5", 888.520, 448.560],
  ["Metal5", 888.520, 478.800],
  ["Metal5", 888.520, 509.040],
  ["Metal5", 888.520, 539.280],
  ["Metal5", 888.520, 569.520],
  ["Metal5", 964.120, 25.200],
  ["Metal5", 964.120, 55.440],
  ["Metal5", 964.120, 85.680],
  ["Metal5", 964.120, 115.920],
  ["Metal5", 964.120, 146.160],
  ["Metal5", 964.120, 176.400],
  ["Metal5", 964.120, 206.640],
  ["Metal5", 964.120, 236.880],
  ["Metal5", 964.120, 267.120],
  ["Metal5", 964.120, 297.360],
  ["Metal5", 964.120, 327.600],
  ["Metal5", 964.120, 357.840],
  ["Metal5", 964.120, 388.080],
  ["Metal5", 964.120, 418.320],
  ["Metal5", 964.120, 448.560],
  ["Metal5", 964.120, 478.800],
  ["Metal5", 964.120, 509.040],
  ["Metal5", 964.120, 539.280],
  ["Metal5", 964.120, 569.520],
  ["Metal5", 1039.720, 25.200],
  ["Metal5", 1039.720, 55.440],
  ["Metal5", 1039.720, 85.680],
  ["Metal5", 1039.720, 115.920],
  ["Metal5", 1039.720, 146.160],
  ["Metal5", 1039.720, 176.400],
  ["Metal5", 1039.720, 206.640],
  ["Metal5", 1039.720, 236.880],
  ["Metal5", 1039.720, 267.120],
  ["Metal5", 1039.720, 297.360],
  ["Metal5", 1039.720, 327.600],
  ["Metal5", 1039.720, 357.840],
  ["Metal5", 1039.720, 388.080],
  ["Metal5", 1039.720, 418.320],
  ["Metal5", 1039.720, 448.560],
  ["Metal5", 1039.720, 478.800],
  ["Metal5", 1039.720, 509.040],
  ["Metal5", 1039.720, 539.280],
  ["Metal5", 1039.720, 569.520],
  ["Metal5", 1115.320, 25.200],
  ["Metal5", 1115.320, 55.440],
  ["Metal5", 1115.320, 85.680],
  ["Metal5", 1115.320, 115.920],
  ["Metal5", 1115.320, 146.160],
  ["Metal5", 1115.320, 176.400],
  ["Metal5", 1115.320, 206.640],
  ["Metal5", 1115.320, 236.880],
  ["Metal5", 1115.320, 267.120],
  ["Metal5", 1115.320, 297.360],
  ["Metal5", 1115.320, 327.600],
  ["Metal5", 1115.320, 357.840],
  ["Metal5", 1115.320, 388.080],
  ["Metal5", 1115.320, 418.320],
  ["Metal5", 1115.320, 448.560],
  ["Metal5", 1115.320, 478.800],
  ["Metal5", 1115.320, 509.040],
  ["Metal5", 1115.320, 539.280],
  ["Metal5", 1115.320, 569.520],
]
sources.VSS = [
  ["Metal5", 19.120, 10.080],
  ["Metal5", 19.120, 40.320],
  ["Metal5", 19.120, 70.560],
  ["Metal5", 19.120, 100.800],
  ["Metal5", 19.120, 131.040],
  ["Metal5", 19.120, 161.280],
  ["Metal5", 19.120, 191.520],
  ["Metal5", 19.120, 221.760],
  ["Metal5", 19.120, 252.000],
  ["Metal5", 19.120, 282.240],
  ["Metal5", 19.120, 312.480],
  ["Metal5", 19.120, 342.720],
  ["Metal5", 19.120, 372.960],
  ["Metal5", 19.120, 403.200],
  ["Metal5", 19.120, 433.440],
  ["Metal5", 19.120, 463.680],
  ["Metal5", 19.120, 493.920],
  ["Metal5", 19.120, 524.160],
  ["Metal5", 19.120, 554.400],
  ["Metal5", 19.120, 584.640],
  ["Metal5", 94.720, 10.080],
  ["Metal5", 94.720, 40.320],
  ["Metal5", 94.720, 70.560],
  ["Metal5", 94.720, 100.800],
  ["Metal5", 94.720, 131.040],
  ["Metal5", 94.720, 161.280],
  ["Metal5", 94.720, 191.520],
  ["Metal5", 94.720, 221.760],
  ["Metal5", 94.720, 252.000],
  ["Metal5", 94.720, 282.240],
  ["Metal5", 94.720, 312.480],
  ["Metal5", 94.720, 342.720],
  ["Metal5", 94.720, 372.960],
  ["Metal5", 94.720, 403.200],
  ["Metal5", 94.720, 433.440],
  ["Metal5", 94.720, 463.680],
  ["Metal5", 94.720, 493.920],
  ["Metal5", 94.720, 524.160],
  ["Metal5", 94.720, 554.400],
  ["Metal5", 94.720, 584.640],
  ["Metal5", 170.320, 10.080],
  ["Metal5", 170.320, 40.320],
  ["Metal5", 170.320, 70.560],
  ["Metal5", 170.320, 100.800],
  ["Metal5", 170.320, 131.040],
  ["Metal5", 170.320, 161.280],
  ["Metal5", 170.320, 191.520],
  ["Metal5", 170.320, 221.760],
  ["Metal5", 170.320, 252.000],
  ["Metal5", 170.320, 282.240],
  ["Metal5", 170.320, 312.480],
  ["Metal5", 170.320, 342.720],
  ["Metal5", 170.320, 372.960],
  ["Metal5", 170.320, 403.200],
  ["Metal5", 170.320, 433.440],
  ["Metal5", 170.320, 463.680],
  ["Metal5", 170.320, 493.920],
  ["Metal5", 170.320, 524.160],
  ["Metal5", 170.320, 554.400],
  ["Metal5", 170.320, 584.640],
  ["Metal5", 245.920, 10.080],
  ["Metal5", 245.920, 40.320],
  ["Metal5", 245.920, 70.560],
  ["Metal5", 245.920, 100.800],
  ["Metal5", 245.920, 131.040],
  ["Metal5", 245.920, 161.280],
  ["Metal5", 245.920, 191.520],
  ["Metal5", 245.920, 221.760],
  ["Metal5", 245.920, 252.000],
  ["Metal5", 245.920, 282.240],
  ["Metal5", 245.920, 312.480],
  ["Metal5", 245.920, 342.720],
  ["Metal5", 245.920, 372.960],
  ["Metal5", 245.920, 403.200],
  ["Metal5", 245.920, 433.440],
  ["Metal5", 245.920, 463.680],
  ["Metal5", 245.920, 493.920],
  ["Metal5", 245.920, 524.160],
  ["Metal5", 245.920, 554.400],
  ["Metal5", 245.920, 584.640],
  ["Metal5", 321.520, 10.080],
  ["Metal5", 321.520, 40.320],
  ["Metal5", 321.520, 70.560],
  ["Metal5", 321.520, 100.800],
  ["Metal5", 321.520, 131.040],
  ["Metal5", 321.520, 161.280],
  ["Metal5", 321.520, 191.520],
  ["Metal5", 321.520, 221.760],
  ["Metal5", 321.520, 252.000],
  ["Metal5", 321.520, 282.240],
  ["Metal5", 321.520, 312.480],
  ["Metal5", 321.520, 342.720],
  ["Metal5", 321.520, 372.960],
  ["Metal5", 321.520, 403.200],
  ["Metal5", 321.520, 433.440],
  ["Metal5", 321.520, 463.680],
  ["Metal5", 321.520, 493.920],
  ["Metal5", 321.520, 524.160],
  ["Metal5", 321.520, 554.400],
  ["Metal5", 321.520, 584.640],
  ["Metal5", 397.120, 10.080],
  ["Metal5", 397.120, 40.320],
  ["Metal5", 397.120, 70.560],
  ["Metal5", 397.120, 100.800],
  ["Metal5", 397.120, 131.040],
  ["Metal5", 397.120, 161.280],
  ["Metal5", 397.120, 191.520],
  ["Metal5", 397.120, 221.760],
  ["Metal5", 397.120, 252.000],
  ["Metal5", 397.120, 282.240],
  ["Metal5", 397.120, 312.480],
  ["Metal5", 397.120, 342.720],
  ["Metal5", 397.120, 372.960],
  ["Metal5", 397.120, 403.200],
  ["Metal5", 397.120, 433.440],
  ["Metal5", 397.120, 463.680],
  ["Metal5", 397.120, 493.920],
  ["Metal5", 397.120, 524.160],
  ["Metal5", 397.120, 554.400],
  ["Metal5", 397.120, 584.640],
  ["Metal5", 472.720, 10.080],
  ["Metal5", 472.720, 40.320],
  ["Metal5", 472.720, 70.560],
  ["Metal5", 472.720, 100.800],
  ["Metal5", 472.720, 131.040],
  ["Metal5", 472.720, 161.280],
  ["Metal5", 472.720, 191.520],
  ["Metal5", 472.720, 221.760],
  ["Metal5", 472.720, 252.000],
  ["Metal5", 472.720, 282.240],
  ["Metal5", 472.720, 312.480],
  ["Metal5", 472.720, 342.720],
  ["Metal5", 472.720, 372.960],
  ["Metal5", 472.720, 403.200],
  ["Metal5", 472.720, 433.440],
  ["Metal5", 472.720, 463.680],
  ["Metal5", 472.720, 493.920],
  ["Metal5", 472.720, 524.160],
  ["Metal5", 472.720, 554.400],
  ["Metal5", 472.720, 584.640],
  ["Metal5", 548.320, 10.080],
  ["Metal5", 548.320, 40.320],
  ["Metal5", 548.320, 70.560],
  ["Metal5", 548.320, 100.800],
  ["Metal5", 548.320, 131.040],
  ["Metal5", 548.320, 161.280],
  ["Metal5", 548.320, 191.520],
  ["Metal5", 548.320, 221.760],
  ["Metal5", 548.320, 252.000],
  ["Metal5", 548.320, 282.240],
  ["Metal5", 548.320, 312.480],
  ["Metal5", 548.320, 342.720],
  ["Metal5", 548.320, 372.960],
  ["Metal5", 548.320, 403.200],
  ["Metal5", 548.320, 433.440],
  ["Metal5", 548.320, 463.680],
  ["Metal5", 548.320, 493.920],
  ["Metal5", 548.320, 524.160],
  ["Metal5", 548.320, 554.400],
  ["Metal5", 548.320, 584.640],
  ["Metal5", 623.920, 10.080],
  ["Metal5", 623.920, 40.320],
  ["Metal5", 623.920, 70.560],
  ["Metal5", 623.920, 100.800],
  ["Metal5", 623.920, 131.040],
  ["Metal5", 623.920, 161.280],
  ["Metal5", 623.920, 191.520],
  ["Metal5", 623.920, 221.760],
  ["Metal5", 623.920, 252.000],
  ["Metal5", 623.920, 282.240],
  ["Metal5", 623.920, 312.480],
  ["Metal5", 623.920, 342.720],
  ["Metal5", 623.920, 372.960],
  ["Metal5", 623.920, 403.200],
  ["Metal5", 623.920, 433.440],
  ["Metal5", 623.920, 463.680],
  ["Metal5", 623.920, 493.920],
  ["Metal5", 623.920, 524.160],
  ["Metal5", 623.920, 554.400],
  ["Metal5", 623.920, 584.640],
  ["Metal5", 699.520, 10.080],
  ["Metal5", 699.520, 40.320],
  ["Metal5", 699.520, 70.560],
  ["Metal5", 699.520, 100.800],
  ["Metal5", 699.520, 131.040],
  ["Metal5", 699.520, 161.280],
  ["Metal5", 699.520, 191.520],
  ["Metal5", 699.520, 221.760],
  ["Metal5", 699.520, 252.000],
  ["Metal5", 699.520, 282.240],
  ["Metal5", 699.520, 312.480],
  ["Metal5", 699.520, 342.720],
  ["Metal5", 699.520, 372.960],
  ["Metal5", 699.520, 403.200],
  ["Metal5", 699.520, 433.440],
  ["Metal5", 699.520, 463.680],
  ["Metal5", 699.520, 493.920],
  ["Metal5", 699.520, 524.160],
  ["Metal5", 699.520, 554.400],
  ["Metal5", 699.520, 584.640],
  ["Metal5", 775.120, 10.080],
  ["Metal5", 775.120, 40.320],
  ["Metal5", 775.120, 70.560],
  ["Metal5", 775.120, 100.800],
  ["Metal5", 775.120, 131.040],
  ["Metal5", 775.120, 161.280],
  ["Metal5", 775.120, 191.520],
  ["Metal5", 775.120, 221.760],
  ["Metal5", 775.120, 252.000],
  ["Metal5", 775.120, 282.240],
  ["Metal5", 775.120, 312.480],
  ["Metal5", 775.120, 342.720],
  ["Metal5", 775.120, 372.960],
  ["Metal5", 775.120, 403.200],
  ["Metal5", 775.120, 433.440],
  ["Metal5", 775.120, 463.680],
  ["Metal5", 775.120, 493.920],
  ["Metal5", 775.120, 524.160],
  ["Metal5", 775.120, 554.400],
  ["Metal5", 775.120, 584.640],
  ["Metal5", 850.720, 10.080],
  ["Metal5", 850.720, 40.320],
  ["Metal5", 850.720, 70.560],
  ["Metal5", 850.720, 100.800],
  ["Metal5", 850.720, 131.040],
  ["Metal5", 850.720, 161.280],
  ["Metal5", 850.720, 191.520],
  ["Metal5", 850.720, 221.760],
  ["Metal5", 850.720, 252.000],
  ["Metal5", 850.720, 282.240],
  ["Metal5", 850.720, 312.480],
  ["Metal5", 850.720, 342.720],
  ["Metal5", 850.720, 372.960],
  ["Metal5", 850.720, 403.200],
  ["Metal5", 850.720, 433.440],
  ["Metal5", 850.720, 463.680],
  ["Metal5", 850.720, 493.920],
  ["Metal5", 850.720, 524.160],
  ["Metal5", 850.720, 554.400],
  ["Metal5", 850.720, 584.640],
  ["Metal5", 926.320, 10.080],
  ["Metal5", 926.320, 40.320],
  ["Metal5", 926.320, 70.560],
  ["Metal5", 926.320, 100.800],
  ["Metal5", 926.320, 131.040],
  ["Metal5", 926.320, 161.280],
  ["Metal5", 926.320, 191.520],
  ["Metal5", 926.320, 221.760],
  ["Metal5", 926.320, 252.000],
  ["Metal5", 926.320, 282.240],
  ["Metal5", 926.320, 312.480],
  ["Metal5", 926.320, 342.720],
  ["Metal5", 926.320, 372.960],
  ["Metal5", 926.320, 403.200],
  ["Metal5", 926.320, 433.440],
  ["Metal5", 926.320, 463.680],
  ["Metal5", 926.320, 493.920],
  ["Metal5", 926.320, 524.160],
  ["Metal5", 926.320, 554.400],
  ["Metal5", 926.320, 584.640],
  ["Metal5", 1001.920, 10.080],
  ["Metal5", 1001.920, 40.320],
  ["Metal5", 1001.920, 70.560],
  ["Metal5", 1001.920, 100.800],
  ["Metal5", 1001.920, 131.040],
  ["Metal5", 1001.920, 161.280],
  ["Metal5", 1001.920, 191.520],
  ["Metal5", 1001.920, 221.760],
  ["Metal5", 1001.920, 252.000],
  ["Metal5", 1001.920, 282.240],
  ["Metal5", 1001.920, 312.480],
  ["Metal5", 1001.920, 342.720],
  ["Metal5", 1001.920, 372.960],
  ["Metal5", 1001.920, 403.200],
  ["Metal5", 1001.920, 433.440],
  ["Metal5", 1001.920, 463.680],
  ["Metal5", 1001.920, 493.920],
  ["Metal5", 1001.920, 524.160],
  ["Metal5", 1001.920, 554.400],
  ["Metal5", 1001.920, 584.640],
  ["Metal5", 1077.520, 10.080],
  ["Metal5", 1077.520, 40.320],
  ["Metal5", 1077.520, 70.560],
  ["Metal5", 1077.520, 100.800],
  ["Metal5", 1077.520, 131.040],
  ["Metal5", 1077.520, 161.280],
  ["Metal5", 1077.520, 191.520],
  ["Metal5", 1077.520, 221.760],
  ["Metal5", 1077.520, 252.000],
  ["Metal5", 1077.520, 282.240],
  ["Metal5", 1077.520, 312.480],
  ["Metal5", 1077.520, 342.720],
  ["Metal5", 1077.520, 372.960],
  ["Metal5", 1077.520, 403.200],
  ["Metal5", 1077.520, 433.440],
  ["Metal5", 1077.520, 463.680],
  ["Metal5", 1077.520, 493.920],
  ["Metal5", 1077.520, 524.160],
  ["Metal5", 1077.520, 554.400],
  ["Metal5", 1077.520, 584.640],
  ["Metal5", 1153.120, 10.080],
  ["Metal5", 1153.120, 40.320],
  ["Metal5", 1153.120, 70.560],
  ["Metal5", 1153.120, 100.800],
  ["Metal5", 1153.120, 131.040],
  ["Metal5", 1153.120, 161.280],
  ["Metal5", 1153.120, 191.520],
  ["Metal5", 1153.120, 221.760],
  ["Metal5", 1153.120, 252.000],
  ["Metal5", 1153.120, 282.240],
  ["Metal5", 1153.120, 312.480],
  ["Metal5", 1153.120, 342.720],
  ["Metal5", 1153.120, 372.960],
  ["Metal5", 1153.120, 403.200],
  ["Metal5", 1153.120, 433.440],
  ["Metal5", 1153.120, 463.680],
  ["Metal5", 1153.120, 493.920],
  ["Metal5", 1153.120, 524.160],
  ["Metal5", 1153.120, 554.400],
  ["Metal5", 1153.120, 584.640],
]
