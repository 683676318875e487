.. Written by scripts/port_slack.py from build/views/slack, run r10.

The worst port slack of each interface is listed below in ps, timed once with
the project's constraints and once with the stand-alone files, on the same
netlist and signed-off parasitics, one corner a session. Apart is the largest
difference between the two on any one port of the row, setup or hold.

=====  ======  ========================  =========  ========  =====  ==============  ==================  =============  =================  =====  ===============  ==============
Mode   Corner  Interface                 Direction  Clock     Ports  Setup, project  Setup, stand-alone  Hold, project  Hold, stand-alone  Apart  Setup, sign-off  Hold, sign-off
=====  ======  ========================  =========  ========  =====  ==============  ==================  =============  =================  =====  ===============  ==============
func   SS      ``rst_n``, ``axi_phase``  input      clk       2      183.4           183.4               57.1           57.1               0.000
func   SS      ``fr_``                   input      clk       1      78.0            78.0                55.5           55.5               0.000
func   SS      ``fr_``                   output     clk       129    236.6           236.6               130.0          130.0              0.000  236.6            130.0
func   SS      ``ri_``                   output     clk       1      215.5           215.5               168.3          168.3              0.000  215.5            168.3
func   SS      ``ri_``                   input      clk       97     116.6           116.6               31.8           31.8               0.000
func   SS      ``ro_``                   input      clk       1      99.9            99.9                43.8           43.8               0.000
func   SS      ``ro_``                   output     clk       97     191.1           191.1               150.5          150.5              0.000  191.1            150.5
func   SS      ``s_axi_``                input      axi_clk   62     498.7           498.7               77.4           77.4               0.001
func   SS      ``s_axi_``                output     axi_clk   41     800.7           800.7               140.3          140.3              0.000  800.7            140.3
func   SS      ``seg_``                  input      clk       147    166.0           166.0               30.4           30.4               0.000
func   SS      ``seg_``                  output     clk       1      360.2           360.2               167.4          167.4              0.000  360.2            167.4
func   SS      ``scan_``                 input      clk       8      233.6           233.6               45.8           45.8               0.000
func   SS      ``scan_``                 output     clk       8      177.6           177.6               175.6          175.6              0.000  177.6            175.6
func   FF      ``rst_n``, ``axi_phase``  input      clk       2      322.4           322.4               21.1           21.1               0.000
func   FF      ``fr_``                   input      clk       1      314.1           314.1               29.6           29.6               0.000
func   FF      ``fr_``                   output     clk       129    410.3           410.3               55.0           55.0               0.000  410.3            55.0
func   FF      ``ri_``                   output     clk       1      317.3           317.3               80.7           80.7               0.000  317.3            80.7
func   FF      ``ri_``                   input      clk       97     251.3           251.3               16.8           16.8               0.000
func   FF      ``ro_``                   input      clk       1      263.7           263.7               22.6           22.6               0.000
func   FF      ``ro_``                   output     clk       97     340.1           340.1               61.2           61.2               0.000  340.1            61.2
func   FF      ``s_axi_``                input      axi_clk   62     791.9           791.9               33.7           33.7               0.000
func   FF      ``s_axi_``                output     axi_clk   41     948.0           948.0               65.4           65.4               0.000  948.0            65.4
func   FF      ``seg_``                  input      clk       147    355.6           355.6               15.1           15.1               0.000
func   FF      ``seg_``                  output     clk       1      473.6           473.6               73.6           73.6               0.000  473.6            73.6
func   FF      ``scan_``                 input      clk       8      357.6           357.6               17.6           17.6               0.000
func   FF      ``scan_``                 output     clk       8      314.4           314.4               71.5           71.5               0.000  314.4            71.5
shift  SS      ``rst_n``, ``axi_phase``  input      scan_clk  2      4772.3          4772.3              62.4           62.4               0.000
shift  SS      ``fr_``                   input      scan_clk  1      4481.2          4481.2              60.8           60.8               0.000
shift  SS      ``fr_``                   output     scan_clk  1      4633.4          4633.4              273.9          273.9              0.000  4634.8           277.2
shift  SS      ``ri_``                   output     scan_clk  1      4762.4          4762.4              163.0          163.0              0.000  4763.7           166.4
shift  SS      ``ri_``                   input      scan_clk  1      4704.3          4704.3              67.7           67.7               0.000
shift  SS      ``ro_``                   input      scan_clk  1      4603.0          4603.0              49.1           49.1               0.000
shift  SS      ``ro_``                   output     scan_clk  1      4694.8          4694.8              224.6          224.6              0.000  4696.1           228.0
shift  SS      ``seg_``                  output     scan_clk  1      4757.0          4757.0              162.1          162.1              0.000  4758.4           165.5
shift  SS      ``seg_``                  input      scan_clk  1      4569.2          4569.2              80.5           80.5               0.000
shift  SS      ``scan_``                 input      scan_clk  4      4736.8          4736.8              56.3           56.3               0.000
shift  SS      ``scan_``                 output     scan_clk  4      4698.1          4698.1              190.7          190.7              0.000  4699.4           194.0
shift  FF      ``rst_n``, ``axi_phase``  input      scan_clk  2      4865.0          4865.0              24.6           24.6               0.000
shift  FF      ``fr_``                   input      scan_clk  1      4710.5          4710.5              33.1           33.1               0.000
shift  FF      ``fr_``                   output     scan_clk  1      4813.8          4813.8              125.4          125.4              0.000  4810.8           129.4
shift  FF      ``ri_``                   output     scan_clk  1      4870.9          4870.9              77.2           77.2               0.000  4867.8           81.2
shift  FF      ``ri_``                   input      scan_clk  1      4821.8          4821.8              40.8           40.8               0.000
shift  FF      ``ro_``                   input      scan_clk  1      4760.1          4760.1              26.1           26.1               0.000
shift  FF      ``ro_``                   output     scan_clk  1      4843.7          4843.7              101.2          101.2              0.000  4840.6           105.1
shift  FF      ``seg_``                  output     scan_clk  1      4877.1          4877.1              70.1           70.1               0.000  4874.1           74.0
shift  FF      ``seg_``                  input      scan_clk  1      4752.1          4752.1              33.7           33.7               0.000
shift  FF      ``scan_``                 input      scan_clk  4      4858.5          4858.5              23.5           23.5               0.000
shift  FF      ``scan_``                 output     scan_clk  4      4819.2          4819.2              80.8           80.8               0.000  4816.2           84.8
=====  ======  ========================  =========  ========  =====  ==============  ==================  =============  =================  =====  ===============  ==============

The sign-off columns give the outputs' slack as the sign-off run in
build/so-r10 reported it. The stand-alone files differ from it on
any one output by at most 0.001 ps in func mode, 3.987 ps in shift mode.

In func mode at SS and func mode at FF no path is timed from ``s_axi_araddr[0]``, ``s_axi_araddr[1]``, ``s_axi_awaddr[0]``, ``s_axi_awaddr[1]``, ``scan_en``, which are counted in no row above.

In shift mode at SS and shift mode at FF no path is timed from 582 ports (128 of ``fr_``, 96 of ``ri_``, 96 of ``ro_``, 107 of ``s_axi_``, 9 of ``scan_``, 146 of ``seg_``), which are counted in no row above.

The clock insertion that each stand-alone file adds to its budgets is listed
below. For ``axi_clk`` it counts from the clock gate's output, whose own
arrival from ``clk`` is given under source.

=====  ======  ========  ==========  =========  ==================  ======================================================
Mode   Corner  Clock     Early (ps)  Late (ps)  Source (ps)         Reference register
=====  ======  ========  ==========  =========  ==================  ======================================================
func   SS      clk       229.419     279.541                        ``u_frontier_merge.fifo_result_q[0][54]$_DFFE_PP_``
func   SS      axi_clk   50.965      61.295     194.571 to 230.044  ``u_csr_axi.s_axi_rdata[6]$_DFFE_PP_``
func   TT      clk       173.794     203.969                        ``g_bank[4].u_bank_queue.entry_mask_q[4][39]$_DFF_P_``
func   TT      axi_clk   37.781      44.627     141.864 to 166.408  ``u_csr_axi.w_data_q[4]$_DFFE_PP_``
func   FF      clk       140.702     163.473                        ``g_bank[6].u_bitmap_bank.station_mask_q[12]$_DFF_P_``
func   FF      axi_clk   30.113      35.291     112.201 to 130.938  ``u_csr_axi.w_data_q[10]$_DFFE_PP_``
shift  SS      scan_clk  234.725     276.408                        ``u_csr_axi.remote_received_count_q[20]$_DFF_P_``
shift  TT      scan_clk  177.201     206.082                        ``g_bank[5].u_bank_queue.entry_mask_q[1][26]$_DFF_P_``
shift  FF      scan_clk  144.213     167.005                        ``g_bank[0].u_bitmap_bank.station_mask_q[3]$_DFF_P_``
=====  ======  ========  ==========  =========  ==================  ======================================================
