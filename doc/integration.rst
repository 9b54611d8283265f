Cumin-LDPC integration notes
============================

These notes are for the team that places Cumin-LDPC in the controller. The
block is one hard macro, ``ldpc_decoder``, with every port on its south edge.
It contains four copies of ``check_partition`` and one ``symbol_partition``,
which are signed off flat with the top. The ports, registers and resets are in
*Cumin-LDPC interface*.

Clocks and resets
-----------------

- ``clk`` is the only clock input. The block makes ``axi_clk`` itself, so the
  AXI master must be clocked in step with ``axi_phase``, or from the same
  ``clk`` with an enable taken from ``axi_phase``.
- The AXI port is timed against ``axi_clk``: its inputs may arrive up to
  1.0 ns after an ``axi_clk`` edge and its outputs are valid 1.0 ns before
  the next one.
- ``rst_n`` and ``axi_rst_n`` may come from unrelated sources. Each must stay
  low for at least 8 ``clk`` cycles, and both must be low together at power-up.
- In scan shift mode ``scan_en`` is 1 and ``clk`` runs at 100 MHz. There are
  eight chains from ``scan_in[k]`` to ``scan_out[k]``. ASAP7's scan flop has
  only an inverted output, so a chain inverts data at every flop.

Scan
----

Every level has eight chains, stitched by location after placement. At the
top, chain k starts at ``scan_in[k]``, runs through chain k of each partition
in the order ``u_check0``, ``u_check1``, ``u_symbol``, ``u_check3``,
``u_check2`` and then through about an eighth of the top's own flops, north to
south, before it reaches ``scan_out[k]``. Every partition scan pin so keeps
the net that the RTL gives it. The reset synchronizers are on no chain.

Shift needs only ``scan_en``, which selects the scan input of every flop and
opens every clock gate. No scan flop has a reset pin, so the resets play no
part in shift. A bit shifted in appears at ``scan_out[k]`` after as many
``clk`` cycles as the chain has flops, inverted once for every flop and every
inverter on the way. The lengths and inversion counts are read from the final
netlist and checked with ``make scan_shift``, which simulates the shift
through every chain of each level in Icarus, the top flat with the partitions'
own netlists.

Spare cells
-----------

From release 1.1 every level carries clusters of spare cells for a fix that
changes only the metal and via layers: 46 in each check-node partition, 26 in
the symbol partition and 24 in the top's south region. They lie on a grid of
20 um (18 um in the symbol partition) over the standard-cell rows, clear of
the macros and the port-register fences, and *Cumin-LDPC specification*
(section Spare cells) derives the grid and the cost. Every cell of cluster NN
is named ``spare_NN_KIND``. The hand-off lists each one with its master,
position and orientation in ``LEVEL.spares.tsv``.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Cells
     - Kinds
     - Connections as built
   * - NAND2x1, NOR2x1, INVx1 (two each)
     - ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``, ``inv_0``, ``inv_1``
     - every input on ``spare_NN_low``, output open
   * - AOI22x1, OAI22x1
     - ``aoi22``, ``oai22``
     - every input on ``spare_NN_low``, output open
   * - XOR2x1 (four)
     - ``xor2_0`` to ``xor2_3``
     - both inputs on ``spare_NN_low``, output open
   * - BUFx2
     - ``buf``
     - input on ``spare_NN_low``, output open
   * - SDFHx1
     - ``flop``
     - D on ``spare_NN_low``, CLK on ``clk`` ahead of every clock gate, SE on
       ``scan_en``, SI and QN on a scan chain
   * - TIELOx1
     - ``tie``
     - drives ``spare_NN_low``

A metal-only change takes spares as follows.

- It starts from the released base. ``make digest_check`` must pass first: it
  compares every rebuilt level, fill and taps included, with the digests in
  ``digests/`` and fails on any cell that differs.
- A gate is taken by moving the inputs that it needs from ``spare_NN_low`` to
  the logic and connecting its output. Inputs that stay on the tie net remain
  low, which suits an unused input of a NOR2, an XOR2 or an OR term of an
  AOI22, and an unused NAND2 or AND input takes a net that is high.
- A spare flop is taken by moving D from the tie net to the logic and reading
  QN, which keeps driving the next flop's scan input. SE and CLK stay as they
  are, so the chain, its length and its inversions do not change.
- One spare level with its route costs about 60 ps at SS, so a path with less
  setup slack is not a metal-only fix.
- Every cell, fill cell and tap keeps its place. The change is signed off flat
  like the late ECO, with ``[frozen]`` keeping the base layers.

Port timing
-----------

================  =========  =============  ==============  ==================
Ports             Clock      Input delay    Output delay    Driver and load
================  =========  =============  ==============  ==================
``llr_*``         clk        400 ps         400 ps          BUFx4, 10 fF
``dec_*``         clk        450 ps         450 ps          BUFx4, 10 fF
``s_axi_*``       axi_clk    1.0 ns         1.0 ns          BUFx4, 10 fF
``irq``           axi_clk                   1.0 ns          BUFx4, 10 fF
other ports       clk        400 ps         450 ps          BUFx4, 10 fF
================  =========  =============  ==============  ==================

Delays count from the mean clock arrival at the block's registers. The
resets are asynchronous inputs with a 1 ns bound.

Partition boundaries
--------------------

Every partition port is registered at its pin on both sides. Each side keeps
40% of the 1.0 ns period inside, so a partition's port budget is an external
delay of 600 ps on every input and output. That leaves 200 ps for the
channel wire, the clock skew between the two registers and the uncertainty.
Flat timing with the parasitics of every level checks the sum.

The check-node partition is one master for all four copies. Its pins lie on
its east edge, counted from its north edge (the seam between the two copies of
a side), in the order of the symbol partition's west and east pins. The symbol
partition's pin order is written once and mirrored about its own seam for its
north half. The placed copies are oriented as follows.

===========  ========  ============  ===========
Instance     Side      Position      Orientation
===========  ========  ============  ===========
u_check0     west      south         R0
u_check1     west      north         MX
u_check2     east      south         MY
u_check3     east      north         R180
u_symbol     middle    on the seam   R0
===========  ========  ============  ===========

Power
-----

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add: 0.75% in each partition and 2.25% at the top. ``make
targets`` adds the top's worst drop on each rail to the worst partition's,
from the three levels' sign-off reports, and holds the sum to 3%. Partitions
carry their grid up to M6 with M5 straps over every macro, and the top joins
them from M7. M8 and M9 carry power from a bump array at a 40 um pitch, with
VDD and VSS bumps alternating in both directions. A 16 um pad covers two M9
straps of its own net, and sign-off feeds each of them at nine points along
the pad's length.

The SRAM power is taken at full load from the stated figures: 1.2 mW per
128x64 register file, 0.5 mW per 32x46, 0.7 mW per 64x64 and 1.5 mW per
256x64 RAM. The kit's macro Liberty files give each clock edge 1.345 pJ, so
every level reads run-time copies of those views with the internal energy set
to zero and the timing unchanged. The copies keep the kit's leakage of
128.9 uW per macro, which the power figures therefore include.

Sign-off's macro power figure is the stated figure of each macro plus its
leakage from that view and the switching power of the nets it drives. For a
check-node partition the stated 5.1 mW (six 32x46 store macros at 0.5 mW and
three 64x64 FIFO macros at 0.7 mW) becomes 6.35 mW: 1.16 mW of leakage (nine
macros at 128.9 uW) and 0.09 mW on the macros' output nets. For the symbol
partition the stated 19.2 mW (sixteen 128x64 at 1.2 mW) becomes 21.52 mW:
2.06 mW of leakage and 0.26 mW of output switching. The static IR-drop
analysis places the same powers at the macros, stated figures included (a
32x46 store macro draws 0.630 mW there).

Hand-off views
--------------

``make handoff`` writes the views of both designs: ``build/handoff/frozen``
for the frozen design and ``build/handoff/eco`` for the design with the late
ECO's check-node partition in all four places. Each has a folder per level
and a ``MANIFEST.txt`` that lists every file with its size and purpose. The
views come from the finished levels and their sign-off runs, which must exist
first (``make signoff``); the script is ``flow/handoff/build.sh``.

======================  ===============================================================
View                    What it is for, and how it was made
======================  ===============================================================
``LEVEL.odb``           OpenROAD database of the finished level, for ECOs and queries.
``LEVEL.gds``           Layout from the finish stage. The kit's register files and RAMs
                        have no layout, so their cells are empty in it.
``LEVEL.lef``           Abstract (outline, pins, blockages) from ``write_abstract_lef``.
``LEVEL_CORNER.lib``    Timing model at SS, TT and FF from ``write_timing_model``, one
                        corner a session, on the extracted wires and with the clock
                        port undriven. The partitions' models come from their finish
                        stage; the top's from the hand-off, with the partitions'
                        models inside.
``LEVEL.v``             Gate netlist of the finished level.
``LEVEL_CORNER.spef``   Extracted wires from the level's sign-off run, per corner. The
                        top's holds its own nets; each partition's serves every copy.
                        The kit's extraction rules have one RC corner, so the three
                        files of a level hold the same wires.
``LEVEL.MODE.sdc``      The mode's constraints as OpenSTA reads them on the finished
                        level, written by ``write_sdc``: the port budgets count from a
                        named reference register, resolved against the built tree, so
                        no other file is needed to read them.
``LEVEL.budgets.sdc``   A partition's port budgets alone (func), from that file.
``LEVEL.pins.tsv``      Pin order: every port's edge, layer and position, edge by edge.
======================  ===============================================================

What the views leave out:

- The register files and RAMs have one typical timing view in the kit. Every
  corner uses it, behind a 10% derate each way in the constraints, so timing
  through the macros at SS and FF is an estimate, and so is their power.
- A timing model gives the partition's paths at its pins only; paths inside
  are signed off in the partition's own run. The whole decoder is timed flat
  with ``make flat_timing`` (``make flat_timing_eco`` for the ECO design).
- The SDC files name cells of the finished netlists (the reference registers),
  so they serve those netlists only.
- No antenna information: the kit states no antenna rules.
