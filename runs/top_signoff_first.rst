First sign-off run of the top
=============================

Run T9s is ``signoff run signoff/pnt_top.toml --only function,logic,layout,lvs,timing,project``
on run T9's routed layout (floorplan of commit b002051, 84 router markers, no post-route ECO),
finished with the fill and GDS stage of commit 3057725 in a separate checkout. It left out the
DRC deck, which is most of a top run's time. It was meant to find what fails apart from the
known router markers and timing, while run T10 routed. It took 2 h 15 min at ``-j 6``.

.. code-block:: text

   SIGNOFF FAIL pnt_top (not signed off): 18 passed; failed: structure, crossings, macros,
   routing, lvs, clocks, electrical, exceptions, record; open: slack; not applicable: lock,
   frozen, antenna, rebuilt, faults; not run: drc

Passed: size, design, equiv, bench (15 of 15), coverage, gatesim (22 of 22), rtl, mutants,
placement, power, parasitics, corners, grid, ir, sdc, constrained, levels and goals. The lock
was not compared there, since that checkout has no locked copy beside it.

Failures and what was done
--------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause
     - Change
   * - structure
     - 160 latches not listed
     - the scan lockup latches of ``pnt_scan_retime``
     - listed under ``[[allow]]`` (commit 67d2a88); the check then passed on the same layout
   * - crossings
     - ``rst_n`` into ``u_clock_ctrl.u_reset_sync.meta`` unlisted in func and capture
     - the top's configuration had no ``[[crossing]]``
     - a ``reset`` entry (commit 67d2a88); the check then passed, 5 of 5
   * - slack
     - capture setup from ``scan_en`` -877.7 ps at SS, 1,338 SE pins; gating setup -194 ps and
       gating hold -146 ps at the stagger chain's gate
     - ``repair_design`` had strung the SE pins along a chain of 23 BUFx24 (2.8 ns), and the
       flow times scan_en setup nowhere
     - the ECO stage rebuilds the tree by location (commit 29b8eda); capture disables the
       inferred gating check on ``u_clock_ctrl.u_chain_gate.u_and``
   * - slack
     - func setup -78.9 ps at SS, hold -12.0 ps at FF
     - no post-route ECO on this database
     - the ECO's timing repair (not run on T9)
   * - electrical
     - slew over 0.32 ns on 109 to 139 pins a corner, worst 0.586 ns at
       ``u_clock_ctrl.u_step3.g_cell[9].u_delay/A``; one load of 25.1 fF against 23.0 fF
     - the scan_en chain, and a delay cell of the stagger chain driving a long hop
     - ECO repeaters on every load further than 40 um from a stagger chain driver, and
       ``repair_design`` in the ECO round
   * - macros
     - ``lef/pnt_layer``: 12 differences from the LEF that the layout was made with
     - the top is floorplanned on the partition's placed abstract, whose obstructions start
       0.144 um higher on its south edge and leave out the SLVT implants
     - the ECO adds the routed abstract's boxes to the master before its route; the flow still
       floorplans on the placed abstract (open)
   * - routing, lvs
     - 12 end-of-line and spacing rules, 5 shorts
     - T9's 84 router markers at the pins' die edges
     - pins kept off the straps (commit 5080320, run T10)
   * - clocks
     - passed on every item but the pending row
     - the pending row ``pnt_top:clocks`` expected a miss that this layout does not have
     - row removed
   * - exceptions
     - two rst_n exceptions in the capture SDC reported without reason and unmatched
     - the capture SDC was edited in that checkout while the run was going, and the check read
       the new file against the old line numbers
     - none; to be judged again
   * - record
     - ``runs/signoff.csv`` has no pnt_top row
     - no whole run yet
     - ``--record`` on the first whole run

Not run: the DRC deck. The clocks, IR and power figures of this run come from the old
floorplan and are not quoted elsewhere.
