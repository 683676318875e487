.. Written by scripts/port_slack.py from build/views-1.3/slack, run build/signoff/feu_lp.

The worst port slack of each interface is listed below in ps, timed once with
the project's constraints and once with the stand-alone files, on the same
netlist and signed-off parasitics, one corner a session. Apart is the largest
difference between the two on any one port of the row, setup or hold.

=====  ======  ========================  =========  ========  =====  ==============  ==================  =============  =================  =====  ===============  ==============
Mode   Corner  Interface                 Direction  Clock     Ports  Setup, project  Setup, stand-alone  Hold, project  Hold, stand-alone  Apart  Setup, sign-off  Hold, sign-off
=====  ======  ========================  =========  ========  =====  ==============  ==================  =============  =================  =====  ===============  ==============
func   SS      ``rst_n``, ``axi_phase``  input      clk       2      215.7           215.7               37.9           37.9               0.000
func   SS      ``fr_``                   input      clk       1      64.2            64.2                74.4           74.4               0.000
func   SS      ``fr_``                   output     clk       129    238.2           238.2               130.3          130.3              0.000  238.2            130.3
func   SS      ``ri_``                   output     clk       1      142.4           142.4               225.8          225.8              0.000  142.4            225.8
func   SS      ``ri_``                   input      clk       97     72.4            72.4                54.2           54.2               0.000
func   SS      ``ro_``                   input      clk       1      79.5            79.5                62.6           62.6               0.000
func   SS      ``ro_``                   output     clk       97     152.8           152.8               138.3          138.3              0.000  152.8            138.3
func   SS      ``s_axi_``                input      axi_clk   62     543.9           543.9               76.9           76.9               0.001
func   SS      ``s_axi_``                output     axi_clk   41     740.4           740.4               155.7          155.7              0.001  740.4            155.7
func   SS      ``seg_``                  input      clk       147    193.9           193.9               59.8           59.8               0.000
func   SS      ``seg_``                  output     clk       1      277.7           277.7               240.7          240.7              0.000  277.7            240.7
func   SS      ``scan_``                 input      clk       8      221.7           221.7               60.7           60.7               0.000
func   SS      ``scan_``                 output     clk       8      222.3           222.3               161.0          161.0              0.000  222.3            161.0
func   FF      ``rst_n``, ``axi_phase``  input      clk       2      333.4           333.4               20.0           20.0               0.000
func   FF      ``fr_``                   input      clk       1      315.9           315.9               31.4           31.4               0.000
func   FF      ``fr_``                   output     clk       129    415.6           415.6               50.6           50.6               0.000  415.6            50.6
func   FF      ``ri_``                   output     clk       1      298.9           298.9               96.9           96.9               0.000  298.9            96.9
func   FF      ``ri_``                   input      clk       97     241.4           241.4               25.1           25.1               0.000
func   FF      ``ro_``                   input      clk       1      252.9           252.9               32.9           32.9               0.000
func   FF      ``ro_``                   output     clk       97     335.7           335.7               54.7           54.7               0.000  335.7            54.7
func   FF      ``s_axi_``                input      axi_clk   62     794.9           794.9               31.1           31.1               0.000
func   FF      ``s_axi_``                output     axi_clk   41     923.4           923.4               69.7           69.7               0.000  923.4            69.7
func   FF      ``seg_``                  input      clk       147    357.5           357.5               27.2           27.2               0.000
func   FF      ``seg_``                  output     clk       1      443.2           443.2               101.4          101.4              0.000  443.2            101.4
func   FF      ``scan_``                 input      clk       8      348.1           348.1               24.4           24.4               0.000
func   FF      ``scan_``                 output     clk       8      338.9           338.9               65.0           65.0               0.000  338.9            65.0
shift  SS      ``rst_n``, ``axi_phase``  input      scan_clk  2      4749.9          4749.9              68.2           68.2               0.000
shift  SS      ``fr_``                   input      scan_clk  1      4460.9          4460.9              77.2           77.2               0.000
shift  SS      ``fr_``                   output     scan_clk  1      4662.6          4662.6              255.0          255.0              0.000  4659.0           257.4
shift  SS      ``ri_``                   output     scan_clk  1      4695.7          4695.7              223.0          223.0              0.000  4692.0           225.4
shift  SS      ``ri_``                   input      scan_clk  1      4619.1          4619.1              91.6           91.6               0.000
shift  SS      ``ro_``                   input      scan_clk  1      4576.2          4576.2              65.4           65.4               0.000
shift  SS      ``ro_``                   output     scan_clk  1      4691.3          4691.3              223.1          223.1              0.000  4687.6           225.4
shift  SS      ``seg_``                  output     scan_clk  1      4681.0          4681.0              237.9          237.9              0.000  4677.3           240.2
shift  SS      ``seg_``                  input      scan_clk  1      4590.7          4590.7              79.0           79.0               0.000
shift  SS      ``scan_``                 input      scan_clk  4      4718.4          4718.4              63.5           63.5               0.000
shift  SS      ``scan_``                 output     scan_clk  4      4725.5          4725.5              189.9          189.9              0.000  4721.9           192.3
shift  FF      ``rst_n``, ``axi_phase``  input      scan_clk  2      4851.9          4851.9              33.1           33.1               0.000
shift  FF      ``fr_``                   input      scan_clk  1      4710.4          4710.4              35.8           35.8               0.000
shift  FF      ``fr_``                   output     scan_clk  1      4827.3          4827.3              117.1          117.1              0.001  4821.7           121.5
shift  FF      ``ri_``                   output     scan_clk  1      4854.4          4854.4              92.5           92.5               0.000  4848.8           97.0
shift  FF      ``ri_``                   input      scan_clk  1      4785.9          4785.9              42.8           42.8               0.000
shift  FF      ``ro_``                   input      scan_clk  1      4747.3          4747.3              37.3           37.3               0.000
shift  FF      ``ro_``                   output     scan_clk  1      4841.3          4841.3              101.9          101.9              0.000  4835.7           106.4
shift  FF      ``seg_``                  output     scan_clk  1      4848.8          4848.8              97.0           97.0               0.000  4843.2           101.4
shift  FF      ``seg_``                  input      scan_clk  1      4751.9          4751.9              41.7           41.7               0.000
shift  FF      ``scan_``                 input      scan_clk  4      4845.2          4845.2              28.8           28.8               0.000
shift  FF      ``scan_``                 output     scan_clk  4      4844.5          4844.5              93.8           93.8               0.000  4838.9           98.2
=====  ======  ========================  =========  ========  =====  ==============  ==================  =============  =================  =====  ===============  ==============

The sign-off columns give the outputs' slack as the sign-off run in
build/signoff/feu_lp reported it. The stand-alone files differ from it on
any one output by at most 0.001 ps in func mode, 5.595 ps in shift mode.

In func mode at SS and func mode at FF no path is timed from ``s_axi_araddr[0]``, ``s_axi_araddr[1]``, ``s_axi_awaddr[0]``, ``s_axi_awaddr[1]``, ``scan_en``, which are counted in no row above.

In shift mode at SS and shift mode at FF no path is timed from 582 ports (128 of ``fr_``, 96 of ``ri_``, 96 of ``ro_``, 107 of ``s_axi_``, 9 of ``scan_``, 146 of ``seg_``), which are counted in no row above.

The clock insertion that each stand-alone file adds to its budgets is listed
below. For ``axi_clk`` it counts from the clock gate's output, whose own
arrival from ``clk`` is given under source.

=====  ======  ========  ==========  =========  ==================  ========================================================
Mode   Corner  Clock     Early (ps)  Late (ps)  Source (ps)         Reference register
=====  ======  ========  ==========  =========  ==================  ========================================================
func   SS      clk       226.461     271.286                        ``g_bank[4].u_bank_queue.arrival_word_q[0][2]$_DFF_P_``
func   SS      axi_clk   56.487      69.288     171.006 to 202.803  ``u_csr_axi.aw_held_q$_DFF_P_``
func   TT      clk       168.940     200.340                        ``g_bank[4].u_bank_queue.entry_word_q[2][1]$_DFF_P_``
func   TT      axi_clk   40.813      49.103     126.548 to 148.895  ``u_csr_axi.w_data_q[18]$_DFFE_PP_``
func   FF      clk       137.250     160.865                        ``g_bank[7].u_bank_queue.arrival_mask_q[1][16]$_DFF_P_``
func   FF      axi_clk   32.153      38.247     102.024 to 119.045  ``u_csr_axi.s_axi_rdata[14]$_DFFE_PP_``
shift  SS      scan_clk  229.242     274.570                        ``g_bank[2].u_bank_queue.entry_mask_q[0][14]$_DFF_P_``
shift  TT      scan_clk  173.077     204.641                        ``g_bank[2].u_bitmap_bank.receive_mask_q[48]$_DFF_P_``
shift  FF      scan_clk  141.673     166.428                        ``g_bank[1].u_bank_queue.entry_mask_q[1][43]$_DFF_P_``
=====  ======  ========  ==========  =========  ==================  ========================================================
