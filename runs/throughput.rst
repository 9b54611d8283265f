Throughput on six-layer codewords
=================================

How the earlier figure arose
----------------------------

Up to bcd0055 the workload case took every converged codeword whose status
reports 3 iterations. The iterations used are k / 2 + 1 for a stop after
layer k, so a codeword that stops after the fifth layer (k = 4) also reports
3. Eight of the sixteen codewords were of that kind (status line 0523), and
eight ran all six layers (0623). The bench's figure of 3,846 Mb/s at 1,065
cycles a codeword, given from e98877d on and recorded by every sign-off run
up to release 1.0 (``runs/signoff.csv``), was therefore a mean over five- and
six-layer codewords. It lies below the 256 + 6 x 136 = 1,072 cycles of load
and layers that a codeword of three full iterations needs.

The same run gives the activity for power, so every ``power_mw`` figure up to
release 1.0 and the 1.1 development build of 2026-12-26 rests on that mix.

The change (bcd0055)
--------------------

``model/gen_cases.py`` takes for the workload case only codewords that
converge in the sixth layer: sixteen of status 0623 at 4.1 dB and the
default CONFIG. The other cases are unchanged byte for byte. The bench's
workload run fails any codeword that is not 3 iterations in 6 layers.

That check was run once on the old case files (the earlier
``tests/cases/workload.*.hex`` in a scratch folder, with the new bench): it
failed codewords 0, 2, 3, 10, 11, 13, 14 and 15 and measured the old 1,065
cycles and 3,846 Mb/s.

Runs at bcd0055, 2026-12-26
---------------------------

- ``signoff run signoff/ldpc_decoder.toml --only design,bench -j 4``: PASS.
  Workload: 16 codewords, codeword period 1,133.0 cycles in steady state,
  longest load to decision 1,136 cycles, ``bench_throughput_mbps`` 3,615
  against the limit of 3,500.
- ``make bench`` (``--only lock,design,bench,coverage,mutants -j 4``): PASS.
  Coverage 929 of 929 lines and 572 of 572 branches; mutants 28 of 30 and 18
  of 20 in control logic, with the same four survivors as ``mutants.rst``
  lists (22, 26, 98 and 106).
- ``signoff run signoff/check_partition.toml --only
  lock,design,bench,coverage,mutants -j 4``: PASS. Coverage 167 of 167 lines
  and 75 of 75 branches; mutants 29 of 30 and 18 of 20 (survivors 14, 92 and
  95).
- ``signoff run signoff/symbol_partition.toml --only
  lock,design,bench,coverage,mutants -j 4``: PASS. Coverage 116 of 116 lines
  and 34 of 34 branches; mutants 27 of 30 and 18 of 20 (survivors 6, 13, 26,
  100 and 105).

- ``signoff run signoff/check_partition_eco.toml --only
  design,bench,coverage,mutants -j 4`` (the late change's copy, with its
  patches applied to the new sources): PASS. The copy's workload case is
  again sixteen codewords of status 0623, at 3,615 Mb/s; coverage 171 of 171
  lines and 77 of 77 branches; mutants 29 of 30 (one more proved
  equivalent) and 18 of 20 (survivors 15, 92 and 95).

Recorded figure
---------------

The first full sign-off runs on the new bench (the 1.1 development
partitions, below) failed only ``record``: ``bench_throughput_mbps`` 3,615
against the recorded 3,846, outside its 2%. ``signoff run CONFIG --only
bench --record`` for each of the five configurations (the ECO top with ``-D
design_file=build/eco/ldpc_decoder.json``) renewed that one figure in
``runs/signoff.csv`` to 3,615 and left every other figure of release 1.0's
run as it was.

Sign-off of finished levels on the new bench
--------------------------------------------

The build folder was empty at the start of the session, so the 1.1
development build was made again from synthesis with the flow of 9c23496,
unchanged since (``spares.rst``: the same placement digests, ECO repairs and
partition slacks as the build of the morning). Every level was then signed
off at 887ea65, with this bench, so gatesim ran the six-layer workload on each
final netlist and power took its activity:

- ``make check_partition-signoff`` (7 workers): **SIGNOFF PASS**, 29 checks.
  ``power_mw`` 36.32 mW, against 36.07 mW on the same database with the
  earlier workload.
- ``make symbol_partition-signoff`` (7 workers): **SIGNOFF PASS**, 29
  checks. ``power_mw`` 41.56 mW, against 41.27 mW.
- ``signoff run signoff/ldpc_decoder.toml -j 12``: gatesim (20 of 20), bench,
  coverage, mutants (28 of 30, 18 of 20), power, DRC on 256 windows and LVS
  among 29 checks passed; **SIGNOFF FAIL** on ``record`` alone: cell area
  1,203.2 um2 against 1.0's recorded 1,150.2, the top's spare cells. The
  top's ``power_mw`` is 198.61 mW with the partitions' own runs (196.99 mW
  in release 1.0).

The partitions' power rose by 0.7% with the six-layer codewords.
