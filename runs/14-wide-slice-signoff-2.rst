Wide slice: second sign-off
===========================

The whole sign-off of the wide slice (``signoff run signoff/ldpc_slice.toml -D variant=ns --record -j 6``) ran on commit dcfc377, about 45 minutes beside the top's layout runs. The layout is that of run 11, made again from the same inputs after a procedure of the clock script was renamed; every stage came out with the figures of run 11.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 328 s
   PASS  coverage     3 of 3 items passed, 338 s
   PASS  lvs          7 of 7 items passed, 436 s
   PASS  ir           2 of 2 items passed, 2264 s
   PASS  gatesim      24 of 24 items passed, 2300 s
   PASS  drc          3 of 3 items passed, 2318 s
   PASS  mutants      2 of 2 items passed, 2503 s
   SIGNOFF PASS ldpc_slice-ns: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The three items that failed in run 10 (the unread configuration bits, and the top's testbench under mutants and at gate level) pass. An earlier attempt in the same session, on commit 7b838e4, failed only bench, coverage, mutants and gate simulation, because the RTL had gained two ``STATUS`` bits that the testbench did not yet expect; every layout item passed there with the same figures.

.. list-table:: Sign-off figures (run of commit dcfc377)
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - setup slack at SS / TT / FF
     - +55.6 / +159.1 / +209.8 ps
     - +4,623 / +4,744 / +4,806 ps
   * - hold slack at SS / TT / FF
     - +18.4 / +12.9 / +2.8 ps
     - +18.4 / +12.9 / +2.8 ps
   * - static drop, VDD / VSS
     - 0.28 / 0.28 % (at most 1 %)
     -
   * - power at SS, ``test=workload``
     - 100.8 mW
     -
   * - coverage of the slice's lines / branches
     - 100 / 100 %
     -
   * - mutants caught, all / control
     - 28 of 30 / 17 of 20
     -

The worst hold path at FF ends on the write data of an edge-sign SRAM (``u_edge.half0_sign[8]`` to ``wd_in[8]``), as in run 10. The figures are in ``runs/signoff.csv``.
