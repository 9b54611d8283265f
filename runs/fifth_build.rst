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

Top on the new views
--------------------

``make ldpc_decoder-finish`` (6c36ab9) rebuilt the top from its floorplan,
since the partitions' views and latency tables are its inputs. The clock stage
balanced on the measured latency: 10 buffers ahead of the top's own tree, 0 to
6 ahead of the partition branches; after the stage's repair the partitions'
registers sat 15 to 33 ps before the top's mean at SS and 4 to 12 ps after it
at FF (placement estimates; no count of buffers balances both corners, since
the channel wires scale apart from the buffers). Global route +2.5 ps setup
and +15.0 ps hold after repair (-24.6 before), no overflow; detailed route 0
markers; the ECO stage read +12.6 ps of hold at FF and repaired nothing.

Its sign-off run passed every check up to DRC, which was stopped when flat
timing showed the top's side of some partition budgets broken.

Flat timing of that build
-------------------------

``python3 flow/flat_timing.py --sessions 2`` on the sign-off outputs:

======  ======  ==========  ==========  ==================================
Mode    Corner  Setup WNS   Hold WNS    Broken budgets
======  ======  ==========  ==========  ==================================
func    SS      +19.6 ps    +26.1 ps    12 (least -33.8 ps)
func    FF      +269.8 ps   +3.1 ps     6 (least -11.5 ps)
shift   SS      +923.7 ps   +24.5 ps    12
shift   FF      +963.4 ps   +3.1 ps     6
======  ======  ==========  ==========  ==================================

Setup had gone from -20.8 to +19.6 ps at SS: the top's input ports now count
from a flat mean that the top's registers share. Every broken budget was an
output hold budget of a partition into the top's own cells: the symbol
partition's ``seq_status_*`` pins into the sequencer's registers (0.2 ps of
wire, no logic), and ``u_check2``'s ``scan_out`` pins into the top's chains.

The cause is the clock balance at SS. Timed on the routed top with sign-off's
SPEF, one corner a session, the pin arrival midpoint plus the measured latency
gives each partition's mean within 0.5 ps of flat timing's (check partitions
481.7 to 499.8 ps, symbol partition 500.2 ps at SS; 317.1 to 324.5 ps at FF),
and the top's own registers' mean is 525.2 ps at SS and 322.6 ps at FF: the
top's registers are clocked 25 to 44 ps after the partitions' at SS, and with
them at FF. A partition's output may change from its late reference on, so
the top's registers that capture straight from a partition pin miss that
budget at SS.

Fix (545e3cf): the top's side of each partition output budget is a hold
constraint in the top's ECO stage (``flow/ldpc_decoder/budgets.tcl``): a
minimum input delay at every partition output that feeds the top's cells, at
the partition's late reference (late clock arrival at its pin plus 1.05 times
its measured latency, 3 to 5 ps before flat timing's figure). A first session
at SS alone (``eco_budgets.tcl``) repairs hold against them, and the session
at FF that follows adds them at FF. No budget was changed.

Top with the budgets held
-------------------------

``make ldpc_decoder-finish`` (545e3cf) redid the ECO and finish stages: 74
partition outputs held; SS worst -52.4 ps before repair, 14 delay cells, +20.9
ps after (estimated wires); FF -5.6 ps, 1 cell, +12.6 ps; the ECO route left 0
markers. 8,174 cells.

Flat timing of that top (same partitions), ``flow/flat_timing.py``:

======  ======  ==========  ==========  =============  ============
Mode    Corner  Setup WNS   Hold WNS    Least budget   Broken
======  ======  ==========  ==========  =============  ============
func    SS      +19.6 ps    +26.4 ps    +41.6 ps       0
func    FF      +269.6 ps   +3.1 ps     +32.5 ps       0
shift   SS      +923.7 ps   +26.0 ps    +41.6 ps       0
shift   FF      +963.4 ps   +3.1 ps     +32.5 ps       0
======  ======  ==========  ==========  =============  ============

**Flat timing passed** in both modes at both corners with no broken budget.
The worst setup path is inside the symbol partition
(``u_control.write_rotation[17]`` to a lane's register file, +19.6 ps); the
worst hold is inside the check-node partitions
(``fifo_write_data[57]`` to a FIFO register file, +3.1 ps at FF, the
partition's own sign-off figure).

The top's own sign-off on that database, ``signoff run
signoff/ldpc_decoder.toml -j 6 --record`` (545e3cf), ended **SIGNOFF PASS**
with 29 checks passed: setup +42.2 ps (SS, func), hold +12.6 ps (FF, func and
shift), port-register skew 22.3 ps, clock slew 23.9 ps at TT, no slew or
capacitance miss, DRC clean on the deck's 256 sampled windows (4,006 s), LVS,
IR drop 1.558%, 8,174 cells; both partitions' runs PASS (levels). ``make
targets`` passed every level; the summed IR drop is 2.114% (VDD) and 2.250%
(VSS) against 3%.

Hand-off
--------

``make handoff_frozen`` wrote ``build/handoff/frozen`` (56 lines in its
manifest): each level's database, GDS, LEF, Liberty at SS, TT and FF, netlist,
sign-off SPEF per corner, SDC per mode, the partitions' budgets and the pin
order, and ``make handoff_eco`` the same for the ECO design in ``build/handoff/eco``. The top's Liberty is written there (``write_timing_model``, one corner a
session, clock port undriven). The kit's extraction has one RC corner, so a
level's three SPEF files are the same wires.
