The late ECO's repair with frozen cells resized in place
========================================================

A build of 59df5cf from an empty ``build/`` on 2026-12-28 (this machine, 15
cores; ``make -k -j3 NUM_THREADS=4 build/check_partition_eco/finish.odb
build/ldpc_decoder/finish.odb``), the flow scripts of 9c23496 apart from the
late ECO's repair.

What stopped the chain
----------------------

``late_eco_repair.tcl`` locks every frozen cell before legalization, so that
``[frozen]`` placement holds, and lets only the patch's and the repair's own
cells move. A frozen cell that repair resizes keeps its place. Where repair
gives it a wider master, the cell then covers the sites of its neighbour, and
legalization cannot move either of them.

The repair of 59df5cf, run in a scratch folder on this build's routed and
extracted ECO (``route.odb`` and ``route.spef`` of the chain below), stopped
at its ``check_placement`` with ``DPL-0033``::

    [WARNING DPL-0005] Overlap check failed (2).
     g_unit\[0\].u_unit.u_output_tree.pair_partial_q\[186\]$_DFF_P_ (SDFHx2_ASAP7_75t_R) overlaps _110714_ (XNOR2x2_ASAP7_75t_R)
     g_unit\[0\].u_unit.u_output_tree.single_qq\[22\]$_DFF_P_ (SDFHx2_ASAP7_75t_R) overlaps g_unit\[0\].u_unit.u_output_tree.pair_min_q\[2\]$_SDFF_PN1_ (SDFHx1_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

Setup repair had made two frozen SDFHx1 flops SDFHx2, one site wider, where
their neighbours abut them. A scratch run of the same repair on the placed
ECO with global-route parasitics, before the route had ended, had shown the
same with the frozen hold cell ``hold10006`` made a BUFx2 over ``hold5052``.

The repair now
--------------

``flow/resize_fit.tcl`` gives a frozen cell its old master back where the
wider one would leave its row, cross a fence edge or cover a cell that
legalization does not move. Repair then runs again with those cells
dont_touch for setup (hold repair, which only adds cells, runs with every
frozen cell free, since a dont_touch load stops it with ``RSZ-3006``), in at
most three passes. Setup repair removes no buffer (``-skip_buffer_removal``):
in the scratch run on the placed ECO, the second pass removed the frozen hold
cell ``hold4942``, which ``[frozen]`` placement counts as a change.

``make resize_fit_test`` makes two frozen BUFx2 of the check partition's ECO
stage database one size wider, one against its neighbour and one with room:
``check_placement`` fails, the step gives back the first alone, and
``check_placement`` then passes. With the step changed in a scratch copy to
give back nothing, the test printed ``FAIL resize_fit_test: gave back {}, not
hold11217 alone`` and exited 1.

The chain on this build
-----------------------

=====================  =====  ==================================================
Step                   End    Result
=====================  =====  ==================================================
patch and placement    03:57  6,083 cells added with 15 registers, 3,469 removed
full route             05:32  95 minutes, 0 markers
port registers         05:53  3 moved into the pin fence, 11 nets routed, 0 markers
extracted              05:53  setup -34.1 ps (SS), hold -36.1 ps (FF), 11 slew or capacitance pins
repair, round 1        05:56  2 frozen flops given back SDFHx1; 76 cells added, 3 others resized in place, 229 nets routed again
ECO route              06:17  0 markers
extracted              06:19  setup +22.2 ps, hold +7.7 ps, no slew or capacitance pin
repair, round 2        06:19  8 cells added, none resized, 12 nets routed again
=====================  =====  ==================================================

The report line of round 1 reads "3 resized in place (2 given back their
old master)": the 3 are cells whose master differs from the frozen one at
the end, and the 2 given back are not among them.

The second round left +22.3 ps of setup at SS and +10.2 ps of hold at FF on
the extracted wires, no slew or capacitance pin, and the finish stage wrote
79,200 cells (utilization 60.2%, SLVT 0.4%). The chain took 2 h 48 min, from
the patch's start at 03:54 to the finish at 06:42, on 8 routing threads
beside the frozen levels' builds and sign-off runs.

The frozen design on the same build
-----------------------------------

Each sign-off run took 7 workers and ``--record``, which writes a run's
figures to ``runs/signoff.csv`` and compares none, so the file holds this
build's figures for the three frozen levels. With the spares, the top's cell
area (1,203.2 um2) had failed ``record`` against 1.0's 1,150.2 in every run
without it.

- ``make check_partition-signoff``: **SIGNOFF PASS**, setup +30.2 ps at SS,
  hold +11.2 ps at FF, IR 0.693%, cell area 9,868.2 um2, 36.32 mW (19 min).
- ``make symbol_partition-signoff``: **SIGNOFF PASS**, setup +9.5 ps, hold
  +8.9 ps, IR 0.529%, cell area 3,545.2 um2, 41.56 mW (9 min).
- ``make ldpc_decoder-signoff``: **SIGNOFF PASS**, 29 checks, setup +35.7 ps,
  hold +10.0 ps (func and shift), DRC on 256 windows, LVS, IR 1.573%, cell
  area 1,203.2 um2, 198.61 mW (61 min).
- ``make flat_timing``: **PASSED** in func and shift at SS and FF, no broken
  budget, no unannotated net: setup +29.4 ps, hold +8.9 ps, least budget
  margin +43.7 ps (SS) and +23.2 ps (FF), about 6 minutes a session.
- ``make scan_shift``: every chain passes: 8,824 and 3,021 flops in the
  partitions, 39,744 at the top flat (10,002 shift cycles, 1,165 s), every
  one of the 234 spare flops on a chain.
- ``make pair_stage_slack``: 396.4, 432.6, 400.6 and 469.6 ps against the
  350 ps reserve, all met.

The slacks and powers equal those of the rebuild of 2026-12-26 (``spares.rst``).

The ECO partition's sign-off
----------------------------

``make check_partition_eco-signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record``
(06:46 to 07:00): **SIGNOFF PASS**, 29 checks, setup +22.3 ps at SS, hold
+10.2 ps at FF, IR 0.695%, cell area 10,125 um2, 36.57 mW, coverage 100% of
lines and branches, mutants 29 of 30 and 18 of 20 (survivors 15, 92 and 95);
``[frozen]`` found 0 changes of pins, pin order, outline and placement (the
3,469 removed cells excepted). Its rows of ``runs/signoff.csv`` now hold
these figures.

The ECO design's top
--------------------

The make then built the ECO design's top (``flow/ldpc_decoder/eco_top.tcl``,
40 s) and signed it off: ``make ldpc_decoder_eco-signoff
ECO_TOP_SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record`` (07:00 to 07:54):
**SIGNOFF PASS**, 30 checks, setup +35.7 ps at SS, hold +10.0 ps at FF,
DRC on 256 windows, LVS, IR 1.573%, 199.62 mW; ``[frozen]`` found 0 changes
of the top's netlist, placement, pins, pin order and outline, and ``levels``
read the PASS of this build's ECO partition and symbol partition runs. Its
rows of ``runs/signoff.csv`` now hold these figures.

The ECO design's checks and the targets
---------------------------------------

The same command went on to ``make -k flat_timing_eco
check_partition_eco-scan_shift pair_stage_slack_eco`` (exit 0) and then
``make -k targets`` (exit 0):

- ``make flat_timing_eco``: **PASSED** in func and shift at SS and FF, no
  broken budget, no unannotated net: setup +22.3 ps, hold +8.9 ps, least
  budget margin +43.7 ps (SS) and +23.2 ps (FF), about 9 minutes a session.
- ``make check_partition_eco-scan_shift``: 8 chains pass, 8,839 flops.
- ``make pair_stage_slack_eco``: 141.5, 227.5, 162.3 and 52.8 ps (unit 1
  output tree the thinnest), all positive.
- ``make targets``: every target of every finished database of both designs
  passes; the summed IR drop is 2.120% (VDD) and 2.266% (VSS) against 3%; the
  spare check passes on all five databases, the finished tops' farthest cell
  from a cluster being ``wire2347`` at 101.0 um.

What was not run: ``make signoff`` as one command from a clean checkout (its
parts ran on this one build, by the make commands above, with the frozen
design's sign-off runs in a make of their own), ``--release`` runs, ``make
digests`` and ``make handoff``. ``.ci/run`` in a clean clone of 92063fe with
an empty ``HOME`` passed in 16 minutes.

Weaknesses of the repair step
-----------------------------

- It is conservative where two widened frozen cells stand side by side: the
  first is judged against the second's wider box, and may be given back
  where the second alone would have been.
- A wider master that the third pass still gives back gets no further repair
  (the stage's report says so); on this build only the first pass gave any
  back.
- Setup repair removes no buffer of the patch's own either.
- The buffer removal that ``-skip_buffer_removal`` prevents was seen in the
  scratch run on estimated parasitics, not on the routed ECO.
- The round's report line counts the cells given back apart from those
  "resized in place", though it prints them in parentheses after that count.
