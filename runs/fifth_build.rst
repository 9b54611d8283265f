Fifth build: partition views on extracted wires, the top balanced on measured latency
=====================================================================================

Scripts of 6c36ab9 and later on this record's rows; the partitions keep the
fourth build's database up to the ECO stage, and only their finish stage ran
again.

Finding: the partition views understated every delay inside
-------------------------------------------------------------

Flat timing of the fourth build (``fourth_build.rst``) found the partitions'
registers 21 ps (check) and 43 ps (symbol) later than the top's balance took
them. Timing the finished symbol partition alone at SS, with its view
constraints (clock pin undriven) and a sharp edge at ``clk``, gave two
figures for the mean clock arrival at its 2,995 registers, the mean that the
SDC helper measures:

=========================================================  =========
Wires                                                      Mean
=========================================================  =========
``extract_parasitics`` in the view's session (as the       148.1 ps
views were written, ``write_partition_view``)
``build/symbol_partition/eco.spef`` (``extract.tcl``)      244.9 ps
sign-off's ``parasitics/SS.spef``                          244.9 ps
=========================================================  =========

``flow/partition/extract.tcl`` sets the platform's via resistances (17.2 ohm
on V1 to V3, 11.8 on V4 and V5) before it extracts; the view session did not,
so every via was 0 ohm. The views written that way carried the short clock
tree (symbol partition at SS: minimum and maximum clock tree path 140.0 and
188.6 ps) and short internal arcs into the top's tree balance, its repair and
its sign-off. The sign-off SPEF and the flow's own extraction agree to the
picosecond.

Fix: the finish stage writes each view, one corner a session, on the ECO
stage's extracted wires (``flow/partition/view.tcl``, ``eco.spef``; fill adds
no wire). The symbol partition's view at SS now gives 227.6 and 300.2 ps of
minimum and maximum clock tree path. ``make check_partition-finish
symbol_partition-finish`` redid only the finish stage of each partition (fill,
GDS, LEF and views), since no earlier stage's inputs changed.

Partition clock latency
-----------------------

``flow/partition/clock_latency.tcl`` measures the mean register clock arrival
from each partition's clock pin on the same wires, one corner a session, for
transitions of 0 to 140 ps at the pin (``build/LEVEL/LEVEL_CORNER.latency``):

=================  ======  ======  ======  ======  ======  ======  ======
Transition (ps)    0       20      40      60      80      100     140
=================  ======  ======  ======  ======  ======  ======  ======
check, SS          273.81  279.63  285.59  289.82  294.01  296.85  302.56
check, FF          172.29  176.92  180.28  182.46  184.62  185.92  188.53
symbol, SS         244.92  250.74  256.61  260.83  264.99  267.80  273.46
symbol, FF         155.98  160.57  163.89  166.07  168.18  169.47  172.06
=================  ======  ======  ======  ======  ======  ======  ======

The top's clock stage reads the transition that its drivers give each
partition's clock pin at each corner (12 to 36 ps at SS) and takes the
latency from the table.
