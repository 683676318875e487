.. Written by scripts/bus_plan.py from build/feu_1100/route/final.odb (routed, run r16),
   parasitics read from build/signoff/feu_1100/parasitics/SS.spef.

Each bus is listed below with its planned station, the mean place of its station
and launch registers, and the mean distance between the two registers of a bit.
Repeaters are the buffers and inverters that the layout added on the bus, and
hold buffers those that hold repair added. Skew is the most by which a station
register's clock arrives after its launch register's, and slack the worst setup
slack from launch to station, both at SS.

========  ====  ====================  ============  ===========  ==========  =========  ============  =========  ==========
Bus       Bits  Station               Station (um)  Launch (um)  Apart (um)  Repeaters  Hold buffers  Skew (ps)  Slack (ps)
========  ====  ====================  ============  ===========  ==========  =========  ============  =========  ==========
Bank 0    72    Channel A, row 1      37, 212       34, 201      13.8        0          39            8.7        560.5
Bank 1    72    Channel A, row 2      60, 146       66, 140      14.0        0          62            16.4       566.8
Bank 2    72    Channel A, row 3      37, 136       34, 126      12.8        0          40            1.5        645.5
Bank 3    72    Channel B, row 1      96, 214       92, 202      15.5        1          110           18.9       564.5
Bank 4    72    Channel B, row 2      100, 158      100, 144     14.8        0          55            7.0        601.3
Bank 5    72    Channel C, row 1      153, 208      149, 195     17.0        2          62            18.8       565.7
Bank 6    72    Channel C, row 2      152, 165      148, 156     12.3        0          176           17.6       573.5
Bank 7    72    Channel C, row 3      156, 116      153, 111     8.1         0          28            1.5        671.1
Return 0  64    Centre, after the OR  98, 118       23, 206      162.7       10         0             6.2        284.9
Return 1  64    Centre, after the OR  98, 118       23, 179      135.4       5          0             11.2       269.0
Return 2  64    Centre, after the OR  98, 118       25, 158      116.3       18         0             6.1        245.4
Return 3  64    Centre, after the OR  98, 118       38, 203      144.6       23         0             11.5       260.1
Return 4  64    Centre, after the OR  98, 118       98, 175      60.6        3          0             13.5       497.5
Return 5  64    Centre, after the OR  98, 118       118, 198     100.9       42         0             11.7       410.0
Return 6  64    Centre, after the OR  98, 118       109, 172     66.9        3          0             13.8       461.1
Return 7  64    Centre, after the OR  98, 118       115, 158     61.9        14         0             12.2       411.8
========  ====  ====================  ============  ===========  ==========  =========  ============  =========  ==========

The routed wire of each bus is given below by layer, in um. The return rows
include the OR tree that the eight return buses share, whose 84 repeaters
and 0 hold buffers are left out of the rows above.

========  =====  ===  ====  ====  ====  ====  ====
Bus       Wire   M2   M3    M4    M5    M6    M7
========  =====  ===  ====  ====  ====  ====  ====
Bank 0    990    103  488   40    318   2     39
Bank 1    1096   161  351   207   183   172   22
Bank 2    936    134  419   106   270   0     7
Bank 3    1210   146  464   127   391   3     79
Bank 4    1085   101  546   30    352   0     55
Bank 5    1335   189  480   147   492   15    12
Bank 6    1030   196  518   78    178   45    16
Bank 7    590    125  340   69    49    5     0
Return 0  11333  460  1122  1614  3416  3158  1563
Return 1  10324  480  1006  1582  2735  3112  1408
Return 2  11423  442  1323  1555  3298  3105  1701
Return 3  11772  478  1173  1991  3198  3424  1509
Return 4  4359   150  762   241   2062  96    1050
Return 5  6956   202  1066  338   2771  1088  1490
Return 6  4743   175  705   452   1954  353   1105
Return 7  5705   239  731   594   2365  515   1262
========  =====  ===  ====  ====  ====  ====  ====
