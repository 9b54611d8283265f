Third build of the partitions
=============================

Run: ``make check_partition-finish`` and ``make symbol_partition-finish`` on
the scripts of c6b4982, with the check partition's ECO stage of e2f148f, 4
threads a stage, detailed route on 8 (check) and 6 (symbol) threads, the two
routes side by side (peaks of 22.6 and 13.2 GB). Sign-off:
``signoff run signoff/NAME.toml -j 4``, the symbol partition again with
``--record``.

Cause
-----

On the second build the symbol partition lost 80 ps of setup between global
route and extraction. The worst endpoints of the routed database were timed on
its RCX SPEF, and those of the global-route database on OpenROAD's estimate,
one corner a session. The write-enable path from ``u_control.write_rotation[7]``
to ``g_lane[3].u_lane.u_high.u_macro/wen_in`` read +61.9 ps on the estimate
and -47.1 ps extracted, 109 ps apart. Every stage on it was slower, and the
load capacitance of each driver was 6 to 39% higher. Summed over the
partition, the extracted wire capacitance stood above the estimate by this
much (estimate written with ``estimate_parasitics -global_routing
-spef_file``, both SPEF files summed net by net):

==============  ======  ========================  ========================
Estimated cap   Nets    Extracted / estimated C   Extracted / estimated R
==============  ======  ========================  ========================
below 1 fF      18,062  0.950                     0.739
1 to 2 fF       5,348   1.177                     0.921
2 to 5 fF       1,855   1.162                     0.937
5 to 10 fF      1,802   1.177                     0.950
10 to 20 fF     1,677   1.176                     0.970
20 to 50 fF     446     1.145                     0.971
==============  ======  ========================  ========================

The platform's layer values come from a correlation on smaller designs. Repair
after the tree now sees the signal layers' capacitance raised by 1.17
(``set_repair_rc``); resistance stays the platform's.

The ECO stage's repair on the second build had made setup worse (-47.1 to
-69.7 ps). Its worst path ran through ``wire13794``, an HB1xp67 delay cell
that ``repair_design`` had chosen as a wire buffer, 40 um from its driver,
with 569 ps of slew at SS. The ECO stage had added 28 such cells. Delay cells
are now barred from ``repair_design`` and setup repair at every stage and
freed for hold repair only.

The ECO stage also routes again every net that the router's marker report
names.

Results
-------

==============================  ======================  ======================
Figure                          check_partition         symbol_partition
==============================  ======================  ======================
Global route, before repair     +30.2 / -14.2 ps        -55.9 / -1.3 ps
Global route, repaired          +12.1 / +14.7 ps,       +3.9 / +13.8 ps,
                                0 overflow              0 overflow
Detailed route                  0 markers               2 markers
Extracted, routed               +35.0 / +4.4 ps,        +20.8 / +6.2 ps,
                                0 slew or cap pins      2 slew or cap pins
ECO stage                       repair undone           18 cells, 51 nets
                                (DRT-1231)              again
After the ECO stage             +35.0 / +4.4 ps         +23.3 / +10.6 ps,
                                                        0 slew or cap pins
Sign-off setup, SS func         +27.6 ps                +23.3 ps
Sign-off hold, worst            +4.4 ps (FF)            +10.6 ps (FF)
Static IR drop, VDD             0.772%                  0.618%
Sign-off verdict                FAIL: IR over 0.75%,    OPEN on 2 router
                                old pending rows        markers
==============================  ======================  ======================

Both sign-off runs passed slack and electrical, so their pending rows went.
The check partition's IR drop is now pending, and its record of setup slack
was renewed with ``--only slack --record``. Setup at SS and hold at FF. Up to global route the figures are OpenROAD's
estimates with the scaled capacitance, so they read lower than the second
build's for the same layout; from the routed stage on they are RCX
extraction. The global-route estimate now reads below extraction on both
partitions (+12.1 against +35.0 ps, +3.9 against +20.8 ps), where it read 33
and 80 ps above it before.

Findings:

- The symbol partition gained 70 ps of routed setup (-47.1 to +20.8 ps) and
  92 ps after its ECO stage (-69.7 to +23.3 ps). Its slew and capacitance
  misses are gone.
- The check partition's ECO stage inserted 8 hold cells on 16 nets, but the
  router's ECO pass stopped twice with ``[ERROR DRT-1231] Pin
  g_unit\[0\].u_unit.u_output_tree.pair_partial_q\[350\]$_DFF_P_/SE does
  not have access point``, after pin access had reported ``#stdCellPinNoAp =
  0``. The flop was unchanged, and the nearest new cell stood 40 um away. The
  stage kept the routed database, whose hold margin at FF (+4.4 ps) is below
  the 6 ps that the stage aims at for flat timing, though above sign-off's 0.
  The first failure came at 40% of the first pass, the second after several
  passes, so the router's ECO pass does not repeat exactly at 8 threads.
- The fallback copies the routed database with its file date, so the next
  ``make`` finds the ECO database older than its stamp and runs the stage
  again. The date was set by hand for this run, and the stage now sets it
  itself (its next run repeats the stage on the same routed database).
- The two symbol markers sit where the earlier builds had one: nets of lane
  2 pass the rdata_out pins on the east edge of lane 4's high register file
  (x = 52.944 um), and neither the router nor the ECO stage's second routing
  of all four nets moved them. The floorplan has to change there.
- The check partition's static IR drop on VDD rose from 0.738% to 0.772%,
  worst at ``clkbuf_macro_u_fifo.g_slice[2].u_macro.u_macro`` (31.05,
  194.67 um), the clock buffer of a FIFO macro 3 um below the north edge.

The top on the third build's views
----------------------------------

``make ldpc_decoder-finish`` rebuilt the top from its floorplan on these
views in 37 minutes: global route +9.6 / +14.7 ps after repair (-2.3 ps
before), no overflow, no router marker. ``signoff run
signoff/ldpc_decoder.toml --only function,logic,timing,layout,project,lvs``
passed all but electrical: setup +24.0 ps at SS, hold +1.2 ps (shift, FF),
14 pins over 0.32 ns of slew (worst 0.337 ns at ``_5253_/B``), IR drop
1.419% (VDD) and 1.561% (VSS), LVS. ``python3 flow/ir_sum.py`` then summed
2.191% (VDD) and 2.203% (VSS) against 3%. DRC, flat timing and scan shift
were not run on this layout.
