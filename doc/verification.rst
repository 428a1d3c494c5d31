Verification
============

The decoder is verified by a self-checking top-level testbench (``tb/``) against expected data from the bit-exact model (``model/``). The model writes each test case into ``tests/cases/NAME/``, and the testbench replays it through the ports and compares every output beat.

Test cases
----------

A case is a sequence of segments. For each segment the testbench waits until every output of the previous segment has arrived and ``STATUS.BUSY`` reads 0, performs the segment's register writes in order, sends its input beats, and collects its output beats. All files are read with ``$readmemh``, one value a line.

.. list-table::
   :header-rows: 1

   * - File
     - Line format
   * - ``meta.hex``
     - line 0: number of segments. Then, for each segment, three lines: register writes, input beats, output beats.
   * - ``regs.hex``
     - two lines a write, the address and then the data (32 bits each)
   * - ``rx.hex``
     - one input beat a line, 50 bits: bit 49 ``rx_eob``, bit 48 ``rx_sob``, bits 47:0 ``rx_data``
   * - ``dec.hex``
     - one expected output beat a line, 73 bits: bits 72:65 ``dec_status``, bit 64 ``dec_last``, bits 63:0 ``dec_data``

The files of a segment follow those of the previous segment in the same file. The segment's register writes start with ``CONTROL`` with RUN = 0 and end with ``CONTROL`` with RUN = 1.
