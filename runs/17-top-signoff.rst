Top: first whole sign-off
=========================

The top's first whole sign-off (``signoff run signoff/ldpc_dec.toml --record -j 8``) ran on commit 63e6287, 88 minutes with nothing else running, on the layout of run ``top 18``: run ``top 17`` made again from global routing with one fix that an earlier attempt called for. That attempt, on commit 093d1e7, was stopped after its structure item had failed:

.. code-block:: text

   FAIL  structure    4 of 7 items passed, 91 s
           fail loop: 2 combinational loops not listed under [[allow]] what = "loop": (output_buffer_0), (output_buffer_1)
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axil_araddr[0], ...
           fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": dec_valid, rx_ready

The global-route stage buffers each output port that also feeds the top's own logic (``dec_valid`` and ``rx_ready``). It gave the port a new net and left the logic on the net that bore the port's name, and the written netlist joined that net to the port again, so each buffer drove its own input. The logic's net is now renamed and the port's new net takes the port's name. The two low address bits are unread because the registers are words, which the interface states; they are now allowed with that reason. Run ``top 18`` came out with run ``top 17``'s figures.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 110 s
   FAIL  equiv        4 of 6 items passed, 138 s
   FAIL  rtl          4 of 6 items passed, 359 s
   PASS  gatesim      24 of 24 items passed, 560 s
   PASS  mutants      2 of 2 items passed, 864 s
   FAIL  lvs          1 of 3 items passed, 2532 s
           fail gds/cells: 2 cells differ between the GDS and the database: ldpc_slice_we (in no GDS file of the
           kit, platform.gds or [[macro]]) is not drawn as in its library, ldpc_slice_ns (...) is not drawn as in its library
   PASS  slack        36 of 36 items passed, 3248 s
   PASS  ir           2 of 2 items passed, 3630 s
   PASS  clocks       16 of 16 items passed, 4368 s
   PASS  routing      6 of 6 items passed, 5153 s
   FAIL  drc          2 of 3 items passed, 5228 s
   FAIL  levels       1 of 3 items passed, 0 s
           fail ldpc_slice_ns: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL ldpc_dec (not signed off): 24 passed; failed: equiv, rtl, drc, lvs, levels

All five failures have one cause. The RTL and the synthesized netlist instantiate the slice module ``ldpc_slice`` four times, and the floorplan swaps each copy to one of its two layouts, ``ldpc_slice_ns`` or ``ldpc_slice_we``. The sign-off pairs blocks by master. The equivalence and RTL comparisons therefore leave the four slices unmatched (808 and 1,038 registers differ), the GDS checks of DRC and LVS find no library cell named after either layout, since each slice's own GDS names its top cell ``ldpc_slice``, and the levels check finds no run of its own on either layout's GDS, since the slices were signed off as ``ldpc_slice``. The fix is to give each layout a module of its own in the RTL, signed off under that name, and a merge of the GDS that reuses the kit's cells instead of copying them. It changes the RTL after the freeze, with these report lines as its reason. The five items stand in ``signoff/pending``.

.. list-table:: Sign-off figures (run of commit 63e6287)
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - setup slack at SS / TT / FF
     - +99.6 / +225.0 / +277.9 ps
     - +4,303.5 ps at SS
   * - hold slack at SS / TT / FF
     - +29.0 / +17.4 / +11.3 ps
     - +11.3 ps at FF
   * - static drop, VDD / VSS
     - 1.74 / 1.78 % (at most 2 %), worst at the schedule SRAM
     -
   * - power at SS, ``test=workload``
     - 25.3 mW
     -
   * - clock skew / port skew / latency
     - 34 / 24 / 382 ps
     -
   * - cycles per codeword / per iteration
     - 2,306 / 567 (goals at most 2,950 / 720)
     -

The partitions are timed by their Liberty views as given, not flat; the own checks time the hierarchy flat (+53.3 ps setup, +2.8 ps hold at FF). The power counts the crossbar with its own run's 12.5 mW but the slices only with what their Liberty views state, because their runs carry the module's name, so the power and the drop are estimates that leave most of the slices' 101 mW each out. DRC ran on 343 of the die's 1,715 windows, and its rule items passed there; 206,910 markers in 14 rules that stock blocks also break are not judged. The figures are in ``runs/signoff.csv``.
