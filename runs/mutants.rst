Mutants and coverage
====================

Run: ``make bench`` at commit e98877d (``signoff run --only
lock,design,bench,mutants -j 8``) in a clean clone, as CI runs it. The bench
passed its ten runs, and the mutants check caught 28 of 30 drawn over all
modules and 18 of 20 in control logic, against bars of 26 and 14. It took
394 s. Coverage was measured on the same RTL (the assertion change of
e98877d aside) with ``--only coverage``: 904 of 904 lines and 540 of 540
branches.

The four survivors change no port under the traffic that the interface
allows, so no test at the ports can catch them. They are listed here rather than
excluded:

.. list-table::
   :header-rows: 1
   :widths: 8 35 57

   * - Mutant
     - Change
     - Why no port shows it
   * - 22
     - reset value of rd_valid toward u_check1 set to 1
     - One stray edge enters u_check1 after each core reset. It is never written back and raises no status. The partition's own assertion catches it when assertions are on.
   * - 26
     - write clock of one 128x64 register file inverted
     - It matters only for a read and a write of one address in one cycle, which the schedule never issues.
   * - 98
     - store write strobe of u_check2 stuck at 1
     - The extra writes put the same record back at the same address, and only while no check is finishing.
   * - 106
     - store read enable of one slice stuck at 1
     - The extra reads are never used.
