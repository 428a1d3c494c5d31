Crossbar: fourth sign-off
=========================

The crossbar's layout was made again from the same inputs with the slices' (run 13), so its GDS and views are new files, and the top's sign-off needs a pass on that GDS. The whole sign-off (``signoff run signoff/ldpc_xbar.toml --record -j 8``) ran on commit 45ddd9d in 19 minutes, beside a CI run of the same commit.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 392 s
   PASS  bench        14 of 14 items passed, 612 s
   PASS  clocks       10 of 10 items passed, 1131 s
   PASS  sdc          20 of 20 items passed, 1137 s
   SIGNOFF PASS ldpc_xbar: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every figure equals that of sign-off 3 (record 12) but the power, which follows the testbench's workload run:

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - setup slack at SS / TT / FF
     - +54.5 / +160.4 / +208.8 ps
     - +4,678 / +4,784 / +4,832 ps
   * - hold slack at SS / TT / FF
     - +26.1 / +13.1 / +4.5 ps
     - +26.1 / +13.1 / +4.5 ps
   * - static drop, VDD / VSS
     - 0.42 / 0.45 % (at most 1 %)
     -
   * - power at SS, ``test=workload``
     - 12.5 mW
     -
   * - clock skew / port skew
     - 9 / 5 ps
     -
   * - coverage of lines / branches, mutants caught
     - 100 / 100 %, 29 of 30
     -

The worst hold at FF is on a span input (``fwd_in_1[10]``), which the slices' registers drive. The figures are in ``runs/signoff.csv``.
