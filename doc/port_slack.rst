.. Written by scripts/port_slack.py from build/views/slack, run r12.

The worst port slack of each interface is listed below in ps, timed once with
the project's constraints and once with the stand-alone files, on the same
netlist and signed-off parasitics, one corner a session. Apart is the largest
difference between the two on any one port of the row, setup or hold.

=====  ======  ========================  =========  ========  =====  ==============  ==================  =============  =================  =====  ===============  ==============
Mode   Corner  Interface                 Direction  Clock     Ports  Setup, project  Setup, stand-alone  Hold, project  Hold, stand-alone  Apart  Setup, sign-off  Hold, sign-off
=====  ======  ========================  =========  ========  =====  ==============  ==================  =============  =================  =====  ===============  ==============
func   SS      ``rst_n``, ``axi_phase``  input      clk       2      188.6           188.6               61.8           61.8               0.000
func   SS      ``fr_``                   input      clk       1      83.0            83.0                60.3           60.3               0.000
func   SS      ``fr_``                   output     clk       129    231.6           231.6               125.1          125.1              0.000  231.6            125.1
func   SS      ``ri_``                   output     clk       1      210.6           210.6               163.4          163.4              0.000  210.6            163.4
func   SS      ``ri_``                   input      clk       97     121.4           121.4               36.7           36.7               0.000
func   SS      ``ro_``                   input      clk       1      104.7           104.7               48.7           48.7               0.000
func   SS      ``ro_``                   output     clk       97     186.2           186.2               145.6          145.6              0.000  186.2            145.6
func   SS      ``s_axi_``                input      axi_clk   62     496.6           496.6               77.9           77.9               0.000
func   SS      ``s_axi_``                output     axi_clk   41     800.7           800.7               140.3          140.3              0.000  800.7            140.3
func   SS      ``seg_``                  input      clk       147    170.9           170.9               35.3           35.3               0.000
func   SS      ``seg_``                  output     clk       1      355.3           355.3               162.5          162.5              0.000  355.3            162.5
func   SS      ``scan_``                 input      clk       8      238.4           238.4               50.6           50.6               0.000
func   SS      ``scan_``                 output     clk       8      172.7           172.7               170.7          170.7              0.000  172.7            170.7
func   FF      ``rst_n``, ``axi_phase``  input      clk       2      320.8           320.8               19.3           19.3               0.000
func   FF      ``fr_``                   input      clk       1      312.4           312.4               27.9           27.9               0.000
func   FF      ``fr_``                   output     clk       129    412.0           412.0               56.8           56.8               0.000  412.0            56.8
func   FF      ``ri_``                   output     clk       1      319.0           319.0               82.4           82.4               0.000  319.0            82.4
func   FF      ``ri_``                   input      clk       97     249.6           249.6               15.0           15.0               0.000
func   FF      ``ro_``                   input      clk       1      262.0           262.0               20.9           20.9               0.000
func   FF      ``ro_``                   output     clk       97     341.8           341.8               62.9           62.9               0.000  341.8            62.9
func   FF      ``s_axi_``                input      axi_clk   62     790.7           790.7               33.9           33.9               0.000
func   FF      ``s_axi_``                output     axi_clk   41     947.9           947.9               65.4           65.4               0.000  947.9            65.4
func   FF      ``seg_``                  input      clk       147    353.9           353.9               13.4           13.4               0.000
func   FF      ``seg_``                  output     clk       1      475.3           475.3               75.3           75.3               0.000  475.3            75.3
func   FF      ``scan_``                 input      clk       8      355.9           355.9               15.8           15.8               0.000
func   FF      ``scan_``                 output     clk       8      316.1           316.1               73.2           73.2               0.000  316.1            73.2
shift  SS      ``rst_n``, ``axi_phase``  input      scan_clk  2      4773.6          4773.6              63.5           63.5               0.000
shift  SS      ``fr_``                   input      scan_clk  1      4482.5          4482.5              62.0           62.0               0.000
shift  SS      ``fr_``                   output     scan_clk  1      4632.1          4632.1              272.7          272.7              0.000  4631.7           274.3
shift  SS      ``ri_``                   output     scan_clk  1      4761.1          4761.1              161.8          161.8              0.000  4760.7           163.4
shift  SS      ``ri_``                   input      scan_clk  1      4705.5          4705.5              69.0           69.0               0.000
shift  SS      ``ro_``                   input      scan_clk  1      4604.2          4604.2              50.4           50.4               0.000
shift  SS      ``ro_``                   output     scan_clk  1      4693.5          4693.5              223.3          223.3              0.000  4693.1           224.9
shift  SS      ``seg_``                  output     scan_clk  1      4755.8          4755.8              160.9          160.9              0.001  4755.4           162.4
shift  SS      ``seg_``                  input      scan_clk  1      4570.4          4570.4              81.7           81.7               0.000
shift  SS      ``scan_``                 input      scan_clk  4      4737.9          4737.9              57.6           57.6               0.000
shift  SS      ``scan_``                 output     scan_clk  4      4696.8          4696.8              189.5          189.5              0.001  4696.4           191.1
shift  FF      ``rst_n``, ``axi_phase``  input      scan_clk  2      4865.0          4865.0              24.5           24.5               0.000
shift  FF      ``fr_``                   input      scan_clk  1      4710.6          4710.6              33.1           33.1               0.000
shift  FF      ``fr_``                   output     scan_clk  1      4813.8          4813.8              125.4          125.4              0.000  4810.5           129.2
shift  FF      ``ri_``                   output     scan_clk  1      4870.9          4870.9              77.2           77.2               0.000  4867.6           80.9
shift  FF      ``ri_``                   input      scan_clk  1      4821.8          4821.8              40.8           40.8               0.000
shift  FF      ``ro_``                   input      scan_clk  1      4760.1          4760.1              26.1           26.1               0.000
shift  FF      ``ro_``                   output     scan_clk  1      4843.7          4843.7              101.2          101.2              0.000  4840.4           104.9
shift  FF      ``seg_``                  output     scan_clk  1      4877.1          4877.1              70.1           70.1               0.000  4873.9           73.8
shift  FF      ``seg_``                  input      scan_clk  1      4752.1          4752.1              33.7           33.7               0.000
shift  FF      ``scan_``                 input      scan_clk  4      4858.5          4858.5              23.6           23.6               0.000
shift  FF      ``scan_``                 output     scan_clk  4      4819.2          4819.2              80.8           80.8               0.000  4816.0           84.6
=====  ======  ========================  =========  ========  =====  ==============  ==================  =============  =================  =====  ===============  ==============

The sign-off columns give the outputs' slack as the sign-off run in
build/so-r12 reported it. The stand-alone files differ from it on
any one output by at most 0.001 ps in func mode, 3.745 ps in shift mode.

In func mode at SS and func mode at FF no path is timed from ``s_axi_araddr[0]``, ``s_axi_araddr[1]``, ``s_axi_awaddr[0]``, ``s_axi_awaddr[1]``, ``scan_en``, which are counted in no row above.

In shift mode at SS and shift mode at FF no path is timed from 582 ports (128 of ``fr_``, 96 of ``ri_``, 96 of ``ro_``, 107 of ``s_axi_``, 9 of ``scan_``, 146 of ``seg_``), which are counted in no row above.

The clock insertion that each stand-alone file adds to its budgets is listed
below. For ``axi_clk`` it counts from the clock gate's output, whose own
arrival from ``clk`` is given under source.

=====  ======  ========  ==========  =========  ==================  ========================================================
Mode   Corner  Clock     Early (ps)  Late (ps)  Source (ps)         Reference register
=====  ======  ========  ==========  =========  ==================  ========================================================
func   SS      clk       234.304     274.669                        ``g_bank[5].u_bitmap_bank.receive_mask_q[34]$_DFF_P_``
func   SS      axi_clk   50.977      61.308     194.641 to 230.113  ``u_csr_axi.s_axi_rdata[6]$_DFFE_PP_``
func   TT      clk       174.296     203.475                        ``u_remote_ingress.skid_count_q[0]$_DFF_P_``
func   TT      axi_clk   37.782      44.627     141.913 to 166.462  ``u_csr_axi.w_data_q[4]$_DFFE_PP_``
func   FF      clk       138.999     165.181                        ``u_seg_ingress.skid_data[12]$_DFFE_PP_``
func   FF      axi_clk   30.113      35.292     112.235 to 130.976  ``u_csr_axi.w_data_q[10]$_DFFE_PP_``
shift  SS      scan_clk  235.986     275.167                        ``g_bank[1].u_bank_queue.arrival_mask_q[0][60]$_DFF_P_``
shift  TT      scan_clk  177.031     206.259                        ``g_bank[0].u_bank_queue.arrival_mask_q[1][45]$_DFF_P_``
shift  FF      scan_clk  144.213     167.005                        ``g_bank[0].u_bitmap_bank.station_mask_q[3]$_DFF_P_``
=====  ======  ========  ==========  =========  ==================  ========================================================
