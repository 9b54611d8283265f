First scan shift simulations
============================

Run: ``make scan_shift`` at commit cafa02f, one level after another on a
single thread. No level has a final netlist yet, so the netlists were written
with ``tb/scan_shift/write_netlist.tcl`` from the databases of the
development checkout: both partitions after global route and the top after
placement. The top's placement is older than the partitions', which does not
matter here because the flat simulation reads every partition from its own
netlist. An earlier run on the partitions after their clock trees, from an older
placement with 16 fewer scan flops in the check-node partition, also passed
at every level (1,298 s of simulation at the top).

The simulation holds ``scan_en`` at 1 and the resets inactive, ties every
other input low and shifts the longest chain's length plus 64 bits into all
eight chains, a 32-bit marker of each chain's own at both ends with zeros in
between. Every output bit in each chain's window was known and equal to its
input, delayed by the chain's traced length and inverted by its traced count.

=================  ==================  ======  ========================  ==========  ======  ===========
Level              Netlist             Flops   Chain lengths             Inverting   Cycles  Simulation
=================  ==================  ======  ========================  ==========  ======  ===========
check_partition    global route        8,778   1,097 (6), 1,098 (2)      6 of 8      2,260   95 s
symbol_partition   global route        2,995   374 (5), 375 (3)          3 of 8      814     15 s
ldpc_decoder       placed, flat        39,510  4,937 to 4,943            8 of 8      9,950   1,492 s
=================  ==================  ======  ========================  ==========  ======  ===========

At the top each chain holds 175 or 176 of the top's flops, then 1,097 or
1,098 in each check-node partition and 374 or 375 in the symbol partition.
The whole ``make scan_shift`` took 28 minutes, and Icarus needed 4.4 GB to
build the top.

::

    chain 7: 4943 flops, 4943 inversions (ldpc_decoder 176, u_check0 1098, u_check1 1098, u_symbol 375, u_check3 1098, u_check2 1098)
    scan flops: 39510, on chains: 39510
    SCAN SHIFT PASS 8 chains, 39510 flops, 9950 shift cycles

Failing inputs
--------------

One link at a time was changed in copies of the symbol partition's netlist
after its clock tree, and ``make scan_shift SCAN_LEVELS=symbol_partition``
ran on each. Every run ended with exit status 2 from make.

- The scan input of one flop in chain 3 went to an undriven net. The trace
  reported ``chain from scan_in[3] breaks after \g_lane[0].u_lane.read_posterior[77]$_DFF_P_``,
  and the simulation found no input's marker at ``scan_out[3]``.
- The scan inputs of two flops in chains 1 and 6 were exchanged. The trace
  reported ``chain from scan_in[1] ends at scan_out[6]`` and the reverse, and
  the simulation found each chain's marker at the other output after 374
  cycles.
- The scan enable of one flop in chain 4 was tied low. The trace passes this
  netlist, and only the simulation caught it: ``chain 4: 374 flops, FAIL, 0 of
  439 bits wrong and 439 unknown``, because that flop then takes its
  functional input.

Findings
--------

- Icarus gives a wrong ``$isunknown`` for a bit of an array word picked by a
  variable index (it read every known bit as unknown). The bench compares
  each bit with both values instead.
- Without the 10 ps on the flop outputs the symbol partition passed as well,
  clock tree included, so the delay guards against a race that these
  netlists did not show.
- A quiet pattern keeps the run short, since only the markers toggle flops.
  Each cycle still clocks every flop, which sets the top's run time.

Not checked: the final netlists (no level is routed to the end), the top's
clock tree (the top stops at placement), capture cycles, and shift timing,
which the sign-off timing check covers in the shift mode.
