Release runs: ``make signoff`` from a clean checkout
====================================================

Second release run: 73aa02d, 2026-12-25
---------------------------------------

Run: ``git clone`` of the project at 73aa02d into an empty folder, ``build/``
empty, then ``make -k -j4 signoff NUM_THREADS=4 SIGNOFF_THREADS=7
SIGNOFF_FLAGS=--record``, started 2026-12-25 01:19:39 UTC on the machine of
the first run (15 cores, 47 GB, the same boot). Nothing was cached: every
level ran from synthesis. The checkout was not changed during the run.

Stages
~~~~~~

Finish times of each stage's database (UTC):

==================  =====  =====  ======  ==========  =====  =====  ======
Level               synth  place  clock   gl. route   route  ECO    finish
==================  =====  =====  ======  ==========  =====  =====  ======
check_partition     01:21  01:32  01:38   01:42       02:32  03:08  03:10
symbol_partition    01:21  01:22  01:23   01:25       02:27  02:52  02:53
ldpc_decoder        01:19  03:19  03:21   03:24       03:57  04:18  04:18
==================  =====  =====  ======  ==========  =====  =====  ======

**The flow repeated the first run.** Every database that both runs kept
(``sha256sum``) is the same byte for byte: both partitions' synthesis,
placement, clock, global route, route, ECO and finish databases (the check
partition's ``place.odb`` excepted, which a later step of the first run's
build wrote again; its clock and later databases are the same), their
Liberty views, abstracts and latency tables, the top's synthesis and
floorplan, and the late ECO's placed, routed and port databases. GDS files
differ only in their time stamps. The top's ECO stage read -52.4 ps at SS
before its budget repair (14 cells) and -5.6 ps at FF (1 cell), with no slew
or capacitance miss at FF, the figures of the first run's first part and of
the fifth build.

**Why the top differed in the first run's second part.** That part's
rebuilt top (-23.7 ps at global route, -47.8/-2.7 ps at its ECO stage) is the
odd one. Its placement log is the same as this run's line for line up to the
mirroring pass at the end of the placement stage, which mirrored 2,913
instances there and 2,912 here (HPWL after it 117,873.9 um there, 117,873.6
um here). The two databases differ in one flop's orientation,
``u_llr_staging.bank_write_data[154]`` (R180 there, MX here), and every later
stage follows from that. Two more runs of the placement stage on this
run's floorplan, side by side in scratch folders, gave this run's database
byte for byte. The same inputs and tool thus made one different choice in
that pass once in four runs. The tool's source was not read, so why is not
known. The stage keeps the pass: it shortened the top's placed wire length (half
perimeter) by 0.8%.

Sign-off verdicts
~~~~~~~~~~~~~~~~~

===================  ============  =======  ======  =======  =======  ======
Level                Verdict       Setup    Hold    IR drop  Cells    Ended
===================  ============  =======  ======  =======  =======  ======
symbol_partition     SIGNOFF PASS  +19.6    +10.2   0.636%   30,549   03:06
check_partition      SIGNOFF PASS  +40.1    +3.1    0.697%   75,381   03:44
ldpc_decoder         SIGNOFF PASS  +42.2    +12.6   1.558%   8,174    06:12
===================  ============  =======  ======  =======  =======  ======

Setup in ps at SS, hold in ps at FF, IR drop the worse rail. Each figure
equals the first run's first part and the fifth build. ``--record`` left the
partitions' rows of ``runs/signoff.csv`` as they were and wrote the top's
(setup +42.2 ps, hold +12.6 ps, 128,402 um of wire), which the first run's
second part had set to its rebuilt top's figures. The top's DRC: 256
windows in 6,829 s of its run, clean; LVS in 2,453 s. Mutants 29 of 30 and
18 of 20 (check), 27 of 30 and 18 of 20 (symbol), 28 of 30 and 18 of 20
(top); coverage 100% of lines and branches at every level.

The frozen design's own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Started by the make once the top was signed off (``make -k targets
flat_timing scan_shift pair_stage_slack``, 06:12):

- ``make targets``: all pass; widest top channel 11.988 um, SLVT 0.5%
  (check), 0.5% (symbol), 0.9% (top), summed IR drop 2.114% VDD and 2.250%
  VSS.
- ``make pair_stage_slack``: 393.3, 435.7, 409.6 and 472.9 ps against the 350
  ps reserve, all met.
- ``make flat_timing``: **PASSED** in func and shift at SS and FF, no broken
  budget, no unannotated net: setup +19.6 ps (SS), hold +3.1 ps (FF), least
  budget margin +41.6 ps (SS) and +32.5 ps (FF), shift setup +923.7 ps, 8.8 to
  9.6 minutes a session.
- ``make scan_shift``: every chain of every level's final netlist passes:
  8,778 and 2,995 flops in the partitions, and the top flat through the
  partitions' netlists, 39,510 flops on 8 chains (4,937 to 4,943 a chain),
  9,950 shift cycles, 1,218 s of simulation; ended at 06:36.

The late ECO
~~~~~~~~~~~~

By the Makefile's chain from the check partition's finished database, with
no hand step: patched and placed at 03:19 (6,083 cells added with 15
registers, 3,467 removed); every net routed with the frozen cells locked by
05:00 (0 router markers, 101 minutes); 3 port registers moved into the pin
fence and 11 nets routed again (05:42); extracted, -45.3 ps setup at SS and
-41.1 ps hold at FF with 3 slew or capacitance pins; one repair round (84
cells added, 3 resized, 39 of the patch's cells moved, 233 nets routed
again, 0 markers, 06:25); extracted again, +7.3 ps setup at SS, +6.7 ps hold
at FF, no slew or capacitance pin; finished at 06:27 with 78,081 cells. Its
ECO and finish databases are the same byte for byte as the first run's.

``signoff run signoff/check_partition_eco.toml`` (``--record``, 7 workers,
06:28 to 06:53): **SIGNOFF PASS**, 29 checks, setup +7.3 ps at SS, hold +6.7
ps at FF, IR drop 0.695%, 78,081 cells, mutants 29 of 30 and 18 of 20,
coverage 100% of lines and branches; ``[frozen]`` found 0 changes of pins,
pin order, outline and placement (6,167 cells added and the 3,467 removed
ones excepted, 0 frozen cells moved). ``--record`` left its rows of
``runs/signoff.csv`` as they were.

The ECO design's top
~~~~~~~~~~~~~~~~~~~~

The make then built the ECO design's top (``flow/ldpc_decoder/eco_top.tcl``,
06:54, one minute) and started its sign-off with the run's 7 workers. At
that pace (the top's own run had taken 113 minutes with 7) it would not
have ended within the session, so that run was stopped at once (06:54:36),
which ended the make (exit 2 after 20,096 s, the frozen design's checks all
done). The same target was started again with 12 workers, on the same
checkout and build: ``make ldpc_decoder_eco-signoff SIGNOFF_THREADS=12
SIGNOFF_FLAGS=--record``, to be followed by the ``eco_checks`` recipe
(``make -k flat_timing_eco check_partition_eco-scan_shift
pair_stage_slack_eco``). The number of workers changes how long a run takes,
not its checks.

``make ldpc_decoder_eco-signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record``
(06:54 to 08:16, 4,901 s): **SIGNOFF PASS**, 30 checks: setup +42.2 ps at
SS, hold +12.6 ps at FF, IR drop 1.558%, 8,174 cells, DRC clean on the
deck's 256 sampled windows (4,880 s), LVS (2,498 s), mutants 28 of 30 and 18
of 20; ``[frozen]`` found 0 changes of the top's netlist, placement, pins,
pin order and outline, and ``levels`` read the ECO partition's and the
symbol partition's runs of this build. ``--record`` wrote the ECO top's rows
of ``runs/signoff.csv`` (the same figures as the frozen top's).

Then ``make -k flat_timing_eco check_partition_eco-scan_shift
pair_stage_slack_eco`` (08:16 to 08:30, exit 0):

- ``make flat_timing_eco``, on this run's ECO partition, symbol partition and
  ECO top sign-off outputs: **PASSED** in func and shift at SS and FF, no
  broken budget, no unannotated net: setup +7.3 ps (SS), hold +6.7 ps (FF),
  least budget margin +45.2 ps (SS) and +32.5 ps (FF).
- ``make check_partition_eco-scan_shift``: 8 chains, 8,793 flops, PASS.
- ``make pair_stage_slack_eco``: 167.1, 227.5, 152.8 and 70.4 ps (unit 1
  output tree the least), all positive.

The run, from the make's start to the end of these checks, took 7 h 11 min
(01:19:39 to 08:30:18), with the ECO top's sign-off started again once as
above. Every level of both designs ends **SIGNOFF PASS** in it, and every
own check of both designs passes.

``make handoff`` on this build (08:32 to 08:41, exit 0):
``build/handoff/frozen`` and ``build/handoff/eco``, 56 lines in each
``MANIFEST.txt``.

``--release`` on this build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``signoff/pending`` empty, ``signoff run signoff/NAME.toml --release``
in the same checkout (``runs/signoff.csv`` holding this run's ``--record``
figures), each into ``build/signoff/NAME.release``:

==================  ============  =========================================  ===============
Level               Verdict       Checks                                     Run
==================  ============  =========================================  ===============
symbol_partition    SIGNOFF PASS  29 passed, the lock and the record among   -j 3, to 07:00
check_partition     SIGNOFF PASS  29 passed, the lock and the record among   -j 4, to 07:15
ldpc_decoder        SIGNOFF PASS  30 passed, the lock and the record among   -j 7, to 10:48 *
ldpc_decoder_eco    SIGNOFF PASS  31 passed, the lock, frozen and the        -j 7, to 10:49 *
                                  record among
==================  ============  =========================================  ===============

``signoff run signoff/check_partition_eco.toml -j 3 -D
frozen_dir=build/check_partition --release`` (07:33 to 08:30): **SIGNOFF
PASS**, 30 checks, the lock and the record among them.

\* The two tops' ``--release`` runs were made in the next session (the same day), on the same
build (kept under ``/var/cache``, nothing rebuilt) and in the same checkout
pulled to 31fa7a9, whose changes from 73aa02d are records only (README and
``runs/``). They ran side by side with 7 workers each, from 09:00:53 UTC:

- ``signoff run signoff/ldpc_decoder.toml -j 7 --release --out
  build/signoff/ldpc_decoder.release``: **SIGNOFF PASS**, 30 passed (frozen,
  antenna, rebuilt and faults not applicable), 1 h 47 min 50 s wall,
  12.4 GB peak. Setup +42.2 ps, hold +12.6 ps, the same figures as the
  ``--record`` run. DRC took 6,462 s, LVS 2,298 s and mutants 1,531 s.
- ``signoff run signoff/ldpc_decoder_eco.toml -j 7 -D
  check_dir=build/check_partition_eco -D top_dir=build/ldpc_decoder_eco -D
  check_report=build/signoff/check_partition_eco/report.json -D
  design_file=build/eco/ldpc_decoder.json --release --out
  build/signoff/ldpc_decoder_eco.release`` (the make target's flags with
  ``--release``): **SIGNOFF PASS**, 31 passed (antenna, rebuilt and faults
  not applicable), ``[frozen]`` 5 of 5, 1 h 48 min 47 s wall, 13.0 GB peak.
  Setup +42.2 ps, hold +12.6 ps. DRC took 6,520 s and LVS 2,342 s.

Both mutants runs passed with the same four survivors as ``mutants.rst``
lists (22, 26, 98 and 106); neither met the start race of the first run.
Every level of both designs has now ended **SIGNOFF PASS** with
``--release`` on the second release run's build.


First release run: c73dbb2 and 0fbe386, then 0e7088b, 2026-12-24
-----------------------------------------------------------------

Run: ``git clone`` of the project into an empty folder, ``build/`` empty, then
``make -j4 signoff NUM_THREADS=4 SIGNOFF_FLAGS=--record``, started
2026-12-24 10:02:56 UTC on commit c73dbb2. The machine was new (15 cores, 47
GB), so nothing was cached: every level ran from synthesis. Thread counts as
the scripts pin them: 4 a stage, detailed route on 8 (check partition and the
ECO) and 6 (symbol partition), each ``signoff run`` with ``-j 4``.

The first start, on 2e4154f, stopped at once: no rule made the partition's
``eco.spef``, which the clock-latency tables read. c73dbb2 adds it (the ECO
stage writes the file) and the run was started again.

At 10:51, before any ``signoff run`` had started, the checkout was moved
forward to 0fbe386, which adds the bench option ``+clean_every`` (default 32,
the run as before), the ``reset_depth`` targets and their files, and removes
the pending row ``core_reset_depth``. No stage input changed (``git diff
--stat c73dbb2 0fbe386``: Makefile targets added, README, design review,
``signoff/pending``, ``tb/``). The ECO's source tree copies ``tb/``, so it and
the ECO's synthesis were made again by hand at once with ``make
check_partition_eco-synth``; the netlist came out byte for byte the same.
Every ``signoff run`` below read the checkout at 0fbe386.

Stages
~~~~~~

Times are the finish times of each stage's database (UTC). This machine was
about half as fast as the one of the fourth build: the check partition's
detailed route took 62 minutes (28 then), the ECO's full route 94 minutes (50
then).

==================  ========  =====  ======  ==========  =====  =====  ======
Level               synth     place  clock   gl. route   route  ECO    finish
==================  ========  =====  ======  ==========  =====  =====  ======
check_partition     10:04     10:17  10:22   10:28       11:30  12:08  12:10
symbol_partition    10:03     10:06  10:07   10:11       11:25  11:53  11:55
ldpc_decoder        10:03     12:21  12:22   12:25       13:00  13:22  13:22
==================  ========  =====  ======  ==========  =====  =====  ======

The top's ECO stage found the same misses as in the fifth build and made the
same repair: at SS alone with the partitions' output hold budgets, -52.4 ps
before and 14 delay cells (28 nets routed again); at FF alone, -5.6 ps and
one cell. 0 router markers after its route, no DRT-1231.

The late ECO (``build/check_partition_eco``), by the Makefile's chain with no
hand step: patched and placed at 12:21 (6,083 cells added with 15 registers,
3,467 removed, largest legalization move 9.2 um, the 15 registers on the
chains); every net routed from no wires with the frozen cells locked by 14:04
(0 router markers, detailed route 94 minutes on 8 threads, 23.2 GB at its
peak); 3 port registers moved into the pin fence, 11 nets routed again (0
markers); extracted, -45.3 ps setup at SS and -41.1 ps hold at FF with 3 slew
or capacitance pins; one repair round (84 cells added, 3 resized, 39 of the
patch's cells moved, 233 nets routed again: 1,243, 256, 211 ... 36, 1, 0
markers, 0 at 15:40); names stage found nothing to rename; extracted again,
+7.3 ps setup at SS, +6.7 ps hold at FF, no slew or capacitance pin; finished
at 15:43. The signed-off ECO database of the previous build had taken a
second repair round by hand (+17.2/+10.5 ps); the chain's one round now sees
the right names and meets timing with less margin.

Sign-off verdicts
~~~~~~~~~~~~~~~~~

===================  ============  =======  ======  =======  =======  ======
Level                Verdict       Setup    Hold    IR drop  Cells    Ended
===================  ============  =======  ======  =======  =======  ======
symbol_partition     SIGNOFF PASS  +19.6    +10.2   0.636%   30,549   12:16
check_partition      SIGNOFF PASS  +40.1    +3.1    0.697%   75,381   13:01
ldpc_decoder         SIGNOFF PASS  +42.2    +12.6   1.558%   8,174    16:25
check_partition_eco  SIGNOFF PASS  +7.3     +6.7    0.695%   78,081   16:26
===================  ============  =======  ======  =======  =======  ======

Setup in ps at SS, hold in ps at the worst corner (FF); IR drop the worse
rail. The frozen levels' figures equal the fifth build's (``--record`` left
their rows of ``runs/signoff.csv`` as they were): the flow repeats exactly at
its pinned thread counts. Mutants 29 of 30 and 18 of 20 (check and ECO), 27
of 30 and 18 of 20 (symbol), 28 of 30 and 18 of 20 (top); coverage 100% of
lines and branches at every level. The top's DRC ran the deck on 256 of its
1,280 windows in 10,877 s of its run (about three hours, against 67 minutes
on the fourth build's machine). The ECO partition's run passed ``[frozen]``
(pins, pin order, outline, placement with the 3,467 removed cells excepted)
and its ``--record`` wrote its new figures to ``runs/signoff.csv``.

The run stopped, and what was run by hand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the ECO partition's sign-off the Makefile's ``signoff`` recipe starts a
second make for the ECO design's top. That make began to build the top again
from its floorplan (16:28): the top's stages hashed the partitions' views
through a wildcard, which the first make had read on an empty ``build/``, so
its stamps held no view and the second make's did. The run was stopped there
(the top's signed-off database and sign-off outputs untouched; only its
floorplan database was written again), and 280aeea names the views in the
Makefile. The frozen design's own checks and the ECO's scan and slack checks,
which need no new database, were then run by hand in the same checkout, each
with its make target's recipe. The ECO design's top (``eco_top.tcl`` and its
``signoff run``, whose DRC alone takes about three hours on this machine) was
not run: the run was out of time. The ECO design's flat timing, whose
target reads that run's outputs, was run with the frozen top's outputs
instead (below). The release run has therefore not reached
its end, and release 1.0 is not stated.

Second part: the top rebuilt, its slew fixed, both tops signed off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build above was kept, and the checkout moved to 9c533cc (the Makefile's
named partition views and ``SIGNOFF_THREADS``, documents; no stage script or
constraint changed). Making every stamp of the build again showed that only
the top's stamps had changed, as 280aeea makes them hash the partitions'
views, which the first part's had not; make then built the top again from
its floorplan (17:24 to 18:20). The partitions and the ECO were not touched.

**The rebuilt top differed from the first part's.** Its clock stage gave the
fifth build's figures (+6.6 ps setup at SS, +13.0 ps hold at FF), but its
global route read -23.7 ps of setup before repair where the fifth build's
read -24.6 ps, and its ECO stage -47.8 ps at SS before its budget repair (14
cells) and -2.7 ps at FF (1 cell), where the first part's top, like the
fifth build's, read -52.4 and -5.6 ps; 8,173 cells against 8,174. A second
run of the global-route stage in a scratch folder, on the same clock
database, gave this rebuild's figures again. The stage's scripts, the
partitions' views and latency tables and the tools were the same as in the
first part (the same machine, booted before the first part began); the cause
was not found. The flow repeats within a session; between the first part and
this one the top did not.

**Its sign-off found one slew miss.** ``signoff run --release`` of the
rebuilt top and the ECO top's ``signoff run`` (both at ``-j 6``, 18:20) failed
``electrical``: 11 pins of one net (``net810``, a placement buffer BUFx10
driving 51 loads about 30 um north of it) at up to 326 ps of slew at FF
against the limit of 320 ps (313 ps at SS, 17.7 ps at the driver: the
wire's doing). Both runs were stopped in their DRC at 19:01, since the top
had to change. The global-route sessions repair slew on estimated wires, and
the ECO stage, the first on extracted wires, repaired only hold.

Fix: the top's ECO stage counts slew and capacitance misses at FF on the
extracted wires, lists them (``eco.fast.electrical.rpt``) and repairs them in
its incremental round. ``repair_design`` (dd0a906) found the miss but changed
nothing, since it judged its fixes on wire-load estimates (EST-0027); 0e7088b
puts the half of such a net's loads furthest from its driver behind a BUFx4
at their centre (``split_slow_nets``). ``make ldpc_decoder-finish`` redid the
ECO and finish stages (19:44 to 20:16): 26 of the 51 loads behind
``slew_split_0``, the FF hold repair one cell, 0 router markers, 8,174 cells.
A probe on the ECO database, extracted with the flow's rules: no slew or
capacitance miss at FF or SS, worst slew 253.3 ps at FF and 266.6 ps at SS.

Then ``signoff run --record`` of both tops, side by side with ``-j 7``
(20:17; the first try of the ECO top with ``--release --record`` had stopped
at once: the command writes the record only in a run of its own):

=================  ============  =======  ======  =======  =====  ======
Level              Verdict       Setup    Hold    IR drop  Cells  Ended
=================  ============  =======  ======  =======  =====  ======
ldpc_decoder       SIGNOFF PASS  +51.2    +11.1   1.558%   8,174  22:30
ldpc_decoder_eco   SIGNOFF PASS  +51.2    +11.1   1.558%   8,174  22:34
=================  ============  =======  ======  =======  =====  ======

29 checks passed at the top and 30 at the ECO top, whose ``[frozen]``
(netlist, placement, pins, pin order, outline of the rebuilt top) passed
with 0 changes and whose ``levels`` read the ECO partition's run. Worst setup
at SS ``llr_first`` to ``u_llr_staging.fill_row[2]`` (+51.2 ps, +42.2 on the
first part's top); worst hold at FF into a staging register file's
``wd_in[42]`` (+11.1 ps, +12.6 before); worst slew 266.6 ps at SS and 253.3
ps at FF; DRC clean on the deck's 256 sampled windows (7,942 s of the run at
``-j 7``), LVS clean, IR drop 1.416% VDD and 1.558% VSS. ``--record`` wrote
the new top rows of ``runs/signoff.csv`` (setup, hold, power, area and wire
length of both top configurations).

``make scan_shift SCAN_LEVELS=ldpc_decoder`` on the rebuilt top's netlist,
flat through the partitions' netlists: 8 chains, 39,510 flops, PASS.

``--release``
~~~~~~~~~~~~~

With ``signoff/pending`` empty, ``signoff run signoff/NAME.toml --release -j
3`` on this build, beside the runs above:

================  ============  ====================================  ==========
Level             Verdict       Checks                                Time
================  ============  ====================================  ==========
symbol_partition  SIGNOFF PASS  29 passed, the lock among them        26 min
check_partition   SIGNOFF PASS  29 passed, the lock among them        49 min      
================  ============  ====================================  ==========

In the second part, ``signoff run signoff/check_partition_eco.toml
--release -j 4`` (about 17:55 to 18:37): **SIGNOFF PASS**, 30 passed, the lock and
the record among them. The tops' ``--release`` runs (``-j 6``, into
``build/signoff/ldpc_decoder.release`` and ``ldpc_decoder_eco.release``) were
started at 22:44, after the ``--record`` runs. At 23:25 each had done 25 of
its 256 DRC windows, 26 other checks passed and none failed; at that pace
neither would have ended within the session, so both were stopped, and the
top's run was started again alone with ``-j 14`` (23:25) into the same
folder. It ended at 00:30 with **SIGNOFF FAIL**: 29 checks passed (the lock
and the record among them, DRC clean on 256 windows in 3,877 s, LVS in 2,102
s), and ``mutants`` failed because its bench never started: ``prlimit:
failed to execute .../mutants/bench0/test=smoke.sh: Text file busy``, the
script that the command had just written, with 14 workers. It is no finding
on the design (the same database's ``--record`` run passed its mutants), but
the top's ``--release`` verdict is not obtained. The ECO top's
``--release`` run was not made.

Own checks on this build
~~~~~~~~~~~~~~~~~~~~~~~~

Second part, on the rebuilt top's sign-off outputs (22:34 to 22:46), each with
its make target:

- ``make flat_timing``: **PASSED** in func and shift at SS and FF, no broken
  budget, no unannotated net: setup +19.6 ps (SS), hold +3.1 ps (FF), least
  budget margin +40.9 ps (SS) and +36.2 ps (FF), 9.0 to 9.7 minutes a session.
- ``make flat_timing_eco``, now on the ECO top's own run: **PASSED** in both
  modes at SS and FF, no broken budget: setup +7.3 ps, hold +6.7 ps, least
  budget margin +44.5 ps (SS) and +36.2 ps (FF). Its first start failed at
  once, because it and ``make flat_timing`` were started as two makes side by
  side and both wrote the views' stamp (``build/stamps/views.new``); it was
  started again once the other make had written the stamp. The stamp recipe
  was not safe for two makes at once (73aa02d makes it so).
- ``make targets``: all pass; channels widest 11.988 um, SLVT 0.9% at the
  top (70 of 8,174 cells), summed IR drop 2.114% VDD and 2.250% VSS.
- ``make scan_shift SCAN_LEVELS=ldpc_decoder``: see above.
- ``make handoff`` (22:44 to 22:55): ``build/handoff/frozen`` and
  ``build/handoff/eco``, each 56 lines in its ``MANIFEST.txt`` (every level's
  database, GDS, LEF, netlist, Liberty and SPEF at three corners, SDC of both
  modes, pin order, the partitions' port budgets), 1.3 GB each. The ECO
  design's from the ECO partition's and the ECO top's sign-off runs.

First part, run by hand with their make targets' recipes after the stop
(the flat timing and targets figures below are of the first part's top):

- ``make targets``: utilization and outline at the floorplan, SLVT share,
  top channels (widest 11.988 um) and summed IR drop (2.114% VDD, 2.250% VSS)
  all pass, the same as the fifth build.
- ``make flat_timing``: **PASSED** in func and shift at SS and FF, no broken
  budget, no unannotated net: setup +19.6 ps (SS), hold +3.1 ps (FF), least
  budget margin +41.6 ps (SS) and +32.5 ps (FF), 9 to 10 minutes a session.
- ``make check_partition_eco-scan_shift``: 8 chains, 8,793 flops, PASS.
- ``make scan_shift``: every chain of every level's final netlist passes,
  the top flat through the partitions' netlists (39,510 flops on 8 chains,
  9,950 shift cycles), now with the top's ECO-stage delay cells in place.
- Flat timing of the ECO design, the rebuilt ECO partition in all four
  places: ``flow/flat_timing.py --reports build/flat_timing_eco`` with the
  ECO partition's and the symbol partition's sign-off outputs and, for the
  top, the frozen top's sign-off outputs in place of the ECO top's run,
  which was not made (the ECO top is the frozen top's netlist and layout,
  which its ``[frozen]`` table keeps). **PASSED** in func and shift at SS
  and FF, no broken budget: setup +7.3 ps (SS), hold +6.7 ps (FF), least
  budget margin +45.2 ps (SS) and +32.5 ps (FF).
- ``make pair_stage_slack``: 393.3, 435.7, 409.6 and 472.9 ps against the
  350 ps reserve, as before; ``make pair_stage_slack_eco`` on the rebuilt
  ECO: 167.1, 227.5, 152.8 and 70.4 ps (unit 1 output tree the least), all
  met.

Own checks
~~~~~~~~~~

``make reset_depth`` on 0fbe386 in the same checkout: the core_reset run with
a clean codeword decoded after every one of the 192 unpaired resets passes
(269 us simulated, 19 s). ``make reset_depth_test`` fails the RTL copy whose
LLR staging keeps ``receiving`` through a core reset (codeword 6 decoded
wrong), as it must.
