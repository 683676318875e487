=========================
r07: Clock skew trials
=========================

The clock report of r06 found 40.3 ps of hold skew between flops of
``clk`` at SS, over the plan's bound of 40 ps. The tree builder reported
14.7 ps of its own skew at the clock-tree stage and expected routing to add
up to 25 ps. The registers' arrivals spread from 253 to 286 ps with
estimated wires, and the latest sinks are registers behind clock gates
(``u_level_sweep.command_word``, ``u_level_sweep.pass_source_count``)
while the earliest hang directly on leaf buffers, so the skew lies between
gated and free branches.

Eight changes were tried from the placed databases of r06 and r08, each judged with
the clock report at the clock-tree stage (estimated wires), and one on the
routed layout.

====================================================  ==================  ===============
Change                                                Skew at SS (ps)     Insertion (ps)
====================================================  ==================  ===============
None, tree skew limit 30 ps (r06)                     36.4 / -39.2        281.3
Tree evened out again after it was built              33.6 / -37.9        279.0
Sink clusters of 12 in place of 24                    36.0 / -43.6        291.5
Slew aim of 25 ps at the registers                    27.6 / -28.9        329.5
Slew aim of 31 ps at the registers                    37.1 / -43.1        280.9
Tree skew limit 20 ps, whole flow, routed             44.0 / -44.1        272.2
Tree evened out on the routed layout                  round undone        n/a
Buffer ahead of 87 early leaves, BUFx4                103.3 / -98.7       389.8
Buffer ahead of 87 early leaves, BUFx12               51.1 / -53.9        320.6
No clock wire RC setting for the tree builder          36.4 / -39.2        281.3
====================================================  ==================  ===============

The second row gained 1.3 ps before routing, less than routing adds. The
smaller clusters raised the skew. A slew aim of 25 ps cut the skew but
pushed insertion past its bound of 300 ps, and an aim of 31 ps kept
insertion but lost the gain in skew. On the routed layout the tree repair
undid its only round because hold slack went negative (-4.6 ps). The whole flow
after the port-buffer fix of r06 gave the same routed figures with a tree
skew limit of 20 ps and of 30 ps (setup +49.3 ps, hold at FF +4.7 ps, skew
44.0 / -44.1 ps), so the limit does not bind. The rise from the 40.3 ps of
r06 came with the new placement.

The last two rows put one more buffer ahead of each leaf whose registers
arrived over 18 ps before the latest leaf. The buffer added far more delay
than the 18 to 30 ps that these leaves lacked, so they became the latest.

Without the clock wire setting the tree came out the same, because the
builder prices clock wires by the layers they will be routed on.

The limit stays at 30 ps and the flow is unchanged. The miss is listed
as open in the README. Setup and hold at every corner pass in sign-off
with this skew, so it costs no timing check.

r10 read the routed arrivals of r09 by branch and found the cause given
here wrong: on one branch the gated registers arrived only 2.6 ps after
the free ones, and the spread lay between the branches below the root,
with the branch over the bank rows 13 ps late after the SRAM taps loaded
it. The fix and its figures are in ``r10_closure.rst``.
