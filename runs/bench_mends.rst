Bench runs for the five RTL mends
=================================

Commit d8a0139 mended five faults in the RTL: the QPSK strip wrapped +65,536 to -65,536 in 17 bits,
a reference half a turn from the pilots let a symbol's differences wrap both ways, a short first
symbol left later pilots adding to the previous slot's residue words, the join lost a cycle of its
backlog copy after each refusal that met a last tone, and across a change of active mask a stalled
layer of the old bank let the new bank's layers overrun their ``sum_`` queues at the pool. We added a
case for each to the top-level bench and ran it on the RTL of d8a0139^ (78f1fdd) and of d8a0139.

The model took the mended rules as the block specification gives them (sections Symbols and pilots,
Reference and mean phase), with self-checks that fail on the old rules: the strip in 17 bits, the
reference kept however far from the first pilot, and words counted as written after the slot's first
pilot symbol. Rerun with the mended model, the nine existing folders came out byte for byte as
before, so none of their expected outputs changed. Only ``wrap180`` and ``cfg_errors`` start with the
phase a quarter turn or more from the reset reference. There each layer's first pilot became the
reference once, and the means came out as before. No earlier run has a slot in which a symbol carries
more pilots than the ones before it, so the rule on words not yet written never acts. Each folder
gained ``symbol_tones.hex``, which the new latency check reads.

Two cases need their own decoder backpressure. The bench now reads a step list, ``ready.hex``, in which
each step starts at the ``det_`` handshake of one layer 0 beat, and it fails a symbol of its bank's tone
count whose latency passes 64 cycles while every ``dec_ready`` has been high since its first tone. The
sign-off command takes at most twelve runs, so the six new ones share one simulation
(``+test=strip_corner,mask_stall,phase180,phase180_idle,ready_toggle,short_first``), each from its own
reset. The chain takes 5 to 7 s of CPU with the bench built as the testbench document shows, and
all twelve runs about 19 s.

Method
------

The bench and cases are this checkout's. For the old RTL we built them against ``rtl/`` and ``sim/`` of
a worktree at d8a0139^, with the same Verilator 5.046 command, and ran every run at seed 1 and
``+period_ns=0.8888``. A design assertion stops the simulation with ``%Error`` and exit code 1. We
checked that on the old ``mask_stall`` with the bench also built the way the sign-off command builds it
(``--cc --main --exe``, ``-O1``):

.. code-block:: text

   [3621000] %Error: pnt_pool.sv:208: Assertion failed in pnt_top_tb.dut.u_pool.g_queue[1]: sum queue overflow on layer 1
   %Error: /var/cache/turkana-old/rtl/pnt_pool.sv:208: Verilog $stop
   Aborting...

The old ``ready_toggle`` fails through the new check alone:

.. code-block:: text

   ERROR cycle 3549: input symbol 49 (24 tones, layers 11111111): loop latency 67 cycles with every dec_ready high since cycle 3456, limit 64
   ERROR cycle 8997: input symbol 107 (24 tones, layers 11111111): loop latency 68 cycles with every dec_ready high since cycle 8883, limit 64

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 6 50 30

   * - Run
     - Seed
     - RTL of d8a0139^, first error
     - RTL of d8a0139
   * - ``strip_corner``
     - 1
     - BENCH FAIL, 201 errors: layer 0 beat 0 expected (-32768, -32480), got (-19848, -32768)
     - BENCH PASS
   * - ``mask_stall``
     - 1
     - ``%Error``: sum queue overflow on layer 1 (pnt_pool.sv:208), in the second switch, with the
       stall 4 edges after the set
     - BENCH PASS, worst latency with the decoders ready 49
   * - ``phase180``
     - 1
     - BENCH FAIL, 201 errors: layer 0 beat 0 expected (6510, 6837), got (9004, 2821)
     - BENCH PASS
   * - ``phase180_idle``
     - 1
     - BENCH FAIL, 201 errors: layer 0 beat 5400, the first symbol with eight layers active,
       expected (-2302, -2030), got (1778, -2498)
     - BENCH PASS
   * - ``ready_toggle``
     - 1
     - BENCH FAIL, 6 errors: 6 of the 12 cases give their first 24-tone symbol 67 to 70 cycles,
       the first at input symbol 49 (67 cycles)
     - BENCH PASS, 183 symbols measured with the decoders ready, worst 56
   * - ``short_first``
     - 1
     - BENCH FAIL, 201 errors: layer 0 beat 410, the slot's second symbol, expected (2229, -6566),
       got (1800, -6698)
     - BENCH PASS
   * - chain of the six
     - 1
     - BENCH FAIL, stopped at 200 errors in ``strip_corner``
     - BENCH PASS
   * - the eleven earlier runs
     - as listed
     - BENCH PASS
     - BENCH PASS

The unit benches of the strip and the vectoring CORDIC now take 18-bit parts. On the old strip the new
vectors fail on the (-32768, -32768) pilot, for example ``vector 1 (-32768, -32768) bits 01: got (0,
-65536), expected (0, 65536)``, and the old CORDIC reads a residue of +65,536 as -65,536 (``re 0 im
65536: got angle c000, expected 4000``). ``tests/unit/run_units.sh`` passes 26 of 26 on the mended RTL.

Notes on the cases
------------------

The stall in ``mask_stall`` overruns the old queues only when it starts 4 to 6 edges after the
handshake of the set six sets before the old bank's last set, and passes at 1 to 3 and 7 to 14. The run
therefore repeats the switch five times with the stall 3 to 7 edges after that handshake. The first
version of ``ready_toggle`` sent the packet for the 24-tone bank three symbols before the slot end, and
its seven configuration beats let the backlogs drain, so that only 2 of the 12 cases failed on the old
RTL. With the packet after the first symbol of the long slot, 6 of 12 fail: 1 high and 1 low at 40 and
60 tones, 1 high and 2 low at all three lengths, and 2 high and 1 low at 85 tones. The random pattern
passed at seed 1. The bench's symbol alignment now leaves out derotated tones that saturate, as the
full-scale pilot of ``strip_corner`` does.

The ``sum_`` message after a re-anchor
--------------------------------------

On the RTL of d5163f7 the ``sum_`` message of a symbol took ``reference_next`` one cycle after the
symbol's end reached the accumulation stage. A first pilot a quarter turn or more from the reference
moves the reference already at the angle stage (block specification, Reference and mean phase). When
the next symbol followed back to back with such a pilot on its tone 0, 1 or 2, the message carried
that pilot's angle in place of the symbol's mean phase, and the pool derotated the symbol by the
step between the two. A first pilot on tone 3 or later arrives after the message has left.

The mend in ``pnt_regress`` (1bdb98f) gives the message its own register, ``symbol_phase``. It
follows the reference only in the cycles in which one of the symbol's pilots is at the accumulation
stage, and takes the new mean when that pilot is the last, so a later anchor at the angle stage no
longer reaches the message. The model never had the fault, and no expected output changed.

We added ``phase_steps`` through the case generator. All eight layers run back to back with every
decoder ready, while the common phase steps 121.5 degrees from one symbol to the next, so that every
first pilot re-anchors the reference. Four slots of eight 48-tone symbols put the first pilot on tone
0, 1, 2 and 3 in turn. The generator stops unless, for each of the four, at least three quarters of
the layer-symbols ahead of such a first pilot see a step of a quarter turn or more. In the case every
one of them does. The k0 = 0 slot has its last pilot on tone 44, so that the next symbol's first
pilot comes four cycles after it, the closest that the input stage lets through. Each packet goes in
after the first symbol of a slot, and its seven beats on layer 0 separate only that pair of symbols.
The run is the seventh of the chained entry, which now takes about 8.4 s of CPU, and all twelve
entries about 21 s.

We built the bench as before against ``rtl/`` and ``sim/`` of a worktree at d5163f7 and against the
RTL of 1bdb98f, and ran at seed 1 and ``+period_ns=0.8888``. The old RTL fails at the first derotated
tone of the second symbol, about one step away from the expected value:

.. code-block:: text

   ERROR cycle 206: layer 0 segment 1 beat 48: expected re 5862 im 6075 tone 0 sym_last 0 slot_last 0, got re 1919 im -8224 tone 0 sym_last 0 slot_last 0
   ERROR cycle 206: layer 1 segment 1 beat 48: expected re 5983 im 6017 tone 0 sym_last 0 slot_last 0, got re 1805 im -8296 tone 0 sym_last 0 slot_last 0
   BENCH FAIL 201 error(s), first at: layer 0 segment 1 beat 48: expected re 5862 im 6075 tone 0 sym_last 0 slot_last 0, got re 1919 im -8224 tone 0 sym_last 0 slot_last 0

The run stops at 200 errors inside the k0 = 0 slot, so we also cut each slot into a scratch case of
its own with the generator, with the packet ahead of the slot and no break between its symbols. These
were not kept.

.. list-table::
   :header-rows: 1
   :widths: 26 6 40 28

   * - Run
     - Seed
     - RTL of d5163f7, first error
     - RTL of 1bdb98f
   * - ``phase_steps``
     - 1
     - BENCH FAIL, 201 errors: layer 0 beat 48, expected (5862, 6075), got (1919, -8224)
     - BENCH PASS, 32 symbols measured with the decoders ready, worst 49
   * - chain of the seven
     - 1
     - BENCH FAIL, 201 errors in ``phase_steps``, the six before it pass
     - BENCH PASS
   * - scratch, k0 = 0 slot alone
     - 1
     - BENCH FAIL, 201 errors: layer 0 beat 0, expected (-6008, 5954), got (8255, 1848)
     - BENCH PASS
   * - scratch, k0 = 1 slot alone
     - 1
     - BENCH FAIL, 201 errors: layer 0 beat 0, expected (2160, 6645), got (4444, -5398)
     - BENCH PASS
   * - scratch, k0 = 2 slot alone
     - 1
     - BENCH FAIL, 201 errors: layer 0 beat 0, expected (2167, 6638), got (4426, -5403)
     - BENCH PASS
   * - scratch, k0 = 3 slot alone
     - 1
     - BENCH PASS
     - BENCH PASS
   * - the eleven other entries
     - as listed
     - not run
     - BENCH PASS

The twelve entries of the top's sign-off configuration all pass on the RTL of 1bdb98f, and
``python3 model/gen_cases.py --check`` passes with the new folder. A rerun of the generator into
another folder gives every case folder byte for byte.

What failed or went unchecked
-----------------------------

We did not run the sign-off command, gate-level simulation or the mutant check on these runs. The
unit bench of the regression was not run on the old RTL, which has no ``angle_first`` input.

A case outside the five showed a fault in the RTL of d8a0139, still present at d5163f7. The ``sum_``
message took the reference after the next symbol's first pilot could have moved it, so with 120 degree
steps between back-to-back symbols it carried that pilot's angle for k0 = 0, 1 and 2. It is now mended
in ``pnt_regress`` (1bdb98f), where the message takes the reference as the symbol's own pilots left it,
and ``phase_steps`` covers it (section The ``sum_`` message after a re-anchor). We did not check whether
the unit bench of the regression reaches this case. The layer's sign-off configuration lists the same
chain, but we ran only the top's twelve entries.

Differences from the first pilot (commit e2755d0)
-------------------------------------------------

The re-anchor of d8a0139 made a symbol's first pilot the reference whenever it lay a quarter turn
or more from it. A layer with a wide phase slope puts its first pilot that far from the centre
phase in normal operation, so every symbol re-anchored at one end of its pilot span and the pilots
more than a half turn beyond that end wrapped. Commit e2755d0 takes each symbol's differences from
its own first pilot, unwrapped pilot to pilot in 17 bits (block specification, Reference and mean
phase). Two cases were added, both with noise of up to 300 units, Kp 255, Ki 0 and a slope of +S
units a tone on odd layers and -S on even ones:

- ``wide_slope``: T 600 (k0 3, s 24, N 24) at S = 62, 70 and 90, then T 1,584 (k0 0, s 24, N 66) at
  S = 25, common phase 0; one settling slot and one measured slot a slope (48 symbols).
- ``reset_slope``: S = 70, two slots at a common phase of 0 from reset, a reset 20 edges into a
  one-symbol slot, then two slots at 180 degrees (25 symbols).

The slopes that passed before the re-anchor and after it (30 and 50 at T 600, 15 at T 1,584) are
not in the cases. The generator's self-checks measure the residual of the model's output, the rms
angle of every derotated data tone against its transmitted point, and require 1.2 times the noise
alone (on the first symbol after a reset, plus the pool's first step at Kp 255). With the rule of
d8a0139 the same checks fail:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule of e2755d0
     - Rule of d8a0139
   * - ``wide_slope``, measured slot, T 600 at S 62, 70, 90
     - 170, 172, 168
     - 3,764, 10,828, 18,313
   * - ``wide_slope``, measured slot, T 1,584 at S 25
     - 166
     - 10,267
   * - ``reset_slope`` at 0 degrees, first symbol and worst symbol
     - 183, 166
     - 16,604, 8,296 to 16,604
   * - ``reset_slope`` at 180 degrees, first symbol and worst symbol
     - 212, 185
     - about 16,575 in every symbol

On the top-level bench (Verilator 5.046, seed 1, 0.8888 ns) both new runs fail at their first output
beat on the RTL of 396de0c and pass on e2755d0 (2.9 s and 1.7 s). The means now round from the
first pilot's angle in place of the reference, so layer means move by up to 1 unit and pooled
phases by up to 3. Six folders' expected outputs changed with the model (``long_short``,
``mask_stall``, ``reset``, ``short_first``, ``slope_backlog``, ``stall``; in ``short_first`` the
50-tone partial symbol also changes 32 slopes). The RTL of 396de0c fails the new ``long_short``,
``stall`` and ``short_first`` and e2755d0 passes every run. The two runs join the chained entry of
both levels' bench configuration, which now takes 13.6 s.

Differences from a trusted reference
------------------------------------

The RTL of e2755d0 to 10ab0fe formed each pilot's difference as the previous pilot's plus the
wrapped step between the two angles, so a step of a half turn or more wrapped and stayed in every
later difference of the symbol. With two pilots more than a quarter turn either side of their
centre, the only step wrapped in every symbol, and one pilot turned by 178 degrees among 24 wrapped
the step into or out of it, so that 11 or 12 of the 24 differences were a turn off. The mend takes a
symbol's differences from the layer's reference, wrapped to a half turn, when the reference comes
from a whole symbol since reset and the symbol's first pilot lies within a quarter turn of that
symbol's first pilot, and chains them from the first pilot otherwise (block specification, Reference
and mean phase). The model keeps the chained rule as an earlier rule for its self-checks.

Three runs were added through the case generator: ``two_pilot_slope`` (N = 2, pilots 552 tones apart,
slopes of 30 to 70 units a tone, three slots each), ``far_pilot`` (N = 24 at a slope of 30, pilot 12 of
one symbol turned by 32,408 units on every layer) and ``idle_return`` (layers 4 to 7 back from idling
with a reference half a turn from the phase). ``wide_slope`` gained the slopes 30 and 50 at 600 tones
and 15 at 1,584. The bench's beat memory went from 65,536 to 131,072 beats a layer, because
``wide_slope`` now sends 74,042 beats on layer 0. The model's self-checks, rms residual of the
derotated data tones in binary-angle units against the limit of 1.2 times noise and lag:

.. list-table::
   :header-rows: 1

   * - Check
     - Trusted reference
     - Chained rule (e2755d0 to 10ab0fe)
   * - ``two_pilot_slope``, measured slot at S 30, 50, 62, 70
     - 179, 182, 180, 173 (noise up to 175)
     - 179, 182, 18,199, 18,191
   * - ``far_pilot``, slot 3, symbols 0 to 5
     - 151, 177, 671, 129, 161, 148
     - 151, 177, 24,701, 7,451, 5,962, 4,966
   * - ``idle_return``, the four symbols after the layers return
     - 170, 190, 153, 179 (noise up to 191)
     - passes; a reference kept however far gives 15,434 to 11,546
   * - ``wide_slope``, measured slot, T 600 at S 30 to 90 and T 1,584 at 15 and 25
     - 170, 172, 168, 171, 163 and 164, 175
     - passes

Symbol 2 of ``far_pilot`` reads 671 and not the pilot's full share of about 1,350, because on the
odd layers the turned pilot lands near half a turn from the reference and wraps to the other side,
so the pooled phase takes about half the share.

On the top-level bench (Verilator 5.046, seed 1, 0.8888 ns) the three new runs fail on the RTL of
10ab0fe: ``two_pilot_slope`` at layer 0 beat 21,600, the first beat at S = 62, ``far_pilot`` at beat
8,400, the first beat of the symbol with the turned pilot, and ``idle_return`` at layer 3 beat 10,201
by a few units of rounding (the old rule's residual there is at the noise level). All three pass on
the mended RTL, as do the twelve entries of the bench configuration, with the three runs appended to
the chained entry (22 s). Six folders' expected outputs changed with the model's rounding from the
reference (``long_short``, ``mask_stall``, ``reset``, ``short_first``, ``slope_backlog``, ``stall``).
``tests/unit/run_units.sh`` passes 27 of 27 with a new fault, the trust test left out
(``regress_trust``), which the regression's unit bench catches.

A weakness that the cases leave: the rule decides trust from one pilot. With complex Gaussian noise
on every pilot at a pilot SNR of 3 dB (no slope, Kp 64, three slots of six 600-tone symbols, N = 24),
a noisy first pilot sometimes chains a symbol, and two such runs gave 952 and 796 with the mended rule,
798 and 796 with a reference kept however far, and 1,256 and 1,224 with the chained rule. This was a
scratch script on the model, not kept.
