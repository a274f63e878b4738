Bench runs for the trust rule
=============================

The RTL of commit 02fb6ed trusted a layer's reference when the layer had a whole symbol since reset
and the symbol's first pilot lay within a quarter turn of that whole symbol's first pilot. Idling never
cleared the trust, and the decision rested on one noisy pilot. Two cases show what that costs. In
``idle_slope`` layers 4 to 7 sit out while the common phase turns by 50 to 85 degrees, and come back
trusting the reference they left with, so their pilots at the far end of a 90-unit slope lie more than
a half turn from it and wrap. In ``far_pilots`` the first pilot of one symbol arrives 100 degrees off,
the symbol chains its differences, and pilot 12, 178 degrees off, then shifts every later difference of
the symbol by a turn.

The mended rule trusts the reference from a layer's first whole symbol after a reset until the block
forwards a symbol without the layer (block specification, Reference and mean phase). The join pulses
``in_skip`` to each layer that the bank in force leaves out, with that symbol's last tone. The
partition marks the next beat it takes, and the mark rides with the next symbol's first pilot through
the strip and the CORDIC to the regression, so the clear falls between the layer's own symbols in
stream order. The pilots' angles no longer enter the decision.

Method
------

The model's ``TRUSTED`` rule follows the mended rule, and the old one is kept as ``DRIFT`` for the
self-checks. ``python3 model/gen_cases.py`` regenerated every case folder. Besides the two new ones,
only ``mask_stall`` (layers 1 to 7, which sit out symbols under its masks) and ``phase_steps`` (whose
121.5-degree steps no longer make a symbol chain) changed. The bench and the cases of this checkout were
run on the RTL of 02fb6ed (a worktree, with this checkout's ``tb/``, ``designs/`` and ``tests/cases/``)
and on the mended RTL, each as ``signoff run signoff/pnt_top.toml --only bench``, and each run of the
chain was also run alone on the old RTL from the same Verilator build at seed 1 and ``+period_ns=0.8888``.

Results
-------

Model self-checks, rms residual of the derotated data tones in units (noise alone gives up to 206 in
``idle_slope`` and 197 in ``far_pilots``; the limits are in the Test cases document):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Case
     - Mended rule
     - Old rule (``DRIFT``)
   * - ``idle_slope``, slope 90, 50 degrees, symbols 0 to 5 after the return
     - 211 170 180 150 177 171
     - 3,663 1,705 1,151 863 707 592
   * - ``idle_slope``, slope 90, 70 degrees
     - 160 181 166 138 190 195
     - 10,117 6,463 4,213 3,160 2,530 2,114
   * - ``idle_slope``, slope 90, 85 degrees
     - 174 146 173 189 176 178
     - 12,828 9,509 6,068 4,549 3,643 3,035
   * - ``idle_slope``, slope 70, 85 degrees
     - 148 168 143 191 183 166
     - 7,007 3,233 2,156 1,623 1,308 1,086
   * - ``far_pilots``, slot 3, symbols 0 to 5
     - 171 170 1,757 354 296 272
     - 171 170 25,063 7,109 5,671 4,730

Symbol 2 of ``far_pilots`` reads 1,757 on the mended rule because both turns push the mean the same
way, (18,204 + 32,408) / 24 = 2,109 units. Its limit is 1.2 times the noise added in quadrature to that
share and the slope the two errors leave, about 2,530.

Bench, top level:

.. code-block:: text

   mended RTL   PASS  bench  16 of 16 items passed, 103 s
   RTL 02fb6ed  FAIL  bench  15 of 16 items passed (the chain of sixteen runs)
     idle_slope   ERROR cycle 21119: layer 0 segment 1 beat 20400: expected re -6411 im -6635, got re -5503 im -7413
     far_pilots   ERROR cycle 9103: layer 0 segment 1 beat 8400: expected re -363 im 7039, got re 6586 im 2520
     mask_stall   ERROR cycle 6552: layer 4 segment 1 beat 216: expected re -5997 im -5909, got re -5998 im -5905
     phase_steps  ERROR cycle 302: layer 5 segment 1 beat 144: expected re 5975 im -5954, got re 5979 im -5950

Beat 20,400 of ``idle_slope`` is the first tone after the first return, and beat 8,400 of
``far_pilots`` the first tone of the symbol with the turned pilots. ``mask_stall`` and ``phase_steps``
differ by a few units in single tones, where the old RTL chained a symbol that the new one takes from
the reference.

The regression unit bench (``tests/unit/run_units.sh``) drives ``angle_rejoin`` on about a fifth of the
first pilots, 851 of them, 575 while the layer trusted its reference, and 798 trusted first pilots a
quarter turn or more from the previous one. All 28 unit runs pass, and the two faults planted in the
regression, one that ignores ``angle_rejoin`` on the pilot itself and one that keeps the trust through
it, fail with 38,313 and 67,867 mismatches.

Not checked here: the other runs of the chain were not repeated alone on the old RTL, and the mended
RTL's coverage and mutants are in the sign-off runs of its layout.
