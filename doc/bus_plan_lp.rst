.. Written by scripts/bus_plan.py from build/feu_lp/route/final.odb (routed, run build/signoff/feu_lp),
   parasitics read from build/signoff/feu_lp/parasitics/SS.spef.

Each bus is listed below with its planned station, the mean place of its station
and launch registers, and the mean distance between the two registers of a bit.
Repeaters are the buffers and inverters that the layout added on the bus, and
hold buffers those that hold repair added. Skew is the most by which a station
register's clock arrives after its launch register's, and slack the worst setup
slack from launch to station, both at SS.

========  ====  ====================  ============  ===========  ==========  =========  ============  =========  ==========
Bus       Bits  Station               Station (um)  Launch (um)  Apart (um)  Repeaters  Hold buffers  Skew (ps)  Slack (ps)
========  ====  ====================  ============  ===========  ==========  =========  ============  =========  ==========
Bank 0    72    Channel A, row 1      36, 212       34, 198      16.0        0          5             7.2        697.1
Bank 1    72    Channel A, row 2      38, 155       38, 139      19.2        0          11            9.7        649.3
Bank 2    72    Channel A, row 3      62, 137       66, 136      5.4         1          54            11.3       731.7
Bank 3    72    Channel B, row 1      94, 207       91, 198      12.0        0          45            11.1       698.2
Bank 4    72    Channel B, row 2      100, 162      99, 143      20.2        2          59            10.7       638.7
Bank 5    72    Channel C, row 1      155, 209      152, 199     12.8        0          33            7.7        712.1
Bank 6    72    Channel C, row 2      153, 155      147, 148     13.6        0          78            11.6       682.0
Bank 7    72    Channel C, row 3      154, 127      150, 117     14.2        0          12            6.2        677.5
Return 0  64    Centre, after the OR  98, 116       23, 207      167.1       2          0             -1.7       335.2
Return 1  64    Centre, after the OR  98, 116       23, 180      139.9       0          0             3.5        323.3
Return 2  64    Centre, after the OR  98, 116       24, 159      117.7       7          0             3.2        290.4
Return 3  64    Centre, after the OR  98, 116       49, 204      136.9       30         0             1.1        231.6
Return 4  64    Centre, after the OR  98, 116       98, 174      61.7        3          0             2.8        492.9
Return 5  64    Centre, after the OR  98, 116       115, 197     98.2        25         0             4.0        509.9
Return 6  64    Centre, after the OR  98, 116       114, 172     72.3        5          0             3.0        457.4
Return 7  64    Centre, after the OR  98, 116       119, 161     69.1        18         0             4.9        514.8
========  ====  ====================  ============  ===========  ==========  =========  ============  =========  ==========

The routed wire of each bus is given below by layer, in um. The return rows
include the OR tree that the eight return buses share, whose 90 repeaters
and 0 hold buffers are left out of the rows above.

========  =====  ===  ====  ====  ====  ====  ====
Bus       Wire   M2   M3    M4    M5    M6    M7
========  =====  ===  ====  ====  ====  ====  ====
Bank 0    1462   92   485   138   649   10    87
Bank 1    1706   102  498   147   647   132   179
Bank 2    875    157  281   184   162   91    0
Bank 3    1145   148  415   161   422   0     0
Bank 4    1792   109  613   157   636   37    240
Bank 5    1169   138  404   138   455   6     28
Bank 6    1328   175  437   252   333   97    34
Bank 7    1223   167  458   205   340   53    0
Return 0  11509  398  1260  1525  3153  3305  1869
Return 1  10604  412  1035  1515  2622  3305  1715
Return 2  11721  389  1259  1505  3005  3314  2249
Return 3  12890  481  1034  2129  3060  4283  1904
Return 4  4486   131  719   197   1873  159   1407
Return 5  6630   126  1017  233   2349  968   1937
Return 6  4939   173  649   399   1749  545   1423
Return 7  5719   234  715   553   2135  674   1409
========  =====  ===  ====  ====  ====  ====  ====
