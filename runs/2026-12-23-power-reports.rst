Power reports
=============

Written by ``make power-reports`` (``checks/power_targets.py``) at 1.25 times the peak workload's power,
from the runs named in each section, here those of run ``release-1.0`` (commit ``7c40784``) in its
clean checkout. A via layer's figure is that of its busiest cut. A figure marked
estimate lies on an SRAM's own grid, so it rests on the SRAM's Liberty power at the typical corner and
on the abstract supply pins of its LEF.

Partition, sign-off run build/signoff/full_rrf_partition
--------------------------------------------------------

Worst segment of each layer at 1.25 times the peak workload's power, and the busiest cut of each via layer:

===  =========  =============  ======  ==========  ========  ======================
Net  Layer      At (um)        mA      Limit (mA)  Of limit  Note
===  =========  =============  ======  ==========  ========  ======================
VDD  Metal1     1122.6, 767.3  0.093   0.440       21.2%     0.44 um wide
VDD  Metal2     1259.3, 502.7  0.020   0.580       3.5%      0.29 um wide
VDD  Metal3     1259.2, 502.7  0.004   0.400       1.0%      0.20 um wide
VDD  Metal4     215.3, 283.9   0.135   8.840       1.5%      4.42 um wide, estimate
VDD  Metal5     862.9, 461.1   0.218   8.000       2.7%      4.00 um wide, estimate
VDD  TopMetal1  870.3, 1012.1  4.768   150.000     3.2%      10.00 um wide
VDD  TopVia1    350.3, 461.8   0.0234  1.400       1.7%      44 cuts, estimate
VDD  Via1       90.3, 774.9    0.0167  0.400       4.2%      24 cuts
VDD  Via2       870.3, 328.9   0.0079  0.400       2.0%      24 cuts
VDD  Via3       870.3, 328.9   0.0077  0.400       1.9%      24 cuts
VDD  Via4       870.3, 328.9   0.0089  0.400       2.2%      24 cuts
VSS  Metal1     169.0, 151.2   0.123   0.440       27.9%     0.44 um wide
VSS  Metal2     1191.8, 317.5  0.013   0.580       2.2%      0.29 um wide
VSS  Metal3     154.2, 483.8   0.002   0.400       0.6%      0.20 um wide
VSS  Metal4     277.2, 253.9   0.117   8.840       1.3%      4.42 um wide, estimate
VSS  Metal5     799.5, 452.4   0.270   8.000       3.4%      4.00 um wide, estimate
VSS  TopMetal1  935.3, 1016.2  5.118   150.000     3.4%      10.00 um wide
VSS  TopVia1    415.3, 451.8   0.0310  1.400       2.2%      44 cuts, estimate
VSS  Via1       675.3, 332.6   0.0179  0.400       4.5%      24 cuts
VSS  Via2       675.3, 332.6   0.0094  0.400       2.3%      24 cuts
VSS  Via3       675.3, 332.6   0.0094  0.400       2.4%      24 cuts
VSS  Via4       675.3, 332.6   0.0108  0.400       2.7%      24 cuts
===  =========  =============  ======  ==========  ========  ======================

Current of each feed point (mA):

===  =====  =======  =======  =====
Net  Point  x (um)   y (um)   mA
===  =====  =======  =======  =====
VDD  0      90.28    1019.38  4.17
VDD  1      220.28   1019.38  4.28
VDD  2      350.28   1019.38  4.16
VDD  3      480.28   1019.38  3.92
VDD  4      610.28   1019.38  3.98
VDD  5      740.28   1019.38  4.38
VDD  6      870.28   1019.38  4.77
VDD  7      1000.28  1019.38  4.68
VDD  8      1130.28  1019.38  4.12
VDD  9      1260.28  1019.38  3.95
VDD  total                    42.42
VSS  0      25.28    1019.38  3.12
VSS  1      155.28   1019.38  3.52
VSS  2      285.28   1019.38  4.04
VSS  3      415.28   1019.38  4.03
VSS  4      545.28   1019.38  3.92
VSS  5      675.28   1019.38  4.01
VSS  6      805.28   1019.38  4.78
VSS  7      935.28   1019.38  5.12
VSS  8      1065.28  1019.38  4.91
VSS  9      1195.28  1019.38  4.98
VSS  total                    42.42
===  =====  =======  =======  =====

Worst drop: VDD 5.13 mV (0.428%), VSS 7.20 mV (0.600%).

Top, sign-off run build/signoff/full_rrf_core
---------------------------------------------

Worst segment of each layer at 1.25 times the peak workload's power, and the busiest cut of each via layer:

===  =========  ==============  ======  ==========  ========  ======================
Net  Layer      At (um)         mA      Limit (mA)  Of limit  Note
===  =========  ==============  ======  ==========  ========  ======================
VDD  Metal1     2745.2, 1300.3  0.148   0.440       33.6%     0.44 um wide
VDD  Metal2     2718.9, 1270.1  0.013   0.580       2.3%      0.29 um wide
VDD  Metal3     2718.8, 1270.1  0.001   0.400       0.3%      0.20 um wide
VDD  Metal4     2653.9, 1300.3  0.000   0.580       0.1%      0.29 um wide
VDD  Metal5     1618.0, 1305.3  1.676   8.000       21.0%     4.00 um wide, estimate
VDD  TopMetal1  1614.9, 1293.4  8.838   75.000      11.8%     5.00 um wide
VDD  TopMetal2  2663.9, 1303.8  29.900  320.000     9.3%      20.00 um wide
VDD  TopVia1    1614.9, 1304.7  0.2610  1.400       18.6%     20 cuts, estimate
VDD  TopVia2    4840.5, 1303.8  1.6963  10.000      17.0%     10 cuts
VDD  Via1       2654.9, 1300.3  0.0248  0.400       6.2%      12 cuts
VDD  Via2       2654.9, 1300.3  0.0159  0.400       4.0%      12 cuts
VDD  Via3       2654.9, 1300.3  0.0158  0.400       4.0%      12 cuts
VDD  Via4       2654.9, 1300.3  0.0157  0.400       3.9%      12 cuts
VSS  Metal1     2825.3, 1258.7  0.087   0.440       19.7%     0.44 um wide
VSS  Metal2     4831.4, 1258.7  0.010   0.580       1.8%      0.29 um wide
VSS  Metal3     4831.3, 1258.7  0.001   0.400       0.3%      0.20 um wide
VSS  Metal4     4051.4, 1092.4  0.003   0.580       0.5%      0.29 um wide
VSS  Metal5     1641.4, 1274.1  0.632   8.000       7.9%      4.00 um wide, estimate
VSS  TopMetal1  1647.4, 1263.4  5.894   75.000      7.9%      5.00 um wide
VSS  TopMetal2  1647.9, 1283.8  25.262  320.000     7.9%      20.00 um wide
VSS  TopVia1    1647.4, 1274.7  0.1871  1.400       13.4%     20 cuts, estimate
VSS  TopVia2    4962.4, 1273.8  0.5560  10.000      5.6%      20 cuts
VSS  Via1       2752.4, 1289.0  0.0156  0.400       3.9%      12 cuts
VSS  Via2       4442.4, 1122.7  0.0112  0.400       2.8%      12 cuts
VSS  Via3       4442.4, 1122.7  0.0112  0.400       2.8%      12 cuts
VSS  Via4       4442.4, 1122.7  0.0111  0.400       2.8%      12 cuts
===  =========  ==============  ======  ==========  ========  ======================

Current of each feed point (mA):

===  =====  =======  =======  ======
Net  Point  x (um)   y (um)   mA
===  =====  =======  =======  ======
VDD  0      535.97   1303.78  44.52
VDD  1      1607.90  1303.78  38.14
VDD  2      2679.84  1303.78  45.66
VDD  3      3751.78  1303.78  38.35
VDD  4      4823.71  1303.78  46.22
VDD  total                    212.89
VSS  0      575.97   1305.44  41.99
VSS  1      1647.90  1305.44  44.29
VSS  2      2719.84  1305.44  42.93
VSS  3      3791.78  1305.44  42.46
VSS  4      4863.71  1305.44  41.24
VSS  total                    212.90
===  =====  =======  =======  ======

Worst drop: VDD 5.75 mV (0.479%), VSS 5.26 mV (0.439%).

Flat die, flat drop run in build/checks/flat_drop
-------------------------------------------------

Worst segment of each layer at 1.25 times the peak workload's power, and the busiest cut of each via layer:

===  =========  ==============  ======  ==========  ========  ======================
Net  Layer      At (um)         mA      Limit (mA)  Of limit  Note
===  =========  ==============  ======  ==========  ========  ======================
VDD  Metal1     2745.2, 1300.3  0.151   0.440       34.4%     0.44 um wide
VDD  Metal2     3954.0, 517.7   0.020   0.580       3.4%      0.29 um wide
VDD  Metal3     3953.9, 517.7   0.004   0.400       1.0%      0.20 um wide
VDD  Metal4     230.7, 298.9    0.143   8.840       1.6%      4.42 um wide, estimate
VDD  Metal5     1618.0, 1305.3  1.667   8.000       20.8%     4.00 um wide, estimate
VDD  TopMetal1  1614.9, 1293.4  8.781   75.000      11.7%     5.00 um wide
VDD  TopMetal2  2663.9, 1303.8  30.230  320.000     9.4%      20.00 um wide
VDD  TopVia1    1614.9, 1304.7  0.2592  1.400       18.5%     20 cuts, estimate
VDD  TopVia2    4840.5, 1303.8  1.6980  10.000      17.0%     10 cuts
VDD  Via1       2654.9, 1300.3  0.0253  0.400       6.3%      12 cuts
VDD  Via2       2654.9, 1300.3  0.0162  0.400       4.0%      12 cuts
VDD  Via3       2654.9, 1300.3  0.0161  0.400       4.0%      12 cuts
VDD  Via4       2654.9, 1300.3  0.0160  0.400       4.0%      12 cuts
VSS  Metal1     2825.3, 1258.7  0.088   0.440       20.0%     0.44 um wide
VSS  Metal2     4831.4, 1258.7  0.010   0.580       1.8%      0.29 um wide
VSS  Metal3     819.5, 340.1    0.001   0.400       0.3%      0.20 um wide
VSS  Metal4     292.6, 268.9    0.102   8.840       1.2%      4.42 um wide, estimate
VSS  Metal5     3799.8, 1274.7  0.630   8.000       7.9%      4.00 um wide, estimate
VSS  TopMetal1  1647.4, 1263.4  5.789   75.000      7.7%      5.00 um wide
VSS  TopMetal2  3791.8, 1283.8  25.010  320.000     7.8%      20.00 um wide
VSS  TopVia1    1647.4, 1274.7  0.1839  1.400       13.1%     20 cuts, estimate
VSS  TopVia2    4962.4, 1273.8  0.5522  10.000      5.5%      20 cuts
VSS  Via1       2752.4, 1289.0  0.0158  0.400       3.9%      12 cuts
VSS  Via2       4442.4, 1122.7  0.0111  0.400       2.8%      12 cuts
VSS  Via3       4442.4, 1122.7  0.0111  0.400       2.8%      12 cuts
VSS  Via4       4442.4, 1122.7  0.0111  0.400       2.8%      12 cuts
===  =========  ==============  ======  ==========  ========  ======================

Current of each feed point (mA):

===  =====  =======  =======  ======
Net  Point  x (um)   y (um)   mA
===  =====  =======  =======  ======
VDD  0      535.97   1305.44  43.00
VDD  1      1607.90  1305.44  37.85
VDD  2      2679.84  1305.44  46.30
VDD  3      3751.78  1305.44  39.31
VDD  4      4823.71  1305.44  46.42
VDD  total                    212.88
VSS  0      575.97   1305.44  41.81
VSS  1      1647.90  1305.44  43.68
VSS  2      2719.84  1305.44  43.67
VSS  3      3791.78  1305.44  42.77
VSS  4      4863.71  1305.44  40.99
VSS  total                    212.92
===  =====  =======  =======  ======

Worst drop: VDD 10.57 mV (0.881%), VSS 10.01 mV (0.834%).
