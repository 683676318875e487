.. Written by scripts/port_slack.py from build/views-1.2/slack, run r16.

The worst port slack of each interface is listed below in ps, timed once with
the project's constraints and once with the stand-alone files, on the same
netlist and signed-off parasitics, one corner a session. Apart is the largest
difference between the two on any one port of the row, setup or hold.

=====  ======  ========================  =========  ========  =====  ==============  ==================  =============  =================  =====  ===============  ==============
Mode   Corner  Interface                 Direction  Clock     Ports  Setup, project  Setup, stand-alone  Hold, project  Hold, stand-alone  Apart  Setup, sign-off  Hold, sign-off
=====  ======  ========================  =========  ========  =====  ==============  ==================  =============  =================  =====  ===============  ==============
func   SS      ``rst_n``, ``axi_phase``  input      clk       2      83.0            83.0                83.2           83.2               0.000
func   SS      ``fr_``                   input      clk       1      63.0            63.0                83.3           83.3               0.000
func   SS      ``fr_``                   output     clk       129    194.7           194.7               128.3          128.3              0.000  194.7            128.3
func   SS      ``ri_``                   output     clk       1      147.4           147.4               152.0          152.0              0.000  147.4            152.0
func   SS      ``ri_``                   input      clk       97     43.7            43.7                37.4           37.4               0.000
func   SS      ``ro_``                   input      clk       1      48.5            48.5                63.5           63.5               0.000
func   SS      ``ro_``                   output     clk       97     156.4           156.4               107.7          107.7              0.000  156.4            107.7
func   SS      ``s_axi_``                input      axi_clk   62     334.6           334.6               78.5           78.5               0.000
func   SS      ``s_axi_``                output     axi_clk   41     510.3           510.3               142.8          142.8              0.001  510.3            142.8
func   SS      ``seg_``                  input      clk       147    137.4           137.4               40.0           40.0               0.000
func   SS      ``seg_``                  output     clk       1      284.9           284.9               165.7          165.7              0.000  284.9            165.7
func   SS      ``scan_``                 input      clk       8      116.3           116.3               61.9           61.9               0.000
func   SS      ``scan_``                 output     clk       8      124.3           124.3               164.4          164.4              0.000  124.3            164.4
func   FF      ``rst_n``, ``axi_phase``  input      clk       2      233.0           233.0               28.8           28.8               0.000
func   FF      ``fr_``                   input      clk       1      262.9           262.9               36.4           36.4               0.000
func   FF      ``fr_``                   output     clk       129    352.6           352.6               53.3           53.3               0.000  352.6            53.3
func   FF      ``ri_``                   output     clk       1      232.4           232.4               72.5           72.5               0.000  232.4            72.5
func   FF      ``ri_``                   input      clk       97     172.9           172.9               20.7           20.7               0.000
func   FF      ``ro_``                   input      clk       1      199.2           199.2               31.1           31.1               0.000
func   FF      ``ro_``                   output     clk       97     273.4           273.4               42.7           42.7               0.000  273.4            42.7
func   FF      ``s_axi_``                input      axi_clk   62     615.8           615.8               31.1           31.1               0.000
func   FF      ``s_axi_``                output     axi_clk   41     719.0           719.0               65.4           65.4               0.000  719.0            65.4
func   FF      ``seg_``                  input      clk       147    306.4           306.4               21.5           21.5               0.000
func   FF      ``seg_``                  output     clk       1      386.1           386.1               72.3           72.3               0.000  386.1            72.3
func   FF      ``scan_``                 input      clk       8      260.1           260.1               21.2           21.2               0.000
func   FF      ``scan_``                 output     clk       8      231.3           231.3               70.8           70.8               0.000  231.3            70.8
shift  SS      ``rst_n``, ``axi_phase``  input      scan_clk  2      4737.5          4737.5              89.4           89.4               0.000
shift  SS      ``fr_``                   input      scan_clk  1      4557.0          4557.0              89.5           89.5               0.000
shift  SS      ``fr_``                   output     scan_clk  1      4731.6          4731.6              189.8          189.8              0.000  4730.1           191.4
shift  SS      ``ri_``                   output     scan_clk  1      4785.3          4785.3              145.8          145.8              0.000  4783.8           147.4
shift  SS      ``ri_``                   input      scan_clk  1      4716.2          4716.2              58.8           58.8               0.000
shift  SS      ``ro_``                   input      scan_clk  1      4642.6          4642.6              69.7           69.7               0.000
shift  SS      ``ro_``                   output     scan_clk  1      4765.0          4765.0              162.0          162.0              0.000  4763.5           163.6
shift  SS      ``seg_``                  output     scan_clk  1      4772.8          4772.8              159.5          159.5              0.000  4771.3           161.1
shift  SS      ``seg_``                  input      scan_clk  1      4631.5          4631.5              86.3           86.3               0.000
shift  SS      ``scan_``                 input      scan_clk  4      4710.4          4710.4              82.4           82.4               0.000
shift  SS      ``scan_``                 output     scan_clk  6      4712.2          4712.2              163.3          163.3              0.000  4710.7           164.9
shift  FF      ``rst_n``, ``axi_phase``  input      scan_clk  2      4852.6          4852.6              32.9           32.9               0.001
shift  FF      ``fr_``                   input      scan_clk  1      4749.6          4749.6              40.5           40.5               0.001
shift  FF      ``fr_``                   output     scan_clk  1      4856.3          4856.3              91.0           91.0               0.001  4853.9           96.9
shift  FF      ``ri_``                   output     scan_clk  1      4877.7          4877.7              68.4           68.4               0.001  4875.3           74.4
shift  FF      ``ri_``                   input      scan_clk  1      4826.3          4826.3              35.3           35.3               0.001
shift  FF      ``ro_``                   input      scan_clk  1      4785.9          4785.9              35.2           35.2               0.001
shift  FF      ``ro_``                   output     scan_clk  1      4870.1          4870.1              77.4           77.4               0.001  4867.7           83.3
shift  FF      ``seg_``                  output     scan_clk  1      4881.5          4881.5              68.2           68.2               0.001  4879.0           74.1
shift  FF      ``seg_``                  input      scan_clk  1      4793.0          4793.0              37.8           37.8               0.001
shift  FF      ``scan_``                 input      scan_clk  4      4846.8          4846.8              33.1           33.1               0.001
shift  FF      ``scan_``                 output     scan_clk  6      4826.7          4826.7              80.8           80.8               0.001  4824.2           86.8
=====  ======  ========================  =========  ========  =====  ==============  ==================  =============  =================  =====  ===============  ==============

The sign-off columns give the outputs' slack as the sign-off run in
build/signoff/feu_1100 reported it. The stand-alone files differ from it on
any one output by at most 0.001 ps in func mode, 5.977 ps in shift mode.

In func mode at SS and func mode at FF no path is timed from ``s_axi_araddr[0]``, ``s_axi_araddr[1]``, ``s_axi_awaddr[0]``, ``s_axi_awaddr[1]``, ``scan_en``, which are counted in no row above.

In shift mode at SS and shift mode at FF no path is timed from 580 ports (128 of ``fr_``, 96 of ``ri_``, 96 of ``ro_``, 107 of ``s_axi_``, 7 of ``scan_``, 146 of ``seg_``), which are counted in no row above.

The clock insertion that each stand-alone file adds to its budgets is listed
below. For ``axi_clk`` it counts from the clock gate's output, whose own
arrival from ``clk`` is given under source.

=====  ======  ========  ==========  =========  ==================  ========================================================
Mode   Corner  Clock     Early (ps)  Late (ps)  Source (ps)         Reference register
=====  ======  ========  ==========  =========  ==================  ========================================================
func   SS      clk       223.061     270.726                        ``u_vertex_split.skid_id[246]$_DFFE_PP_``
func   SS      axi_clk   48.166      57.421     184.598 to 214.798  ``u_csr_axi.w_strb_q[2]$_DFFE_PP_``
func   TT      clk       169.990     198.372                        ``g_bank[6].u_bank_queue.entry_mask_q[1][17]$_DFF_P_``
func   TT      axi_clk   36.042      42.524     138.330 to 160.194  ``u_csr_axi.s_axi_rresp[0]$_DFFE_PP_``
func   FF      clk       138.239     160.102                        ``g_bank[4].u_bitmap_bank.result[59]$_DFF_P_``
func   FF      axi_clk   28.982      33.885     112.466 to 129.785  ``u_csr_axi.s_axi_rresp[0]$_DFFE_PP_``
shift  SS      scan_clk  229.272     267.660                        ``g_bank[2].u_bank_queue.arrival_mask_q[1][14]$_DFF_P_``
shift  TT      scan_clk  172.581     202.363                        ``g_bank[0].u_bank_queue.entry_mask_q[3][16]$_DFF_P_``
shift  FF      scan_clk  142.364     164.434                        ``g_bank[4].u_bank_queue.entry_mask_q[2][48]$_DFF_P_``
=====  ======  ========  ==========  =========  ==================  ========================================================
