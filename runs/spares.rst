Release 1.1: spare cells, a repeatable placement and a digest of the base
=========================================================================

Release 1.1 adds spare cells at every level (*Cumin-LDPC specification*,
section Spare cells), with the RTL and the synthesized netlists of 1.0. This
record covers the development build that tried the flow changes before the
release run.

Why the top's placement once mirrored one flop the other way
------------------------------------------------------------

The placement stage's last pass, ``optimize_mirroring``, flips a cell about
its vertical axis where that shortens the half perimeter of its nets. We read
its source (OpenROAD's ``dpl/src/OptMirror.cpp`` and ``OptMirror.h``). It
keeps the net boxes in a ``std::unordered_map`` keyed by the nets' addresses,
builds its list of nets by walking that map, and sorts the list by half
perimeter alone with ``std::ranges::sort``, which is not stable. Nets of
equal length therefore come in an order that follows their heap addresses,
which differ from run to run, and the cells on them become candidates in
that order. The pass is greedy, so one candidate's flip changes the boxes
that the next one is judged on. That explains the one flop
(``u_llr_staging.bank_write_data[154]``) that the first release run's top
mirrored differently, 2,913 cells against 2,912.

The stages now run ``mirror_cells`` (``flow/lib.tcl``) in its place. It takes
the movable cells in name order, flips each one, and keeps the flip only where
the half perimeter of its nets of up to 100 pins gets strictly shorter. On the
development build it mirrored 19,770 of 67,218 cells of the check-node
partition (half perimeter -1.41%) and 8,971 of 24,621 of the symbol partition
(-0.67%), where the tool's pass had shortened the top's by 0.8% in 1.0.

``flow/place_repeat.sh`` runs a level's placement stage again in a scratch
root on the build's floorplan and compares the database byte for byte. Two
more runs of each partition's stage gave the build's database, so three runs
of each gave the same database:

================  ======================================  ========
Level             place.odb (sha256, first 20 digits)     Runs
================  ======================================  ========
symbol_partition  da9f201de91fdd3067e6                    3 of 3
check_partition   1fa2e9b2dc9e32023a77                    3 of 3
================  ======================================  ========

Spare cells on the development build
------------------------------------

The build started from 1.0's synthesized netlists (unchanged, so synthesis
was not run again) at a71ff0a, from the floorplan on, with ``make -k -j4
signoff``.

====================  ========  ===========  =========================
Level                 Clusters  Spare cells  Scan flops a chain
====================  ========  ===========  =========================
check_partition       46        690          1,103 (8,778 + 46)
symbol_partition      26        390          377 to 378 (2,995 + 26)
====================  ========  ===========  =========================

At the clock stage every spare flop of the check-node partition was on a
leaf of the register tree (``clknet_leaf_*_clk_regs``), dont_touch, with its
SE on the buffered scan enable and, for some, a hold cell on its scan input
(``net6259``), which repair could insert because the flops are free while a
repair command runs. The early sign-off run on the placed check-node
partition passed (5 checks) with 36,756 timed endpoints, 92 more than 1.0's.

Two faults in the ECO stage
---------------------------

The first build stopped the check-node partition's ECO stage. Its first
round ended at +37.8 ps of setup and +5.7 ps of hold, below the stage's 6 ps,
and the second round, started from inside the first round's session, was
killed (``child killed: kill signal``): the first session still held 21 GB of
its router, the symbol partition's ECO route 13 GB, and the second round's
router needs about 20 GB. The Makefile now starts the second round in a
session of its own when the first leaves ``eco.round2``.

The symbol partition's ECO route on that build kept 181 markers through 64
passes and through a second route of the 4,685 nets within 1 um of them
(84 shorts, 49 metal spacing and 42 end-of-line keep-out, most on M3 at the
west die edge). A repeat of the repair showed the cause: hold repair put
``hold13940`` (HB1xp67) on the west input port ``west_north_wr_data[5]``
ahead of its port buffer, in the port-register fence, and legalization,
which keeps every cell outside an exclusive fence unless it belongs to it,
moved the new cell out; its nets were then routed along the die edge through
the port pins. In 1.0 the symbol partition's ECO repaired no hold on a port
path. A repair cell whose neighbours all lie in one fence now joins that
fence (``flow/fence.tcl``); on the same repair ``hold13940`` and
``hold13941`` joined ``west_edge``. The build was restarted at 91083c7 from
the partitions' ECO stages.

The check-node partition after the restart
------------------------------------------

The first ECO round repaired hold (11 cells) from +3.6 ps at FF to +5.7 ps on
the extracted wires, below the stage's 6 ps, and the second round, in a
session of its own, repaired it to +7.5 ps (5 cells), with setup at +37.8 ps
at SS and no router marker. Each round took about 42 minutes, most of it in
the detailed route's passes over the whole partition. Hold cells timed on
estimated wires had lost 2 to 5 ps once routed, so the ECO stage's hold
margin is now 15 ps, and the second round stays as the fallback.

Checks on the finished check-node partition (development build):

- ``flow/spares_check.tcl``: PASS, 46 clusters and 690 spare cells in place;
  the farthest cell (``hold6330``) lies 21.6 um from its nearest cluster.
- ``make scan_shift SCAN_LEVELS=check_partition``: PASS, 8 chains of 1,103
  flops, 8,824 in all; 46 spare flops, all on chains (4 to 10 a chain).
- ``make scan_spare_test``: the trace failed the netlist with
  ``spare_00_flop`` taken off its chain, as it must.
- ``make spares_test``: the spare check failed the placed database without
  ``spare_00_xor2_1``, as it must. Removing a spare needs its dont_touch and
  its tie net's released first (ODB-0362, ODB-0372).
- ``make digest_test``: the digest comparison failed on ``_060352_`` moved one
  site, naming its master, as it must.

The register arrival is the mean clock arrival at the registers for a sharp
edge at the clock pin, from the partition's latency table. Its sign-off
(``make check_partition-signoff``, 7 workers at the lower
priority, 39.5 minutes) ends **SIGNOFF PASS** with every check run, DRC and
LVS among them. What the spares cost against release 1.0 (1.0 from
``runs/figures_1.0.csv``; 1.1 from this run's report and reports of the
flow):

==============================  ==========  ===================
Figure                          1.0         1.1 (development)
==============================  ==========  ===================
Synthesized cells               67,354      67,354
Placed cells, finished          75,381      75,972
Utilization after placement     54.0%       54.5%
Utilization, finished           58.26%      58.69%
Cell area                       9,755 um2   9,837 um2
Power (TT, ``power_mw``)        36.04 mW    36.04 mW
Clock power                     9.02 mW     8.97 mW
Static IR drop                  0.697%      0.692%
Clock skew                      41.3 ps     38.2 ps
Register arrival at SS          273.8 ps    273.2 ps
Register arrival at FF          172.3 ps    171.9 ps
Setup at SS                     +40.1 ps    +31.2 ps
Hold at FF                      +3.1 ps     +7.5 ps
==============================  ==========  ===================

The partition holds 591 more cells, 690 spares less the hold and repair
cells that the changed placement no longer needed. Power, drop, skew and the
register arrival that the top balances against are within 1% or 3 ps of
1.0's. Setup at SS is 8.9 ps lower, above the 5 ps that the ECO stage keeps.

The symbol partition's ECO stage
--------------------------------

The symbol partition's routed database read +19.5 ps of setup, +5.7 ps of
hold and one slew pin 0.5 ps over its 320 ps limit (``_25429_/B``). Its ECO
repair added 8 cells: four long-wire buffers and one load-splitting buffer
from ``repair_design`` in the lane channels (``wire13934`` to ``wire13937``,
``load_slew13938``), and three hold cells on port inputs, two of which joined
the west fence. The ECO route again ended with 175 markers (95 shorts, 43
metal spacing, 30 end-of-line keep-out, mostly on M3 and M4), on the new
buffers' nets in the channels, next to the macros' M4 supply bars, and on the
port hold cells' nets at the die edge. Routing the 4,719 nets within 1 um of
the markers, and then the 8,044 within 2 um, left all 175. In 1.0 the same
stage added ten such cells in the same channels (one BUFx16f at almost the
same place) and routed them with no marker, so the cause is not yet known.
The stage ended after 2 h 37 min with those 175 markers, +21.2 ps of setup
and +9.0 ps of hold on its extracted wires and no slew pin. Its route also
stopped once with DRT-1231 (a pin without an access point) and was run again
with the cell's five nets unrouted, a lead to follow, since the placement
stage's new mirroring pass, unlike the tool's, does not check that a flipped
cell's pins stay clear of supply metal. The symbol partition is therefore not
signed off on this build, and its ECO stage is the first item of the next
build.

The late ECO's chain
--------------------

The chain started on the finished check-node partition at 19:55. Its sweep
removed 3,469 cells, 1.0's 3,467 and two repair buffers of the replaced
cones, and no spare. Its full route was killed for memory at 20:18 (exit
137, 20.8 GB), while the symbol partition's ECO route held 13 GB and the
check-node partition's sign-off ran beside it, and the chain was started
again at 20:38 once that sign-off had ended.

The build of 2026-12-26 on a new machine
----------------------------------------

The machine was new (15 cores, 47 GB) and ``build/`` empty, so the build
started from synthesis: ``make -k -j4 signoff NUM_THREADS=4 SIGNOFF_THREADS=7
SIGNOFF_FLAGS=--record`` from a clean checkout of 0109c56 at 00:20 UTC. Times
from ``build/times.txt`` (``flow/timed.sh``), in minutes:

================  =====  =========  =====  =====  ============  =====  ===========  ======
Level             Synth  Floorplan  Place  Clock  Global route  Route  ECO          Finish
================  =====  =========  =====  =====  ============  =====  ===========  ======
check_partition   1.8    0.4        11.8   5.4    4.4           51.9   45.7         5.3
symbol_partition  0.3    0.7        2.1    2.1    3.2           64.5   68.4 (2nd)   2.8
================  =====  =========  =====  =====  ============  =====  ===========  ======

Both partitions' ``place.odb`` have the sha256 digests of the earlier
machine's builds (``1fa2e9b2dc9e32023a77`` check, ``da9f201de91fdd3067e6``
symbol, first 20 digits): with the three runs above, five runs of each
partition's placement stage on two machines gave the same database.

**Check-node partition.** The ECO stage, now with a 15 ps hold margin, took
one round: hold repair found 551 endpoints under 15 ps at FF and added 208
hold buffers (546 cells in all by the stage's count, 23 of them in a fence),
and the incremental route of 1,086 nets ended with no marker. On its
extracted wires the partition reads +37.0 ps of setup at SS and +11.2 ps of
hold at FF (+37.2 and +3.6 ps on the routed database), no slew or
capacitance pin; finished, 76,502 cells and 58.8% utilization. Its first
sign-off run was stopped at 03:04 with 3 GB of memory left, beside the late
ECO's full route (20.7 GB) and the symbol partition's ECO route (13.2 GB),
and was run again from 05:01 (``make check_partition-signoff``).

**Symbol partition.** With the 15 ps hold margin, the ECO's repair on this
build added 107 hold cells and five long-wire and load buffers. The build's
stage was stopped, and a copy of it in a scratch root (the same script and
routed database) stopped in its incremental route at DRT-1231 on
``u_load.row_symbols[307]$_DFF_P_/SE``, an unchanged flop in the south fence
with no new cell beside it, as on the previous build. The stage now routes
every net again from its global route once repair has changed anything
(``eco_route_all``, set by the symbol partition), as its route stage does
from the same guides: 32,071 nets, no marker in 64 passes and no DRT-1231.
That run read -58.0 ps of setup at SS: hold repair had put two hold cells
(``hold14044``, ``hold13940``) on the 90 um wire from ``west_north_wr_data[5]``
(its pin at y = 146.5 um) to its port buffer at y = 55.9 um, and
``hold13940`` drove 10.6 fF with a 248 ps slew; the next worst path, also
from an input port, read -2.7 ps and the worst internal one +27.5 ps. The
symbol partition's ECO now keeps a hold margin of 10 ps
(``eco_hold_margin``). Its second round was stopped and the stage run again
at 9c23496: repair added the 8 cells of the previous build (four long-wire
buffers, one load buffer, three hold cells, two in the west fence), 32,172
nets were routed from their global routes with no marker, and the stage ends
in one round at +15.2 ps of setup at SS and +8.3 ps of hold at FF on its
extracted wires, no slew or capacitance pin (68 minutes).

Why the incremental route failed is not fully known. The DRT-1231 pin lies
under no new cell, and on the previous build routing the nets within 2 um of
each marker again left every marker in place, so the markers sat on guides
that the incremental global route had given the new nets; routed from every
net's guides, the same repair is clean. The stage took 68 minutes, against
25 in 1.0's second release run.

**Late ECO chain.** Patched at 02:33 on the finished check-node partition:
6,083 cells added with 15 registers, 3,469 removed (no spare), largest
legalization move 9.2 um. Its full route of every net, frozen cells locked,
took 146 minutes on 4 threads (02:33 to 04:59, against 101 minutes in 1.0)
and ended with no marker after 17 passes. Three port registers then moved
into the pin fence and 11 nets were routed again, and the chain was stopped
at 05:08 in that route, to keep memory for the two partitions' sign-off
runs: the chain cannot end within this session.

**Symbol partition sign-off.** ``make symbol_partition-signoff`` at 9c23496
(7 workers, 05:06 to 05:20) ends **SIGNOFF PASS**, 28 checks, DRC and LVS
among them: setup +9.5 ps at SS, hold +8.9 ps at FF. Its worst setup path is
the input ``west_north_wr_data[5]`` through its one hold cell and the 90 um
wire to its port register, which placement put at y = 55.9 um, 90 um south
of its pin; that margin is the thinnest of the partition, 10.1 ps below
1.0's. The figures against 1.0 (1.0 from ``runs/figures_1.0.csv``; this
build from its sign-off report, the placement report and the latency
tables):

==============================  ==========  ===================
Figure                          1.0         1.1 (this build)
==============================  ==========  ===================
Placed cells, finished          30,549      30,824
Utilization after placement     50.3%       50.6%
Utilization, finished           53.74%      54.04%
Power (TT, ``power_mw``)        41.17 mW    41.27 mW
Clock power                     4.02 mW     4.10 mW
Static IR drop                  0.636%      0.526%
Clock skew                      32.0 ps     35.6 ps
Register arrival at SS          244.9 ps    239.6 ps
Register arrival at FF          156.0 ps    152.2 ps
Setup at SS                     +19.6 ps    +9.5 ps
Hold at FF                      +10.2 ps    +8.9 ps
==============================  ==========  ===================

The ``--record`` flag of this run wrote its figures over 1.0's in
``runs/signoff.csv``; that file keeps 1.0's figures, so the change was not
kept, and the figures stand here.

**The top's placement.** ``make ldpc_decoder-place`` at 9c23496 on these
partitions: 24 spare clusters, 6,492 cells, ``mirror_cells`` mirrored 2,701
of them (half perimeter -0.81%, where the tool's pass gave 0.8% in 1.0).
``flow/place_repeat.sh ldpc_decoder 2`` then ran the stage twice more on the
build's floorplan: both runs wrote the build's ``place.odb`` byte for byte,
so three runs of each level's placement stage give the same database.

**Check-node partition sign-off.** ``make check_partition-signoff`` on this
build (finish stage of 0109c56; 7 workers, 05:01 to 05:33) ends **SIGNOFF
PASS**, 28 checks, DRC and LVS among them: setup +30.2 ps at SS, hold +11.2
ps at FF. Hold now keeps more than the +5 ps that the partition needs, in one
ECO round. Setup is 9.9 ps below 1.0's +40.1 ps. Its worst path runs from the
input ``post_in_data[171]`` through three hold cells, two of them
(``hold10005``, ``hold10006``, 108 ps at SS together) added by this ECO's 15
ps hold repair; the development build of 2026-12-25, repaired at 10 ps, read
+31.2 ps of setup and +7.5 ps of hold, so most of the drop from 1.0 comes
with the spares' placement, about 1 ps with the larger margin. The
specification's condition, hold at +5 ps or more unless that costs setup
below the frozen design's figure, is therefore not met as written: hold is
met, and setup is below 1.0's, though above every limit.

==============================  ==========  ===================
Figure                          1.0         1.1 (this build)
==============================  ==========  ===================
Placed cells, finished          75,381      76,502
Utilization after placement     54.0%       54.5%
Utilization, finished           58.26%      58.85%
Power (TT, ``power_mw``)        36.04 mW    36.07 mW
Clock power                     9.02 mW     8.97 mW
Static IR drop                  0.697%      0.692%
Clock skew                      41.3 ps     38.3 ps
Register arrival at SS          273.8 ps    273.2 ps
Register arrival at FF          172.3 ps    171.8 ps
Setup at SS                     +40.1 ps    +30.2 ps
Hold at FF                      +3.1 ps     +11.2 ps
==============================  ==========  ===================

The run's ``--record`` figures were not kept in ``runs/signoff.csv``, which
holds 1.0's.

**Spare-level trial (R16).** ``make spare_trial`` ran for the first time on
this build's finished check-node partition (05:21 to 06:06, exit 0). Of 8,778
register data inputs, 8,612 have 100 ps of setup slack or more at SS and
8,511 of these a free spare XOR2 within the 20 um pitch; the trial took the
one whose nearest gate lies farthest,
``g_unit[1].u_unit.u_output_normalizer.values[21]$_DFF_P_/D``, put
``spare_43_xor2_2`` (19.89 um from the D pin and 17.62 um from the driver
along the wires) on its data net in a scratch copy, and routed the three
nets with no marker. On extracted wires at SS the arrival at D grew by
**+42.3 ps** (XOR2 42.6 ps, wires 2.3 and 1.3 ps), within the plan's 60 ps;
the slack fell by 56.4 ps, since the flop's setup time grew with the slower
edge at D. The report's head is ``spare_trial/trial_1.1_dev.txt``. The trial
ran once, on one path of this development build; the release run's database
is not tried yet.

Pictures of this build: ``symbol_partition_route_1.1.png``, the finished
symbol partition's routing layers from its GDS (``flow/layout_picture.py``,
the recipe of ``make symbol_partition-picture``), and
``ldpc_decoder_place_1.1.png``, the placed top from its placement stage
(9c23496). The top's later stages were running when the session ended.


The rebuild of 2026-12-26, afternoon
------------------------------------

The machine was replaced again and ``build/`` was empty. ``make -k -j2
check_partition-finish symbol_partition-finish NUM_THREADS=4`` at 6232584
(the flow of 9c23496) started at 13:15 UTC, then ``make ldpc_decoder-finish``
at 14:41. Times from ``build/times.txt``, in minutes:

================  =====  =========  =====  =====  ============  =====  =====  ======
Level             Synth  Floorplan  Place  Clock  Global route  Route  ECO    Finish
================  =====  =========  =====  =====  ============  =====  =====  ======
check_partition   1.2    0.3        11.8   4.0    3.5           30.9   21.8   2.6
symbol_partition  0.2    0.4        1.3    1.4    2.9           39.7   34.9   1.5
ldpc_decoder      0.2    0.3        1.3    1.1    1.7           12.8   11.4   0.6
================  =====  =========  =====  =====  ============  =====  =====  ======

The partitions ran side by side with the bench's sign-off runs and nothing
else; their routes and ECO stages took 48 to 62% of the morning's times,
when the late ECO's full route ran beside them.

Both partitions' ``place.odb`` again have the digests above
(``1fa2e9b2dc9e32023a77``, ``da9f201de91fdd3067e6``): six runs on three
machines. The ECO stages repeated the morning's results: the check-node
partition one round of 546 cells, +37.0/+11.2 ps on its extracted wires; the
symbol partition one round of 8 cells and a full route with no marker.

Sign-off on the six-layer workload (``throughput.rst``):

- ``make check_partition-signoff``: **SIGNOFF PASS**, setup +30.2 ps at SS,
  hold +11.2 ps at FF, 76,502 cells, IR 0.693%, skew 38.3 ps, 36.32 mW.
- ``make symbol_partition-signoff``: **SIGNOFF PASS**, setup +9.5 ps, hold
  +8.9 ps, 30,824 cells, IR 0.529%, skew 35.6 ps, 41.56 mW.
- ``signoff run signoff/ldpc_decoder.toml -j 12`` (15:26 to 16:12): 29
  checks pass, DRC on 256 windows and LVS among them; setup +35.7 ps at SS,
  hold +10.0 ps at FF (func and shift), 8,630 cells, IR 1.573%, skew 38.5 ps,
  198.61 mW. The verdict is **SIGNOFF FAIL** on ``record`` alone: the cell
  area of 1,203.2 um2 lies outside 2% of 1.0's recorded 1,150.2 um2, as the
  top's 24 spare clusters add it. ``runs/signoff.csv`` keeps 1.0's figures
  until 1.1 is recorded.
- ``make flat_timing`` on those three runs' outputs: **PASSED** in func and
  shift at SS and FF, no broken budget; setup +29.4 ps at SS, hold +8.9 ps at
  FF; least budget margins +43.7 ps at SS and +23.2 ps at FF (1.0: +41.6 and
  +32.5 ps).
- ``make scan_netlists scan_shift`` on the finished netlists: every chain
  shifts at every level (R17). Spare flops on the chains: 46 of 46 in the
  check-node partition (8,824 flops), 26 of 26 in the symbol partition
  (3,021), and 234 of 234 at the top flat (39,744 flops: 24 of the top's
  own and each partition's set).

- ``make targets``: every target of the frozen design's levels passes
  (channels widest 11.988 um; IR summed 2.120% on VDD and 2.266% on VSS;
  SLVT 0.4%, 0.6% and 0.9%), and ``spares_check`` passes on the three
  finished levels. The farthest standard cell from a cluster is 21.6 um
  (check), 35.1 um (symbol) and 101.0 um at the finished top, where
  ``wire2347``, a BUFx16f long-wire buffer that timing repair added, lies at
  (101.1, 208.4) um in the channel between the symbol partition and
  ``u_check1``; the top's clusters stand south of y = 108 um (26.1 um on the
  placed top). The target fails, as it must, on the two ECO databases, which this
  build does not have; it now prints a FAIL line naming each missing
  database, where before the missing file failed it without a word.

``ldpc_decoder_route_1.1.png`` is the finished top of this build (``make
ldpc_decoder-picture``). Not run on this build: the late ECO's chain, the ECO
top, the stage-slack reports, the digests and ``make handoff``.

