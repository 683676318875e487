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
Bank 0    72    Channel A, row 1      36, 212       34, 198      16.0        0          5             7.1        712.7
Bank 1    72    Channel A, row 2      38, 155       38, 139      19.2        0          12            8.0        647.2
Bank 2    72    Channel A, row 3      62, 137       66, 136      5.4         1          65            11.1       723.7
Bank 3    72    Channel B, row 1      94, 207       91, 198      12.0        0          49            10.3       694.0
Bank 4    72    Channel B, row 2      100, 162      99, 143      20.2        2          68            9.4        606.0
Bank 5    72    Channel C, row 1      155, 209      152, 199     12.8        0          35            7.7        713.1
Bank 6    72    Channel C, row 2      153, 155      147, 148     13.6        0          90            10.1       663.1
Bank 7    72    Channel C, row 3      154, 127      150, 117     14.2        0          12            6.1        664.4
Return 0  64    Centre, after the OR  98, 116       23, 207      167.1       2          0             -1.5       340.8
Return 1  64    Centre, after the OR  98, 116       23, 180      139.9       0          0             4.1        288.8
Return 2  64    Centre, after the OR  98, 116       24, 159      117.7       7          0             4.0        272.8
Return 3  64    Centre, after the OR  98, 116       49, 204      136.9       30         0             2.2        269.1
Return 4  64    Centre, after the OR  98, 116       98, 174      61.7        3          0             4.8        489.4
Return 5  64    Centre, after the OR  98, 116       115, 197     98.2        25         0             6.4        478.0
Return 6  64    Centre, after the OR  98, 116       114, 172     72.3        5          0             5.0        486.0
Return 7  64    Centre, after the OR  98, 116       119, 161     69.1        18         0             4.8        515.2
========  ====  ====================  ============  ===========  ==========  =========  ============  =========  ==========

The routed wire of each bus is given below by layer, in um. The return rows
include the OR tree that the eight return buses share, whose 90 repeaters
and 0 hold buffers are left out of the rows above.

========  =====  ===  ====  ====  ====  ====  ====
Bus       Wire   M2   M3    M4    M5    M6    M7
========  =====  ===  ====  ====  ====  ====  ====
Bank 0    1460   87   461   135   729   18    30
Bank 1    1709   98   483   147   710   139   130
Bank 2    876    145  306   183   139   103   0
Bank 3    1146   139  390   168   428   0     22
Bank 4    1790   106  572   153   600   41    317
Bank 5    1165   142  385   126   443   9     59
Bank 6    1321   168  437   251   352   101   13
Bank 7    1227   167  440   198   324   63    36
Return 0  11513  412  1226  1556  3169  3254  1895
Return 1  10605  430  1032  1538  2708  3257  1640
Return 2  11724  404  1225  1542  3171  3254  2128
Return 3  12886  522  1059  2144  3100  4215  1844
Return 4  4479   134  680   192   1964  153   1355
Return 5  6621   129  906   261   2465  930   1929
Return 6  4934   176  636   395   1902  540   1286
Return 7  5716   186  624   558   2278  712   1358
========  =====  ===  ====  ====  ====  ====  ====
