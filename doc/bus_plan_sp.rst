.. Written by scripts/bus_plan.py from build/feu_sp/route/final.odb (routed, run build/signoff/feu_sp),
   parasitics read from build/signoff/feu_sp/parasitics/SS.spef.

Each bus is listed below with its planned station, the mean place of its station
and launch registers, and the mean distance between the two registers of a bit.
Repeaters are the buffers and inverters that the layout added on the bus, and
hold buffers those that hold repair added. Skew is the most by which a station
register's clock arrives after its launch register's, and slack the worst setup
slack from launch to station, both at SS.

========  ====  ====================  ============  ===========  ==========  =========  ============  =========  ==========
Bus       Bits  Station               Station (um)  Launch (um)  Apart (um)  Repeaters  Hold buffers  Skew (ps)  Slack (ps)
========  ====  ====================  ============  ===========  ==========  =========  ============  =========  ==========
Bank 0    72    Channel A, row 1      36, 210       34, 196      15.9        2          57            9.8        658.4
Bank 1    72    Channel A, row 2      42, 169       44, 158      18.7        0          69            13.9       665.8
Bank 2    72    Channel A, row 3      46, 117       56, 115      12.3        0          70            9.0        690.5
Bank 3    72    Channel B, row 1      93, 208       88, 184      28.8        0          70            13.5       678.4
Bank 4    72    Channel B, row 2      100, 169      98, 163      8.0         0          131           12.0       694.8
Bank 5    72    Channel C, row 1      154, 205      153, 189     18.7        1          56            4.7        671.0
Bank 6    72    Channel C, row 2      143, 167      118, 133     58.1        11         10            11.3       630.0
Bank 7    72    Channel C, row 3      155, 133      152, 125     10.9        0          61            1.2        733.5
Return 0  64    Centre, after the OR  102, 121      23, 209      166.2       3          0             3.5        256.8
Return 1  64    Centre, after the OR  102, 121      23, 179      140.5       0          0             10.7       363.5
Return 2  64    Centre, after the OR  102, 121      23, 158      129.1       18         0             7.3        324.5
Return 3  64    Centre, after the OR  102, 121      38, 201      143.1       11         0             5.1        296.2
Return 4  64    Centre, after the OR  102, 121      102, 177     61.1        4          0             3.9        525.5
Return 5  64    Centre, after the OR  102, 121      132, 203     113.6       47         0             10.0       376.1
Return 6  64    Centre, after the OR  102, 121      131, 174     83.8        3          0             8.5        506.4
Return 7  64    Centre, after the OR  102, 121      131, 160     77.4        24         0             11.3       381.9
========  ====  ====================  ============  ===========  ==========  =========  ============  =========  ==========

The routed wire of each bus is given below by layer, in um. The return rows
include the OR tree that the eight return buses share, whose 93 repeaters
and 0 hold buffers are left out of the rows above.

========  =====  ===  ====  ====  ====  ====  ====
Bus       Wire   M2   M3    M4    M5    M6    M7
========  =====  ===  ====  ====  ====  ====  ====
Bank 0    1468   110  573   121   464   43    158
Bank 1    1722   123  398   175   538   370   118
Bank 2    1182   240  251   484   99    109   0
Bank 3    2298   165  526   224   1213  14    157
Bank 4    1053   134  388   175   314   6     36
Bank 5    1569   104  592   95    652   43    83
Bank 6    4666   230  632   401   1534  1228  641
Bank 7    1021   161  377   164   223   30    66
Return 0  12227  543  1206  1903  3359  3609  1606
Return 1  10767  565  828   1894  2624  3595  1260
Return 2  12066  550  1125  1908  3311  3604  1568
Return 3  12527  610  943   2202  3358  4060  1356
Return 4  4988   288  633   402   2396  351   917
Return 5  7947   218  830   449   3184  1581  1685
Return 6  5868   225  650   579   2220  1218  977
Return 7  6319   194  762   621   2493  1220  1028
========  =====  ===  ====  ====  ====  ====  ====
