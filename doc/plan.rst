Turkana-PNT block specification
===============================

RTL freeze: declared at commit 18917b8, the last change to ``rtl/``. The routed
partition signs off on it, and coverage (99% of lines and branches at both
levels) runs in CI. From here an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit.

Turkana-PNT tracks the common phase error that the base station's shared
oscillator puts on every uplink layer of one 200 MHz carrier. It sits between
the MIMO detector and the decoder, and the baseband carries four of these
blocks, one per carrier. Each of the eight layers arrives as a stream of
equalized tones. The block measures every layer's phase on its
phase-tracking pilots, pools the eight measurements into one estimate of the
oscillator phase per symbol, and sends every tone on to the decoder
derotated by that estimate plus the layer's own phase slope across the tones.

The block runs at 1.125 GHz and takes one tone a cycle on each layer, which
is 9 Gtone/s against the carrier's 1.4 Gtone/s. The spare rate is there
because tones arrive in bursts. The block is one ASAP7 hard macro of about
215,000 cells and 40 SRAMs. The bit-exact reference for every number below
is the model in ``model/pnt_model.py``. Ports, stream rules and the
configuration packet are given in the Interface specification.

Levels and instances
--------------------

One partition, ``pnt_layer``, handles one layer and is hardened once and
placed eight times. The top, ``pnt_top``, holds the port pipelines, the
configuration parser, the pool and the clock and test control. Instances are
written out one by one, without a generate loop, so that instance paths stay
plain.

.. list-table::
   :header-rows: 1
   :widths: 18 18 44 20

   * - Level
     - Module
     - Instances
     - Sign-off name
   * - Partition
     - ``pnt_layer``
     - ``u_layer0`` to ``u_layer7`` in ``pnt_top``, layer l in
       ``u_layer<l>``
     - ``pnt_layer``
   * - Block top
     - ``pnt_top``
     - one
     - ``pnt_top``

Layers 0 to 3 form the south row from west to east, and layers 4 to 7 the
north row.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 42 34

   * - Mode
     - Name
     - Clocks (SDC names)
     - Case analysis
   * - Functional
     - ``func``
     - ``clk`` on port ``clk``, 0.8888 ns
     - ``test_mode`` 0, ``scan_en`` 0
   * - Scan shift
     - ``shift``
     - ``scan_clk`` on port ``scan_clk``, 5.0 ns, and generated clocks
       ``scan_clk_g0`` to ``scan_clk_g3`` at the four group clock outputs
     - ``test_mode`` 1, ``scan_en`` 1
   * - Scan capture
     - ``capture``
     - ``scan_clk``, 5.0 ns, not staggered
     - ``test_mode`` 1, stagger muxes at bypass, ``scan_en`` timed as a
       scan port

``clk`` and ``scan_clk`` are asynchronous to each other and never active
together, because ``test_mode`` selects one of them for the whole block. The
partition has one clock port, ``clk``, whose SDC names the clock ``clk`` in
``func`` and ``scan_clk`` in ``shift`` and ``capture``.

Data flow
---------

Through the top
~~~~~~~~~~~~~~~

Each layer's detector stream enters at the west edge into its own
``pnt_port_in``, which holds the port registers and a skid buffer at every
register stage toward the partition. On layer 0 it also takes out the
configuration words and passes them to ``pnt_cfg_parser``.

``pnt_in_join`` then takes one beat from all eight layers at once, which
keeps the layers in step, and forwards the beats of the active layers to
their partitions through plain pipeline registers. The join also owns the
configuration bank state. It forwards a set of beats only when every active
partition has signalled credit, so a stall anywhere on the input side holds
all layers together, and all active partitions receive a symbol's last tone
in the same cycle. It also holds a symbol's tones when the symbol could not
otherwise meet the loop limit.

Each partition sends one ``sum_`` message per symbol to ``pnt_pool`` at the
centre of the spine. The pool waits for the message of every active layer,
pools them, runs the second-order loop and broadcasts the phase on ``bc_``
to every active partition. The derotated tones leave each partition into
its own ``pnt_port_out``, a skid pipeline to the port registers at the east
edge. ``pnt_clock_ctrl`` holds the clock selection, the shift stagger and the
reset synchronizer and pipeline, and ``pnt_scan_retime`` the scan port
retiming.

Through a partition
~~~~~~~~~~~~~~~~~~~

The partition splits every tone into two paths. All tones go into the
symbol buffer to wait for their phase, and the pilots also go down the pilot
path that measures the layer's phase.

#. ``pnt_in_stage`` holds the input FIFO, counts symbols within the slot,
   applies the hold rule to the first pilot of a symbol and the acceptance
   rule to the last tone of a symbol.
#. ``pnt_pilot_select`` finds the pilots of the bank in force, and
   ``pnt_pilot_gen`` gives each one its two QPSK bits from the Gold
   sequence.
#. ``pnt_qpsk_strip`` removes the pilot's modulation with adds, subtracts
   and swaps.
#. ``pnt_cordic_vector`` gives the residue's angle.
#. ``pnt_regress`` takes the angle's difference from the layer's reference.
   ``pnt_residue_store`` adds it into the slot's running sum for that pilot,
   a read-modify-write on one 256x64 SRAM. ``pnt_regress`` then forms the
   symbol's mean phase and the layer's slope and sends ``sum_``.
#. ``pnt_symbol_buffer`` holds 2,048 tones in four 256x64 SRAMs, two tones
   to a word, as a circular buffer.
#. ``pnt_phase_queue`` holds up to eight broadcast phases in symbol order.
   When a symbol's phase is at its head, ``pnt_rotator`` turns each tone's
   angle into a unit phasor, ``pnt_cmul`` multiplies the tone by it and
   ``pnt_out_stage`` sends the result.

SRAMs, clock gates, clock muxes, delay cells and synchronizers sit behind
wrappers: ``pnt_sram_256x64`` for the PDK's ``fakeram_256x64``,
``pnt_clock_gate``, ``pnt_clock_mux``, ``pnt_delay_line`` and ``pnt_sync``.
The SRAM wrapper holds the enable off in shift, gates the macro's clock when
it is idle, and registers the read data in the cycle after each read, because
the PDK's model drives unknowns on the output in any cycle without enable.
Simulation uses the project's own overwrite model of the macro, because the
PDK's model ORs each write into the old word.

Numerics
--------

Angles are 16-bit binary angles, ``wrap16(x)`` reduces x to a signed 16-bit
value (``wrap17(x)`` to a signed 17-bit one), and ``>>>`` is an arithmetic shift right (a floor). A bank's constants
(center, RN, e and Gs) are computed by the parser and defined in the
Interface specification, section Constants.

Symbols and pilots
~~~~~~~~~~~~~~~~~~

The symbol index j counts the symbols of a slot from 0 and saturates at 15.
A symbol carries pilots when j <= 13 and bit j of its bank's time mask is
set. M counts the pilot-carrying symbols of the slot so far, this one
included, so it runs from 1 to 14. A symbol belongs to the bank of its first
tone.

Within a pilot-carrying symbol the pilot index i starts at 0. Tone k is
pilot i when k = k0 + i*s and i < N, and i then moves on. For example, with
k0 = 2, s = 12 and N = 33 the pilots are tones 2, 14, 26 and so on to 386.

The input stage holds the first pilot of a symbol until at least 4 cycles
after the previous pilot entered the stage, whatever the banks, and the
stream waits meanwhile. Pilots of one symbol are at least 4
cycles apart because s >= 4, but across a symbol boundary a legal pattern
can bring them closer. With 1,584 tones, k0 = 0, s = 7 and N = 227 the last
pilot is tone 1,582 and the next symbol's first pilot follows 2 cycles
later, while the residue read-modify-write of the last one still holds the
SRAM port. The wait also keeps the angle of the previous symbol's first
pilot until that symbol's mean phase has been formed from it. It costs up to 6
cycles per symbol, and only with pilots near both ends of a symbol. At full
rate a symbol whose first pilot comes 1, 2 or 3 tones after the previous
symbol's last pilot takes 6, 5 or 4 cycles more than its tones. For
example, 12-tone symbols with pilots on their first and last tones take 18
cycles each (5.33 tones a cycle over the eight layers), and 1,584 tones with
k0 = 0, s = 7 and N = 227 take 1,589.

Each pilot's QPSK symbol comes from a Gold sequence made of two 31-bit
shift registers, started afresh at the first tone of every symbol::

    at the first tone   x1 = 1
                        x2 = seed ^ j          (j in bits 3:0)
    pilot bits          c0 = x1[0] ^ x2[0]
                        c1 = x1[1] ^ x2[1]
    one step            x1 = {x1[3] ^ x1[0], x1[30:1]}
                        x2 = {x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:1]}

Both registers take two steps after each pilot. A pilot on the symbol's
first tone takes its bits from the starting state. The strip multiplies the
pilot x by the conjugate of its QPSK symbol q, which only needs adds,
subtracts and swaps::

    q_re = c0 ? -1 : +1
    q_im = c1 ? -1 : +1
    r_re = q_re * x_re + q_im * x_im          18 bits
    r_im = q_re * x_im - q_im * x_re          18 bits

Each part spans -65,536 to +65,536: a pilot of (-32768, -32768) with
c0 = 1 gives +65,536 in one of them.

Residue angle
~~~~~~~~~~~~~

The vectoring CORDIC works on 20-bit x and y and a 16-bit angle z::

    x = r_re, y = r_im, z = 0
    if x < 0:  x = -x, y = -y, z = 0x8000
    for i = 0 to 15:
        if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
        else:       x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
    theta = z

ATAN[i] is atan(2^-i) in binary-angle units, rounded half up: 8192, 4836,
2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, and 0 from i = 15 on.
The unit does two iterations a cycle after a pre-rotation stage and has a
fixed latency of 9 cycles.

Reference and mean phase
~~~~~~~~~~~~~~~~~~~~~~~~

Each layer keeps a 16-bit reference ``ref``, 0 after reset: the mean phase of
its last symbol whose pilots were all seen. It also keeps a flag ``valid``
that says it trusts the reference. Every symbol whose pilots were all seen
sets the flag. Reset clears it, and so does every symbol that the block
forwards without the layer (one whose bank leaves the layer inactive). That
clear falls between the layer's own symbols in stream order, after every
symbol it took before and ahead of the next one it takes.

While the layer trusts its reference, every symbol takes each pilot's
difference from ``ref`` within a half turn of a centre ``c``. In steady
tracking ``c`` is 0: a pilot anywhere within a half turn of the reference is
taken without a wrap at any N, and one pilot's error moves the mean phase and
the slope by its own share only, whichever pilot it is. The pilots' angles
have no part in that decision, so neither a far first pilot nor a far later
one can make a symbol of steady tracking chain its differences. A common
phase step between two symbols of a running stream moves every difference
alike and is taken as long as every pilot stays within a half turn of the
reference.

The stream may pause, and the oscillator's phase moves freely while it
does, so no bound holds for the common phase step across a pause. A pause
is 1,024 or more clock cycles in a row in which no tone of the stream
enters the layer's pilot path, whether the detector sends nothing or the
block holds its input while the decoder stalls it. The first symbol whose
first pilot follows a pause (with no pilot between the pause and it) takes
``c = wrap16(theta_0 - f)``: the turn of its first pilot since ``f``, the
first pilot of the symbol that last set the reference. Every difference of
that symbol then lies within a half turn of ``ref + c``, so a step of any
size across a pause is taken as long as each pilot lies within a half turn
of where the first pilot puts it, which for pilots on a line of phase
against tone is a spread of up to a half turn either side of the first
pilot's place on that line. Where no pilot lies more than a half turn from
both ``ref`` and ``ref + c``, the differences equal those that ``c = 0``
gives, bit for bit. In that first symbol the first pilot alone places the
window: a first pilot turned by an error e of its own moves the window by e,
and each pilot that then lies more than a half turn from ``ref + c`` wraps
by a turn and moves the mean by its own share of a turn, as a far pilot
does in a chained symbol. The next symbol takes ``c = 0`` again.

A symbol of a layer that does not trust its reference (the first whole
symbol after a reset, or after the layer comes back from being left out of
the banks in force) chains its differences from its own first pilot instead.
Each later pilot's difference is the previous pilot's plus the wrapped step
between the two angles, so a reference far from the phase wraps no
difference. No difference of such a symbol wraps while each pilot lies less
than a half turn from the previous pilot and less than a turn from the
first. For pilots on a line of phase against tone with N >= 3 that is a
spread of up to a half turn either side of their centre. For example, layers
4 to 7 left out while the phase turns by 85 degrees come back chaining their
first symbol, and pilots 136 degrees either side of their centre (a slope of
90 units a tone with s = 24 and N = 24) are taken without a wrap, whereas
differences from the old reference would put the pilots at one end of the
span more than a half turn from it. For pilot i of a symbol::

    trusted = valid                                    decided at pilot 0
    c      = paused ? wrap16(theta_0 - f) : 0          trusted, decided at pilot 0; paused: a
                                                       pause has ended since the layer's last pilot
    d      = sext17(c) + sext17(wrap16(theta - ref - c))   trusted
    a      = theta,  d = 0                             not trusted, i == 0
    d      = wrap17(d' + wrap16(theta - a - d'))       not trusted, i > 0, d' the previous pilot's d
    A_new  = (i < W ? A_old : 0) + d                   21 bits, word i of the residue SRAM
    W      = max(W, i + 1)
    V      = V + d                                     25 bits, cleared per symbol
    U      = U + (2i - (N-1)) * A_new                  36 bits, cleared per symbol

In a chained symbol a step of a half turn or more wraps and moves every later
difference of the symbol by a turn. So a pilot far from its neighbours, which
costs a trusted symbol only its own share, can move a chained symbol's mean
by several times its share, and the slot's slope with it. A first pilot far
from the others does not do this, because every difference is then taken
against it alike. With N = 2 a reference half a turn from the phase cannot be
told apart from a phase slope, so until a layer trusts its reference, in the
first slot after a reset or after it comes back, its two pilots must lie
within a quarter turn either side of their centre. A wider spread there sets
the reference half a turn from the phase, and the layer keeps it (every tone
negated) until a reset or until the block forwards a symbol without it. In
steady tracking two pilots may lie anywhere within a half turn of the
reference.

d is signed, 17 bits: the phase of pilot i less the reference, or the
unwrapped phase of pilot i less that of pilot 0. A is the slot's running sum
of pilot i's differences, so it holds up to 14 values of 17 bits, and four
guard bits are enough. W counts the words that
the slot has written: it is 0 after reset and after each slot's last tone,
so a word that the slot has not written, whatever the SRAM holds, counts as
0. A change of the common phase between symbols moves every difference of a
symbol alike (section Slope). When pilot N-1 has been added and every pilot
of the symbol was seen, the symbol's mean phase is::

    m   = wrap16(b + ((V * RN) >>> 24))       RN = ceil(2^24 / N), b = ref if trusted, else a
    ref = m,  valid = 1,  f = theta_0         theta_0 the symbol's first pilot

Otherwise ``ref`` keeps its value and m = ref. The ``sum_`` message carries
the bank, the number of pilots seen and m.

Slope
~~~~~

At the end of a symbol with at least one pilot, the layer's slope across the
tones is updated from U::

    P     = U * Gs                            62 bits
    T1    = sat32(P >>> (35 - e))
    T2    = (T1 * ceil(65536 / M)) >>> 16
    slope = sat24(T2)                         2^-16 binary-angle units a tone

A symbol without pilots leaves the slope as it was (0 after reset). The
result is the least-squares slope of the slot's mean residue against tone
index. With pilot tones k0 + i*s the tone offsets from their mean are
s*(2i - (N-1))/2, and their squares sum to s^2*(N-1)*N*(N+1)/12, so the slope
is 6*U / (M*Q) with Q = s*(N-1)*N*(N+1). The parser supplies 6/Q as the
mantissa Gs and the shift e, and the partition multiplies by ceil(65536/M)
in place of dividing by M.

When the common phase turns between symbols, every difference of a symbol
moves alike, and since the weights 2i - (N-1) sum to 0 the slope is
unaffected. This is why the residues are summed
as angles after the CORDIC and not as complex values before it. A complex
sum of residues that turn 25.7 degrees a symbol goes once round the circle
in 14 symbols and cancels.

Pool
~~~~

The pool holds phase, freq and pred, 16-bit angles reset to 0. It takes
symbols in the order the join forwarded them, each with the bank b of its
first tone, and waits until every layer in b's active mask has sent its
``sum_`` message. Layers whose message counts exactly N pilots are valid.
With L valid layers, l0 the lowest of them, and m_l their mean phases::

    acc   = sum over valid l of wrap16(m_l - m_l0)      19 bits
    meas  = wrap16(m_l0 + ((acc * ceil(65536 / L)) >>> 16))
    err   = wrap16(meas - pred)                         0 when L = 0
    phase = wrap16(pred + ((err * Kp) >>> 8))
    freq  = wrap16(freq + ((err * Ki) >>> 8))
    pred  = wrap16(phase + freq)

The pool then broadcasts ``phase`` on ``bc_`` to every layer in the mask and
reports the symbol closed for bank b. A ``sum_`` message whose bank differs
from b is a design error and is caught by an assertion in simulation.

Derotation
~~~~~~~~~~

Tone k of symbol n is rotated back by the pooled phase p = bc_phase(n) plus
the layer's slope times the tone's offset from the pilots' centre::

    delta = 2k - center                                  13 bits
    alpha = wrap16(-(p + ((slope * delta) >>> 17)))

The rotation CORDIC turns alpha into a phasor with W = ``ROT_WIDTH`` bits
on an internal width of W+2. W may be 14 to 18, and trial synthesis set it
to 14, the default of ``pnt_layer``::

    K = round(0.6072529350088813 * 2^(W-2))
    z = alpha, y = 0
    if z >= 0x4000 or z < -0x4000:  x = -K, z = wrap16(z - 0x8000)
    else:                           x = K
    for i = 0 to W-1:
        if z >= 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
        else:       x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
    cos = satW(x), sin = satW(y)

The complex multiplier rounds half up and saturates to 16+16 bits::

    re = sat16((x_re * cos - x_im * sin + 2^(W-3)) >>> (W-2))
    im = sat16((x_re * sin + x_im * cos + 2^(W-3)) >>> (W-2))

Tone index and flags leave as they came.

Configuration banks
-------------------

A configuration packet sets the tone count, the pilot pattern, the time
mask, the active layers, the Gold seed and the loop gains. Because the
pipeline spans a slot boundary at any moment, there are two banks. The
parser fills the idle bank from an accepted packet once that bank is free,
computes the bank's constants and marks it pending. The join switches every
layer to the pending bank at the same point, right after the next set of
beats that carries ``slot_last``, so the new bank applies from the first tone
of the next slot. While an accepted packet is still being processed, the
join holds any set that carries ``slot_last``, so the switch always comes at
the first slot boundary after the packet in layer 0's stream. A layer that
the new bank activates starts at that tone, even if it has been idle since
reset, and discards nothing.

Every symbol carries its bank: the join delivers ``cfg_bank`` with every
beat, the partition puts it on the symbol's ``sum_`` message, and the pool
uses that bank's N, mask and gains. The join counts, per bank, the symbols
it has forwarded that the pool has not closed, and keeps the bank of each
forwarded symbol in a 16-entry queue for the pool. A bank is free for
refilling when it is neither in force nor pending and that count is zero.
Both banks are driven to every partition at all times.

Acceptance and loop latency
---------------------------

The loop limit is 64 cycles, counted at the ports: from the cycle of the last
``det_`` handshake of a symbol's last tone to the cycle in which the last
active layer presents that symbol's first tone on ``dec_valid`` with
``dec_ready`` high, provided every ``dec_ready`` is high from the ``det_``
handshake of the symbol's first tone. The testbench reports the worst
symbol of its workload as ``FIGURE loop_latency_cycles``.

The limit is not kept for the last symbol of a slot whose set with
``slot_last`` the join holds for a configuration packet (section
Configuration banks). The hold runs from the packet's check word until the
bank is pending, at least four cycles (check, wait for the idle bank, write,
pending), and longer while the pool has not closed the idle bank's last
symbol. A check word 0, 1, 2 or 3 sets before the slot's last set makes that
symbol take up to 68, 67, 66 or 65 cycles (measured, with the idle bank free
or still at the pool), and a rejected packet up to 50.

Budget
~~~~~~

The table follows the last tone of symbol n from its ``det_`` handshake to
the accumulation stage of the pilot path, and then along the two branches
that the derotation waits for: the pooled phase, and the layer's new slope
with its product for the first tone. The first tone then leaves the symbol
buffer and goes through the rotator to ``dec_valid``. Every stage is at its
fixed latency and the decoder is ready.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Step
     - Cycles
     - Total
   * - Detector port register (skid stage)
     - 1
     - 1
   * - Join and two plain pipeline registers, to the partition's ``in_valid``
     - 2
     - 3
   * - Partition pin register and input FIFO
     - 2
     - 5
   * - Stage register with pilot selection and Gold bits
     - 1
     - 6
   * - QPSK strip
     - 1
     - 7
   * - Vectoring CORDIC, two iterations a cycle
     - 9
     - 16
   * - Difference from the reference, residue read-modify-write, to the
       accumulation stage
     - 2
     - 18
   * - **Phase branch**
     -
     -
   * - Mean phase and ``sum_`` message
     - 2
     - 20
   * - ``sum_`` pin register
     - 1
     - 21
   * - Pool capture and per-layer queue
     - 2
     - 23
   * - Pool: valid layers, differences, total, scaling by 1/L, loop error
     - 6
     - 29
   * - Loop gain, then the phase into the ``bc_`` register
     - 2
     - 31
   * - Partition pin register for ``bc_``
     - 1
     - 32
   * - **Slope branch**
     -
     -
   * - Slope engine (U times Gs, then T1 times ceil(65536/M))
     - 12
     - 30
   * - Product of the slope and the first tone's offset in the phase queue
       (load, then three radix-4 Booth steps)
     - 4
     - 34
   * - **Derotation, after the later branch**
     -
     -
   * - First tone's angle
     - 1
     - 35
   * - Rotator, two iterations a cycle (``ROT_WIDTH`` 14)
     - 8
     - 43
   * - Complex multiplier
     - 3
     - 46
   * - Output register (``out_valid``)
     - 1
     - 47
   * - Two skid stages to the decoder port register (``dec_valid``)
     - 2
     - 49

The slope branch is the longer one by 2 cycles, so the loop is set by the
slope engine and the pool has a little slack. That leaves 15 cycles of the
64. They cover a last tone that waits in the input FIFO or at the join after the
hold rule has stalled the stream. The residue read for a pilot is issued a
cycle before its angle leaves the CORDIC, so the read-modify-write adds only
the difference and the sum. The symbol buffer has the first tone waiting in
its read register when the angle is ready. A wider rotator adds one cycle
for every two bits.

Acceptance rule
~~~~~~~~~~~~~~~

With the decoder always ready and symbols of one length, every symbol meets
the limit by the budget above. A short symbol right after a long one, or a
decoder stall, leaves tones of earlier symbols still to leave, and the new
symbol's first tone would wait behind them. To bound that wait, each
partition keeps a countdown D, the number of cycles until its output would
have sent every tone of every symbol it has accepted, assuming the decoder
is ready from now on and each symbol's first tone leaves L0 cycles after its
last tone came in.

The countdown is kept at the head of the input FIFO, two cycles after
``in_valid``, with these constants:

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Constant
     - Value
     - Meaning
   * - L0 (``LOOP_LATENCY``)
     - 44
     - Designed latency from ``in_valid`` of a symbol's last tone to
       ``out_valid`` of its first tone. It must never be less than the real
       latency, which is 44 cycles by the stages above.
   * - ``LATENCY_LIMIT``
     - 60
     - Limit at the partition, from ``in_valid`` to ``out_valid``. It is set
       so that the rule never binds while the decoders are ready, because
       the guard at the join below acts first, four cycles earlier.

D falls by one every cycle and stops at 0, except that a cycle in which the
output held a tone that ``out_ready`` refused does not count. The refusal is
seen one cycle late, so the rule works with D' = D + 1 after a refused cycle
and D' = D otherwise. The last tone of a symbol of T tones leaves the FIFO
only when all of these hold::

    D' <= LATENCY_LIMIT - 3
    fewer than 8 symbols are held
    at least 8 cycles since the previous last tone left the FIFO

D then becomes max(D', L0 - 2) + T - 1. The 3 cycles in the first condition
are the two from the pin to the FIFO head and the late refusal. The third
condition gives the slope engine its 8 cycles per symbol, and symbols of 12
or more tones never wait for it. While the rule holds a last tone, the FIFO
fills and the join stops every layer, so the other layers wait in step.

In steady traffic of 12-tone symbols every last tone finds D' = 41, within
the limit of 57, so no symbol is held and the input runs at the full rate.
The rule stays in the partition as a backstop for decoder stalls, where the
loop limit does not apply.

Guard at the join
~~~~~~~~~~~~~~~~~

The partition can only hold a last tone that the detector has already
handed over, so any wait at the join or in the FIFO ahead of it counts
against the limit. The join therefore holds a symbol early, at any of its
tones. For each active layer l it keeps B_l, a copy of that partition's
output backlog counted from its own forwarding edge. B_l falls by one every
cycle unless the partition's ``out_valid`` was refused (seen through a
register), and a forwarded last tone at position k sets it to
max(48, B_l + r_l) + k, where r_l is the refusal registered in the previous
cycle, which the partition adds to its own backlog as it takes that tone.
The 48 cycles are the partition's loop latency at
``ROT_WIDTH`` 18 plus the two pipeline registers. The first-pilot hold can
delay a symbol inside the partition by up to 3 cycles behind that copy. At
``ROT_WIDTH`` 14, the delivered width, whose loop takes 46 cycles, the limit
at the ports holds, with a worst case of 63 cycles measured. At 18 the 48
cycles leave no margin, and a top built with its partitions at 18 takes 65
cycles for 12-tone symbols with pilots near both ends of the symbol, after
symbols of other length. Widths 15 to 17 were not measured.

A set at position k of its symbol (0 for the first tone) is
forwarded only when, on every guarding layer::

    B_l + k <= (T - 1) + 61

where T is the bank's tone count and 61 is the 64 at the ports less one
cycle from the ``det_`` handshake to the forwarding edge and two from
``out_valid`` to ``dec_valid``. The symbol's last tone, at position T - 1,
comes at least T - 1 - k cycles after position k, and B_l will have fallen
by as much, so the last tone finds B_l <= 61 and its first tone leaves
within the limit. A hold therefore falls on the early tones of a symbol,
before its last tone has left the detector. The set right after a bank
switch waits one cycle, so that the test is made under the new bank.

The guarding layers are those active in the bank in force and, while a bank
has forwarded symbols that the pool has not closed, those active in that
bank. The same layers give the join's credit. The pool closes symbols in the
order forwarded and waits for every layer of each symbol's bank, so across a
change of active mask a layer that still owes the pool a symbol of the old
bank holds the new bank's sets as if it took them, and the layers stay in
step. Such a layer's B_l then steps and restarts with the sets it does not
take, which can only overstate its backlog.

A symbol longer than T would never pass this test once k exceeds T - 1 + 61,
so the join compares against max(T - 1, k) instead of T - 1, and the set
after such a symbol's last tone waits one cycle. Symbols of other lengths
than T are derotated correctly, but the 64-cycle limit is kept only for
symbols of exactly T tones. In the long_short run the worst symbol takes 62
cycles at ``ROT_WIDTH`` 14.

Reset
-----

The block has one reset, ``rst_n``, for its one functional clock. It is
asynchronous and active low at the pin. ``pnt_clock_ctrl`` synchronizes it
with two flops on the root clock and sends it through two more registers
to every partition and to four regions of the top, and each partition
registers it once more at its pin. Every register uses a synchronous reset,
because the PDK's scan flops have none. Data registers without a reset are
only ever read under a valid bit that has one.

Edges of ``clk`` are counted below from the first edge at which the
synchronizer output has its new value (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Event
     - Edge
   * - Assertion: ``det_ready`` is 0 after edge
     - 2
   * - Top registers reset from edge (``dec_valid`` is 0 after it)
     - 3
   * - Partition registers reset from edge
     - 4
   * - Release: top registers run from edge
     - 3
   * - Partition registers run from edge
     - 4
   * - ``det_ready`` is 1 after edge (first beat taken at edge 9)
     - 8

``det_ready`` therefore falls before any register behind it enters reset
and stays 0 for 4 cycles after the last partition register has left it, so
no detector beat is taken while the logic behind the port is in reset.

The minimum length at the pin is 8 cycles of ``clk``, with ``clk`` running
and ``test_mode`` low. The synchronizer can shorten the pulse by one cycle,
because the pin is sampled at an unknown phase, and the registers that
follow delay it without shortening it. Every register then sees at least 7
consecutive reset edges, and each needs only one: valid bits, counters,
queue pointers, the bank state and the port handshake registers all clear
at the first. The block has no functional clock crossing, so no transfer
between clocks needs clearing.

A reset in mid-traffic loses everything in flight: beats in the port
pipelines, symbols in the partitions, ``sum_`` messages and phases at the
pool. A symbol that had started to leave is cut short at the decoder. Both
banks leave force, the loop state, the references and the slopes return to
0, and SRAM contents are kept but never read before they are written again.
After reset every detector beat is dropped until a configuration packet has
been accepted and its bank has taken force after a set with ``slot_last``.
Outputs restart with the first tone of the next slot, so the symbol count,
the time mask and the loop all start at a slot boundary.

Clocks and scan
---------------

``clk`` and ``scan_clk`` enter at the centre of the north edge. One clock mux
at the root selects ``scan_clk`` for the whole block when ``test_mode`` is
1, and the root clocks the top's own registers. Clock gates are placed on
the input FIFO and phase queue entries, the datapath of the pilot path and
of the derotation, and every SRAM. Their test enable is ``test_mode``, so
every gate is open in test.

Shift groups
~~~~~~~~~~~~

In shift the partitions form four groups, one per column, and group g holds
layers g and g+4. The requirement is that each group's edge follows the
previous one by at least 0.5 ns at every corner, which spreads the shift
current over four edges. The edges repeat every 5 ns period, so the top and
the four groups must keep that order and spacing modulo the period. The
design meets this at FF but not at SS or TT, as explained below.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Registers
     - Clock in ``shift``
     - Clock in ``func`` and ``capture``
   * - Top
     - root (undelayed)
     - root
   * - Group g, layers g and g+4
     - root after g+1 delay steps
     - root, through the group's bypass mux

The delay chain is fed with the root clock ANDed with ``scan_en``, so it
only runs in shift, and its four steps are in series. Each step is sixteen
PDK delay cells, about 0.68 ns at FF (0.65 ns with the early derate), so
that a step keeps 0.5 ns once the trees below the group muxes and their
derates are counted; thirteen cells (0.556 ns) left group 3 exactly 0.500 ns
after group 2 on the placed top (``runs/shift_edges.rst``). The SS to FF
delay ratio of these cells is about 2, so a step is about 1.4 ns at SS and
group 3 is about 5.6 ns behind the root, more than the 5 ns period. Shifting
still works, because chains only pass between neighbouring groups (or
between the top and group 0), through a lockup latch on the earlier group's
clock that holds for the 2.5 ns high phase, and a step stays well inside it
at every corner. The falling edge is slower, which widens the delayed high
phase.

The stagger itself is missed at SS and TT. Taken modulo the period, group
3's edges fall among the next period's group 0 edges, and the top's next
edges among group 2's. On run T14w at SS, with the shift derates, the edges came at 0.40
to 0.53 ns (top), 1.74 to 2.15, 3.42 to 4.12, 5.18 to 6.16 and 6.69 to
7.91 ns (groups 0 to 3) after the ``scan_clk`` edge, so the block shifts in
three bunches with about twice the current per edge that the stagger was
sized for. At TT (run T10) group 3's last edge comes 0.02 ns after the
top's next one. A chain of fixed delay cells cannot meet the rule at every
corner. A step needs about 0.68 ns at FF to keep 0.5 ns after the trees,
which makes four steps about 5.6 ns at SS, while the five edges and their
five gaps must fit in one 5 ns period. The miss is listed as open with the
sign-off results.

A mux per group selects the delayed
tap when ``test_mode`` and ``scan_en`` are both 1, and the root otherwise, so
capture is not staggered.

Because a mux would gain or lose an edge if it switched while delayed
pulses were still in the chain, ``scan_en`` and ``test_mode`` must change
only after ``scan_clk`` has been low for at least 10 ns. The chain is then
empty. The capture constraints rely on this protocol: they hold the mux
selects at bypass by case analysis and time ``scan_en`` as a scan port.

Chains and scan ports
~~~~~~~~~~~~~~~~~~~~~

Scan is full scan with the PDK's mux-D scan flops. There are 68 chains, 8 in
each partition and 4 in the top, each from its own ``scan_in`` bit to the
same bit of ``scan_out``, and the flow stitches them (``scan_out`` is tied to
0 in the RTL). No chain crosses a group inside a level. Each partition chain
is within 10% of the mean length of its group's chains. The top's four
chains shift on their own undelayed edge, so they form a group of their own
and are balanced to 10% of their own mean.

Every scan port is timed against ``scan_clk`` at the pins, with 2.0 ns
outside the block, because the tester has no other clock. ``pnt_scan_retime``
bridges the ports and the staggered groups:

- Each partition chain enters through a flop on the root clock, then passes
  one flop on each group clock below its own, in order, and then enters its
  own group's first scan flop. Each of these hops goes from one group to the
  next, never further, so hold only has to close over one step of at least
  0.5 ns. A lockup latch on the launching clock after each flop holds the
  data until that clock falls, which is well after the next group's edge.
- Each partition chain leaves the same way down, through one flop on each
  group clock below its own, from the highest, and then a flop on the root
  clock. Each of these steps launches on a later edge and captures on the
  next edge of the earlier clock, so it has the period less one step. Group
  3's last flop never has to meet the next root edge directly, which at SS
  would leave it only about 0.4 ns.
- The top's chains go straight from pin to pin on the root clock.

A chain of group g is thus 2g + 2 flops longer at the pins than its stitched
length, and the chain lengths handed to the tester include them.

Floorplan
---------

The floorplan follows the data flow. Detector streams come in from the west,
decoder streams leave to the east, and the pool sits where the eight layers'
``sum_`` paths meet. The partitions therefore stand in two rows of four that
face a horizontal spine, which carries the port pipelines and the broadcast.

::

           north: clk scan_clk rst_n test_mode scan_en scan_in scan_out
   +-------------------------------------------------------------------------+
   |  SRAMs          SRAMs                            SRAMs          SRAMs   |
   |  L4 (MX)   ch   L5 (MX)   north bay: clock,     L6 (MX)   ch   L7 (MX)  |
   |                           reset, parser                                 |
 W |=========== spine: port pipelines, pool (centre), broadcast ============| E
   |  L0        ch   L1        south bay: pool       L2        ch   L3       |
   |                           logic, keep-out                               |
   |  SRAMs          SRAMs       [ keep-out ]         SRAMs          SRAMs   |
   +-------------------------------------------------------------------------+
                                   south

Partition
~~~~~~~~~

The partition's size comes from its cell estimate and the 54% utilization
target, where utilization counts standard cells, taps and macros over the
partition's core on the routed partition.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - 25,000 cells at about 0.11 um2
     - 2,750 um2
   * - 15% for repair and clock tree
     - 450 um2
   * - Five ``fakeram_256x64`` macros of 16.72 x 42.0 um
     - 3,510 um2
   * - Cells and macros
     - about 6,700 um2
   * - Core at 54%
     - about 12,500 um2

That is about 107 x 116 um (107.3 x 116.4 um). The flow sizes the core
from the synthesized area by the same rule and keeps the block at 2:1, so
the final outline follows the synthesis. The five SRAMs stand in one row
along the partition's outer edge, away from the spine, with the residue
store nearest the input pins. They take 5 x 16.72 = 84 um of the 107 um
edge, which leaves about 4.7 um west of each macro for the channel on its
pin side (the macro's pins are all on its west edge, on M4). The SRAMs take
42 um of the height, and the logic fills the remaining 74 um between them
and the spine.

The first synthesis corrected the cell estimate. With ``ROT_WIDTH`` at 14,
the setting of its range that gives the fewest cells, the flow synthesizes
46,370 cells for the partition and 29,841 for the top's own logic
(record "First synthesis and sizing"), so the planned sizes are 50,000 and
30,000 cells, and the size check allows 1.5 times each. The partition was
then sized by the same rule from its synthesized area:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item (run L8)
     - Area
   * - 46,370 cells after the scan flop swap
     - 5,856 um2
   * - Growth in repair and clock tree, taken as 13%
     - 760 um2
   * - Taps and five SRAMs
     - about 3,630 um2
   * - Core at 54%
     - 18,983 um2 asked, 19,081 um2 with whole rows
   * - Die
     - 134.352 x 143.100 um

The routed partition comes to 53.7% (10,243 um2 of cells, taps and
macros). Eight such partitions give the block outline of 645.408 x
322.200 um, 207,950 um2.

Every signal pin of the partition, about 450 of them, is on its spine edge:
the input stream and the configuration banks to the west, clock, test,
``sum_`` and ``bc_`` in the middle, and the output stream to the east. The
north row is mirrored about x (MX), so that both rows face the spine with
the same pin order. The partition's own supply grid has rails on M1 and M2
and straps on M5 and M6, and its M6 straps are its supply pins.

Block outline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Width
     - um
   * - Four partitions
     - 4 x 107.3 = 429.2
   * - Centre bays
     - 64
   * - Two channels, between columns 0 and 1 and columns 2 and 3
     - 2 x 12
   * - Two edge strips, west and east
     - 2 x 10
   * - Total
     - about 537
   * - **Height**
     - **um**
   * - Two partitions
     - 2 x 116.4 = 232.8
   * - Spine
     - 24
   * - Two edge strips, north and south
     - 2 x 6
   * - Total
     - about 269

The block is about 537 x 269 um, which is the required 2:1. The spine and
the two centre bays are the top's logic regions, not plain channels. The
spine holds the port pipelines and the broadcast, with the pool at its
centre. The north bay holds the clock root, the stagger delay lines, the
reset synchronizer and the configuration parser. The south bay holds the
keep-out at its bottom and, above it, the logic that the pool needs nearby.
The plain channels, between columns 0 and 1, between columns 2 and 3 and
along the edges, are at most 12 um wide.

At the centre cut 376 stream wires run east and west through the spine:
four layers' detector streams (47 wires each with valid and ready) going east
and four layers' decoder streams going west. The 24 um spine has about 500
M4 and 375 M6 tracks, so the streams take about 43% of them.

Keep-out, pins and layers
~~~~~~~~~~~~~~~~~~~~~~~~~

The 60 x 40 um monitor keep-out sits at the bottom of the south bay, centred
on the block, with 2 um of the bay left on either side. It holds no cells
and no routing or power on M1 to M7. Detector pins spread along the middle
of the west edge, level with the spine, and decoder pins along the east edge.
Clock and test pins are on the north edge, with ``clk`` and ``scan_clk`` at
its centre above the clock root. The partitions route on M1 to M6, the top
on M1 to M7, and power uses M8 and M9.

Power
-----

Supply comes from bumps on a 50 um pitch over the whole block, VDD and VSS
alternating in a checkerboard, so each rail's nearest bumps are 71 um apart.
The bumps feed an M9 and M8 mesh, which comes down through M7 to the top's
own grid and to each partition's M6 straps. In the analysis each bump is a
set of feed points on the M9 straps under its pad, not one point, because M9
is thin and a single point overstates the drop. The mesh stays out of the
keep-out on M1 to M7. The partition's M6 supply pins are placed where the
top actually lands its vias, so that the two analyses together cover the
whole path.

The limit is 3% static drop per rail at 1.25 times the load. Static drop is
linear in current, so that is 2.4% at 1.0 times, which is shared out
between the levels because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Level
     - Path
     - Share at 1.0 times the load
   * - Top
     - Bumps to partition pins
     - 2.1%
   * - Partition
     - Partition pins to cells
     - 0.3%

Both shares hold for the functional full-load workload, with all eight layers
bursting back to back, and again for shift, which the project checks with its
own script.

SRAMs are counted at 2 mW each when accessed every cycle and 0.2 mW when
disabled. The PDK's Liberty view of ``fakeram_256x64`` charges internal power
on every clock edge whatever the enable, about 3 mW per macro at 1.125 GHz,
while the wrapper gates the macro's clock when it is idle. An analysis from
activity would then charge a busy SRAM more than the basis and an idle one
nothing. The IR runs therefore count every SRAM at no less than the basis:
in the functional workload each of the 40 macros counts as accessed every
cycle, and in shift, where the enable is held off, each counts at least
0.2 mW.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - Period, ``func``, ``shift``, ``capture``
     - 0.8888, 5.0, 5.0 ns
   * - Clock uncertainty, every mode
     - 27 ps setup, 10 ps hold
   * - Corners
     - setup at SS 0.63 V 100 C with OCV, hold at SS and FF
   * - Detector inputs, decoder outputs, scan ports (outside the block)
     - 400, 355, 2,000 ps
   * - Partition ports
     - 60% of the period on the top's side, 40% inside the partition
   * - SRAM clock to output
     - 218 ps (typical-only view), 240 ps with its 10% derate
   * - SLVT share
     - at most 28% of cells
   * - Routing layers
     - partition M1 to M6, top M1 to M7, power M8 and M9
   * - Cells (planned)
     - 50,000 a partition, 30,000 in the top's own logic
   * - Partition utilization
     - 54%
   * - Plain channels
     - at most 12 um
   * - Shift group spacing
     - at least 0.5 ns at every corner
   * - Scan chain length
     - within 10% of the group's mean
   * - Static IR drop at 1.0 times the load
     - 2.1% top, 0.3% partition
   * - Pooled loop
     - at most 64 cycles at the ports
   * - Throughput, workload run
     - at least 7.95 tones a cycle over the eight layers
