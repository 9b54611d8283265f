Late change: pair offset ECO on the check partition
===================================================

The late change adds PAIR_OFFSET (``cfg_word[2:0]``) to the pair minimum of
both merge trees of each check unit, saturating at 63, ahead of the
comparison with the single deviation. Each tree takes its own copy of the
field with its record, as it does for OFFSET, and the adder sits in the stage
after ``pair_min_q``, so no register is added to the pipeline. The frozen RTL
and scripts are unchanged. The change lives in four patches in ``eco/``
(RTL, reference model, bench, specification), which make applies to a copy
of the sources in ``build/eco/tree``.

Runs: ``make check_partition_eco-synth`` and ``make check_partition_eco
ECO_FROZEN_DIR=build/frozen_standin`` at the commits of this branch, on the
stand-in copy of the previous frozen build (the same RTL, slightly older
scripts), at 4 threads. The rebuilt frozen database was not ready during these
runs, so every layout figure below is the stand-in's.

RTL, model and bench
--------------------

- The patched model writes the cases again in the copy. Only the config case
  changes (six of its eight codewords, two in status and four in decisions),
  and the new offset case holds one codeword for each PAIR_OFFSET of 1 to 7,
  each one that a decoder without the pair offset ends differently.
  ``python3 -m model.gen_cases --check`` reported 8 cases and 0 errors.
- ``signoff run signoff/check_partition_eco.toml --only lock,design,bench``:
  design and bench passed, with all eleven runs (offset among them) and
  3,846 Mb/s. lock was not applicable in the worktree, which has no locked
  copy beside it.
- The same bench's smoke, config and offset runs on the frozen RTL (a scratch
  configuration in ``build/eco``): smoke passed, config and offset failed,
  as they must::

      fail run/test=config,cases=cases: BENCH FAIL cycle 1157 decisions: codeword 0 beat 0: dec_status 22, expected 23
      fail run/test=offset,cases=cases: BENCH FAIL cycle 1293 decisions: codeword 0 beat 0: dec_status 23, expected 22

Patch and placement
-------------------

``flow/eco_patch.py`` compares the frozen and the patched netlist. ABC maps
unchanged logic differently in every run, so a structural comparison of the
cones named 4,265 registers and 53,262 gates. The script therefore simulates
both netlists' gates on 4,096 random patterns from equal register, macro and
port values, and a register has changed only where its inputs differ. That
found exactly the RTL's change: the 300 cost registers of the four merge
trees (``new_costs``, ``old_costs``, ``old_costs_tree``) and 15 new offset
registers. Sixteen flops that synthesis leaves unnamed (the trees'
hard-decision registers) are paired by their cones.

===============================================  ==============================
Step                                             Stand-in figure
===============================================  ==============================
Patched synthesis                                69,160 cells, 9,715 um2
                                                 (frozen 67,083, 9,530 um2)
Changed registers, added registers               300, 15
Cells added (gates of the cones and registers)   6,083
Dead gates swept from the old offset stage       3,467
Legalization of the new cells                    largest move 9.0 um, mean 0.2,
                                                 HPWL +3%, no frozen cell moved
Nets marked for routing                          6,763 (sign-off counts 4,144
                                                 nets rerouted)
Incremental global route                         completed
Detailed route                                   stopped, see below
===============================================  ==============================

The first trial crashed twice, once in ``odb::dbNet_destroy`` (a net reached
twice in the sweep was destroyed twice) and once in
``GlobalRouter::updateDirtyRoutes`` during ``global_route -end_incremental``,
because nets that incremental routing had listed were destroyed before it
ended. The sweep now works on net names, and empty nets are removed after
incremental routing. Both fixes are in the committed script.

Detailed route
--------------

The first detailed route of the ECO shared a session with both corners'
Liberty and reached 11.2 GB while three other routes left 2 GB free on the
machine, so it was stopped. Detailed routing now has a session without
Liberty, on eight threads like the frozen route. Pin access took 14 minutes
(57 minutes of CPU) at 0.8 GB, and the resident size then grew past 13.3 GB
while the guides were read, which breaks this run's memory cap of 10 GB. It
was stopped there. The router reads the whole partition however few nets are
open, as the second build of the frozen partition shows (19 GB when the
kernel ended it). The ECO's detailed route, extraction, repair, finish
stage, GDS and views have therefore not been run, and
``build/check_partition_eco`` holds only ``placed.odb``.

A second trial, outside the committed scripts, cleared the global-route
guides of the 69,369 nets that keep their frozen wires, leaving guides on the
6,775 open ones, in case the router then read less. Pin access again took
about 14 minutes at 0.9 GB, and the resident size rose to 9.6 GB while the
router built its pin and track queries, before the first routing pass, so a
watchdog ended it there. Clearing the guides does not bring the route under
the cap, and the memory goes to the whole layout that the router reads.

Sign-off on the placed ECO database
-----------------------------------

A development run of ``signoff/check_partition_eco.toml`` with
``files.odb`` pointed at ``placed.odb`` (``--only logic``):

==========  =======  =====================================================
Check       Verdict  Figure or note
==========  =======  =====================================================
size        PASS     69,151 cells, 65,759 logic cells
structure   PASS     with no unread_input entry, since ``cfg_word[2:0]`` is read
crossings   PASS
equiv       PASS     against the patched netlist, 188 s
rtl         PASS     against the patched RTL, 310 s
frozen      FAIL     pins, pin order and outline unchanged; placement: 3,467
                     removed cells and no cell moved or resized
==========  =======  =====================================================

Placement was then taken out of the ``[frozen]`` table, with the reason in
the configuration, and ``--only frozen`` passed on the same database (pins,
pin order and outline). The function group ran on the patched RTL with the
committed configuration: coverage passed, and mutants caught 29 of 30 over
all modules (the one left, in the new saturation, proved equivalent) and 18
of 20 in control logic. The timing, layout and deck groups, gatesim and the
final-netlist checks wait for a routed ECO database.

The patch and placement step then ran on a copy of the rebuilt frozen
database (78,346 cells without fill, the same synthesized netlist): 6,083
cells added, 3,468 removed, largest legalization move 9.2 um, 6,763 nets
marked for routing. On that placed database ``--only equiv,structure,frozen``
passed, with 0 cells moved or resized and 4,145 nets rerouted. Its detailed
route was not started, for the memory reason above.

Slack reserve of the offset stage
---------------------------------

``make pair_stage_slack ECO_FROZEN_DIR=build/frozen_standin`` times the
stage after ``pair_min_q`` on the stand-in's finish database, extracted with
the kit's RCX rules, at SS alone:

It ran again on a copy of the rebuilt frozen database once its finish stage
had written ``finish.odb`` (18:36), with the same synthesized netlist as the
stand-in:

======  ======  ===================  ===================  =========
Unit    Tree    Stand-in             Rebuilt frozen       Reserve
======  ======  ===================  ===================  =========
0       input   524.6 ps             524.6 ps             350 ps
0       output  530.2 ps             526.0 ps             350 ps
1       input   523.0 ps             526.5 ps             350 ps
1       output  546.5 ps             539.7 ps             350 ps
======  ======  ===================  ===================  =========

The same script on the placed ECO database, where the offset adder is in
the stage but the changed nets have no wires yet, read 448.7, 456.8, 450.5
and 458.8 ps. The adder therefore takes about 75 ps before its wires, well
inside the reserve. The script's MISSED verdict has not been seen on a real
database, since none of the ones at hand misses the reserve.

Open
----

- The ECO's detailed route and everything after it, above.
- The ECO on the rebuilt frozen database beyond its patch and placement.
- The 15 new registers are plain flops on no scan chain, so the scan shift
  simulation of the ECO netlist would not reach them.

Detailed route on the third build's frozen database
---------------------------------------------------

``make check_partition_eco`` on the rebuilt frozen check partition (e2f148f),
detailed route on 8 threads in its own session, beside the top's sign-off
run. Pin access and the first two passes ran at 20 to 22 GB (13,730 and
4,708 markers), and the third stopped::

    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin g_unit\[0\].u_unit.u_output_tree.pair_partial_q\[350\]$_DFF_P_/SE does not have access point

This is the pin at which the frozen partition's own ECO stage stopped twice
(``partition_third_build.rst``). The flop and its scan-enable net are
unchanged by either ECO, and pin access reported every pin accessible, so
the router fails at this pin whenever it routes the frozen partition again
from its routed wires. No finished ECO database exists yet.

Detailed route on the fourth build's frozen database
----------------------------------------------------

The frozen check partition was built again (74c7273) and signed off, and
``make check_partition_eco`` ran on it: the same patch (6,083 cells added,
3,467 removed, 6,763 nets routed again, largest legalization move 9.2 um).
The route's first attempt ran its first two passes to 13,958 and 4,755
markers and stopped in the third::

    [ERROR DRT-1231] Pin g_unit\[0\].u_unit.u_output_tree.pair_partial_q\[13\]$_DFF_P_/SI does not have access point

This time the pin is a scan input, of a flop that the patch leaves as it
was. The route's retry in the same session (``detailed_route_retrying``)
destroyed the wires of that flop's five nets and routed again. It got past
the pin, but its first pass ended with 18,365 markers, and the passes after
it fell only slowly: 9,165, 8,316, 6,524, 6,088, 5,895, 5,862, 5,797, 5,747
and 5,697. The run was stopped there after 80 minutes. A second route in one
session does not start from the state that the first one started from, so
each attempt now has a session of its own: the stopped attempt writes the
flop to ``route.destroy`` and fails, and the next session destroys that
flop's wires before it routes (``eco_route`` in the Makefile, at most three
sessions).

The next ``make check_partition_eco`` ran its route that way. The first
session stopped at the same pin after the same two passes (13,958 and 4,755
markers); the second, with the flop's five nets unrouted, passed the pin and
its markers fell 13,946, 4,726, 3,923, 2,120, 1,694, 1,524, 1,444, 1,410,
1,374, 1,220, 1,147 and 1,095 over twelve passes, about four minutes a pass. It was still routing when the
session's runs ended, so no finished ECO database exists yet. The slowing
fall points at the ECO's crowded regions; the marker report that a finished
route writes will tell.

Fifth build: the whole placement routed from no wires
-----------------------------------------------------

The incremental route never finished, so ``make check_partition_eco`` now
routes the ECO placement as the frozen flow routes a partition
(``late_eco_full_route.tcl``, 72c5467): every cell locked in place, every
signal wire destroyed (71,143 nets), global route on M2 to M6 with the frozen
stage's adjustment of 0.25, then detailed route on eight threads. The same
run first gave the 15 added registers their scan twins and put each in the
chain ahead of the nearest frozen scan flop (0.4 to 1.4 um away), and wrote
the 3,467 removed cells for the sign-off configuration's ``[frozen]`` except
list (``flow/eco_except.py``).

Global route: no overflow (M2 45.8%, M3 52.3% of capacity). Detailed route:
17,767, 3,476, 2,941, 809, 424, 139, 138, 108, 97, 82, 17, 2, 2 and **0**
markers in 14 passes, 50 minutes, 23.6 GB at its peak. Extracted: setup
+26.5 ps at SS, hold -35.6 ps at FF (TNS -295 ps), one slew pin.

Repair on the extracted route, three tries:

- With the frozen cells marked dont-touch (to keep them from being resized
  and legalized again), hold repair stopped::

      [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_084232_/A' is dont_touch. Cannot insert a buffer.
      [ERROR RSZ-3006] Failed to insert buffer before loads for net net2129

  Instead, every frozen cell is locked in legalization (none was resized).
- With every cell that stood before repair locked, repair added 91 cells
  and 155 nets were routed again (0 markers), but setup then missed by
  121.8 ps at SS: ``cfg_word[2]`` to ``g_unit[0].u_unit.pair_offset[2]``
  through four HB1 delay cells of about 100 ps each on 6 fF wires, where
  repair's estimate had been about 25 ps each. The patch's own cells were
  then left free to move in legalization (79 moved, 309 nets again); setup
  still missed by 98 ps on the same three paths.
- The cause is placement: late_eco.tcl puts each added cell at the mean of
  its neighbours, and the three new pair-offset registers of unit 0, whose D
  comes straight from a ``cfg_word`` pin, landed deep in their unit, so their
  inputs crossed the partition. The frozen partition keeps its port registers
  in a fence along the pin edge. ``late_eco_ports.tcl`` (7e1515f) now moves
  each such register beside its pin into that fence after the full route,
  clocked from the nearest frozen register there; 11 nets were routed again
  (223, 71, 72, 5, 1 and 0 markers).

With the port registers in the fence, the repair added 93 cells (56 of the
patch's own cells moved in legalization, 266 nets routed again, 0 markers),
and the extracted ECO read +26.1 ps of setup at SS and +6.8 ps of hold at FF,
with no slew or capacitance pin. The ECO's sign-off run then failed
``parasitics``: 48 of 78,031 nets had no or partial parasitics, every one of
them on a pin of an added register. late_eco.tcl had made those registers and
the patch's nets with bare brackets in their names (``g_unit[0].u_unit...``),
where the database holds a netlist's names escaped (``g_unit\[0\]...``), so
no SPEF name and no OpenSTA name matched them (``STA-1648``/``STA-1650`` in
every session that read the ECO's SPEF). The ECO's own repair had therefore
timed those nets without wires. The run was stopped; so was the first run of
the ECO design's top, which failed ``lef/check_partition`` (the ECO
abstract's obstructions reach 48 nm further) and ``lvs gds/cells`` (the
frozen top's GDS holds the frozen partition's layout).

Names are now escaped when late_eco.tcl makes them, and
``late_eco_names.tcl`` escapes any left (15 cells and 422 nets on this
database). Timed with the right wires, the ECO missed setup by 53.1 ps at SS:
``g_unit[1].u_unit.snapshot_pair_offset_q[0]``, an SDFHx1, drives 15 fF at a
200 ps slew into the offset adder. A second repair round on the renamed
database followed (``runs/runs.rst``); a build from the committed scripts
makes the names right before the first repair, which then sees these nets.

The second round added 6 cells and resized 4 in place (14 of the patch's
cells moved, 53 nets routed again, 0 markers): +17.2 ps of setup at SS,
+10.5 ps of hold at FF, no slew or capacitance pin. The names stage had also
escaped the brackets of the port nets (422), which the database keeps under
their ports' own names, so the written netlist no longer met its ports
(sign-off's structure check: 220 unread inputs, 220 undriven nets); port nets
now keep their port's name (435c6cd), and the finish stage wrote the netlist,
views and layout again from the same wires.

The ECO design's top (``flow/ldpc_decoder/eco_top.tcl``) is the frozen top's
DEF read back with the ECO partition's abstract and streamed with its layout;
a DEF gives no core area, and the read-back took the rows' (south of the
symbol partition only), which ``[frozen]`` outline failed, so the frozen top's
core is set on it.

Offset stage on the finished ECO (``make pair_stage_slack_eco``, extracted
wires at SS): 167.3 ps (unit 0 input tree), 224.5 ps (unit 0 output tree),
152.5 ps (unit 1 input tree) and 72.2 ps (unit 1 output tree), against the
frozen partition's 393.3, 435.7, 409.6 and 472.9 ps on the same kind of wires.
The offset stage took 211 to 401 ps of each tree's slack: more than the
specification's 350 ps reserve in the unit 1 output tree, whose frozen slack
of 472.9 ps left it 72.2 ps. The stage meets timing in all four trees.
``check_partition_eco-scan_shift``: 8 chains pass, 8,793 flops.

The ECO design's top, ``signoff run signoff/ldpc_decoder_eco.toml`` with the
ECO partition's folder, report and design description: its first whole run
passed 29 checks, DRC (3,326 s) and LVS among them, and failed ``levels``::

    fail check_partition: no run of its own has judged this GDS; see 'signoff help levels'

since the check looked for a run named ``check_partition``. With the
macro's ``report`` naming ``build/signoff/check_partition_eco/report.json``
(21134b7) the repeated run ended **SIGNOFF PASS** (30 checks).
