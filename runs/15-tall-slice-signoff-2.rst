Tall slice: second sign-off
===========================

The whole sign-off of the tall slice (``signoff run signoff/ldpc_slice.toml -D variant=we --record -j 6``) ran on commit 83a18eb, about 40 minutes beside the own checks and the top's sign-off items. The layout is that of run 11, made again from the same inputs with the wide slice's; every stage came out with run 11's figures. The testbench gained its core-reset response window (commits f927e8c and 0d5f0c5) while the run went on, so its bench item ran the earlier bench and its gate-level and mutant items may have run either; both pass all twelve runs.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  slack        36 of 36 items passed, 733 s
   PASS  bench        15 of 15 items passed, 1146 s
   PASS  drc          3 of 3 items passed, 2125 s
   PASS  gatesim      24 of 24 items passed, 2155 s
   PASS  mutants      2 of 2 items passed, 2310 s
   SIGNOFF PASS ldpc_slice-we: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Run 11 failed only the structure item, on the unread configuration bits, which are now listed with their reason in the configuration.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - setup slack at SS / TT / FF
     - +43.5 / +154.3 / +207.9 ps
     - +4,609 / +4,728 / +4,797 ps
   * - hold slack at SS / TT / FF
     - +14.6 / +10.7 / +4.4 ps
     - +14.6 / +10.7 / +4.4 ps
   * - static drop, VDD / VSS
     - 0.34 / 0.37 % (at most 1 %)
     -
   * - power at SS, ``test=workload``
     - 101.7 mW
     -
   * - clock skew / port skew
     - 47 / 35 ps
     -
   * - coverage of the slice's lines / branches
     - 100 / 100 %
     -
   * - mutants caught, all / control
     - 28 of 30 / 17 of 20
     -

The worst setup path at SS starts at the ``cfg_valid`` port, and the worst hold at FF ends in a check lane's parity register. The tree's skew at the registers, 47 ps, is above the tree builder's bound of 30 ps (own checks record); the sign-off judges the port registers' skew and the timing, which pass. The figures are in ``runs/signoff.csv``.
