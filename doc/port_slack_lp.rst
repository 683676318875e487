.. Written by scripts/port_slack.py from build/views-1.3/slack, run build/signoff/feu_lp.

The worst port slack of each interface is listed below in ps, timed once with
the project's constraints and once with the stand-alone files, on the same
netlist and signed-off parasitics, one corner a session. Apart is the largest
difference between the two on any one port of the row, setup or hold.

=====  ======  ========================  =========  ========  =====  ==============  ==================  =============  =================  =====  ===============  ==============
Mode   Corner  Interface                 Direction  Clock     Ports  Setup, project  Setup, stand-alone  Hold, project  Hold, stand-alone  Apart  Setup, sign-off  Hold, sign-off
=====  ======  ========================  =========  ========  =====  ==============  ==================  =============  =================  =====  ===============  ==============
func   SS      ``rst_n``, ``axi_phase``  input      clk       2      181.4           181.4               58.0           58.0               0.000
func   SS      ``fr_``                   input      clk       1      101.8           101.8               69.1           69.1               0.000
func   SS      ``fr_``                   output     clk       129    240.4           240.4               131.4          131.4              0.000  240.4            131.4
func   SS      ``ri_``                   output     clk       1      128.4           128.4               237.4          237.4              0.000  128.4            237.4
func   SS      ``ri_``                   input      clk       97     79.8            79.8                59.9           59.9               0.000
func   SS      ``ro_``                   input      clk       1      70.3            70.3                62.6           62.5               0.000
func   SS      ``ro_``                   output     clk       97     161.1           161.1               138.2          138.2              0.000  161.1            138.2
func   SS      ``s_axi_``                input      axi_clk   62     540.8           540.8               76.9           76.9               0.000
func   SS      ``s_axi_``                output     axi_clk   41     732.1           732.1               156.5          156.5              0.000  732.1            156.5
func   SS      ``seg_``                  input      clk       147    199.1           199.1               49.5           49.5               0.000
func   SS      ``seg_``                  output     clk       1      282.9           282.9               235.0          235.0              0.000  282.9            235.0
func   SS      ``scan_``                 input      clk       8      137.7           137.7               56.8           56.8               0.000
func   SS      ``scan_``                 output     clk       8      224.4           224.4               162.2          162.2              0.000  224.4            162.2
func   FF      ``rst_n``, ``axi_phase``  input      clk       2      318.6           318.6               30.1           30.1               0.001
func   FF      ``fr_``                   input      clk       1      327.0           327.0               30.5           30.5               0.001
func   FF      ``fr_``                   output     clk       129    422.4           422.4               51.3           51.3               0.001  422.4            51.3
func   FF      ``ri_``                   output     clk       1      293.3           293.3               102.1          102.1              0.001  293.3            102.1
func   FF      ``ri_``                   input      clk       97     244.2           244.2               26.7           26.7               0.001
func   FF      ``ro_``                   input      clk       1      250.7           250.7               30.2           30.2               0.001
func   FF      ``ro_``                   output     clk       97     334.6           334.6               54.8           54.8               0.001  334.6            54.8
func   FF      ``s_axi_``                input      axi_clk   62     792.9           792.9               30.3           30.3               0.000
func   FF      ``s_axi_``                output     axi_clk   41     919.9           919.9               70.0           70.0               0.000  919.9            70.0
func   FF      ``seg_``                  input      clk       147    360.8           360.8               25.8           25.8               0.001
func   FF      ``seg_``                  output     clk       1      445.0           445.0               99.4           99.4               0.001  445.1            99.4
func   FF      ``scan_``                 input      clk       8      319.5           319.5               22.5           22.5               0.001
func   FF      ``scan_``                 output     clk       8      335.5           335.5               65.6           65.6               0.001  335.5            65.6
shift  SS      ``rst_n``, ``axi_phase``  input      scan_clk  2      4744.5          4744.5              70.5           70.5               0.000
shift  SS      ``fr_``                   input      scan_clk  1      4500.0          4500.0              72.8           72.8               0.000
shift  SS      ``fr_``                   output     scan_clk  1      4672.2          4672.2              242.4          242.4              0.000  4670.9           246.6
shift  SS      ``ri_``                   output     scan_clk  1      4680.2          4680.2              233.7          233.7              0.000  4678.9           237.8
shift  SS      ``ri_``                   input      scan_clk  1      4636.1          4636.1              79.4           79.4               0.000
shift  SS      ``ro_``                   input      scan_clk  1      4568.5          4568.5              66.2           66.2               0.000
shift  SS      ``ro_``                   output     scan_clk  1      4692.1          4692.1              220.8          220.8              0.000  4690.8           224.9
shift  SS      ``seg_``                  output     scan_clk  1      4684.7          4684.7              231.3          231.3              0.000  4683.4           235.4
shift  SS      ``seg_``                  input      scan_clk  1      4597.4          4597.4              73.4           73.4               0.000
shift  SS      ``scan_``                 input      scan_clk  4      4635.9          4635.9              63.9           63.9               0.000
shift  SS      ``scan_``                 output     scan_clk  4      4726.2          4726.2              190.8          190.8              0.000  4724.9           194.9
shift  FF      ``rst_n``, ``axi_phase``  input      scan_clk  2      4853.8          4853.8              34.3           34.3               0.000
shift  FF      ``fr_``                   input      scan_clk  1      4721.7          4721.7              34.7           34.7               0.000
shift  FF      ``fr_``                   output     scan_clk  1      4832.2          4832.2              112.4          112.4              0.001  4827.5           117.2
shift  FF      ``ri_``                   output     scan_clk  1      4848.6          4848.6              97.9           97.9               0.001  4843.9           102.8
shift  FF      ``ri_``                   input      scan_clk  1      4791.0          4791.0              39.3           39.3               0.000
shift  FF      ``ro_``                   input      scan_clk  1      4745.3          4745.3              34.3           34.3               0.000
shift  FF      ``ro_``                   output     scan_clk  1      4843.6          4843.6              100.4          100.4              0.001  4838.9           105.3
shift  FF      ``seg_``                  output     scan_clk  1      4850.4          4850.4              95.2           95.2               0.000  4845.7           100.1
shift  FF      ``seg_``                  input      scan_clk  1      4755.4          4755.4              38.2           38.2               0.000
shift  FF      ``scan_``                 input      scan_clk  4      4814.1          4814.1              29.0           29.0               0.000
shift  FF      ``scan_``                 output     scan_clk  4      4840.9          4840.9              94.4           94.4               0.001  4836.1           99.2
=====  ======  ========================  =========  ========  =====  ==============  ==================  =============  =================  =====  ===============  ==============

The sign-off columns give the outputs' slack as the sign-off run in
build/signoff/feu_lp reported it. The stand-alone files differ from it on
any one output by at most 0.001 ps in func mode, 4.854 ps in shift mode.

In func mode at SS and func mode at FF no path is timed from ``s_axi_araddr[0]``, ``s_axi_araddr[1]``, ``s_axi_awaddr[0]``, ``s_axi_awaddr[1]``, ``scan_en``, which are counted in no row above.

In shift mode at SS and shift mode at FF no path is timed from 582 ports (128 of ``fr_``, 96 of ``ri_``, 96 of ``ro_``, 107 of ``s_axi_``, 9 of ``scan_``, 146 of ``seg_``), which are counted in no row above.

The clock insertion that each stand-alone file adds to its budgets is listed
below. For ``axi_clk`` it counts from the clock gate's output, whose own
arrival from ``clk`` is given under source.

=====  ======  ========  ==========  =========  ==================  ========================================================
Mode   Corner  Clock     Early (ps)  Late (ps)  Source (ps)         Reference register
=====  ======  ========  ==========  =========  ==================  ========================================================
func   SS      clk       226.261     271.489                        ``u_frontier_merge.fr_data[107]$_DFFE_PP_``
func   SS      axi_clk   56.822      69.631     171.968 to 203.848  ``u_csr_axi.s_axi_awready$_SDFF_PP0_``
func   TT      clk       169.054     200.117                        ``g_bank[7].u_bank_queue.entry_word_q[5][2]$_DFF_P_``
func   TT      axi_clk   41.015      49.327     127.191 to 149.584  ``u_csr_axi.w_data_q[26]$_DFFE_PP_``
func   FF      clk       137.218     160.716                        ``g_bank[4].u_bank_queue.entry_mask_q[4][51]$_DFF_P_``
func   FF      axi_clk   32.319      38.379     102.431 to 119.492  ``u_csr_axi.w_data_q[25]$_DFFE_PP_``
shift  SS      scan_clk  229.912     273.271                        ``g_bank[5].u_bank_queue.arrival_mask_q[1][32]$_DFF_P_``
shift  TT      scan_clk  172.590     204.498                        ``g_bank[1].u_bank_queue.entry_mask_q[3][28]$_DFF_P_``
shift  FF      scan_clk  141.396     166.091                        ``g_bank[1].u_bitmap_bank.station_mask_q[12]$_DFF_P_``
=====  ======  ========  ==========  =========  ==================  ========================================================
