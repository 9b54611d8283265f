# Cumin-LDPC

Cumin-LDPC is a soft-decision decoder for a quasi-cyclic GF(16) LDPC code of
1,024 symbols (4,096 bits) at rate 7/8, for the reads of an SSD controller
that fail hard-decision decoding. It decodes in layers with the two-deviation
trellis form of extended min-sum, and is built in ASAP7 at 1.0 GHz as a top
level (`ldpc_decoder`) with four copies of a check-node partition
(`check_partition`) and one symbol partition (`symbol_partition`), 57 SRAM
macros in all.

<img src="runs/ldpc_decoder_route.png" width="300" alt="Finished top level">
<img src="runs/check_partition_route.png" width="150" alt="Routed check-node partition">
<img src="runs/symbol_partition_route.png" width="135" alt="Routed symbol partition">

Every level is **signed off** (`signoff run`, SIGNOFF PASS): the partitions'
fourth build (scripts of 74c7273) and the top on their views (87822ba),
`runs/fourth_build.rst`. Check-node partition +40.1 / +3.1 ps of setup and
hold, symbol partition +19.6 / +10.2 ps, top +34.7 / +10.4 ps (timed with the
partitions' views); no router marker; DRC clean (the top on 256 of its 1,280
windows) and LVS passes at every level; static IR drop 0.697%, 0.636% and
1.558%, summed 2.250% against 3%. The top's first whole run passed every
check but ended FAIL on two pending rows that it had read at its start; the
second, after they were removed, ended SIGNOFF PASS. Flat timing across the
levels, the project's own check, still misses: setup -20.8 ps at SS on the
top's input ports, and 60 of the symbol partition's input hold budgets at FF
by up to 9.0 ps. The late ECO is not finished. Each open item stands in
`signoff/pending`, among them the check-node partition's size, 2.8 times the
plan (see `runs/synthesis.rst`).

The late change (PAIR_OFFSET on the pair minimum of each merge tree) is an
ECO on the frozen check-node partition. Its RTL, model, bench and
specification changes are patches in `eco/`, which `make eco-tree` applies to
a copy in `build/eco/tree`; `make check_partition_eco` patches a copy of the
frozen database, and `signoff/check_partition_eco.toml` signs it off to the
same limits. On the frozen partition the patch adds 6,083 cells and removes
3,467, and the placed netlist is proved equal to the patched RTL's netlist,
but its detailed route has not yet finished (`runs/late_eco.rst`). On the
fourth build the route stopped with DRT-1231 at an unchanged flop's scan-in
pin (pair_partial_q[13]/SI); a second attempt in the same session got past
the pin but stalled near 5,700 markers after ten passes. Each attempt now has
a session of its own: the second session, with that flop's wires destroyed,
passed the pin and fell to 1,095 markers after twelve passes, and was still
routing when this session's runs ended.

The RTL is frozen at commit e98877d. Later RTL changes need a reason from a
report, a review or a failing test. The outlines that the utilization targets
gave are the dies below, and their areas stand as goals in each level's
sign-off configuration.

| Level | Die | Core | Die area |
|---|---|---|---|
| check_partition | 100.008 x 197.916 um | 97.848 x 195.750 um | 19,793 um2 |
| symbol_partition | 89.208 x 176.280 um | 87.048 x 173.880 um | 15,726 um2 |
| ldpc_decoder | 313.200 x 396.360 um | 313.200 x 396.090 um | 124,140 um2 |

## Targets

Each figure names the commit of the scripts and the run that made it. The runs
are recorded in `runs/`, and the sign-off figures are in `runs/signoff.csv`.
SRAM timing and power rest on typical-only views and are estimates.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Sign-off setup slack at SS, func, extracted | not negative | +40.1 ps (check), +19.6 ps (symbol), +34.7 ps (top, timed with the partitions' views) | 74c7273 (partitions) and 87822ba (top), `signoff run` of each level, `runs/fourth_build.rst` |
| Sign-off hold slack, worst corner | not negative | +3.1 ps (check, FF), +10.2 ps (symbol, FF), +10.4 ps (FF, func and shift) (top) | 74c7273 and 87822ba, `signoff run` |
| Shift mode setup at SS (100 MHz) | not negative | +3.64 ns (check), +3.63 ns (symbol) | 74c7273, `signoff run` |
| Slew and capacitance limits | none over | none over at any level | 74c7273 and 87822ba, `signoff run` |
| Partition port budgets, flat with extracted parasitics | held at every partition pin | 60 inputs of the symbol partition broken at FF in each mode (by up to 9.0 ps), none at SS; flat setup -20.8 ps at SS (top input ports, whose budgets count from the mean over every register when flat), hold +0.8 ps at FF | 74c7273 and 87822ba, `flow/flat_timing.py` on the sign-off outputs, `runs/fourth_build.rst` |
| Skew at port registers | within 5% of the period or 30 ps of the mean | 8.6 ps (check), 18.3 ps (symbol), 18.9 ps (top) | 74c7273 and 87822ba, `signoff run` |
| Throughput, three-iteration codewords | at least 3,500 Mb/s | 3,846 Mb/s (1,065 cycles a codeword) | e98877d, bench run `workload` |
| Cycles per iteration | at most 300 | held by an RTL assertion in every bench run | e98877d, `make bench` |
| Check-node utilization and outline | 54%, 2:1, pin edge long | 54.6% at the floorplan (58.3% finished), 2.001:1, pins east | 74c7273, `make targets` |
| Symbol utilization and outline | 48%, 1:2 | 48.9% at the floorplan (53.7% finished), 1:1.998 | 74c7273, `make targets` |
| Top channels | at most 12 um | 11.988 um beside the symbol partition; the free area above it is 109.8 um wide | 87822ba, `make targets` |
| SLVT share of cells | at most 25% per level | 0.5% (check), 0.5% (symbol), 0.8% (top) | 74c7273 and 87822ba, `make targets` |
| Static IR drop per rail | 3% (0.75% per partition, 2.25% top) | 0.697% (check), 0.636% (symbol), 1.416% (VDD) and 1.558% (VSS) at the top; summed 2.113% (VDD) and 2.250% (VSS) | 74c7273 and 87822ba, `signoff run` of each level and `python3 flow/ir_sum.py` |
| SRAM power against the stated figures | 5.1 mW per check partition, 19.2 mW symbol | 6.35 mW (check), 21.52 mW (symbol), from the workload on the final netlists | 74c7273, `signoff run` |
| Cells per level | about 24,000, 18,000, 12,000 | synthesized 67,354, 19,407, 5,633; finished 75,381, 30,549 and 8,029 | 74c7273 and 87822ba, `signoff run`; 1d0bd25, `runs/synthesis.rst` |
| Pair-minimum stage slack at SS | at least 350 ps | 394.3 ps (input tree), 470.5 ps (output tree) | acce1e8, `runs/placement.rst` |
| Coverage | 90% of lines and branches | 100% and 100% | e98877d RTL, `signoff run` of each partition |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 18 of 20 (check's run), 27 of 30 and 18 of 20 (symbol's run) | e98877d RTL, `signoff run` of each partition, `runs/mutants.rst` |
| Four-state reset simulation | no unknown control output after reset | 5 scenarios pass | e98877d, `make four_state` |
| Scan | full scan, chains at every level | 8 chains a level; shift passes through every chain of every level's final netlist, the top flat through the partitions (1,097 to 1,098, 374 to 375 and 4,937 to 4,943 flops a chain, 39,510 in all) | 74c7273 and 87822ba, `make scan_shift` |
| Clock-pin slew at TT | at most 60 ps | 21.2 ps (check), 19.8 ps (symbol), 20.3 ps (top) | 74c7273 and 87822ba, `signoff run` |
| Routing | no router marker | 0 at every level | 74c7273 and 87822ba, `signoff run` |
| DRC, LVS, antenna | clean | clean at every level, the top on 256 of its 1,280 windows; LVS passes at every level (DRC on the deck's sampled windows, no class beyond a stock block's; LVS by connectivity, as ASAP7 has no deck; no antenna rules) | 74c7273 and 87822ba, `signoff run` |

## Documents

- `doc/specification.rst`: the code, the decoding arithmetic, the schedule,
  the partition interfaces, and the floorplan and clocking.
- `doc/interface.rst`: ports, framing, registers and resets.
- `doc/integration.rst`: clocks, port timing, partition boundaries and power
  for the chip team.
- `doc/design_review.rst`: the review of the plan and what covers each finding.
- `doc/reference_model.rst`: the bit-exact reference model, the code checks
  and the frame error rates.
- `runs/`: the table of runs, a record of each run that decided something, and
  the layout pictures.

## Building and testing

The test command, which CI runs, is

    make -j3 ci

It lints the RTL, runs the testbench, its coverage and its mutants through
`signoff` and the four-state reset simulation. Beside these it takes
`check_partition` through synthesis and placement, runs `signoff run --early`
on every level, checks the placed design against the floorplan and scan targets and the
check-node floorplan against its utilization and outline. CI's run of
f22b89b took 1,059 s (17.7 minutes) with `.ci/run` from an empty checkout.
Other targets:

| Target | What it does |
|---|---|
| `make bench` | testbench and mutants through `signoff` |
| `make cases` | test cases from the reference model |
| `make LEVEL-STAGE` | one stage of one level and those before it: synth, floorplan, place, clock, global_route, route, eco, finish |
| `make LEVEL-signoff`, `make signoff` | `signoff run` on one level, or every level from a clean checkout, partitions first, then the project's own checks |
| `make LEVEL-picture` | the finished layout's routing layers as a PNG |
| `make LEVEL-place-timing` | placed timing at the slow and fast corners |
| `make early` | `signoff run --early` on every level |
| `make flat_timing` | flat timing of all levels from their sign-off outputs, with the partitions' port budgets |
| `make four_state` | four-state reset simulation in Icarus |
| `make targets` | utilization, outlines, SLVT share and top channels of the finished levels, and the summed IR drop |
| `make scan_shift` | scan shift simulation of every chain in each level's final netlist, in Icarus |

A stage is redone when the content of its inputs changes. Results go to
`build/`, which may be a link to a cache folder.

Required tools, all installed on the build machine: `signoff` (the project's
sign-off command; only its SIGNOFF PASS counts as signed off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, and Python 3 with
numpy.
