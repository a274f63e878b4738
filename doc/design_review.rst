Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it in ordinary operation (O), at limits, errors
and mode changes (L), and against the budgets (B). A second reading of the
plan in the same way added the cases S1 to S5. Findings raised twice are
merged into one row. The
fixes are part of the Turkana-PNT block specification, and each row names the
testbench run or script that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 33 16

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - After a slot of 1,584-tone symbols, the first 24-tone symbol waits for
       the whole previous symbol to leave. Input and output both run at one
       tone a cycle, so the backlog never drains and every later symbol misses
       the 64-cycle loop limit.
     - high
     - A partition accepts a symbol's last tone only when the symbol's first
       tone can still leave inside the limit. The rule first written for this
       counted remaining tones and was replaced by the countdown rule of S2.
     - long_short
   * - O2, L2
     - One switch instant for the configuration does not fit a pipeline that
       spans the slot boundary. The last symbols of a slot are regressed with
       the next slot's constants, and a layer newly marked active leaves the
       pool waiting for a message that the layer never sends.
     - high
     - Two configuration banks. Every symbol carries its bank through
       ``sum_``, and the regression and the pool use that bank's constants. A
       bank is refilled only when no symbol in flight uses it. The switch is
       made for all layers at once (S1).
     - bank_switch
   * - O3
     - With the common phase at 179 degrees and a few degrees of noise, half
       the pilot angles read near +179 and half near -179 degrees. Their sum
       averages to zero and every tone leaves negated.
     - high
     - Angles are summed as 17-bit differences from the layer's reference,
       each wrapped to a half turn, and the reference is added back after
       scaling, so in steady tracking a layer takes any pilot within a half
       turn of its reference at every pilot count, and one pilot far from
       its neighbours moves the mean by its own share, whichever pilot it
       is. Sums are sized for 256 pilots. A layer trusts its reference from
       its first whole symbol after a reset until the block forwards a
       symbol without it (``in_skip``), and the pilots' angles have no part
       in that. A symbol of a layer that does not trust its reference chains
       its differences from its own first pilot, which tracks pilots on a
       line up to a half turn either side of their centre with 3 or more
       pilots, and a quarter turn with 2.
     - wrap180, phase180, phase180_idle, wide_slope, reset_slope,
       two_pilot_slope, far_pilot, idle_return, idle_slope, far_pilots
   * - O4
     - Dense pilots overload the single-port residue SRAM and the shared
       CORDIC. At spacing 1 with 256 pilots the read-modify-write needs 512
       accesses in 256 cycles, and at spacing 2 a read lands on the previous
       pilot's write.
     - medium
     - The parser accepts only 1 to 256 pilots, spacing of at least 4 and
       pilots inside the tone count. Other packets are dropped whole. They
       are not counted, because the block has no port to read a count from.
     - dense, cfg_errors
   * - O5
     - Each configuration beat on layer 0 leaves layer 0 one beat behind the
       other seven. The skew grows with every packet until symbols miss the
       loop limit and short symbols reach the pool out of order.
     - high
     - The top's join takes one beat from all eight layers at once. A
       configuration beat on layer 0 is taken alone and holds the other
       layers for that beat.
     - workload
   * - L1, B3
     - The shift stagger muxes switch on ``scan_en`` while delayed pulses are
       still in the delay lines, so a group gains or loses an edge. In
       capture, with ``scan_en`` timed, the timer sends ``scan_clk`` through
       both mux inputs and hold fails by 0.45, 0.95 and 1.45 ns at FF in
       groups 1 to 3.
     - high
     - The delay lines are fed only while ``scan_en`` is high. ``scan_en``
       and ``test_mode`` change only after ``scan_clk`` has been low for
       10 ns. The capture constraints hold the mux selects at bypass by case
       analysis, with that protocol as the written reason.
     - Shift and capture timing at SS and FF: pass on the partition (run
       L7), open at the top. Scan shift simulation: pass on the routed
       partition, open on a routed top.
   * - L3
     - The PDK's SRAM model ORs each write into the old word and drives
       unknowns in every cycle without enable. A residue word rewritten
       within a slot reads back as the OR of both values, and a symbol buffer
       word unpacked over two cycles is unknown in its second.
     - high
     - The project uses its own overwrite model of the macro, and the
       wrapper registers read data in the cycle after each read and holds it
       until the next.
     - dense, stall. Four-state Icarus run: pass, in CI.
   * - L4
     - There is no phase queue and no symbol limit. With 132-tone symbols and
       one decoder stalled for 2,000 cycles, that layer accepts 15 symbols
       while the pool broadcasts 15 phases that it cannot hold.
     - high
     - Each partition queues eight phases, holds at most eight symbols and
       accepts tone counts from 12.
     - stall
   * - L5
     - A reset alone in mid-traffic restarts the symbol count in the middle
       of a slot. The time mask is then applied to the wrong symbols and data
       tones are stripped as pilots until the next slot.
     - medium
     - After reset no bank is in force and every beat is dropped until a
       configuration takes force at a slot boundary, where the loop state
       restarts too.
     - reset
   * - B1
     - The centre bays (64 um) and the spine (24 um) are wider than the
       12 um limit on plain channels. A floorplan with only 12 um gaps cannot
       carry the 376 east-west stream wires at the centre cut.
     - high
     - Not adopted as proposed (two edge corridors at 564 x 282 um, with the
       south row's streams routed around the keep-out). The keep-out alone
       forces a gap of at least 60 um in the south row. The spine and the
       bays are named as the top's logic regions with stated contents, and
       every plain channel stays at 12 um or less.
     - Floorplan check: pass, in CI. Global route of the top: no overflow
       (run T5) once its layer adjustments were lowered.
   * - B2
     - Group 0 cannot be balanced while it holds the top's four chains. Its
       mean mixes partition chains of length p with top chains of length t,
       and at t = 1.2p the top's chains are 15% over.
     - high
     - The top's registers shift on their own undelayed edge, and group g
       takes g+1 delay steps of at least 0.5 ns at FF after the trees
       (sixteen delay cells a step, about 0.68 ns at FF and 1.4 ns at SS).
       Chains only hop between neighbouring groups through lockup latches,
       so the 5.6 ns of four steps at SS against the 5 ns period costs no
       shift data. It does cost the stagger at SS and TT, where group 3's
       edges fall among the next period's top or group 0 edges. A fixed delay chain cannot keep
       0.5 ns at FF and fit in the period at SS, so this is an open miss.
     - Chain-length script: pass (8 chains of 554 or 555 a partition, 4 of
       1,340 at the top). Shift-edge script, modulo the period, at every
       corner: fails at SS and TT (open miss).
   * - B4
     - The top's IR drop share fails at this power density. The PDK's SRAM
       view charges about 3 mW for each macro whatever its enable, and with
       both rails on one 50 um bump array each rail's bumps are 71 um apart,
       giving 2.1 to 2.8% against the 1.8% share first planned.
     - medium
     - The shares are 2.1% for the top and 0.3% for the partition. Bumps
       alternate in a checkerboard and are modelled as feed points under
       each pad. SRAM clocks are gated when idle.
     - IR runs: partition 0.16% in sign-off (run L7), top open. Shift-mode
       IR script: partition 0.20%, top 1.49% on the placed top.
   * - S1
     - A layer idle since reset and activated by a later packet hangs the
       pool. The layer has received no tones, so it is still discarding up
       to its first slot boundary when the other layers switch to the new
       bank. It sends no ``sum_`` message for the new bank's first symbols,
       and the pool, which waits for every active layer, stops all eight.
     - high
     - The join takes all eight layers in lockstep at all times and
       switches the bank for every layer after the same slot's last tone. A
       newly active layer starts at the first tone of the new bank's first
       slot and discards nothing.
     - bank_switch
   * - S2
     - Counting the tones still to leave ignores symbols whose phase is still
       in the loop. A 12-tone symbol accepted right behind a 40-tone symbol
       leaves its first tone 76 cycles after its last tone came in, and
       steady traffic of 12-tone symbols keeps about 48 tones in flight, so
       the 40-tone rule stalls it.
     - high
     - Countdowns of the output backlog, in each partition and at the join
       (block specification, section Acceptance and loop latency), bound the
       wait of every symbol's first tone directly.
     - long_short, workload
   * - S3
     - The scan ports were timed against the delayed group clocks, which
       exist only inside the block. The tester has only ``scan_clk``.
     - high
     - Every scan port is timed against ``scan_clk`` at the pins. Each
       partition chain enters through a flop on the undelayed clock and then
       steps through one stage on each group clock up to its own group, with
       hold closed between successive groups, which are at least 0.5 ns
       apart. Each chain returns the same way down, one group at a time, to
       a flop on the undelayed clock that drives ``scan_out``.
     - Shift-timing script: open on a routed top. Scan shift simulation:
       pass on the routed partition, open on a routed top.
   * - S4
     - Summing complex residues cancels them when the common phase turns.
       At 25.7 degrees a symbol, the residues of 14 pilot symbols in a slot
       point all round the circle and their sum is near zero, so the slope
       is lost.
     - high
     - Residues are summed as angle differences from the layer's reference
       after the vectoring CORDIC, and the read-modify-write moved behind
       the CORDIC. A common turn adds the same angle to every pilot of a
       symbol, which the zero-mean regression weights remove.
     - rotate, the model's self-check
   * - S5
     - Legal pilot patterns collide in the residue SRAM across a symbol
       boundary. With 1,584 tones, first pilot 0, spacing 7 and 227 pilots,
       the last pilot is tone 1,582 and the next symbol's first pilot arrives
       two cycles later, while the read-modify-write of the last one still
       holds the port.
     - high
     - The hold rule keeps the first pilot of a symbol back until 4 cycles
       after the previous pilot entered the input stage. The
       same wait lets the reference update before the next symbol's first
       difference.
     - dense
