Release run: ``make signoff`` from a clean checkout
===================================================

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
------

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

The late ECO (``build/check_partition_eco``): patched and placed at 12:21,
routed from no wires by 14:04 (0 router markers, 94 minutes on 8 threads,
23.2 GB at its peak), port registers into the pin fence at 14:05.

Sign-off verdicts
-----------------

================  ============  =======  ======  =======  =======  ======
Level             Verdict       Setup    Hold    IR drop  Cells    Ended
================  ============  =======  ======  =======  =======  ======
symbol_partition  SIGNOFF PASS  +19.6    +10.2   0.636%   30,549   12:16
check_partition   SIGNOFF PASS  +40.1    +3.1    0.697%   75,381   13:01
================  ============  =======  ======  =======  =======  ======

Setup in ps at SS, hold in ps at the worst corner (FF). Every figure equals
the fifth build's (``runs/signoff.csv`` was not changed by ``--record``): the
flow repeats exactly at its pinned thread counts. Mutants 29 of 30 and 18 of
20 (check), 27 of 30 and 18 of 20 (symbol); coverage 100% of lines and
branches at both.

Own checks
----------

``make reset_depth`` on 0fbe386 in the same checkout: the core_reset run with
a clean codeword decoded after every one of the 192 unpaired resets passes
(269 us simulated, 19 s). ``make reset_depth_test`` fails the RTL copy whose
LLR staging keeps ``receiving`` through a core reset (codeword 6 decoded
wrong), as it must.
