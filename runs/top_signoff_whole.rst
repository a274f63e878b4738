The top's first whole sign-off run (T10w)
=========================================

Run T10w is ``signoff run signoff/pnt_top.toml -j 6 --record``, every check, on the routed top
of run T10 without a post-route ECO: T10's route (floorplan of commit 5080320), filled and
streamed by the flow of commit 043746c, with the final database then read again from its DEF by
``flow/common/block_masters.tcl`` of commit ad2254c, the step that the finish stage now takes
for a level with hardened blocks. The run was made in a separate checkout at commit ad2254c,
whose sign-off configuration and constraints are those of this commit's. It took 2 h 43 min,
most of it the DRC deck on 436 of the die's 2,178 windows of 10 um. Its figures are the
``pnt_top`` rows of ``runs/signoff.csv``.

The verdict, with the tool's lines shortened:

.. code-block:: text

   PASS  lock, size, design, structure, equiv, coverage, bench, crossings, gatesim,
         mutants, rtl, parasitics, corners, placement, grid, power, macros, ir,
         exceptions, constrained, clocks, sdc, levels, goals
   FAIL  lvs          shorts: 2 shorts: VSS to net9485, net12346 to the inside of u_layer4
                      to the inside of u_layer5
   FAIL  electrical   slew/func/SS: 177 pins over; worst wire13074/A 0.7897 ns (at most
                      0.32), u_clock_ctrl.u_step4.g_cell[0].u_delay/A 0.6534 ns
                      capacitance/shift/SS: 1 pin over; u_clock_ctrl.u_step3.g_cell[15].
                      u_delay/Y 27.78 fF (at most 23.04); the same at every corner and mode
   OPEN  slack        setup/func/SS: -0.083448 ns, bank_count[1] to u_pool.queue_entry[34];
                      358 of 14033 endpoints miss
                      hold/func/FF: -0.002711 ns, u_in_join.stage1_beat[94] to
                      stage1_beat[149]/SI; 4 endpoints (worst -4.3 ps at TT)
                      setup/capture/SS: -0.90886 ns, scan_en to g_port_in[4] SE pins;
                      1236 of 19465 endpoints miss
   FAIL  routing      rules/Short/M4: VSS and net9485 at (292.680, 165.768); u_layer4 and
                      net12346 at (78.072, 319.020); u_layer5 and net12346 at (226.152, 319.020)
                      rules/Short/M2, M6 and Metal_Spacing/M3, M6: u_layer5 and u_layer6
                      against top nets at y 318.99 to 319.09 and at (362.205, 174.712)
                      Lef58EolKeepOut/M2, M4 and Lef58SpacingEndOfLine/M2 at (293.5, 164.5)
   FAIL  drc          rule/M4.AUX.3: 3 of 'M4 may not bend' at (292.63, 165.77),
                      (292.73, 165.77) and (207.78, 319.01); 358,098 markers in 16 rules that
                      stock blocks break too, not judged
   SIGNOFF FAIL pnt_top (not signed off): 24 passed; failed: routing, drc, lvs, electrical;
   open: slack

What each failure comes from, read against the layout:

- The macros check passes. On runs T9s and T10s it failed on ``lef/pnt_layer`` (12
  differences between the routed partition's abstract and the placed abstract that the top
  was floorplanned on); the final database read again from the DEF with the routed abstract
  as master matches it box for box.
- Routing, DRC and LVS fail at two kinds of place. One is the cluster of router markers in
  the spine near (293, 165) that T10's detailed route left after its eight iterations
  (``runs/top_route_first.rst``). The other is the north edge strip at y 319: the top's wires
  there run inside the 0.144 um band along the partitions' outer edge that the placed abstract
  leaves open and the routed partition fills. Runs T11 and later add the routed abstract's
  obstructions to the master before routing, so the router keeps out of that band.
- Electrical is the scan_en chain that repair_design strung at the placement stage (wire13074,
  0.79 ns) and the stagger chain's long hop after ``u_step4`` (0.65 ns), with the last step
  cell of ``u_step3`` driving 27.8 fF into that hop. The tree stage now builds scan_en's tree by
  location and puts repeaters on the stagger chain's long hops (from run T11).
- Slack: func setup -83.4 ps, 358 endpoints, the figure of T10's route; capture setup
  -909 ps from scan_en, the same chain; hold -2.7 ps at FF on four scan-in (SI) paths of the
  input join. The global route now repairs setup to 80 ps and, since run T12, hold on the
  placement estimate after it.

Every failure is listed in ``signoff/pending`` with these figures. The layout to be signed off
is T12's or later; this run is the first that shows every check at full size on one layout.
