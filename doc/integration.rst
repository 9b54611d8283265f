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
