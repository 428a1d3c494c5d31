Error floor of the decoder
==========================

Check messages are clamped at 10, so the posterior of a column with d check rows moves by at most 10d, and a wrong channel LLR beyond that is never corrected (design review, R15). This record measures that floor in the bit-true model at the reset LLR_GAIN of 12, offset 1, cap 12 and early termination, and compares the base decoder with rules that keep today's formats: the 6-bit posterior, 5-bit message magnitudes and the 16-bit check state of a row.

.. list-table:: Variants
   :header-rows: 1

   * - Name
     - Message clamp
     - Q where the posterior read is +/-31
   * - base
     - 10
     - P - R_old
   * - clampN
     - N
     - P - R_old
   * - holdN
     - N
     - P (held)

The tables come from ``python3 -m model.floor`` (seed 18, four processes, 16 minutes) on commit 67b2549. Every variant decodes the same codewords, made as ``python3 -m model.convergence`` makes them: 128 shortened and 256 punctured positions, and a 512-sample preamble at the codeword's own Eb/N0 for the LLR table. A codeword fails when it does not pass or when an information bit is wrong. Bit errors are counted over the 14,464 delivered information bits. The LLR table at 9 dB maps levels 1, 3, 5 and 7 to 4, 13, 22 and 31, and at 10 dB to 7, 22, 31 and 31.

Injected single errors
----------------------

Each codeword is noise-free (every channel LLR at 31 after a noise-free preamble) but for one position whose LLR is given the wrong sign, at rows 0, 97 and 255 of column 68 (one check row), of columns 57, 62 and 67 (two rows) and of column 8 (three rows). The magnitudes are those of the two tables above: 4, 7, 13, 22 and 31. The table gives the largest magnitude that was corrected at every position tried, and the injections after which information bits came out wrong.

.. list-table::
   :header-rows: 1

   * - Variant
     - One row
     - Two rows
     - Three rows
     - Information bits wrong
   * - base
     - 7
     - 13
     - 22
     - column 8 at 31
   * - clamp12
     - 7
     - 22
     - 31
     - column 68 at 13, 22 and 31, columns 57 and 67 at 31
   * - hold11
     - 7
     - 13 (22 at 6 of 9)
     - 31
     - none
   * - hold12
     - 7
     - 22
     - 31
     - none
   * - hold13
     - 13
     - 22
     - 31
     - none
   * - hold14, hold15
     - 13
     - 22
     - 31
     - columns 57 and 62 at 31
   * - hold16
     - 13
     - 31
     - 31
     - none
   * - hold20
     - 13
     - 13 (67), 31 (57, 62)
     - 31
     - columns 67 and 68 at 22 and 31
   * - hold31
     - none
     - none (67), 4 (62), 31 (57)
     - 31
     - columns 62, 67 and 68 at most levels

Noisy codewords
---------------

Codewords failed, and wrong information bits, at each Eb/N0. The waterfall points hold 400 codewords each and the high points 2,000.

.. list-table::
   :header-rows: 1

   * - Variant
     - 3.5 dB
     - 4 dB
     - 4.5 dB
     - 5 dB
     - 9 dB
     - 10 dB
   * - base
     - 19, 653
     - 17, 0
     - 13, 0
     - 9, 0
     - 3, 0
     - 1, 0
   * - clamp12
     - 12, 53,857
     - 5, 13,579
     - 5, 27,398
     - 6, 27,597
     - 3, 42,092
     - 1, 14,045
   * - hold11
     - 10, 653
     - 11, 0
     - 10, 0
     - 6, 0
     - 1, 0
     - 0, 0
   * - hold12
     - 8, 653
     - 4, 0
     - 4, 0
     - 5, 0
     - 1, 0
     - 0, 0
   * - hold13
     - 7, 653
     - 2, 0
     - 3, 0
     - 3, 0
     - 1, 0
     - 0, 0
   * - hold14
     - 7, 653
     - 2, 0
     - 1, 0
     - 2, 0
     - 1, 0
     - 0, 0
   * - hold15
     - 8, 5,819
     - 1, 0
     - 0, 0
     - 0, 0
     - 1, 0
     - 1, 5,427
   * - hold16
     - 10, 18,567
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 1, 6,427
   * - hold20
     - 22, 118,862
     - 9, 76,074
     - 6, 53,108
     - 3, 26,500
     - 7, 64,972
     - 4, 37,057
   * - hold31
     - 95, 656,909
     - 92, 698,708
     - 75, 541,539
     - 50, 380,693
     - 152, 1,202,752
     - 220, 1,685,312

No variant passed a codeword with wrong bits. The mean iterations of the codewords decoded differ by at most 0.06 between base and the hold variants up to hold16 (base 8.22, 5.00, 3.97 and 3.23 from 3.5 to 5 dB, hold13 8.18, 5.00, 3.96 and 3.21, both 2.00 at 9 and 10 dB).

The base decoder's floor at this gain lies in the parity columns, whose bits are not delivered. Its failures at 9 and 10 dB are a wrong bit in column 68 or in a column of two rows, with every information bit right, and so are all its failures from 4 to 5 dB and 12 of 19 at 3.5 dB:

.. code-block:: text

    9.00     base   2000       3          0          0      2.00  1 x1, 2 x2
   10.00     base   2000       1          0          0      2.00  2 x1
    4.00     base    400      17          0          0      5.00  1 x14, 1+2 x3

At 4 dB the table maps level 7 to about LLR 10, and a sample of the wrong sign at level 7 (3.6 standard deviations of the noise) in one of column 68's 256 positions meets a single message of at most 10. The codeword then ends after 12 iterations with PASSED 0 and right data.

Cause
-----

While the posterior is not saturated it equals the channel LLR plus the messages of the column's rows, so a wrong LLR L in a column of d rows is corrected only when d times the clamp exceeds abs(L). With the clamp at 10 that is 7, 13 and 22 for one, two and three rows, as injected. In a column of one row at LLR 31 the message would have to reach 32, beyond a 5-bit magnitude, and with the offset taken off it reaches 30 at most. No rule within these formats corrects that error.

A wider clamp alone costs what R14 found: a posterior saturated at 31 gives Q = 31 - R_old, which shrinks as the clamp grows, and clamp12 already loses tens of thousands of bits at every point. Holding Q at +/-31 where the posterior is saturated removes that loss, but a column that a message of -N has pulled down to 31 - N reads as Q = 31 - 2N in a layer whose old message was +N. From N = 16 on that Q turns sign, and at 14 and 15 it is 3 and 1. There, a column of two rows stuck at LLR -31 sends -N into both of its rows every iteration, and the columns that the two rows share turn (columns 57 and 62 above). hold15 and hold16 each lost one codeword at 10 dB to thousands of wrong bits, and they raised the bit errors at 3.5 dB. Correcting a column of two rows at LLR 31 needs N of at least 16, which is where the collapse begins.

hold13 keeps a margin of 5 and is the best variant measured. It corrects every injected error that base corrects, and more (one row to 13, two rows to 22, three rows at 31), and no injection turned an information bit. It has fewer failures than base at every point, the same 653 bit errors at 3.5 dB and none elsewhere. ``python3 -m model.flips 40 3.0,3.25,3.5,4.0 30 13 1`` found no codeword that was right and later wrong in 30 iterations, against 37 of 40 right by iteration 12 at 4 dB for base and 40 of 40 for hold13.

Recommendation
--------------

By the rule set for this study, that every injected error is corrected and the waterfall is not worse, no variant can be adopted. Single errors at LLR 31 in column 68 cannot be corrected by any rule within a 6-bit posterior and 5-bit messages, and those in columns of two rows need a clamp at which the decode collapses. The floor stays open, and removing it still needs a 7-bit posterior or a matrix whose columns have at least three rows.

hold13 lowers the floor without that. It cuts the failures from 3.5 to 5 dB from 58 to 15 of 1,600 codewords, most of them right data reported as failed, and it removes the information-bit error at LLR 31 in a column of three rows. Adopting it is a separate decision. It changes two units of the slice:

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``ldpc_slice_search``
     - ``low_closed`` and ``high_closed`` saturate at 13 instead of 10 (``6'd13``, ``5'd13``). The stored fields stay 5 bits.
   * - ``ldpc_slice_check``, each lane
     - At c5, ``p`` (6 bits) equal to ``6'h1F`` or ``6'h21`` selects ``{p[5], p}`` in place of the sum ``q`` before the c6 registers ``sign_c6`` and ``q_magnitude_c6``. This adds a 6-bit compare and a 7-bit 2:1 multiplexer beside the adder.

Q then spans -43 to +43 and Q + R_new at write-back -56 to +56, within the 7-bit Q, the 6-bit search, the 8-bit FIFO entry and the 8-bit sum that exist today. The model, the specification's quantization table and the expected outputs of every case would change with it.

What was not run
----------------

LLR_GAIN 16, where the floor is far higher (design review, R15), and offsets other than 1 were not run. The waterfall points hold 400 codewords, so differences of one or two codewords there are within the noise. The injections used noise-free codewords, three positions in each of five columns, and did not try errors next to noisy samples or two errors in one row. The hazard matrix was not tried. Neither a 7-bit posterior nor another matrix was modelled, and nothing was run on the RTL.
