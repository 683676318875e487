.. Written by scripts/pin_map.py from build/views/feu.lef, run r12.

The pins are listed below in order along each edge, 475 on the south edge
from west to east and 126 on the west edge from north to south.
Positions are the centres of the pin shapes, x on the south edge and y on the
west edge, in um from the block's lower left corner.

=======================  =========  =====  =====  ====  ==========  =========  ==========
Port                     Direction  Edge   Layer  Pins  First (um)  Last (um)  Pitch (um)
=======================  =========  =====  =====  ====  ==========  =========  ==========
``seg_data[0..127]``     input      South  M5     128   4.812       41.388     0.288
``seg_keep[0..15]``      input      South  M5     16    41.676      45.996     0.288
``seg_first``            input      South  M5     1     46.284      46.284
``seg_last``             input      South  M5     1     46.572      46.572
``seg_valid``            input      South  M5     1     46.860      46.860
``seg_ready``            output     South  M5     1     47.148      47.148
``fr_data[0..127]``      output     South  M5     128   49.452      86.028     0.288
``fr_valid``             output     South  M5     1     86.316      86.316
``fr_ready``             input      South  M5     1     86.604      86.604
``clk``                  input      South  M5     1     90.396      90.396
``ro_data[0..95]``       output     South  M5     96    96.636      133.116    0.384
``ro_valid``             output     South  M5     1     133.500     133.500
``ro_ready``             input      South  M5     1     133.884     133.884
``ri_data[0..95]``       input      South  M5     96    136.284     172.764    0.384
``ri_valid``             input      South  M5     1     173.148     173.148
``ri_ready``             output     South  M5     1     173.532     173.532
``s_axi_aresetn``        input      West   M4     1     96.204      96.204
``s_axi_awaddr[0..11]``  input      West   M4     12    95.628      89.292     0.576
``s_axi_awvalid``        input      West   M4     1     88.716      88.716
``s_axi_awready``        output     West   M4     1     88.140      88.140
``s_axi_wdata[0..31]``   input      West   M4     32    87.564      69.708     0.576
``s_axi_wstrb[0..3]``    input      West   M4     4     69.132      67.404     0.576
``s_axi_wvalid``         input      West   M4     1     66.828      66.828
``s_axi_wready``         output     West   M4     1     66.252      66.252
``s_axi_bresp[0..1]``    output     West   M4     2     65.676      65.100     0.576
``s_axi_bvalid``         output     West   M4     1     64.524      64.524
``s_axi_bready``         input      West   M4     1     63.948      63.948
``s_axi_araddr[0..11]``  input      West   M4     12    63.372      57.036     0.576
``s_axi_arvalid``        input      West   M4     1     56.460      56.460
``s_axi_arready``        output     West   M4     1     55.884      55.884
``s_axi_rdata[0..31]``   output     West   M4     32    55.308      37.452     0.576
``s_axi_rresp[0..1]``    output     West   M4     2     36.876      36.300     0.576
``s_axi_rvalid``         output     West   M4     1     35.724      35.724
``s_axi_rready``         input      West   M4     1     35.148      35.148
``rst_n``                input      West   M4     1     34.572      34.572
``axi_phase``            input      West   M4     1     33.996      33.996
``scan_en``              input      West   M4     1     33.420      33.420
``scan_in[0..7]``        input      West   M4     8     32.844      28.812     0.576
``scan_out[0..7]``       output     West   M4     8     28.236      24.204     0.576
=======================  =========  =====  =====  ====  ==========  =========  ==========

The supply pins are the straps below. Positions are strap centres, x for
vertical straps, and each strap runs the height of the core.

===  ======  =====  =========  ======  ==========  ==========  ==========  =========
Net  Use     Layer  Direction  Straps  Width (um)  Pitch (um)  First (um)  Last (um)
===  ======  =====  =========  ======  ==========  ==========  ==========  =========
VDD  power   M9     vertical   8       1.600       21.600      9.868       161.068
VSS  ground  M9     vertical   8       1.600       21.600      7.268       158.468
===  ======  =====  =========  ======  ==========  ==========  ==========  =========
