.. Written by scripts/bus_plan.py from build/eco/route/final.odb (routed, run r12),
   parasitics read from build/so-r12/parasitics/SS.spef.

Each bus is listed below with its planned station, the mean place of its station
and launch registers, and the mean distance between the two registers of a bit.
Repeaters are the buffers and inverters that the layout added on the bus, and
hold buffers those that hold repair added. Skew is the most by which a station
register's clock arrives after its launch register's, and slack the worst setup
slack from launch to station, both at SS.

========  ====  ====================  ============  ===========  ==========  =========  ============  =========  ==========
Bus       Bits  Station               Station (um)  Launch (um)  Apart (um)  Repeaters  Hold buffers  Skew (ps)  Slack (ps)
========  ====  ====================  ============  ===========  ==========  =========  ============  =========  ==========
Bank 0    72    Channel A, row 1      39, 211       42, 193      27.8        1          10            9.0        633.8
Bank 1    72    Channel A, row 2      36, 176       36, 166      12.4        0          67            7.9        700.5
Bank 2    72    Channel A, row 3      39, 129       41, 119      15.3        0          31            5.9        686.2
Bank 3    72    Channel B, row 1      96, 209       93, 190      22.0        0          57            3.8        644.6
Bank 4    72    Channel B, row 2      102, 154      102, 140     15.7        0          68            3.8        662.9
Bank 5    72    Channel C, row 1      153, 204      148, 192     18.7        0          78            8.7        645.0
Bank 6    72    Channel C, row 2      155, 166      152, 147     22.5        0          17            6.3        644.6
Bank 7    72    Channel C, row 3      155, 116      151, 110     9.1         0          59            10.0       676.1
Return 0  64    Centre, after the OR  98, 120       27, 203      154.4       1          0             12.2       359.2
Return 1  64    Centre, after the OR  98, 120       27, 184      136.4       0          0             12.0       381.3
Return 2  64    Centre, after the OR  98, 120       25, 173      127.4       5          0             10.9       337.7
Return 3  64    Centre, after the OR  98, 120       32, 208      155.0       7          0             12.0       356.1
Return 4  64    Centre, after the OR  98, 120       101, 179     70.8        3          0             3.0        497.9
Return 5  64    Centre, after the OR  98, 120       125, 199     107.2       45         0             3.9        415.8
Return 6  64    Centre, after the OR  98, 120       117, 176     76.5        7          0             5.0        453.0
Return 7  64    Centre, after the OR  98, 120       123, 164     69.9        27         0             9.6        438.1
========  ====  ====================  ============  ===========  ==========  =========  ============  =========  ==========

The routed wire of each bus is given below by layer, in um. The return rows
include the OR tree that the eight return buses share, whose 98 repeaters
and 0 hold buffers are left out of the rows above.

========  =====  ===  ====  ====  ====  ====  ====
Bus       Wire   M2   M3    M4    M5    M6    M7
========  =====  ===  ====  ====  ====  ====  ====
Bank 0    2218   73   803   65    778   131   368
Bank 1    942    107  396   41    270   40    88
Bank 2    1180   143  494   180   234   99    30
Bank 3    1684   106  581   86    848   5     58
Bank 4    1188   126  599   51    337   2     73
Bank 5    1419   141  499   152   407   155   64
Bank 6    1644   98   524   136   765   32    88
Bank 7    656    154  288   93    120   0     0
Return 0  11573  675  1177  1794  3024  3238  1665
Return 1  10787  684  949   1770  2639  3216  1529
Return 2  11656  684  1110  1860  2997  3232  1773
Return 3  11897  733  1243  1923  3199  3228  1572
Return 4  5447   220  751   467   2134  383   1493
Return 5  7313   258  961   532   2564  1224  1773
Return 6  5837   288  729   439   2068  849   1464
Return 7  6589   311  797   621   2387  905   1568
========  =====  ===  ====  ====  ====  ====  ====
