Fourth build: partitions signed off, top on their views
========================================================

Run: ``make check_partition-finish`` and ``make symbol_partition-finish``
from a clean ``build/`` on the scripts of 74c7273, 4 threads a stage,
detailed route on 8 (check) and 6 (symbol) threads, the two side by side.
Sign-off: ``signoff run signoff/NAME.toml -j 4 --record``. The top:
``make ldpc_decoder-finish`` on these partitions' views, first on the scripts
of fadfbb3, then on those of the commit that added its ECO stage (see below).

What changed from the third build
---------------------------------

- **Macro clock buffers.** The third build's worst static IR drop at the
  check partition (0.772% against 0.75%) was the BUFx12 that clocks a FIFO
  macro 3 um below the north edge. Each such buffer drives two 25 fF clock
  pins and a short wire, so it is now a BUFx6f.
- **DRT-1231 in ECO routes.** The router's pass over a routed partition had
  stopped twice at the scan-enable pin of an unchanged flop. The ECO routes
  (the partitions' ECO stage, the late ECO and the top's new ECO stage) now
  read the pin from the router's output, destroy the wires of every signal
  net on its cell and route again, at most three times.
- **Router markers.** The partitions' ECO stage takes the nets within 0.5 um
  of a marker to its route, and gives markers left after that route two more
  rounds with the nets within 1 and 2 um.
- **Top repair after global route** sees the signal layers' capacitance
  raised by 1.17, as the partitions' repair does, with delay cells barred
  outside hold repair: the third top's sign-off had found 14 pins over the
  slew limit (up to 337 ps) where this repair had seen at most 289 ps.

Partitions
----------

The machine was new, so every stage ran from synthesis. Each partition took
about 70 minutes from floorplan to finished views (detailed route 28 minutes
for the check partition, 34 for the symbol partition).

==============================  ======================  ======================
Figure                          check_partition         symbol_partition
==============================  ======================  ======================
Global route, before repair     +29.9 / -2.7 ps         -9.3 / -6.9 ps
Global route, repaired          +15.0 / +14.2 ps,       +8.5 / +14.0 ps,
                                0 overflow              0 overflow
Detailed route                  0 markers               0 markers
Extracted, routed               +46.1 / -3.3 ps,        +5.7 / +9.0 ps,
                                0 slew or cap pins      10 slew or cap pins
ECO stage                       11 cells, 22 nets       10 cells, 38 nets
                                again, no DRT-1231      again
After the ECO stage             +46.8 / +3.1 ps,        +19.6 / +10.2 ps,
                                0 slew or cap pins      0 slew or cap pins
Sign-off setup, SS func         +40.1 ps                +19.6 ps
Sign-off hold, worst            +3.1 ps (FF)            +10.2 ps (FF)
Static IR drop, VDD / VSS       0.697% / 0.692%         0.581% / 0.636%
Cells, cell area                75,381, 9,755 um2       30,549, 3,500 um2
Sign-off verdict                SIGNOFF PASS            SIGNOFF PASS
==============================  ======================  ======================

Setup at SS and hold at FF. Up to global route the figures are OpenROAD's
estimates with the scaled capacitance; from the routed stage on they are RCX
extraction.

Reading:

- The check partition's worst IR drop is still a FIFO macro's clock buffer
  (``clkbuf_macro_u_fifo.g_slice[1].u_macro.u_macro``, 4.88 mV), now 0.697%.
- Neither partition's route left a marker, and neither ECO route met
  DRT-1231, so the partitions' retry was not exercised here. The late ECO's
  route did exercise the same retry (``late_eco.rst``): it got past the pin,
  but the second route in one session began from more markers than the first
  and stalled, so the late ECO now starts a session for each attempt. The
  partitions' and the top's ECO stages still retry in the same session.
- The check partition's hold margin at FF (+3.1 ps) is below the ECO stage's
  own aim of 6 ps. Its repair at a margin of 10 ps on extracted wires added
  11 cells, and the repaired nets' new wires took the rest. Flat timing, not
  yet run on this build, is where a smaller margin inside the partition
  would show.
- Both runs pass every group, with coverage 100% of lines and branches and
  90% of the mutants (symbol run), and write their figures to
  ``runs/signoff.csv``.

Top
---

Run: ``make ldpc_decoder-finish`` and then ``signoff run`` as below.
On these views, ``make ldpc_decoder-finish`` (fadfbb3) took 17 minutes from
the floorplan: global route -17.1 ps before repair and +0.4 / +14.8 ps after
it with the scaled capacitance (+9.6 / +14.7 ps on the third build's views
with the platform's), no overflow, no router marker. A sign-off run without
the function and project groups then passed electrical (no slew or
capacitance miss) and missed hold by 1.0 ps in shift at FF alone, from
``s_axi_rready`` to ``u_axi_registers.read_response``: shift runs the AXI
registers on ``clk`` through the opened divider gate, 21 ps after the mean
arrival from which the AXI inputs' budgets count. That run was stopped ahead
of its LVS and DRC, since the top was to change.

A shift-mode session at FF after global route read +15.1 ps on estimated
wires for that path and repaired nothing. The top now has an ECO stage like
the partitions': it extracts the routed top, times shift mode at FF alone on
those wires, and repairs hold where less than 5 ps is left. Its first form timed shift
mode itself, and read +4.6 ps; but with the enable held at 1 the divider's
clock gate passes no edge in OpenSTA, so the AXI registers were untimed in
that session too. The stage and the FF global-route session now time func
mode with shift's budgets added at the AXI inputs (a minimum input delay
from clk's mean arrival, beside the func one), which on the finished top with
sign-off's FF parasitics read +0.8 ps at ``read_ready`` against sign-off's
-0.6 ps. The FF session then read -14.1 ps before its repair and +15.1 ps
after; the ECO stage read +4.7 ps on the extracted route, added 2 cells with
a margin of 10 ps and routed them with no marker (87822ba).

``signoff run signoff/ldpc_decoder.toml -j 6 --record`` on that top passed
every check: setup +34.7 ps (``llr_first`` to ``u_llr_staging.fill_row[2]``
at SS), hold +10.4 ps (FF, func and shift alike), no slew or capacitance
miss, port-register skew 18.9 ps, DRC on 256 of the die's 1,280 windows (258
rules, 185,400 markers in the 17 rules that stock blocks break too, not
judged) in 65 minutes, LVS, IR drop 1.416% (VDD) and 1.558% (VSS), and the
levels check on both partitions' PASS. It ended FAIL all the same: its
pending rows for DRC and levels, removed from the file while it ran, had
been read at its start, and nothing failed under them. The same run
with ``-j 7`` after that ended **SIGNOFF PASS** (29 passed, DRC in 52
minutes). Its figures are in ``runs/signoff.csv``. The summed static IR drop
over the levels (``python3 flow/ir_sum.py``) is 2.113% (VDD) and 2.250% (VSS)
against 3%.

Scan shift
----------

``make scan_shift`` on the finished netlists: 8 chains pass at each
partition (8,778 and 2,995 flops), and the top, simulated flat with the
partitions' own netlists, passes its 8 chains (39,510 flops, 4,937 to 4,943 a
chain) in 1,243 s of simulation.

Flat timing
-----------

``python3 flow/flat_timing.py --threads 1 --sessions 2`` (the script that
``make flat_timing`` runs, two sessions side by side while other runs shared
the machine) on the three levels' sign-off outputs: the partitions' of this
build and the top's of 87822ba. About 7 minutes a session.

=====  ======  =========  =========  ========  ===========  ===========  ======
Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Cross. hold  Hold budget  Broken
=====  ======  =========  =========  ========  ===========  ===========  ======
func   SS      -20.8      -40.8      +26.6     +79.6        +19.8        0
func   FF      +209.8     0          +0.8      +0.8         -9.0         60
shift  SS      +934.2     0          +26.6     +79.6        +19.8        0
shift  FF      +968.1     0          +0.8      +0.8         -9.0         60
=====  ======  =========  =========  ========  ===========  ===========  ======

Slack in ps; the first build's figures were -66.9 ps of setup, -21.1 ps of
hold and 745 broken budgets (``flat_timing_signoff.rst``).

- The setup misses at SS are the top's input ports (``llr_first`` to
  ``u_llr_staging.fill_row[2]``, -20.8 ps; ``dec_ready`` to
  ``u_decision_output.beats_reserved[2]``, -13.0 ps). The top's SDC counts
  their budgets from the register nearest the mean clock arrival. Flat, that
  mean takes in every partition register and stands at 512 ps at SS; the top's
  own sign-off, which sees the partitions as blocks, takes only the top's
  registers. The top's registers are clocked earlier than the partitions'.
- The 60 broken budgets are all inputs of the symbol partition from the top's
  sequencer (``seq_ctl_label``, ``seq_rd_addr``, ``seq_wr_addr`` and the
  like), whose minimum outside delay falls up to 9.0 ps below the partition's
  reference clock at FF. No register misses hold: the budget is stricter than
  the partition's own paths.
- In the flat run the partitions' registers sit later than their views say:
  the check partitions' mean arrival at SS is 474 to 483 ps where the top's
  balance read 455 to 463 ps (pin plus the view's insertion delay), and the
  symbol partition's 503 ps where it read 460 ps. The views come from an SDC
  without a driving cell, so their insertion delay starts from a sharp edge at
  the clock pin; the top's clock wire gives that pin a real slew.

Next: the partitions' insertion delay
-------------------------------------

The top balances its tree against each view's insertion delay, the midpoint
of the view's ``min_clock_tree_path`` and ``max_clock_tree_path``. For the
symbol partition at SS these are 140.0 and 188.6 ps, a midpoint of 164.3 ps.
Timed alone on its own database and SPEF, with its view constraints and a
sharp edge at the clock port, the same partition's registers reach their mean
clock arrival (the one the SDC helper measures) at 244.9 ps, and 253.7,
260.8 and 266.4 ps for an input slew of 30, 60 and 90 ps; the check-node
partition's at 273.8 ps from a sharp edge (an openroad session on the
finished databases, not part of the flow). The midpoint of the two extreme branches
lies well below the registers' mean, which fits the flat run's finding that
the partitions' registers sit later than the top's balance assumes. Balancing
against the partitions' measured mean, at the top's slew at their clock pins,
is the next change to the top's tree; it moves the flat input budgets and the
symbol partition's broken hold budgets the same way.
