Runs
====

One row for each run that decided something. Slack is in ps at SS for setup
and FF for hold, with ideal clocks before the clock stage. Overflow and DRC
count wait for routing.

=====  =======  ================  ==========  =====  ====  =====  ========  ===  ==================================
Date   Commit   Level             Stage       WNS    TNS   Hold   Overflow  DRC  Area (cells) or outcome
=====  =======  ================  ==========  =====  ====  =====  ========  ===  ==================================
12-22  1d0bd25  check_partition   synthesis                                      9,530 um2 (67,083)
12-22  1d0bd25  symbol_partition  synthesis                                      6,882 um2 (20,192)
12-22  1d0bd25  ldpc_decoder      synthesis                                      4,212 um2 (5,689)
12-22  1d0bd25  check_partition   place                                          stopped: unconstrained scan inputs
12-22  06e4fee  check_partition   place                                          stopped: 10,434 loose supply pins
12-22  acce1e8  check_partition   place       +64.2  0     -12.2                 8,975 um2 (65,658)
12-22  acce1e8  symbol_partition  place       -4.2   -4.6  -11.6                 3,142 um2 (23,757)
12-22  acce1e8  ldpc_decoder      place       -1.6   -1.6  -8.6                  979 um2 (6,107)
12-23  e98877d  check_partition   place (CI)                                     9,011 um2 (66,048)
12-23  43d7487  all, flat         place       +18.8  0     -15.4                 19 budgets broken at SS, 56 at FF
12-23  cafa02f  check_partition   scan shift                                     8 chains pass, global-route netlist
12-23  cafa02f  symbol_partition  scan shift                                     8 chains pass, global-route netlist
12-23  cafa02f  ldpc_decoder      scan shift                                     8 chains pass, flat, placed netlist
12-23  690c58c  ldpc_decoder      clock                                          stopped: DPL-0036, macro tree off rows
12-23  690c58c  ldpc_decoder      clock       -14.6  -53   +13.5                 1,278 um2 (8,760), hold cells in channels
12-23  842e479  ldpc_decoder      clock       +4.4   0     +13.5                 1,250 um2 (8,474)
12-23  ac8de14  ldpc_decoder      gl. route   +10.7  0     +0.5   0              1,264 um2 (8,612)
12-23  e66ea08  ldpc_decoder      route                                     20   stopped after 85 min at 20 on M5
12-23  0a94280  check_partition   clock       -4.7   -10   +14.4                 9,902 um2 (73,332)
12-23  0a94280  check_partition   gl. route   +0.1   0     +14.8  0              after repair
12-23  0a94280  check_partition   route                                     0    59 min on 8 threads
12-23  0a94280  check_partition   sign-off    -3.1   -3    +7.6   0         0    OPEN: setup, slew; 9,834 um2 (73,529)
12-23  0a94280  symbol_partition  clock       +43.0  0     +14.8                 3,507 um2 (27,608)
12-23  0a94280  symbol_partition  gl. route   -9.8   -10   +12.2  0              after repair
12-23  0a94280  symbol_partition  route                                     3    120 min on 4 threads
12-23  0a94280  symbol_partition  sign-off    -66.9  -597  +12.4  0         3    OPEN: setup, slew, cap; 3,396 um2 (27,773)
12-23  0a94280  check_partition   scan shift                                     8 chains pass, final netlist
12-23  0a94280  symbol_partition  scan shift                                     8 chains pass, final netlist
12-23  facd7e2  ldpc_decoder      clock       +0.9   0     +13.6                 1,208 um2 (8,127)
12-23  facd7e2  ldpc_decoder      gl. route   +40.1  0     +15.1  0              after repair
12-23  facd7e2  ldpc_decoder      route                                     9    54 min on 8 threads, stopped after pass 16
12-23  facd7e2  ldpc_decoder      scan shift                                     8 chains pass, flat, final netlists
12-23  facd7e2  all, flat         sign-off    -66.9  -397  -11.3                 func SS only: 2 budgets broken of 3,803
12-23  facd7e2  all, flat         sign-off    -66.9  -397  -21.1                 both modes, SS and FF: 745 budgets broken at FF
12-23  1f6781c  symbol_partition  gl. route   +8.1   0     +13.9  0              macro rows 4.8 um apart, before the pin buffer
12-23  4dbabaa  check_partition   clock       +45.6  0     +13.6                 9,815 um2 (75,173), pin buffer, HB1xp67 only
12-23  4dbabaa  check_partition   gl. route   +29.6  0     +14.4  0              after repair with margins
12-23  4dbabaa  symbol_partition  clock       +53.1  0     +12.1                 3,554 um2 (29,997), pin buffer, HB1xp67 only
12-23  4dbabaa  symbol_partition  gl. route   +33.5  0     +9.0   0              after repair with margins
12-23  4dbabaa  check_partition   route                                          killed by the kernel (out of memory) at 18.4 GB in pass 0, beside three other routes
12-23  4dbabaa  symbol_partition  route       -47.1  -155  +9.7             1    extracted in the ECO stage; 127 min on 6 threads on a loaded machine
12-23  0f8466b  symbol_partition  eco         -69.7  -503  +9.4             1    41 cells added, 113 nets routed again: worse
12-23  0f8466b  symbol_partition  sign-off    -69.7  -508  +9.4   0         1    OPEN: setup, slew, cap, 1 marker; 30,275 cells
12-23  4f5008e  ldpc_decoder      gl. route   +1.4   0     +14.7  0              one corner a session, on the views of 0a94280
12-23  4f5008e  ldpc_decoder      route                                     0    37 min on 8 threads
12-23  4f5008e  ldpc_decoder      sign-off    +17.7  0     +1.6   0              all run pass but drc (not run); 7,941 cells
12-23  834dda1  check_partition   ECO synth                                      9,715 um2 (69,160), pair offset RTL
12-23  834dda1  check_partition   ECO place                                      +6,083 / -3,467 cells, stand-in
12-23  834dda1  check_partition   ECO route                                      stopped: past 13.3 GB of a 10 GB cap
12-23  c6b4982  check_partition   gl. route   +12.1  0     +14.7  0              scaled wire capacitance; -14.2 ps hold before repair
12-23  c6b4982  symbol_partition  gl. route   +3.9   0     +13.8  0              scaled wire capacitance; -55.9 ps before repair
12-23  c6b4982  check_partition   route       +35.0  0     +4.4             0    extracted in the ECO stage; 59 min on 8 threads
12-23  c6b4982  symbol_partition  route       +20.8  0     +6.2             2    extracted in the ECO stage; 85 min on 6 threads
12-23  e2f148f  check_partition   eco         +35.0  0     +4.4             0    repair undone: the router stopped with DRT-1231
12-23  c6b4982  symbol_partition  eco         +23.3  0     +10.6            2    18 cells added, 51 nets routed again
12-23  e2f148f  check_partition   sign-off    +27.6  0     +4.4   0         0    FAIL: IR 0.772%; 9,753 um2 (75,315)
12-23  c6b4982  symbol_partition  sign-off    +23.3  0     +10.6  0         2    OPEN: 2 markers; 3,509 um2 (30,592)
12-23  e2f148f  ldpc_decoder      gl. route   +9.6   0     +14.7  0              on the third build's views
12-23  e2f148f  ldpc_decoder      route                                     0    on the third build's views
12-23  e2f148f  ldpc_decoder      sign-off    +24.0  0     +1.2   0         0    FAIL: 14 slew pins; DRC not run; 7,971 cells
12-23  74c7273  check_partition   gl. route   +15.0  0     +14.2  0              fourth build, from a clean build/
12-23  74c7273  symbol_partition  gl. route   +8.5   0     +14.0  0              fourth build, from a clean build/
12-23  74c7273  check_partition   route       +46.1  0     -3.3             0    extracted in the ECO stage; 28 min on 8 threads
12-23  74c7273  symbol_partition  route       +5.7   0     +9.0             0    extracted; 10 slew or cap pins; 34 min on 6 threads
12-23  74c7273  check_partition   eco         +46.8  0     +3.1             0    11 cells added, 22 nets routed again
12-23  74c7273  symbol_partition  eco         +19.6  0     +10.2            0    10 cells added, 38 nets routed again
12-23  74c7273  check_partition   sign-off    +40.1  0     +3.1   0         0    SIGNOFF PASS; IR 0.697%; 9,755 um2 (75,381)
12-23  74c7273  symbol_partition  sign-off    +19.6  0     +10.2  0         0    SIGNOFF PASS; IR 0.636%; 3,500 um2 (30,549)
12-23  fadfbb3  ldpc_decoder      gl. route   +0.4   0     +14.8  0              fourth build's views, scaled capacitance
12-23  fadfbb3  ldpc_decoder      sign-off    +24.6  0     -1.0   0              partial, stopped: hold in shift at FF; no slew miss
12-24  87822ba  ldpc_decoder      gl. route   +0.4   0     +14.8  0              FF session -14.1 ps before repair (shift AXI budgets)
12-24  87822ba  ldpc_decoder      route                                     0    12 min on 8 threads
12-24  87822ba  ldpc_decoder      eco                       +4.7             0    extracted, FF alone; 2 hold cells, 4 nets again
12-24  87822ba  ldpc_decoder      sign-off    +34.7  0     +10.4  0         0    all pass; FAIL on 2 stale pending rows; 8,029 cells
12-24  87822ba  ldpc_decoder      sign-off    +34.7  0     +10.4  0         0    SIGNOFF PASS; DRC 256 windows; 8,029 cells
12-24  87822ba  all, flat         sign-off    -20.8  -41   +0.8                  60 symbol input budgets broken at FF
12-24  077437f  check_partition   ECO route                                      stopped: 5,697 markers after an in-session retry
12-24  a96412f  check_partition   ECO route                                      1,095 markers in a new session; ended with it
12-24  6c36ab9  check_partition   finish                                         views on the extracted wires (0-ohm vias before)
12-24  6c36ab9  symbol_partition  finish                                         views on the extracted wires
12-24  6c36ab9  check_partition   sign-off    +40.1  0     +3.1   0         0    SIGNOFF PASS on the new limits and views
12-24  6c36ab9  symbol_partition  sign-off    +19.6  0     +10.2  0         0    SIGNOFF PASS on the new limits and views
12-24  6c36ab9  ldpc_decoder      clock       +6.6   0     +13.0                 balanced on measured latency; 10 top buffers
12-24  6c36ab9  ldpc_decoder      gl. route   +2.5   0     +15.0  0              -24.6 ps before repair
12-24  6c36ab9  ldpc_decoder      route                                     0    ECO stage +12.6 ps at FF, nothing repaired
12-24  6c36ab9  ldpc_decoder      sign-off                                       all passed to LVS; stopped in DRC (top to change)
12-24  6c36ab9  all, flat         sign-off    +19.6  0     +3.1                  18 output hold budgets broken (12 SS, 6 FF)
12-24  72c5467  check_partition   ECO route                                 0    whole placement from no wires; +26.5 / -35.6 ps
12-24  72c5467  check_partition   ECO repair                                     stopped: RSZ-3006, dont-touch frozen loads
12-24  545e3cf  check_partition   ECO repair               +6.7             0    setup -112.6 ps: hold cells legalized away
12-24  545e3cf  ldpc_decoder      eco                      +12.6             0    74 budgets held; 14 cells at SS, 1 at FF
12-24  545e3cf  all, flat         sign-off    +19.6  0     +3.1                  PASSED: no broken budget, least +32.5 ps
12-24  545e3cf  ldpc_decoder      sign-off    +42.2  0     +12.6  0         0    SIGNOFF PASS; IR 1.558%; 8,174 cells
12-24  7e1515f  check_partition   ECO ports                                 0    3 port registers into the pin fence
12-24  7e1515f  check_partition   ECO repair  +26.1  0     +6.8             0    93 cells; sign-off: 48 nets without parasitics
12-24  d38643f  check_partition   ECO names                                      -53.1 ps at SS once names matched the SPEF
12-24  d38643f  check_partition   ECO repair  +17.2  0     +10.5            0    second round: 6 cells, 4 resized, 53 nets
12-24  435c6cd  check_partition   ECO names                                      port nets keep their port names
12-24  435c6cd  check_partition   sign-off    +17.2  0     +10.5  0         0    ECO: SIGNOFF PASS; IR 0.695%; 78,096 cells
12-24  435c6cd  all, flat (ECO)   sign-off    +17.1  0     +10.2                 PASSED: no broken budget, least +32.5 ps
12-24  89ae6c5  ldpc_decoder_eco  sign-off    +42.2  0     +12.6  0         0    FAIL on levels only (run name); DRC clean
12-24  21134b7  ldpc_decoder_eco  sign-off    +42.2  0     +12.6  0         0    SIGNOFF PASS; levels on the ECO run
12-24  0fbe386  symbol_partition  sign-off    +19.6  0     +10.2  0         0    SIGNOFF PASS; release run, from synthesis
12-24  0fbe386  check_partition   sign-off    +40.1  0     +3.1   0         0    SIGNOFF PASS; release run, from synthesis
12-24  0fbe386  all               reset dep.                                     core_reset, a codeword after every reset
12-24  0fbe386  ldpc_decoder      sign-off    +42.2  0     +12.6  0         0    SIGNOFF PASS; release run, DRC 3 h
12-24  0fbe386  check_partition   ECO repair  +7.3   0     +6.7             0    release run, Makefile chain, one round: 84 cells
12-24  0fbe386  check_partition   sign-off    +7.3   0     +6.7   0         0    ECO: SIGNOFF PASS; release run; 78,081 cells
12-24  0fbe386  all, flat         sign-off    +19.6  0     +3.1                  PASSED: release run, no broken budget
12-24  0fbe386  check_partition   scan shift                                     ECO: 8 chains pass, 8,793 flops
12-24  0fbe386  symbol_partition  release                                        SIGNOFF PASS with --release
12-24  0fbe386  check_partition   release                                        SIGNOFF PASS with --release
12-24  0fbe386  all, flat (ECO)   sign-off    +7.3   0     +6.7                  PASSED: release run, frozen top's outputs
12-24  0fbe386  ldpc_decoder      scan shift                                     8 chains pass, flat, final netlists
12-24  0fbe386  check_partition   ECO stage                                      offset stage worst 70.4 ps, all met
12-24  9c533cc  ldpc_decoder      gl. route   +0.5   0     +15.1  0              rebuilt (stamps): -23.7 ps before repair
12-24  9c533cc  ldpc_decoder      eco                      +11.4             0    14 cells at SS (-47.8 before), 1 at FF
12-24  9c533cc  ldpc_decoder      release                                        stopped: electrical, 326 ps slew at FF
12-24  9c533cc  check_partition   release                                        ECO: SIGNOFF PASS with --release
12-24  0e7088b  ldpc_decoder      eco                      +11.4             0    net810 split (26 loads); 1 hold cell
12-24  0e7088b  ldpc_decoder      sign-off    +51.2  0     +11.1  0         0    SIGNOFF PASS; 8,174 cells; DRC 256 windows
12-24  0e7088b  ldpc_decoder_eco  sign-off    +51.2  0     +11.1  0         0    SIGNOFF PASS; [frozen] 0 changes
12-24  0e7088b  all, flat         sign-off    +19.6  0     +3.1                  PASSED: least budget +36.2 ps
12-24  0e7088b  all, flat (ECO)   sign-off    +7.3   0     +6.7                  PASSED: the ECO top's own outputs
12-24  0e7088b  ldpc_decoder      scan shift                                     8 chains pass, flat, 39,510 flops
12-25  73aa02d  symbol_partition  sign-off    +19.6  0     +10.2  0         0    2nd release run: SIGNOFF PASS
12-25  73aa02d  check_partition   sign-off    +40.1  0     +3.1   0         0    2nd release run: SIGNOFF PASS
12-25  73aa02d  ldpc_decoder      place                                          repeats the first part (2,912 mirrored)
12-25  73aa02d  ldpc_decoder      eco                      +12.6             0    14 cells at SS (-52.4 before), 1 at FF
12-25  73aa02d  ldpc_decoder      sign-off    +42.2  0     +12.6  0         0    2nd release run: SIGNOFF PASS
12-25  73aa02d  all, flat         sign-off    +19.6  0     +3.1                  PASSED: least budget +32.5 ps
12-25  73aa02d  ldpc_decoder      scan shift                                     8 chains pass, flat, 39,510 flops
12-25  73aa02d  check_partition   ECO stage   +7.3   0     +6.7   0         0    2nd release run; same bytes as the first
12-25  73aa02d  check_partition   sign-off    +7.3   0     +6.7   0         0    ECO, 2nd release run: SIGNOFF PASS
12-25  73aa02d  ldpc_decoder_eco  sign-off    +42.2  0     +12.6  0         0    2nd release run: SIGNOFF PASS, 12 workers
12-25  73aa02d  all, flat (ECO)   sign-off    +7.3   0     +6.7                  PASSED: least budget +32.5 ps
12-25  73aa02d  partitions        release                                        3 of 3 SIGNOFF PASS with --release
12-25  31fa7a9  ldpc_decoder      release     +42.2  0     +12.6  0         0    SIGNOFF PASS with --release, 108 min
12-25  31fa7a9  ldpc_decoder_eco  release     +42.2  0     +12.6  0         0    SIGNOFF PASS with --release, 109 min
12-25  a71ff0a  check_partition   place                                          1.1 dev: 46 spare clusters, 3 of 3 runs equal
12-25  a71ff0a  symbol_partition  place                                          1.1 dev: 26 spare clusters, 3 of 3 runs equal
12-25  a71ff0a  check_partition   ECO                                            stopped: 2nd round killed for memory
12-25  91083c7  check_partition   ECO         +37.8  0     +7.5             0    1.1 dev: two rounds, 16 cells
12-25  91083c7  check_partition   sign-off    +31.2  0     +7.5   0         0    1.1 dev: SIGNOFF PASS, 75,972 cells
12-25  91083c7  symbol_partition  ECO         +19.5  0     +5.7             175  1.1 dev: 175 markers left, open
12-25  91083c7  check_partition   late ECO                                       full route killed for memory, restarted
12-26  0109c56  both partitions   place                                          1.1 dev, new machine: digests of the 12-25 builds
12-26  0109c56  check_partition   ECO         +37.0  0     +11.2            0    1.1 dev: one round at 15 ps, 546 cells
12-26  0109c56  symbol_partition  ECO                                            stopped: 107 hold cells, DRT-1231 in a copy
12-26  0109c56  symbol_partition  ECO         -58.0  -60   +13.8            0    route-all trial before 9c23496: port wire
12-26  9c23496  symbol_partition  ECO         +15.2  0     +8.3             0    1.1 dev: one round, 8 cells, 68 min
12-26  0109c56  check_partition   late ECO                                  0    full route 146 min; chain stopped 05:08
12-26  9c23496  ldpc_decoder      place                                          1.1 dev: 24 spare clusters, 6,492 cells
12-26  9c23496  symbol_partition  sign-off    +9.5   0     +8.9   0         0    1.1 dev: SIGNOFF PASS, 30,824 cells
12-26  0109c56  check_partition   sign-off    +30.2  0     +11.2  0         0    1.1 dev: SIGNOFF PASS, 76,502 cells
12-26  9c23496  ldpc_decoder      place                                          3 of 3 runs equal (place_repeat)
12-26  9c23496  check_partition   R16 trial                                 0    spare XOR2 level: +42.3 ps at SS
12-26  be39426  clock_reset_ctl   probe                                          divider rules of the interface seen
12-26  bcd0055  ldpc_decoder      bench                                          six-layer workload: 3,615 Mb/s
12-26  bcd0055  all levels        mutants                                        PASS at each; coverage 100%
12-26  887ea65  check_partition   sign-off    +30.2  0     +11.2  0         0    1.1 dev rebuild: PASS, 36.32 mW
12-26  887ea65  symbol_partition  sign-off    +9.5   0     +8.9   0         0    1.1 dev rebuild: PASS, 41.56 mW
12-26  887ea65  ldpc_decoder      sign-off    +35.7  0     +10.0  0         0    1.1 dev: FAIL on record (spares' area)
12-26  887ea65  all, flat         sign-off    +29.4  0     +8.9                  1.1 dev: flat timing passed, no budget broken
12-26  887ea65  all levels        scan shift                                     1.1 dev: 234 spare flops on chains
12-28  59df5cf  check_partition   late ECO                                       stopped: DPL-0033, 2 frozen flops wider
12-28  59df5cf  check_partition   sign-off    +30.2  0     +11.2  0         0    1.1 dev: PASS, --record
12-28  59df5cf  symbol_partition  sign-off    +9.5   0     +8.9   0         0    1.1 dev: PASS, --record
12-28  59df5cf  ldpc_decoder      sign-off    +35.7  0     +10.0  0         0    1.1 dev: PASS, --record
12-28  59df5cf  all, flat         sign-off    +29.4  0     +8.9                  1.1 dev: flat timing passed
12-28  59df5cf  all levels        scan shift                                     1.1 dev: 234 spare flops on chains
12-28  14e3003  check_partition   late ECO    +22.3  0     +10.2            0    2 frozen cells given back; 79,200 cells
12-28  14e3003  check_partition   sign-off    +22.3  0     +10.2  0         0    late ECO: PASS, --record; [frozen] 0 changes
12-28  14e3003  ldpc_decoder      sign-off    +35.7  0     +10.0  0         0    ECO top: PASS, --record; [frozen] 0 changes
12-28  14e3003  all, flat         sign-off    +22.3  0     +8.9                  ECO design: flat timing passed
=====  =======  ================  ==========  =====  ====  =====  ========  ===  ==================================

Records: ``synthesis.rst`` (cell counts and the list depth), ``placement.rst``
(first placement, the two stopped runs and the floorplan check),
``mutants.rst`` (mutants, coverage and the survivors),
``clock_route_trial.rst`` (the partitions' first clock trees and global
routes, on earlier netlists), ``flat_timing_development.rst`` (flat timing of
the placed levels), ``scan_shift.rst`` (the first scan shift
simulations and the check's failing inputs) and ``top_clock_route.rst`` (the
top's clock tree, its balance against the partitions and its routes, on
development views of the partitions) and ``partition_route.rst`` (the first
routed partitions and their sign-off runs), ``flat_timing_signoff.rst`` (flat
timing of those outputs in both modes), ``partition_rebuild.rst`` (the
partitions' second build and the ECO stage), ``partition_third_build.rst``
(the partitions' third build, with the estimate scaled to extraction), ``fourth_build.rst``
(every level signed off, with flat timing and scan shift), ``top_fix.rst`` (the top's
open sign-off items closed), ``late_eco.rst`` (the pair offset ECO on the
check partition), ``fifth_build.rst`` (views on the extracted wires, the top
balanced on measured latency, the partitions' output budgets held at the top,
flat timing passed), ``release.rst`` (``make signoff`` from a clean
checkout), ``spares.rst`` (the spare cells of release 1.1 and its
development build), ``throughput.rst`` (the throughput figure on
six-layer codewords), ``interface_rules.rst`` (the divider's rules around
the resets) and ``eco_resize.rst`` (the late ECO's repair with frozen cells
resized in place). Pictures of
the placed levels: ``check_partition_place.png``, ``symbol_partition_place.png``
and ``ldpc_decoder_place.png``; of the finished levels of the fourth build,
from their GDS: ``check_partition_route.png``, ``symbol_partition_route.png``
and ``ldpc_decoder_route.png``.
