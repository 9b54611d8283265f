# Cumin-LDPC

Cumin-LDPC is a soft-decision decoder for a quasi-cyclic GF(16) LDPC code of
1,024 symbols (4,096 bits) at rate 7/8, for the reads of an SSD controller
that fail hard-decision decoding. It decodes in layers with the two-deviation
trellis form of extended min-sum, and is built in ASAP7 at 1.0 GHz as a top
level (`ldpc_decoder`) with four copies of a check-node partition
(`check_partition`) and one symbol partition (`symbol_partition`), 57 SRAM
macros in all.

<img src="runs/ldpc_decoder_floorplan.png" width="260" alt="Finished top level: partitions, staging macros, top cells and the top's own signal wires">
<img src="runs/check_partition_route.png" width="130" alt="Routed check-node partition">
<img src="runs/symbol_partition_route.png" width="118" alt="Routed symbol partition">

The first picture is the finished top (`make ldpc_decoder-picture`, second release run at 73aa02d): the five
partitions (blue), the staging RAMs (orange), the top's cells and its own
signal wires by layer, without the M5 to M9 supply mesh that covers the GDS.
The other two are the partitions' routing layers from their GDS.

**Release 1.1, in progress (`runs/spares.rst`).** Release 1.0 (73aa02d)
stays as released and is still built by `make -k -j4 signoff` from a clean
checkout of that commit. Release 1.1 adds spare cells at every level with the
RTL and the synthesized netlists unchanged: clusters of fourteen x1 L cells
and a tie cell on a 20 um grid (18 um in the symbol partition), 46 in each
check-node partition, 26 in the symbol partition and 24 at the top, made
after global placement, fixed, dont_touch, with every spare flop clocked from
`clk` and on a scan chain (*Cumin-LDPC specification*, section Spare cells;
`doc/integration.rst` for how a metal-only change takes them). The cause of
the top's one different mirroring choice was found in the tool's source (its
pass orders nets by their addresses), and the flow's own pass takes the cells
by name instead: three runs of each level's placement stage gave the same
database, the top's among them, and both partitions' databases came out the
same on two machines. `make digests` and `make digest_check` write and check
a digest of every finished level; the digests of 1.1 are not written yet. The
partition ECO stage repairs hold with a 15 ps margin (10 ps in the symbol
partition) and takes a second round where the first leaves less than its
margins; the symbol partition's ECO routes every net again from its global
route, since its incremental route stopped at DRT-1231 and left 175 markers.
On the 1.1 development build of 2026-12-28 (59df5cf from an empty
`build/`, `runs/eco_resize.rst`) the check-node partition ends **SIGNOFF
PASS** (setup +30.2 ps, hold +11.2 ps at FF; setup is 9.9 ps below 1.0's),
the symbol partition **SIGNOFF PASS** (+9.5/+8.9 ps) and the top **SIGNOFF
PASS** (+35.7/+10.0 ps, DRC on 256 windows, LVS, IR 1.573%), each run with
`--record`, so that `runs/signoff.csv` holds this build's figures for the
frozen design's three levels. Flat timing **PASSED** in func and shift at SS
and FF with no broken budget (+29.4/+8.9 ps, least budget +43.7 ps at SS and
+23.2 ps at FF), scan shift passes at every level with every spare flop on a
chain, and the pair-minimum stage keeps 396.4 ps at its worst against the
350 ps reserve. The late ECO's repair gives a frozen cell its old master back
where the wider master that repair chose does not fit beside its neighbours
(a frozen cell keeps its place, so the two would overlap), repairs again
around it, and removes no buffer; by the Makefile's chain the ECO partition
then ends at +22.3 ps of setup and +10.2 ps of hold on its extracted wires
(79,200 cells), and its sign-off run with `--record` ends **SIGNOFF PASS**
(IR 0.695%, `[frozen]` pins, pin order, outline and placement with 0
changes, 29 of 30 and 18 of 20 mutants). The ECO design's top on this
build, also run with `--record`, ends **SIGNOFF PASS** (30 checks: setup
+35.7 ps, hold +10.0 ps, DRC on 256 windows, LVS, IR 1.573%, `[frozen]`
netlist, placement, pins, pin order and outline of the top with 0 changes);
flat timing of the ECO design **PASSED** (+22.3/+8.9 ps, no broken
budget), its scan shift passes (8,839 flops), the offset stage keeps 52.8 ps
at its worst, and `make targets` passes on every finished database of both
designs (`runs/eco_resize.rst`).
Open: the release run of 1.1 and its `--release` runs, the 1.1 digests and
`make handoff`; the 6-hour schedule is not shown (the late ECO's chain took
2 h 48 min of this build, from the patch at 03:54 to its finish at 06:42);
the spare-level trial at SS
(R16, `make spare_trial`) put one spare XOR2 on a real path 19.9 um away on
the 2026-12-26 build's check-node partition: +42.3 ps of arrival at SS (slack -56.4 ps
with the flop's setup time), within the plan's 60 ps.
Release 1.0 remains the signed-off release.

**State (fifth build, `runs/fifth_build.rst`).** The partitions (scripts of
6c36ab9: their finish stage redone, timing views now on the extracted wires)
each end **SIGNOFF PASS**. The top was rebuilt on those views and balanced on
the partitions' measured clock latency; with its side of the partitions'
output hold budgets repaired in its ECO stage (545e3cf), **flat timing of the
frozen design passes** in func and shift at SS and FF with no broken budget
(setup +19.6 ps, hold +3.1 ps, least budget margin +32.5 ps), and the top's
own run on that database ends **SIGNOFF PASS** (setup +42.2 ps, hold +12.6
ps, DRC clean on the deck's 256 sampled windows, LVS, IR drop 1.558%; summed
over the levels 2.114% and 2.250% against 3%). The frozen design is signed off
at every level and flat. The thinnest margin is the check-node partition's
hold at FF, +3.1 ps (inside the partition, the same figure flat).

The views of the fourth build understated every delay inside the partitions:
they were extracted in the view's session without the via resistances that the
flow's own extraction sets (every via 0 ohm). The symbol partition's registers
read 148 ps after a sharp clock edge there and 245 ps on the extracted SPEF,
the same as sign-off's. That, and the top's balance against the views'
insertion delay, was the cause of the fourth build's flat misses.

The late change (PAIR_OFFSET on the pair minimum of each merge tree) is an
ECO on the frozen check-node partition. Its RTL, model, bench and
specification changes are patches in `eco/`, which `make eco-tree` applies to
a copy in `build/eco/tree`; `make check_partition_eco` patches a copy of the
frozen database (6,083 cells added, 3,467 removed, the 15 new registers put
on the scan chains) and routes the whole placement from no wires, every frozen
cell in place, as the frozen flow routes: 0 router markers in 14 passes.
New port registers then move into the pin fence, hold is repaired, and the
finished ECO reads +17.2 ps of setup at SS and +10.5 ps of hold at FF on its
extracted wires, with the offset stage keeping 72.2 ps at its worst
(`runs/late_eco.rst`). Scan shift passes through all 8 chains of the ECO
netlist (8,793 flops). `signoff run signoff/check_partition_eco.toml` on it
ends **SIGNOFF PASS** (setup +17.2 ps, hold +10.5 ps, IR drop 0.695%, 78,096
cells; `[frozen]` keeps pins, pin order, outline and placement: no frozen
cell or macro moved, the 3,467 removed cells listed). Flat timing of the ECO
design, the ECO partition in all four places, passes in func and shift at SS
and FF with no broken budget (setup +17.1 ps, hold +10.2 ps).
The top's sign-off with the ECO partition's views in all four places
(`signoff/ldpc_decoder_eco.toml`, on the frozen top's layout read back with
the ECO abstract and streamed with the ECO layout) ends **SIGNOFF PASS** (30
checks: setup +42.2 ps, hold +12.6 ps, DRC clean on the sampled windows, LVS,
`[frozen]` netlist, placement, pins and outline of the frozen top kept, and
levels on the ECO partition's own run). Its first whole run had failed only
`levels`, which looked for a run named `check_partition`; the configuration
now names the ECO partition's run. Both designs are signed off at every level
and flat.

**Second release run (`runs/release.rst`).** `make -k -j4 signoff
SIGNOFF_THREADS=7 SIGNOFF_FLAGS=--record` from a clean checkout of 73aa02d
with an empty `build/`, started 2026-12-25 01:19 UTC; the checkout was not
changed during the run. Every level was rebuilt from synthesis, the late ECO
by the Makefile's chain with no hand step. **SIGNOFF PASS** at the symbol
partition (+19.6/+10.2 ps, 03:06), the check partition (+40.1/+3.1 ps, 03:44)
and the top (+42.2/+12.6 ps, DRC clean on 256 windows, LVS, IR 1.558%,
06:12). Flat timing of the frozen design **PASSED** in func and shift at SS
and FF with no broken budget (+19.6/+3.1 ps, least budget margin +41.6 ps at
SS and +32.5 ps at FF), and so did `make targets` and the pair-minimum
stage slack. The ECO partition, built by the Makefile's chain, ends **SIGNOFF PASS**
(+7.3/+6.7 ps, `[frozen]` 0 changes, 06:53). Every
database that this run and the first release run both kept is the same byte
for byte, the ECO's among them, except the top's from placement on: the
first run's second part had placed the top with one flop mirrored the other
way (the placement stage's mirroring pass chose differently once in four
runs of the same inputs), which explains why that rebuilt top differed; this
run's top repeats the first part's and the fifth build's figures.
The ECO design's top ends **SIGNOFF PASS** (+42.2/+12.6 ps, DRC clean on 256
windows, LVS, `[frozen]` 0 changes of the top, levels on this run's
partitions; its 7-worker start was stopped and the same make target run
again with 12 workers to end within the session, 08:16), and flat timing of
the ECO design **PASSED** in func and shift at SS and FF with no broken
budget (+7.3/+6.7 ps, least budget +45.2 ps at SS and +32.5 ps at FF), as
did the ECO scan shift (8,793 flops) and the offset stage slack (70.4 ps at
its worst). The run took 7 h 11 min, and `make handoff` then built both designs' views
on its build (56 files listed each). `signoff run --release` on this build
ends **SIGNOFF PASS** at every level of both designs (lock and record among
their checks): the partitions and the ECO partition in that session, and the
two tops in the next one on the same build (side by side with 7 workers
each, 108 and 109 minutes, setup +42.2 ps and hold +12.6 ps at both; the
checkout then at 31fa7a9, whose changes from 73aa02d are records only).

**Release 1.0 is commit 73aa02d: signed off.** Both designs, the frozen one
and the one with the late ECO, are signed off at every level (SIGNOFF PASS)
and flat in the release run from a clean checkout of that commit, and
`signoff/pending` is empty. Every level of both designs also ends SIGNOFF
PASS with `--release` on that run's build. The first release run (2026-12-24)
was stopped by a Makefile fault and ended in two parts on a rebuilt top
(0e7088b); there `--release` passed at both partitions and the ECO
partition, and the top's failed only on its mutants bench, which sign-off
could not start ("Text file busy" with 14 workers).

**Open.** `signoff/pending` holds no row. The release run takes about seven
hours on this machine, close to a session's length: the check partition,
the ECO's chain after it and the ECO top's sign-off run one after another. The top's
placement stage made one different choice in its mirroring pass once in four
runs of the same inputs (one flop's orientation); from there on its figures
differ (setup +51.2 against +42.2 ps at sign-off), and the cause inside the
tool is not known. The core-reset bench
run decodes a full codeword after every 32nd of its first 192 resets (the
bench's 40 s budget, which gate simulation and mutants repeat); `make
reset_depth` runs it outside sign-off's bench with a full codeword after
every reset. The ECO that the Makefile's chain builds (+7.3 ps setup, +6.7
ps hold) has thinner margins than the earlier ECO database, which took a
second repair round by hand-run steps (+17.2/+10.5 ps, `runs/late_eco.rst`).
The check partition's hold at FF, +3.1 ps, is the thinnest margin of the
frozen design. The top's registers are clocked 25 to 44 ps after the
partitions' at SS, which the top's ECO stage answers with delay on its side of
the partitions' output budgets. The partitions' and the top's ECO stages
still retry DRT-1231 in one session. Two makes started side by side in one
build once failed at once on `build/stamps/views.new`, which both wrote; each
make now writes its stamp hash to a file of its own and renames it (six
makes of one stamp at once left it unchanged), but two makes may still build
one stage at the same time: run one make with `-j`.

The RTL is frozen at commit e98877d. Later RTL changes need a reason from a
report, a review or a failing test. The outlines that the utilization targets
gave are the dies below; their areas are the `die_area_um2` goals of the
specification's limits.

| Level | Die | Core | Die area |
|---|---|---|---|
| check_partition | 100.008 x 197.916 um | 97.848 x 195.750 um | 19,793 um2 |
| symbol_partition | 89.208 x 176.280 um | 87.048 x 173.880 um | 15,726 um2 |
| ldpc_decoder | 313.200 x 396.360 um | 313.200 x 396.090 um | 124,140 um2 |

The centre column above the symbol partition (113.2 x 110.0 um, 12,452 um2)
is an open area that the outlines leave: two check-node partitions stacked on
each side set the die's height, and the top's logic and staging stand south
of the symbol partition by the data flow. It holds no cell and no row, only
the M5 to M9 supply straps (`make targets`). It is no channel: every channel,
a gap between facing partition edges or between a partition edge and the die
edge, is at most 11.988 um.

## Targets

Each figure names the commit of the scripts and the run that made it. The runs
are recorded in `runs/`, and the sign-off figures are in `runs/signoff.csv`.
The rows of the three frozen levels come from the 1.1 development build of
2026-12-28 (59df5cf, each level's `signoff run` with `--record`).
The ECO partition's and the ECO top's rows come from the same build (14e3003,
with `--record`).
The second release run (`runs/release.rst`) rebuilt every level from a
clean checkout of 73aa02d; its frozen-design figures equal the fifth
build's. The ECO rows name the build that each comes from.
SRAM timing and power rest on typical-only views and are estimates.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Sign-off setup slack at SS, func, extracted | not negative | +40.1 ps (check), +19.6 ps (symbol), +42.2 ps (top, timed with the partitions' views) | 73aa02d, `signoff run` of each level in the second release run, `runs/release.rst` |
| Sign-off hold slack, worst corner | not negative | +3.1 ps (check, FF; the thinnest margin), +10.2 ps (symbol, FF), +12.6 ps (top, FF, func and shift) | 73aa02d, `signoff run` in the second release run |
| Shift mode setup at SS (100 MHz) | not negative | +3.64 ns (check), +3.63 ns (symbol), +923.7 ps (top's own run); +923.7 ps flat | 73aa02d, `signoff run`; `make flat_timing`, second release run |
| Slew and capacitance limits | none over | none over at any level (top: worst slew 266.6 ps at SS, 269.2 ps at FF; its ECO stage found no slew or capacitance miss at FF to repair) | 73aa02d, `signoff run` in the second release run |
| Partition port budgets, flat with extracted parasitics | held at every partition pin | held at every pin in func and shift at SS and FF (least margin +41.6 ps at SS, +32.5 ps at FF); flat setup +19.6 ps at SS, hold +3.1 ps at FF | 73aa02d, `make flat_timing` on the second release run's sign-off outputs, `runs/release.rst` |
| Skew at port registers | within 5% of the period or 30 ps of the mean | 8.6 ps (check), 18.3 ps (symbol), 22.3 ps (top) | 73aa02d, `signoff run` in the second release run |
| Throughput, three-iteration codewords | at least 3,500 Mb/s | 3,615 Mb/s (1,133 cycles a codeword), on codewords that run all six layers | bcd0055, bench run `workload` of `make bench` |
| Cycles per iteration | at most 300 | held by an RTL assertion in every bench run | e98877d, `make bench` |
| Check-node utilization and outline | 54%, 2:1, pin edge long | 54.6% at the floorplan (58.3% finished), 2.001:1, pins east | 6c36ab9, `make targets` |
| Symbol utilization and outline | 48%, 1:2 | 48.9% at the floorplan (53.7% finished), 1:1.998 | 6c36ab9, `make targets` |
| Top channels | at most 12 um | widest 11.988 um (beside the symbol partition); the centre column above it is an open area, not a channel (113.2 x 110.0 um, no cell or row) | 73aa02d, `make targets` in the second release run; `make channels_test` fails a 14.004 um channel |
| SLVT share of cells | at most 25% per level | 0.5% (check), 0.5% (symbol), 0.9% (top) | 73aa02d, `make targets` in the second release run |
| Static IR drop per rail | 3% (0.75% per partition, 2.25% top) | 0.697% (check), 0.636% (symbol), 1.416% (VDD) and 1.558% (VSS) at the top; summed 2.114% (VDD) and 2.250% (VSS) | 73aa02d, `signoff run` of each level and `make targets` in the second release run |
| SRAM power against the stated figures | 5.1 mW per check partition, 19.2 mW symbol | 6.35 mW (check), 21.52 mW (symbol): the stated figures plus the macros' Liberty leakage (128.9 uW each) and output switching; the IR-drop analysis places the same powers (`doc/integration.rst`) | 6c36ab9, `signoff run` |
| Cells per level | planned 67,000, 20,000 and 6,000 (the specification's limits, corrected at the first synthesis from 24,000, 18,000 and 12,000) | synthesized 67,354, 19,407, 5,633; finished 75,381, 30,549 and 8,174 | 6c36ab9 and 545e3cf, `signoff run`; 1d0bd25, `runs/synthesis.rst` |
| Pair-minimum stage slack at SS | at least 350 ps | 393.3 ps (worst of the four merge trees: unit 0 input tree; 409.6, 435.7 and 472.9 ps for the others) on the finished frozen partition's extracted wires | 6c36ab9 database, `make pair_stage_slack`; the same in the second release run (73aa02d) |
| Coverage | 90% of lines and branches | 100% and 100% | e98877d RTL, `signoff run` of each partition |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 18 of 20 (check's run), 27 of 30 and 18 of 20 (symbol's run) | e98877d RTL, `signoff run` of each partition, `runs/mutants.rst` |
| Core reset at every LLR beat, then a full decode | a clean codeword after each reset (design review R6) | passes: 192 unpaired resets each followed by a decoded codeword, 64 paired with the decision port | this commit's bench, `make reset_depth` (15 s); `make reset_depth_test` fails the changed RTL |
| Four-state reset simulation | no unknown control output after reset | 5 scenarios pass | e98877d, `make four_state` |
| Scan | full scan, chains at every level | 8 chains a level; shift passes through every chain of every level's final netlist, the top flat through the partitions (1,097 to 1,098, 374 to 375 and 4,937 to 4,943 flops a chain, 39,510 in all) | 73aa02d, `make scan_shift` on the second release run's final netlists (the top with its ECO-stage cells) |
| Clock-pin slew at TT | at most 60 ps | 21.2 ps (check), 19.8 ps (symbol), 23.9 ps (top) | 73aa02d, `signoff run` in the second release run |
| Routing | no router marker | 0 at every level | 73aa02d, `signoff run` in the second release run |
| DRC, LVS, antenna | clean | clean at every level, the top on 256 of its 1,280 windows; LVS passes at every level (DRC on the deck's sampled windows, no class beyond a stock block's; LVS by connectivity, as ASAP7 has no deck; no antenna rules) | 73aa02d, `signoff run` in the second release run |
| Late ECO: check-node partition sign-off | SIGNOFF PASS, frozen pins, outline and placement | SIGNOFF PASS: setup +17.2 ps (SS), hold +10.5 ps (FF), IR 0.695%, 6,182 cells added and 3,467 removed, 0 frozen cells moved, 29 of 30 and 18 of 20 mutants | 435c6cd, `signoff run signoff/check_partition_eco.toml`, `runs/late_eco.rst` |
| Late ECO, second release run: check-node partition sign-off | SIGNOFF PASS, frozen pins, outline and placement | SIGNOFF PASS: setup +7.3 ps (SS), hold +6.7 ps (FF), IR 0.695%, 78,081 cells, `[frozen]` 0 changes (3,467 removed cells excepted); built by the Makefile's chain, the same databases byte for byte as the first release run's | 73aa02d, `signoff run signoff/check_partition_eco.toml` in the second release run, `runs/release.rst` |
| Late ECO, first release run: check-node partition sign-off | SIGNOFF PASS, frozen pins, outline and placement | SIGNOFF PASS: setup +7.3 ps (SS), hold +6.7 ps (FF), IR 0.695%, 78,081 cells, `[frozen]` passed; built by the Makefile's chain with one repair round | 0fbe386, `signoff run signoff/check_partition_eco.toml` in the first release run, `runs/release.rst` |
| Late ECO, second release run: flat timing, ECO partition in all four places | held at every partition pin | passed in func and shift at SS and FF, no broken budget; setup +7.3 ps, hold +6.7 ps, least budget +45.2 ps (SS) and +32.5 ps (FF) | 73aa02d, `make flat_timing_eco` on the second release run's sign-off outputs, `runs/release.rst` |
| Late ECO, second release run: the top with the ECO partition | SIGNOFF PASS, the frozen top unchanged | SIGNOFF PASS: setup +42.2 ps, hold +12.6 ps, DRC clean on 256 windows, LVS, IR 1.558%, `[frozen]` netlist, placement, pins, pin order and outline of the top with 0 changes | 73aa02d, `make ldpc_decoder_eco-signoff` with `--record` (12 workers), `runs/release.rst` |
| Late ECO, second release run: offset stage slack at SS and scan | positive; the 15 new registers on the chains | 70.4 ps worst (unit 1 output tree), 152.8 to 227.5 ps in the others; 8 chains pass shift, 8,793 flops | 73aa02d, `make pair_stage_slack_eco` and `make check_partition_eco-scan_shift` in the second release run |
| Late ECO, first release run: flat timing, ECO partition in all four places | held at every partition pin | passed in func and shift at SS and FF, no broken budget; setup +7.3 ps, hold +6.7 ps, least budget +44.5 ps (SS) and +36.2 ps (FF) | 0fbe386 (ECO partition) and 0e7088b (top), `make flat_timing_eco` on the first release run's sign-off outputs, `runs/release.rst` |
| Late ECO: flat timing, ECO partition in all four places | held at every partition pin | passed in func and shift at SS and FF, no broken budget; setup +17.1 ps, hold +10.2 ps | 435c6cd (ECO) and 545e3cf (top), `flow/flat_timing.py --reports build/flat_timing_eco` |
| Late ECO: offset stage slack at SS | positive (the frozen stage kept at least 350 ps for it) | 72.2 ps worst (unit 1 output tree, 472.9 ps frozen); 152.5 to 224.5 ps in the others | 435c6cd, `make pair_stage_slack_eco` |
| Late ECO: scan | the 15 new registers on the chains | 8 chains pass shift through the ECO netlist, 8,793 flops | 435c6cd, `make check_partition_eco-scan_shift` |
| Late ECO: the top with the ECO partition | SIGNOFF PASS, the frozen top unchanged | SIGNOFF PASS: setup +42.2 ps, hold +12.6 ps, DRC clean on 256 windows, LVS, [frozen] netlist and placement kept | 21134b7, `signoff run signoff/ldpc_decoder_eco.toml` (`make ldpc_decoder_eco-signoff`) |
| Late ECO, first release run: the top with the ECO partition | SIGNOFF PASS, the frozen top unchanged | SIGNOFF PASS: setup +51.2 ps, hold +11.1 ps, DRC clean on 256 windows, LVS, IR 1.558%, `[frozen]` netlist, placement, pins, pin order and outline of the rebuilt top with 0 changes | 0e7088b, `make ldpc_decoder_eco-signoff` with `--record`, `runs/release.rst` |
| Release 1.1 (development): spare cells | clusters on a 20 um grid, about 36, 25 to 30 and 25; each level holds its full set | 46 (check), 26 (symbol, 18 um grid), 24 (top); `flow/spares_check.tcl` passes on the finished partitions and the placed top (farthest cell 21.6, 35.1 and 26.1 um from a cluster) | 9c23496, development build of 2026-12-26, `runs/spares.rst` |
| Release 1.1 (development): repeatable placement | three runs of each level's placement stage give the same database | 3 of 3 at every level; both partitions' databases also the same on two machines | 9c23496 (top), 0109c56 (partitions), `flow/place_repeat.sh`, `runs/spares.rst` |
| Release 1.1 (development): symbol partition sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +9.5 ps (SS), hold +8.9 ps (FF), IR 0.529%, cell area 3,545.2 um2 | build of 59df5cf of 2026-12-28, `make symbol_partition-signoff SIGNOFF_FLAGS=--record`, `runs/eco_resize.rst` |
| Release 1.1 (development): the top's sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks: setup +35.7 ps (SS), hold +10.0 ps (FF, func and shift), DRC on 256 windows, LVS, IR 1.573%, cell area 1,203.2 um2 with the spares; run with `--record`, which writes the figures and compares none | build of 59df5cf of 2026-12-28, `make ldpc_decoder-signoff SIGNOFF_FLAGS=--record`, `runs/eco_resize.rst` |
| Release 1.1 (development): flat timing | held at every partition pin | passed in func and shift at SS and FF, no broken budget; setup +29.4 ps, hold +8.9 ps, least budget +43.7 ps (SS) and +23.2 ps (FF) | build of 59df5cf of 2026-12-28, `make flat_timing`, `runs/eco_resize.rst` |
| Release 1.1 (development): spare flops on the scan chains (R17) | every spare flop on a chain | 46 of 46 (check), 26 of 26 (symbol), 234 of 234 at the top flat (39,744 flops); shift passes at every level | build of 59df5cf of 2026-12-28, `make scan_shift`, `runs/eco_resize.rst` |
| Release 1.1 (development): check-node partition hold at FF | at least +5 ps, unless that costs setup at SS below the frozen design's figure | SIGNOFF PASS: hold +11.2 ps (FF), setup +30.2 ps (SS), IR 0.693%, cell area 9,868.2 um2; setup is 9.9 ps below 1.0's +40.1 ps, so the condition is not met as written (at a 10 ps margin on 2026-12-25: +7.5 and +31.2 ps) | build of 59df5cf of 2026-12-28, `make check_partition-signoff SIGNOFF_FLAGS=--record`, `runs/eco_resize.rst` |
| Release 1.1 (development): pair-minimum stage slack at SS | at least 350 ps | 396.4 ps (unit 0 input tree; 400.6, 432.6 and 469.6 ps in the others) on the finished partition's extracted wires | build of 59df5cf of 2026-12-28, `make pair_stage_slack`, `runs/eco_resize.rst` |
| Release 1.1 (development): late ECO, check-node partition sign-off | SIGNOFF PASS, frozen pins, outline and placement | SIGNOFF PASS: setup +22.3 ps (SS), hold +10.2 ps (FF), IR 0.695%, 79,200 cells, `[frozen]` 0 changes (3,469 removed cells excepted), 29 of 30 and 18 of 20 mutants; two frozen flops that repair had made wider kept their master (`flow/resize_fit.tcl`) | 14e3003 on the build of 59df5cf of 2026-12-28, the Makefile's chain and `make check_partition_eco-signoff SIGNOFF_FLAGS=--record`, `runs/eco_resize.rst` |
| Release 1.1 (development): late ECO, the top with the ECO partition | SIGNOFF PASS, the frozen top unchanged | SIGNOFF PASS, 30 checks: setup +35.7 ps (SS), hold +10.0 ps (FF), DRC on 256 windows, LVS, IR 1.573%, 199.62 mW, `[frozen]` netlist, placement, pins, pin order and outline of the top with 0 changes, levels on this build's ECO and symbol partition runs | 14e3003 on the build of 59df5cf of 2026-12-28, `make ldpc_decoder_eco-signoff ECO_TOP_SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record`, `runs/eco_resize.rst` |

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
| `make LEVEL-signoff`, `make -k -j4 signoff` | `signoff run` on one level, or every level of both designs from a clean checkout: partitions first, then the top and the ECO partition side by side, then each design's own checks (flat timing, scan shift, targets) as soon as its levels are signed off |
| `make LEVEL-picture` | a partition's routing layers from its GDS, or the top's floorplan with its own signal wires, as a PNG |
| `make LEVEL-place-timing` | placed timing at the slow and fast corners |
| `make early` | `signoff run --early` on every level |
| `make flat_timing` | flat timing of all levels from their sign-off outputs, with the partitions' port budgets |
| `make four_state` | four-state reset simulation in Icarus |
| `make reset_depth`, `make reset_depth_test` | the core_reset run with a full codeword after every reset, in Verilator; and that run seen to fail on a changed RTL copy |
| `make targets` | utilization, outlines, SLVT share and top channels of the finished levels, the summed IR drop, and the spare cells of every finished database of both designs |
| `make spares_test` | the spare check seen to fail: the placed check partition with one spare gate removed |
| `make scan_spare_test` | the scan trace seen to fail on a spare flop taken off its chain |
| `make digests`, `make digest_check`, `make digest_test` | write the digests of every finished level of both designs to `digests/`, compare a build with them, and see the comparison fail on a database with one cell moved |
| `make place_repeat` | two more runs of each level's placement stage, compared byte for byte with the build's |
| `make scan_shift` | scan shift simulation of every chain in each level's final netlist, in Icarus |
| `make channels_test` | the channel target seen to fail: the top with the symbol partition moved 2.016 um |
| `make check_partition_eco`, `make check_partition_eco-signoff` | the late ECO on the frozen check-node partition, and its sign-off |
| `make resize_fit_test` | the late ECO repair's step that keeps a frozen cell's master where a wider one does not fit, seen to act on a buffer widened against its neighbour and to leave one with room (reads the check partition's ECO-stage database) |
| `make ldpc_decoder_eco-signoff`, `make flat_timing_eco`, `make check_partition_eco-scan_shift` | the decoder with the ECO partition in all four places: the top's sign-off on the ECO views, flat timing, scan shift of the ECO netlist |
| `make handoff` | hand-off views of the frozen and the ECO design in `build/handoff/` (see `doc/integration.rst`) |

A stage is redone when the content of its inputs changes. Results go to
`build/`, which may be a link to a cache folder.

Required tools, all installed on the build machine: `signoff` (the project's
sign-off command; only its SIGNOFF PASS counts as signed off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, and Python 3 with
numpy.
