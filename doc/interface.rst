Cumin-LDPC interface
====================

The decoder takes channel symbols of one codeword on the LLR port, decodes them
and returns the hard decisions on the decision port. Settings, status and the
interrupt are on an AXI4-Lite slave. Decoding follows *Cumin-LDPC
specification*, and every figure that a testbench needs is given here once.

Clocks
------

``clk`` is the core clock, 1.0 ns. ``axi_clk`` is made inside the block from
``clk`` by a clock gate that passes every other pulse, so its period is 2.0 ns
and its rising edges fall on rising edges of ``clk``. The AXI port and ``irq``
are timed on ``axi_clk``. ``axi_phase`` is high in each ``clk`` cycle that ends
with a rising edge of ``axi_clk``. An AXI master samples and drives on those
edges. While both resets are asserted, the gate passes every pulse from the
fourth ``clk`` edge after the later assertion, and ``axi_phase`` is high in
those cycles (see Resets). A reset asserted before the second ``clk`` edge
after the other's release also makes the gate pass up to three pulses in a
row, while the AXI domain is still in reset.

In scan shift mode ``scan_en`` is 1, every clock gate passes ``clk`` and
``clk`` runs at 10 ns. ``axi_phase`` marks ``axi_clk`` edges in functional
mode only.

Ports
-----

All ports are on the south edge.

====================  =====  ======  =============================================================
Port                  Dir    Width   Use
====================  =====  ======  =============================================================
clk                   in     1       core clock
rst_n                 in     1       core reset, asynchronous assertion, active low
axi_rst_n             in     1       AXI reset, asynchronous assertion, active low
scan_en               in     1       scan shift enable, 0 in functional mode
scan_in               in     8       scan chain inputs
scan_out              out    8       scan chain outputs
llr_valid             in     1       a beat is offered
llr_ready             out    1       the beat is taken when both are high
llr_first             in     1       first beat of a codeword
llr_data              in     316     four channel symbols, symbol j of the beat in [79j+78:79j]
dec_valid             out    1       a beat is offered
dec_ready             in     1       the beat is taken when both are high
dec_first             out    1       first beat of a codeword
dec_last              out    1       last beat of a codeword
dec_status            out    6       [5] converged, [4:0] iterations used
dec_data              out    64      sixteen hard decisions, symbol j of the beat in [4j+3:4j]
s_axi_awaddr          in     8       write address, on axi_clk
s_axi_awvalid         in     1
s_axi_awready         out    1
s_axi_wdata           in     32
s_axi_wstrb           in     4
s_axi_wvalid          in     1
s_axi_wready          out    1
s_axi_bresp           out    2       always OKAY (0)
s_axi_bvalid          out    1
s_axi_bready          in     1
s_axi_araddr          in     8
s_axi_arvalid         in     1
s_axi_arready         out    1
s_axi_rdata           out    32
s_axi_rresp           out    2       always OKAY (0)
s_axi_rvalid          out    1
s_axi_rready          in     1
irq                   out    1       interrupt, on axi_clk, level
axi_phase             out    1       phase of axi_clk, on clk
====================  =====  ======  =============================================================

LLR port
--------

A codeword is 256 beats. Beat b carries symbols 4b to 4b + 3 in the channel
symbol format of the specification. The beat with ``llr_first`` high is beat 0.

- A beat with ``llr_first`` high always starts a new codeword. A codeword
  whose 256 beats have not all arrived is dropped.
- A beat with ``llr_first`` low that does not belong to a codeword being
  received is taken and dropped. After a core reset the port therefore drops
  beats until one with ``llr_first``.
- ``llr_ready`` is low while the core is in reset, while the staging buffer
  holds a complete codeword that is not yet loaded, and during a load. It is
  high at every other time.
- Codewords are decoded and returned in the order they complete on this port.

``llr_ready`` does not depend on ``llr_valid`` in the same cycle.

Decision port
-------------

A codeword is returned as 64 beats. Beat b carries the hard decisions of
symbols 16b to 16b + 15. ``dec_first`` marks beat 0 and ``dec_last`` beat 63.
``dec_status`` holds the codeword's status on all of its beats: bit 5 is set
when the decoder stopped on a codeword (early stop) and bits 4:0 give the
iterations used. Once ``dec_valid`` is high, the beat and its flags stay
unchanged until it is taken. The port sends at most one beat every two cycles.

While ``dec_ready`` is low the readout waits, and the load of the next codeword
waits with it. The LLR port may still fill the staging buffer.

Registers
---------

The AXI4-Lite slave has an 8-bit byte address and 32-bit registers. Address
bits 1:0 are ignored. Unmapped addresses read as 0 and ignore writes. Every
response is OKAY. The slave takes a write when both the address and the data
have arrived, in either order, and raises ``s_axi_awready`` and
``s_axi_wready`` together for one cycle. Reads and writes are independent. A
read returns the register as it stood before the edge at which its address is
taken, so a read in the same cycle as a write to the same register returns the
value from before the write. ``s_axi_wstrb`` selects the bytes written.

=======  ===========  ======  ===========  =================================================================
Offset   Name         Access  Reset        Fields
=======  ===========  ======  ===========  =================================================================
0x00     ID           RO      0x4C445043   identification
0x04     CONFIG       RW      0x00000808   [4:0] MAX_ITER, [15:8] CN_CONFIG (check-node configuration word)
0x08     IRQ_STATUS   RW1C    0            [0] DONE, [1] FAIL
0x0C     IRQ_ENABLE   RW      0            [1:0] enables for IRQ_STATUS
0x10     LAST_STATUS  RO      0            [4:0] iterations used, [8] converged, of the last codeword
0x14     DONE_COUNT   RO      0            [15:0] codewords finished, wraps at 65,536
0x18     FAIL_COUNT   RO      0            [15:0] codewords finished without converging, wraps
=======  ===========  ======  ===========  =================================================================

- CONFIG is copied into the core in the first cycle of a codeword's load into
  the posterior memory, so a write affects the next codeword whose load
  starts. A write that lands in that cycle affects the codeword after it.
- When the decoder stops on a codeword, the core hands its status to the AXI
  side once, before the codeword's first decision beat is offered: DONE is
  set, FAIL is set if it did not converge, LAST_STATUS is loaded and the
  counters count. When a write clears a bit in the same cycle as the event
  sets it, the bit stays set.
- ``irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set, one
  ``axi_clk`` cycle after the register changes.
- Fields not listed read as 0.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each is
asserted asynchronously and released through a synchronizer in its own clock
domain, then two more flops. Every other flop is reset synchronously.

======================  ==============  ===============================================================
Reset                   Minimum length  Effect
======================  ==============  ===============================================================
``rst_n`` alone         8 clk cycles    The codeword being received, the one in the staging buffer, the
                                        one decoding and the one being read out are dropped. The
                                        registers keep their values and ``axi_clk`` keeps running.
``axi_rst_n`` alone     8 clk cycles    The registers and the AXI outputs return to their reset values and
                                        a transfer in progress is dropped. A decode in progress finishes
                                        with its own copy of CONFIG. A codeword that ends during the reset
                                        is not counted. The registers take their reset values within 6
                                        ``clk`` cycles of the assertion, and a codeword whose load starts
                                        earlier copies the CONFIG from before the reset.
both                    8 clk cycles    Both of the above. ``axi_clk`` runs at the ``clk`` rate while both
                                        are asserted, so the AXI domain is reset, and divides again from
                                        the fifth ``clk`` edge after the earlier release: it passes the
                                        first five pulses and leaves out the sixth.
======================  ==============  ===============================================================

No port takes a transfer while the logic behind it is in reset: ``llr_ready``
and ``dec_valid`` are low during a core reset, and ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid`` and
``irq`` are low during an AXI reset. A port may take a transfer in the first
cycle in which its ready is high after the reset.

At power-up both resets must be asserted together for the minimum length,
because the divider has no reset of its own and takes its phase from the
combined reset. Both resets can be released in any order. The AXI domain leaves reset at least
one ``axi_clk`` period after ``axi_clk`` has started to divide, so its first
working edge is a divided one.
