Cumin-LDPC design review
========================

The plan was reviewed against the requirements before design work began. Each
finding below was shown with a concrete failing case, and the fix is part of
*Cumin-LDPC specification* or *Cumin-LDPC interface*. A second reading of the
plan later added R12 to R14, and a reading of its section on spare cells and
metal-only changes after release 1.0 added R15 to R18. The last column names
the check, bench run or flow run that covers the finding. The partitions'
power runs give 6.35 mW of macro power for a check-node partition against the
stated 5.1 mW (R9), and 21.52 mW for the symbol partition against 19.2 mW. The
excess is the macros' Liberty leakage and the switching of their output nets
(*Cumin-LDPC integration notes*, section Power). The flat sign-off of the ECO
design (R11) and the top's crossing check (R14) passed in the release 1.0 run.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Every shift difference a multiple of 4 split the graph into four
       components of 32 checks and 256 symbols, four separate codes.
     - critical
     - Distinct differences, now with four residues mod 8 (see R12), and
       group orders that keep every read after its write.
     - Code check of the reference model (connected, no 4-cycle, margin of
       every edge); sequencer assertion in every bench run.
   * - R2
     - The FIFO held the label-permuted message while the output added it to
       an inverse-permuted one. Label 2 gave 34 where 7 was right.
     - critical
     - The FIFO holds the symbol-domain message taken before the permuter.
     - Bench run ``labels`` against the model, all fifteen labels in use.
   * - R3
     - A merged pair result has two edges and one index cannot exclude both.
       Edge 9 got cost 5 built from its own deviation where 25 was right.
     - critical
     - The store keeps the sorter lists and edge hard decisions, and both
       decompressors rebuild messages with one merge rule.
     - Model assertion that the rebuilt old message equals the added one;
       bench run ``labels`` with the pattern.
   * - R4
     - With lane x / 8, the four symbols of a load beat shared one lane, so a
       load took 1,024 cycles.
     - high
     - Lane (x / 8 + x) mod 8, address 8c + (x mod 8), per-lane addresses
       during load and readout.
     - Load time bound and throughput figure of bench run ``workload``.
   * - R5
     - The verdict on an iteration came during the next one, which cost a
       clean iteration, and the resume path stretched an iteration to 317
       cycles.
     - high
     - Stop per layer, 8-cycle gap after each layer, writes of the next layer
       withheld on a stop, no resume path.
     - Bench run ``layers`` (last change in each layer); sequencer assertion
       of 300 cycles per iteration; throughput figure.
   * - R6
     - After a core reset at LLR beat 100 every later codeword was shifted by
       100 beats.
     - high
     - ``llr_first``, ``dec_first``, ``dec_last`` and ``dec_status``; beats
       are dropped after a core reset until one with ``llr_first``.
     - Bench run ``core_reset`` at every beat position of both ports, with
       a full clean codeword decoded after every 32nd unpaired reset;
       ``make reset_depth`` runs it with one after every reset (outside
       sign-off's bench, for its time), and ``make reset_depth_test`` sees
       that run fail on an LLR port that keeps receiving through a reset.
   * - R7
     - A one-cycle core event between AXI edges was never sampled, and a
       two-cycle AXI strobe acted twice in the core.
     - high
     - Core-to-AXI events held as a level until the cycle that ends with an
       ``axi_clk`` edge; settings read as levels.
     - Bench run ``axi`` with events in both phases.
   * - R8
     - A core reset alone stopped or doubled ``axi_clk``, so an AXI write
       during a core reset never completed.
     - high
     - The divider is held only while both resets are asserted (see R13).
     - Bench run ``axi`` (write during a core reset); four-state reset
       simulation.
   * - R9
     - The register files' Liberty gives 1.345 pJ per clock edge, about
       5.4 mW a macro, so the SRAMs alone would draw 293 mW in place of
       47 mW.
     - high
     - Run-time copies of the four macro views with zero internal energy and
       unchanged timing; the limits add the stated power per instance.
     - Macro power figure of the sign-off power run against 57 macros at
       their stated power.
   * - R10
     - Upright, the nine check-node macros stack to 184.8 um against a
       128 um edge.
     - medium
     - Two columns with a pin-access channel between them.
     - Floorplan check in CI (orientation, keep-outs, legality).
   * - R11
     - A saturating add of the late offset takes 200 to 340 ps at SS, and
       there were to be 105 of them per unit behind a 150 ps reserve.
     - high
     - The offset is added once per element to the registered pair minimum,
       and the stage after that register keeps 350 ps of slack.
     - Placed timing report of that stage at SS; flat sign-off of the ECO.
   * - R12
     - Sixteen distinct differences that are 0 or 1 mod 8 are all sixteen
       such values, so layer-0 checks i and i + 8 share all sixteen
       neighbours. With fifteen nonzero ratios, two of them match and give a
       weight-4 codeword for every such pair, whatever the labels. The decoder
       could settle on one and report it as converged.
     - critical
     - Residues {0, 1, 2, 3} mod 8, layer orders 0, 1, 2, 3, 7, 6, 5, 4 and
       0, 7, 6, 5, 1, 2, 3, 4, which keep every neighbour within three slots
       (command delay up to 87 cycles at an 8-cycle gap), and labels chosen
       so that no 8-cycle is singular.
     - Code check of the reference model (singular 8-cycles counted and
       required to be zero); its failing run on the old residues.
   * - R13
     - With the divider held through a combined reset, ``axi_clk`` stopped.
       A host that released ``axi_rst_n`` first and waited for a write
       response hung, and the AXI flops kept their power-up state through the
       reset.
     - high
     - While both resets are asserted the gate passes every ``clk`` pulse, so
       the AXI domain is reset. The divider restarts from the ``clk`` view of
       the resets, and the AXI domain leaves reset on a divided edge.
     - Bench run ``resets`` (both resets, released in either order); four-state
       reset simulation.
   * - R14
     - Only the synchronizers had asynchronous resets, so their outputs fell
       at any point of a cycle into the D logic of synchronous-reset flops.
       Part of a register could take its default while the other domain
       copied it.
     - high
     - Two ordinary flops behind each synchronizer drive every synchronous
       reset, so both edges of a reset are clocked.
     - Crossing check of sign-off (reset scheme); bench run ``resets``.
   * - R15
     - The late change's patch swept every gate left without a load, and
       every spare has an open output, so the rebuilt ECO partition lost its
       spare flops, which were left free for the tree builder, and possibly
       every spare gate.
     - high
     - The sweep keeps to the replaced cones and never removes a dont_touch
       cell. Every spare gate is dont_touch from its creation, every spare
       flop from the clock tree on, and the ECO's ``[frozen]`` table is
       generated as in 1.0.
     - Spare check of every finished database of both designs, the ECO's
       among them, in ``make targets``, and of the placed check-node
       partition in CI; ``make spares_test`` sees it fail on a database
       with one spare removed. ``[frozen]`` placement of the ECO's sign-off.
   * - R16
     - Spares of the smallest drive were too slow and too few for the fixes
       they were meant for. An xp33 NAND2 of the R flavour took about 110 ps
       at SS behind a 20 um route, and two XOR2 could not make one GF(16)
       addition.
     - medium
     - x1 cells of the L flavour, four XOR2 in each cluster, and a stated
       cost of about 60 ps for one spare level at SS.
     - Timed trial on a scratch copy of the 1.1 check-node partition: one
       spare level put on a path and timed at SS on extracted wires
       (``make spare_trial``).
   * - R17
     - A spare flop with SE and SI tied low and on no chain broke full scan,
       and stitched in later by metal it added shift paths whose hold at FF
       no spare cell could repair.
     - high
     - The spare flops are stitched into the chains by location with the
       other flops, SE on ``scan_en``, so their shift hold is repaired with
       the rest.
     - Scan shift simulation of every level's final netlist, which counts
       the spare flops on the chains and fails on one that lies on none
       (``make scan_spare_test`` sees it fail).
   * - R18
     - A metal-only change would be checked against a rebuild of 1.1. A
       rebuild that differed by one cell, as the top's placement once
       mirrored one flop the other way, would pass every check while its
       masks no longer fit the released base.
     - high
     - Release 1.1 commits a digest of each level's finished base, and the
       metal-only change starts only after a rebuild matches it. The
       mirroring pass that chose differently is replaced by one that takes
       the cells in name order.
     - ``make digest_check`` on the release build; ``make digest_test`` sees
       it fail on a database with one cell moved. ``make place_repeat``
       runs each level's placement stage twice more and compares the
       databases.
