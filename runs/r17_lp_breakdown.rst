=====================================================
r17: Power and area of release 1.1 by group
=====================================================

Release 1.3 is to recover the standard cells' power and area of the 1.0 GHz
grade. Its first step is this breakdown of release 1.1's routed layout. The
layout was rebuilt from commit 9a0c026 with ``make -j3 eco``, which gave
release 1.0's and release 1.1's final DEFs byte for byte (4d245547 and
322b8e0e). Sign-off's power and IR checks then ran on it with
``signoff run signoff/feu_eco.toml --only power,ir``.

1 Method
========

Sign-off computes power in OpenROAD's timer at the typical corner (TT
Liberty of the three Vt families), with its own extracted TT parasitics and
the activity of the workload run of the testbench on the final netlist. Its
``power/instances.tsv`` gives each instance's internal, switching and
leakage power. ``scripts/power_groups.py`` groups that table by cell kind
and by the names that the flow gives the cells it adds, and takes the area
of each cell from the kit's LEF views. The switching power of a net counts
with the cell that drives it, so the clock nets are in the switching column
of the clock-tree buffers and clock gates.

2 Result
========

The table below is the script's output on that run. Its sum less the SRAM
macros equals sign-off's ``power_mw - macro_power_mw`` (26.850 mW), because
both are the same instance figures. The SRAMs' own row is their Liberty
power, which sign-off replaces by the macro power of the specification
(109.13 mW).

::

    group                        cells  internal switching  leakage  total mW  area um2
    SRAM macros                     18    48.519     0.287    2.320    51.126       0.0
    registers                    13076    11.980     0.356    0.007    12.343    4768.2
    clock-tree buffers            1349     4.321     5.023    0.007     9.352     344.6
    other logic                  34082     0.813     1.360    0.019     2.192    3399.6
    repair buffers                3830     0.158     1.000    0.011     1.169     275.9
    clock gates                    929     0.683     0.356    0.000     1.040     243.8
    hold buffers                  4596     0.206     0.122    0.001     0.328     368.7
    logic remapped by repair      2374     0.095     0.132    0.004     0.231     256.8
    port buffers                   588     0.055     0.139    0.000     0.195      44.0
    scan buffers                   539     0.000     0.000    0.000     0.000      57.8
    standard cells                                                     26.850    9759.4
    leakage of R cells: 0.008 mW
    leakage of L cells: 0.011 mW
    leakage of SL cells: 0.031 mW

The registers and the clock tree draw 81% of the standard cells' power.
Leakage at TT is 0.05 mW, so a move from LVT and SLVT to RVT saves almost
no power at the corner that the goal is judged at.

A walk of the clock network of the same database found 882 of the tree's
buffers behind the 929 clock gates, each a BUFx12f driving about six
registers, and 440 in the tree above the leaves and gates. The buffers
behind the gates are the largest share of the tree's cells and area.

3 First trial of the tree
=========================

One trial built the tree on a fresh placement of release 1.1's netlist with
release 1.0's settings, but with BUFx2 to BUFx10 added to the tree's cell
list. The builder then put 1,366 buffers behind the gates (918 BUFx2 and
441 BUFx12f) and 1,939 buffers in all, more than release 1.1's 1,349, so a
longer cell list alone is no recovery. The next step is to drive the small
gated groups from their gates and to place and tap the gates for their
arrival, as the SRAM clock pins are tapped now.

4 Not done
==========

No layout of release 1.3 was built beyond that tree, and the register
clock pins were not separated from the registers' other internal power.
The plan section, its review and the recovery stages are still to come.
