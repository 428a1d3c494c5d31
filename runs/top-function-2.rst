Top: mutants
============

The mutant check of the top (``signoff run signoff/ldpc_dec.toml --only mutants -j 4``, 898 s) ran on commit b00ad73 with the testbench's reset-value fix in the working tree (committed as db63a91). The run before it (Top: testbench, coverage and mutants) could not draw a single mutant, because the RTL as Yosys reads it decoded to zeros.

Cause and fix
-------------

The slice's load unit wrote each beat of a staged column with a part-select whose position depends on the beat number. Yosys's reading of it turns that into a select at a negative position, and Verilator, unlike the standard and the four-state simulator, returns the value unshifted for such a select, so beats 1 to 3 of every column loaded zeros in the check's Verilator runs. The unit now writes each of the four beats at fixed lane positions under a comparison with the beat number (``rtl/slice/ldpc_slice_load.sv``), which reads the same in every tool. The old and new units gave the same outputs over 400 random cycles in the four-state simulator; no proof of their equality was finished.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 898 s
           all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
           control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Likely reason that no run sees it (from reading the code, not verified)
   * - 5
     - ``rtl/top/ldpc_fe_table.sv:174``, bit 6 of the high sum of the gain product stuck at 0
     - no preamble of the cases gives a product that large
   * - 92
     - ``rtl/top/ldpc_ctrl_writeback.sv:240``, the controller's reset stuck inactive for ``done_count``
     - the core-reset run resets with no write-back in flight
   * - 99
     - ``rtl/top/ldpc_ctrl_schedule.sv:325``, the schedule access condition inverted
     - the access is refused or waits in every run that reaches it
   * - 107
     - ``rtl/top/ldpc_core_access.sv:99``, the full decode of an access address stuck at 0
     - no run reads an address that this decode alone tells apart

Each survivor needs a better test (a preamble with a large product, a core reset during a write-back, a schedule access in every access state, and a read of the decoded address); none has been written yet. The check passes its bars with them.
