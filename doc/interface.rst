Interface specification
=======================

Turkana-PNT is seen from outside as eight tone streams in from the MIMO
detector and eight derotated tone streams out to the decoder, one pair per
layer, plus clock, reset and scan pins. Configuration arrives in-band on
layer 0 of the detector stream. Inside the block the top level, ``pnt_top``,
talks to eight copies of the partition ``pnt_layer`` through the ports given
below. Numbers are two's complement unless stated, bit 0 is the LSB, and
angles are 16-bit binary angles (65,536 is a full turn).

The block has no bus interface and no software-visible registers. The
configuration packet is the only way to set it up, and nothing can be read
back. Error counts are not kept either, because there is no port to read
them, so rejected packets and stray configuration beats are dropped without
a trace.

Ports of pnt_top
----------------

Vectors over the layers carry layer l in bits ``[l*W +: W]``, where W is the
width of one layer's field. The budget column gives the part of the period
taken outside the block, counted from the mean clock arrival at the port
registers. Every detector and decoder port is registered at the block edge.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 46 20

   * - Port
     - Dir
     - Width
     - Meaning
     - Budget outside
   * - ``clk``
     - in
     - 1
     - Core clock, 0.8888 ns
     - clock
   * - ``scan_clk``
     - in
     - 1
     - Test clock, 5.0 ns, asynchronous to ``clk``
     - clock
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asynchronous at the pin
     - asynchronous, synchronized inside
   * - ``test_mode``
     - in
     - 1
     - Selects ``scan_clk`` for the whole block
     - static in every mode
   * - ``scan_en``
     - in
     - 1
     - Shift enable
     - 2.0 ns in ``capture``, static otherwise
   * - ``scan_in``
     - in
     - 68
     - Chain inputs. Bits ``[8*l +: 8]`` feed the chains of partition l,
       bits ``[67:64]`` the top's own chains
     - 2.0 ns against ``scan_clk``
   * - ``scan_out``
     - out
     - 68
     - Chain outputs, in the same order as ``scan_in``
     - 2.0 ns against ``scan_clk``
   * - ``det_valid``
     - in
     - 8
     - Detector beat valid, one bit per layer
     - 400 ps
   * - ``det_ready``
     - out
     - 8
     - Block ready for a detector beat, one bit per layer
     - 355 ps
   * - ``det_re``, ``det_im``
     - in
     - 128 each
     - Tone, 16+16 bits per layer, or half a configuration word
     - 400 ps
   * - ``det_tone``
     - in
     - 88
     - Tone index, 11 bits per layer (2047 marks a configuration word)
     - 400 ps
   * - ``det_sym_last``
     - in
     - 8
     - Last tone of a symbol
     - 400 ps
   * - ``det_slot_last``
     - in
     - 8
     - Last tone of a slot
     - 400 ps
   * - ``dec_valid``
     - out
     - 8
     - Decoder beat valid
     - 355 ps
   * - ``dec_ready``
     - in
     - 8
     - Decoder ready
     - 400 ps
   * - ``dec_re``, ``dec_im``
     - out
     - 128 each
     - Derotated tone, 16+16 bits per layer
     - 355 ps
   * - ``dec_tone``
     - out
     - 88
     - Tone index, as received
     - 355 ps
   * - ``dec_sym_last``
     - out
     - 8
     - Last tone of a symbol, as received
     - 355 ps
   * - ``dec_slot_last``
     - out
     - 8
     - Last tone of a slot, as received
     - 355 ps

The minimum input and output delay is 0 ps on every timed port. The scan
ports are timed in ``shift`` and ``capture``, the detector and decoder ports
in ``func``.

Tone streams
------------

Each layer's detector and decoder interface is an ordinary valid/ready
stream. A beat moves at a rising edge of ``clk`` where valid and ready are
both 1. ``det_ready``, ``dec_valid`` and the decoder data come straight from
registers. Valid must not wait for ready, and a beat that is offered with
valid must stay unchanged until it moves.

A tone carries 16-bit real and imaginary parts, an 11-bit tone index from 0
to 1583, and two flags. ``sym_last`` marks the last tone of a symbol and
``slot_last`` the last tone of a slot, and ``slot_last`` is only ever set
together with ``sym_last``. The tones of a symbol arrive with consecutive,
ascending indices from an arbitrary first index (usually 0), and a symbol
holds 12 to 1,584 tones. The detector presents every layer's stream, whether
the layer is active or not, and sends all layers of a tone together, with
the same tone index and flags on every layer. A slot holds up to 14 symbols
that carry pilots, and later symbols of a long slot carry none.

The block takes one beat from all eight layers in the same cycle, so the
layers stay in step. A layer whose beat is ready waits for the others. Beats
of layers that are inactive in the configuration in force are taken and
dropped, and so is every beat while no configuration is in force.

On the decoder side every beat of an active layer comes out once, in the
order it came in, with the same tone index and flags and with its real and
imaginary parts derotated. Inactive layers produce no output. Each layer's
output stalls on its own ``dec_ready``. A stall holds the other layers only
once the stalled layer can accept no more input, because the input side
keeps the layers in step.

Latency
~~~~~~~

For every symbol, the cycle in which the last active layer presents the
symbol's first tone on ``dec_valid`` with ``dec_ready`` high is at most 64
cycles after the cycle of the last ``det_`` handshake of the symbol's last
tone, provided every ``dec_ready`` is high from the ``det_`` handshake of the
symbol's first tone. The block meets this by holding the stream while the
tones of earlier symbols still to leave would delay a symbol past the limit,
early in the symbol at the join and at its last tone in the partition. The rules and the cycle budget are given in the
Turkana-PNT block specification, section Acceptance and loop latency.

The limit is not kept for the last symbol of a slot whose set with
``slot_last`` the join holds for a configuration packet (section
Configuration packet). The hold runs from the packet's check word until the
bank is pending, at least four cycles (check, wait for the idle bank, write,
pending), and longer while the pool has not closed the idle bank's last
symbol. A check word 0, 1, 2 or 3 sets before the slot's last set makes that
symbol take up to 68, 67, 66 or 65 cycles (measured, with the idle bank free
or still at the pool), and a rejected packet up to 50.

Reset
~~~~~

``det_ready`` is 0 while any register of the block is in reset and for 4
cycles after the last one is released, and ``dec_valid`` is 0 while the top
is in reset. A beat offered while ``det_ready`` is 0 during a reset may be
withdrawn or changed. After reset no configuration is in force, so every
detector beat is dropped until a configuration packet has been accepted and
has taken force at a slot boundary.

Configuration packet
--------------------

A configuration word is a beat on layer 0 whose tone index is 2047. Its 32
bits are ``{det_re, det_im}``, with ``det_re`` as bits 31 to 16, and its
flags are ignored. The block takes a configuration word from layer 0 alone,
so the other seven layers wait for that beat. A packet is seven words, which
may be interleaved with ordinary tones.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Content (unused bits are ignored)
   * - w0
     - ``0xC0F1_0000``, the sync word
   * - w1
     - Bits 10:0 tone count T, bits 26:16 first pilot tone k0
   * - w2
     - Bits 10:0 pilot spacing s, bits 24:16 pilot count N
   * - w3
     - Bits 13:0 time mask (bit j set when symbol j of the slot carries
       pilots), bits 23:16 active layer mask (bit l for layer l)
   * - w4
     - Bits 30:0 Gold sequence seed
   * - w5
     - Bits 7:0 loop gain Kp, bits 15:8 loop gain Ki, both unsigned in
       units of 1/256
   * - w6
     - Check word, ``~(w0 ^ w1 ^ w2 ^ w3 ^ w4 ^ w5)``

While no packet is being collected, every word other than the sync word is
dropped. After a sync word the next six configuration words complete the
packet. A complete packet is rejected, dropped whole with both banks left as
they were, when any of these holds:

- the check word is wrong,
- T < 12 or T > 1584,
- N < 1 or N > 256,
- s < 4,
- k0 + (N-1)*s >= T, so that a pilot would lie past the last tone,
- the active layer mask is 0,
- a bank is pending (taken but not yet in force).

The checks on N and s keep the residue read-modify-write and the shared
vectoring CORDIC free of collisions, as shown under Requests that meet on one
resource.

Every symbol taken under the bank should hold exactly T tones. The
``sym_last`` flag still ends each symbol, so a symbol of another length is
derotated correctly, but the loop limit is kept only for symbols of T
tones, because the join uses T to decide how early it must hold a symbol.

From the check word until the bank is pending, the parser takes no
configuration word and the join holds any set of beats that carries
``slot_last``. Ordinary tones keep flowing meanwhile, unless a further
configuration word reaches the head of layer 0, which then holds all layers.
The parser computes the constants with a multiplier and sequential dividers,
which start while the rest of the packet arrives. For an accepted packet it
then waits until the idle bank is free (neither in force nor pending, with
no symbol taken under it still waiting for the pool), writes the bank and
marks it pending. The pending bank takes force right after the next set of
beats that carries ``slot_last``, for all eight layers at once. Because of
the hold, that is the first slot boundary after the packet's check word in
layer 0's stream, so the switch depends on the stream alone and never on
timing. The first packet after reset fills bank 0, and every later one fills
the bank that is not in force.

Constants
~~~~~~~~~

The parser derives these constants for each bank, so that the partitions
need no divider. Divisions round toward minus infinity unless stated.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Constant
     - Bits
     - Value
   * - center
     - 12
     - 2*k0 + (N-1)*s, twice the mean pilot tone index
   * - RN
     - 25
     - ceil(2^24 / N)
   * - e
     - 5
     - With Q = s*(N-1)*N*(N+1): 0 when Q = 0 (N = 1), else the integer
       for which 2^28 <= Q*2^e < 2^29
   * - Gs
     - 26
     - 0 when Q = 0, else floor(6 * 2^51 / (Q*2^e))

The parser also keeps N, the active layer mask, Kp and Ki of each bank for
the pool.

Ports of pnt_layer
------------------

Every partition input and output is registered inside the partition next to
its pin, except ``out_ready``, which moves the output registers in the same
cycle (section Partition output). Functional paths between the top and a partition are budgeted at
60% of the period on the top's side and 40% (355 ps) inside the partition,
and the scan ports take the same split of the 5.0 ns period. Per-bank
configuration vectors hold bank b in bits ``[W*b +: W]``. A bank's ``cfg_``
values may change from the cycle in which ``bc_valid`` arrives for the last
symbol taken under it.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Width
     - Content
   * - ``clk``
     - in
     - 1
     - Partition clock (``clk`` in functional mode, the group's shift clock
       in test)
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's reset pipeline
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - The partition's eight scan chains
   * - ``in_valid``
     - in
     - 1
     - A beat is delivered. The partition takes every beat with
       ``in_valid`` high.
   * - ``in_ready``
     - out
     - 1
     - Credit flag, 1 while the partition can take every beat that may
       still be in flight (see below)
   * - ``in_re``, ``in_im``
     - in
     - 16 each
     - Tone
   * - ``in_tone``
     - in
     - 11
     - Tone index
   * - ``in_sym_last``, ``in_slot_last``
     - in
     - 1 each
     - Symbol and slot flags
   * - ``in_skip``
     - in
     - 1
     - A symbol went to the other layers without this one. Pulsed in
       the cycle in which that symbol's last tone reaches the active
       partitions, and never with ``in_valid``.
   * - ``cfg_bank``
     - in
     - 1
     - Bank of the beat on ``in_`` in the same cycle
   * - ``cfg_k0``
     - in
     - 22
     - First pilot tone k0, 11 bits per bank
   * - ``cfg_spacing``
     - in
     - 22
     - Pilot spacing s, 11 bits per bank
   * - ``cfg_count``
     - in
     - 18
     - Pilot count N, 9 bits per bank
   * - ``cfg_time_mask``
     - in
     - 28
     - Time mask, 14 bits per bank
   * - ``cfg_seed``
     - in
     - 62
     - Gold sequence seed, 31 bits per bank
   * - ``cfg_center``
     - in
     - 24
     - center, 12 bits per bank
   * - ``cfg_recip_count``
     - in
     - 50
     - RN, 25 bits per bank
   * - ``cfg_slope_gain``
     - in
     - 52
     - Gs, 26 bits per bank
   * - ``cfg_slope_shift``
     - in
     - 10
     - e, 5 bits per bank
   * - ``out_valid``
     - out
     - 1
     - Derotated beat valid
   * - ``out_ready``
     - in
     - 1
     - Ordinary ready from the top's output pipeline
   * - ``out_re``, ``out_im``
     - out
     - 16 each
     - Derotated tone
   * - ``out_tone``
     - out
     - 11
     - Tone index
   * - ``out_sym_last``, ``out_slot_last``
     - out
     - 1 each
     - Symbol and slot flags
   * - ``sum_valid``
     - out
     - 1
     - One pulse per symbol
   * - ``sum_bank``
     - out
     - 1
     - Bank the symbol was taken under
   * - ``sum_count``
     - out
     - 9
     - Pilots seen in the symbol, 0 to 256
   * - ``sum_phase``
     - out
     - 16
     - The layer's mean pilot phase m
   * - ``bc_valid``
     - in
     - 1
     - One pulse per symbol, in symbol order, at least 7 cycles apart
   * - ``bc_phase``
     - in
     - 16
     - Common phase estimate for that symbol

The parameter ``ROT_WIDTH`` (default 14, legal 14 to 18) sets the rotator
and multiplier precision, and ``LATENCY_LIMIT`` (default 60) is the loop
limit in cycles at the partition. The top instantiates ``pnt_layer``
without overriding either.

Partition input
~~~~~~~~~~~~~~~

The partition input is a credit interface, because the top's join must move
all active layers together and cannot wait for eight ready signals in one
cycle. The partition never refuses a beat that arrives with ``in_valid``
high. ``in_ready`` is a registered flag that says the input FIFO has room
for every beat that can still arrive after ``in_ready`` falls. The FIFO holds
8 beats and ``in_ready`` is 1 when at least 6 entries are free. The join
samples the AND of the active partitions' ``in_ready`` into a register and
sends a set of beats only when that register is 1 and its bank queue toward
the pool has room. Between the join and each partition there are two plain
pipeline registers without backpressure, so at most 6 beats arrive after
the edge at which the free count behind ``in_ready`` was taken. ``cfg_bank``
passes through the same registers and arrives with its beat, and all tones
of a symbol carry the same bank. ``in_skip`` passes through them too, so a
partition sees it after its own beats of earlier symbols and before those
of later ones. The partition marks the next beat it takes with it, and the
mark goes with the first pilot of the next symbol that carries pilots to
the regression (block specification, Reference and mean phase).

Partition output
~~~~~~~~~~~~~~~~

``out_`` is an ordinary valid/ready stream, and the partition's output
registers move on ``out_ready`` in the same cycle. The top's output pipeline
has two skid stages, and ``out_ready`` comes from a register there.

``sum_`` and ``bc_`` messages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition sends one ``sum_`` message for every symbol it takes, in symbol
order, once the symbol's last tone has passed its pilot pipeline.
``sum_count`` is the number of pilots seen, which is 0 for a symbol without
pilots. ``sum_phase`` is the layer's mean pilot phase when every pilot of the
symbol was seen, and otherwise the layer's current reference. The message
has no backpressure.

The pool answers each symbol with one ``bc_`` pulse to every layer active in
the symbol's bank, all carrying the same ``bc_phase``. It handles symbols in
the order the join forwarded them, and for each waits until every active
layer of that bank has sent its message. A ``bc_`` message has no
backpressure either, and each partition queues up to 8 phases.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Symbol buffer read and write on the same bank in one cycle
     - The buffer packs two tones into a word and writes the words round the
       four banks in turn, word w to bank w mod 4. A symbol's last tone closes
       its word, so every symbol starts on a word boundary. Reads run up to four
       words ahead of the output, one outstanding word per bank, and only words
       that have been written are read. When a write and a read want the same
       bank in one cycle, the write goes first and the read waits one cycle. The
       next write is always on another bank, so a read never waits twice in a
       row.
   * - Residue read-modify-write
     - The residue SRAM has one port. Each pilot reads word i one cycle
       before its angle leaves the CORDIC and writes the new sum back 3
       cycles after the read (the first pilot symbol of a slot skips the
       read). Within a symbol pilots are at least 4 tones and so at least 4
       cycles apart, so every read comes after the previous pilot's write,
       and each pilot has its own word. Across a symbol boundary the hold
       rule of the Turkana-PNT block specification (section Symbols and
       pilots) keeps the first pilot of a symbol back until the previous
       symbol's last write is done. Two pilots therefore never meet on the
       port, and each read sees the previous write to its word.
   * - Bank switch against symbols in flight
     - Every symbol keeps the bank it was taken under, carried with its
       beats and its ``sum_`` message, and the pool uses that bank's
       constants, gains and mask. Both banks are driven to the partitions at
       all times, and a bank is not refilled while a symbol taken under it
       waits for the pool. A symbol that the pool has closed but the decoder
       has not yet taken no longer reads its bank, because its record in the
       symbol buffer holds its slope and its first tone's offset from the
       pilots' centre. Symbols in flight are therefore unaffected by the
       switch.
   * - Phase queue full
     - Cannot happen. A partition holds at most 8 symbols, and the pool
       broadcasts a symbol's phase only after every active partition has
       taken that symbol and sent its ``sum_`` message. A phase leaves the
       queue no later than its symbol leaves the partition, so the queue
       never holds more phases than the partition holds symbols.
   * - ``sum_`` messages of different layers
     - The order is free. Each layer's messages wait in their own 4-entry
       queue at the pool, which takes a symbol once every active layer of
       its bank has a message there. A queue cannot fill, because the
       layers stay in step, also across a change of active mask (the join's
       credit and latency guard take the layers of every bank with symbols
       the pool has not closed), symbols are at least 12 tones long and the
       pool can take a new symbol every 7 cycles.
   * - Join's bank queue toward the pool
     - Cannot overflow. It holds 16 symbols, and the join forwards no set
       once 14 are queued, which leaves room for the two that can be pushed
       before its credit register acts.
   * - Configuration beat on layers 1 to 7
     - The beat is taken from its layer alone and dropped. The other layers
       and the parser are not affected.
   * - Rejected packet
     - The packet is dropped whole and both banks keep their contents and
       state. The parser returns to waiting for a sync word.
   * - Packet while a bank is pending
     - The packet is collected and then rejected, as in the previous row.
       Only one bank can be pending at a time.
   * - Packet while the idle bank still has symbols at the pool
     - The packet is accepted and waits. Until the pool has closed the last
       symbol of the idle bank, the parser takes no further configuration
       word and the join holds the next set that carries ``slot_last``. The
       parser then fills the bank and marks it pending.
