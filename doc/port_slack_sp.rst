.. Written by scripts/port_slack.py from build/views-1.4/slack, run build/signoff/feu_sp.

The worst port slack of each interface is listed below in ps, timed once with
the project's constraints and once with the stand-alone files, on the same
netlist and signed-off parasitics, one corner a session. Apart is the largest
difference between the two on any one port of the row, setup or hold.

=====  ======  ========================  =========  ========  =====  ==============  ==================  =============  =================  =====  ===============  ==============
Mode   Corner  Interface                 Direction  Clock     Ports  Setup, project  Setup, stand-alone  Hold, project  Hold, stand-alone  Apart  Setup, sign-off  Hold, sign-off
=====  ======  ========================  =========  ========  =====  ==============  ==================  =============  =================  =====  ===============  ==============
func   SS      ``rst_n``, ``axi_phase``  input      clk       2      211.2           211.2               57.3           57.3               0.000
func   SS      ``fr_``                   input      clk       1      82.1            82.1                92.6           92.6               0.000
func   SS      ``fr_``                   output     clk       129    171.2           171.2               176.8          176.8              0.000  171.2            176.8
func   SS      ``ri_``                   output     clk       1      107.5           107.5               194.7          194.7              0.000  107.5            194.7
func   SS      ``ri_``                   input      clk       97     89.9            89.9                12.6           12.6               0.000
func   SS      ``ro_``                   input      clk       1      62.4            62.4                68.9           68.9               0.000
func   SS      ``ro_``                   output     clk       97     107.3           107.3               139.8          139.8              0.000  107.3            139.8
func   SS      ``s_axi_``                input      axi_clk   62     624.5           624.5               102.8          102.8              0.000
func   SS      ``s_axi_``                output     axi_clk   41     681.5           681.5               154.4          154.4              0.000  681.5            154.4
func   SS      ``seg_``                  input      clk       147    207.7           207.7               17.1           17.1               0.000
func   SS      ``seg_``                  output     clk       1      221.2           221.3               238.5          238.5              0.000  221.2            238.5
func   SS      ``scan_``                 input      clk       8      217.2           217.2               52.3           52.3               0.000
func   SS      ``scan_``                 output     clk       8      174.9           174.9               168.0          168.0              0.000  174.9            168.0
func   FF      ``rst_n``, ``axi_phase``  input      clk       2      342.3           342.3               17.2           17.2               0.000
func   FF      ``fr_``                   input      clk       1      315.5           315.5               39.5           39.5               0.001
func   FF      ``fr_``                   output     clk       129    387.0           387.0               75.4           75.4               0.001  387.0            75.4
func   FF      ``ri_``                   output     clk       1      249.7           249.7               96.8           96.8               0.000  249.7            96.8
func   FF      ``ri_``                   input      clk       97     246.7           246.7               7.1            7.1                0.001
func   FF      ``ro_``                   input      clk       1      240.3           240.3               38.1           38.1               0.000
func   FF      ``ro_``                   output     clk       97     287.1           287.1               58.1           58.1               0.001  287.1            58.1
func   FF      ``s_axi_``                input      axi_clk   62     826.1           826.1               40.8           40.8               0.000
func   FF      ``s_axi_``                output     axi_clk   41     889.4           889.4               69.8           69.8               0.000  889.4            69.8
func   FF      ``seg_``                  input      clk       147    384.8           384.8               11.9           11.9               0.001
func   FF      ``seg_``                  output     clk       1      390.0           390.0               112.3          112.3              0.001  390.0            112.3
func   FF      ``scan_``                 input      clk       8      355.4           355.4               20.8           20.8               0.001
func   FF      ``scan_``                 output     clk       8      321.0           321.0               69.7           69.7               0.001  321.0            69.7
shift  SS      ``rst_n``, ``axi_phase``  input      scan_clk  2      4709.1          4709.1              55.4           55.4               0.000
shift  SS      ``fr_``                   input      scan_clk  1      4480.0          4480.0              90.7           90.7               0.000
shift  SS      ``fr_``                   output     scan_clk  129    4573.3          4573.3              178.7          178.7              0.001  4573.3           178.7
shift  SS      ``ri_``                   output     scan_clk  1      4659.6          4659.6              196.6          196.6              0.001  4659.6           196.6
shift  SS      ``ri_``                   input      scan_clk  97     4637.8          4637.8              10.7           10.7               0.001
shift  SS      ``ro_``                   input      scan_clk  1      4560.3          4560.3              67.0           67.0               0.000
shift  SS      ``ro_``                   output     scan_clk  97     4609.4          4609.4              141.7          141.7              0.001  4609.4           141.7
shift  SS      ``s_axi_``                input      scan_clk  62     4502.2          4502.2              54.8           54.8               0.001
shift  SS      ``s_axi_``                output     scan_clk  41     4569.7          4569.7              168.4          168.4              0.001  4569.7           168.4
shift  SS      ``scan_``                 input      scan_clk  9      3815.2          3815.2              50.4           50.4               0.000
shift  SS      ``seg_``                  input      scan_clk  147    4605.6          4605.6              15.2           15.2               0.000
shift  SS      ``seg_``                  output     scan_clk  1      4623.3          4623.3              240.4          240.4              0.001  4623.3           240.4
shift  SS      ``scan_``                 output     scan_clk  8      4677.0          4677.0              169.9          169.9              0.001  4677.0           169.9
shift  FF      ``rst_n``, ``axi_phase``  input      scan_clk  2      4842.3          4842.3              17.3           17.3               0.000
shift  FF      ``fr_``                   input      scan_clk  1      4715.4          4715.4              39.5           39.5               0.000
shift  FF      ``fr_``                   output     scan_clk  129    4787.1          4787.1              75.4           75.4               0.000  4787.1           75.4
shift  FF      ``ri_``                   output     scan_clk  1      4799.7          4799.7              96.8           96.8               0.000  4799.7           96.8
shift  FF      ``ri_``                   input      scan_clk  97     4796.7          4796.7              7.2            7.2                0.000
shift  FF      ``ro_``                   input      scan_clk  1      4740.3          4740.3              38.1           38.1               0.000
shift  FF      ``ro_``                   output     scan_clk  97     4787.2          4787.2              58.1           58.1               0.000  4787.2           58.1
shift  FF      ``s_axi_``                input      scan_clk  62     4714.7          4714.7              16.6           16.6               0.000
shift  FF      ``s_axi_``                output     scan_clk  41     4782.2          4782.2              75.5           75.5               0.000  4782.2           75.5
shift  FF      ``scan_``                 input      scan_clk  9      4395.0          4395.0              20.8           20.8               0.000
shift  FF      ``seg_``                  input      scan_clk  147    4784.8          4784.8              11.9           11.9               0.001
shift  FF      ``seg_``                  output     scan_clk  1      4790.0          4790.0              112.3          112.3              0.000  4790.0           112.3
shift  FF      ``scan_``                 output     scan_clk  8      4821.0          4821.0              69.6           69.6               0.000  4821.0           69.6
=====  ======  ========================  =========  ========  =====  ==============  ==================  =============  =================  =====  ===============  ==============

The sign-off columns give the outputs' slack as the sign-off run in
build/signoff/feu_sp reported it. The stand-alone files differ from it on
any one output by at most 0.001 ps in func mode, 0.002 ps in shift mode.

In func mode at SS and func mode at FF no path is timed from ``s_axi_araddr[0]``, ``s_axi_araddr[1]``, ``s_axi_awaddr[0]``, ``s_axi_awaddr[1]``, ``scan_en``, which are counted in no row above.

In shift mode at SS and shift mode at FF no path is timed from ``s_axi_araddr[0]``, ``s_axi_araddr[1]``, ``s_axi_awaddr[0]``, ``s_axi_awaddr[1]``, which are counted in no row above.

The clock insertion that each stand-alone file adds to its budgets is listed
below. For ``axi_clk`` it counts from the clock gate's output, whose own
arrival from ``clk`` is given under source.

=====  ======  ========  ==========  =========  ==================  ======================================================
Mode   Corner  Clock     Early (ps)  Late (ps)  Source (ps)         Reference register
=====  ======  ========  ==========  =========  ==================  ======================================================
func   SS      clk       220.704     263.404                        ``g_bank[7].u_bank_queue.entry_mask_q[1][12]$_DFF_P_``
func   SS      axi_clk   48.119      58.633     184.614 to 218.647  ``u_csr_axi.aw_word_q[9]$_DFFE_PP_``
func   TT      clk       164.371     193.231                        ``g_bank[0].u_bank_queue.entry_mask_q[1][2]$_DFF_P_``
func   TT      axi_clk   34.834      41.641     137.297 to 161.091  ``u_csr_axi.aw_word_q[5]$_DFFE_PP_``
func   FF      clk       132.558     154.829                        ``g_bank[2].u_bitmap_bank.receive_mask_q[57]$_DFF_P_``
func   FF      axi_clk   27.398      32.617     110.865 to 129.428  ``u_csr_axi.w_data_q[18]$_DFFE_PP_``
shift  SS      scan_clk  218.789     265.498                        ``u_remote_egress.entry[678]$_DFFE_PP_``
shift  TT      scan_clk  164.420     193.299                        ``g_bank[0].u_bank_queue.entry_word_q[5][6]$_DFF_P_``
shift  FF      scan_clk  132.606     154.870                        ``u_csr_axi.level_q[19]$_DFFE_PP_``
=====  ======  ========  ==========  =========  ==================  ======================================================
