Divider and reset rules of the interface
========================================

*Cumin-LDPC interface* (Clocks; Resets, rows "axi_rst_n alone" and "both")
gives the divider's behaviour around the resets edge by edge since be39426.
The rules were read against ``rtl/clock_reset_control.sv``,
``rtl/codeword_control.sv`` and ``rtl/axi_registers.sv``, and the divider's
rules were then seen in a short Icarus simulation of
``clock_reset_control`` alone, with plain behavioural models of the two kit
cells that it instantiates (the asynchronous set/reset flop and the clock
gate). That probe is not part of the repository and no bench run checks it.

- Both resets asserted between two edges: the gate left out the third
  ``clk`` edge after the assertion and passed every pulse from the fourth;
  ``axi_phase`` was high from the cycle that ends at the fourth.
- Both released together, and ``axi_rst_n`` released four edges before
  ``rst_n``: counted from the earlier release, the gate passed edges one to
  five and left out the sixth.
- ``axi_rst_n`` low for 8 to 11 cycles, then ``rst_n`` low for as long,
  falling 0 to 4 edges after ``axi_rst_n`` rose, from both divider phases (40
  cases): the longest run of passed pulses was 3, reached only when
  ``rst_n`` fell before the second edge after the release, and every run of
  two or more came while the AXI domain's reset was still high.

The rules on CONFIG, the registers and ``llr_ready`` rest on reading the RTL
only.
