Shift edges on the placed top
=============================

``scripts/check_shift_edges.tcl`` was run on the placed top of run T2 (commit b3682cd,
thirteen delay cells a stagger step) with wires estimated from placement. Before the clock
tree the script measures at the root of the top's tree and at the clocked input of each
group mux, with the registers released from the root nets, so the trees below the muxes are
ideal here. Edges carry the shift SDC's 5% derates, early on a group's first edge and late
on the previous group's last.

.. code-block:: text

   shift clock edges at FF, wires estimated from placement
   group      pins  first ns   last ns   gap ns  credited
   top           1     0.039     0.044
   group 0       1     0.744     0.865    0.700     0.705
   group 1       1     1.254     1.465    0.388     0.510
   group 2       1     1.861     2.172    0.396     0.608
   group 3       1     2.365     2.764    0.193     0.500

   shift clock edges at SS, wires estimated from placement
   top           1     0.113     0.127
   group 0       1     1.390     1.642    1.263     1.277
   group 1       1     2.437     2.891    0.795     1.047
   group 2       1     3.696     4.371    0.804     1.259
   group 3       1     4.747     5.623    0.375     1.047

The plain gap applies the early derate to the whole path of the later group and the late
derate to the whole path of the earlier one, including the delay steps that both share. One
edge crosses a shared cell at one delay, so the credited gap adds back the early-late spread
of the common path, as common path pessimism removal does in a timing check between the two
groups. The script judged the plain gap at that time and failed at both corners.

Even credited, a step of thirteen cells (about 0.51 ns at FF with the early derate) left
group 3 exactly 0.500 ns after group 2, with nothing left for the trees below the muxes,
whose spread and derates come off the gap once they are built. The steps were therefore
lengthened to sixteen cells (about 0.68 ns at FF, 0.65 ns with the early derate), and the
script now judges the credited gap and prints the plain one beside it. The figures on the
routed top are in ``runs/index.rst`` once that run exists.

Shift edges on the routed top of run T10
----------------------------------------

The script ran on T10's routed and finished top (no ECO; the stagger chain without the tree
stage's repeaters, which came in run T11), flat with both levels' final netlists and extracted
wires, in a separate checkout at commit ad2254c (``make check-shift-edges``'s commands). It
passed at every corner. At FF, the tightest:

.. code-block:: text

   shift clock edges at FF, wires extracted, from build/pnt_top/final.v
   group      pins  first ns   last ns   gap ns  credited
   top        5489     0.254     0.345
   group 0    8972     0.911     1.121    0.566     0.573
   group 1    8940     1.758     2.106    0.637     0.767
   group 2    8908     2.573     3.058    0.467     0.725
   group 3    8876     3.293     3.865    0.235     0.621
   SHIFT EDGES PASS

At SS the smallest credited gap is 1.206 ns (group 0), at TT 0.801 ns (group 0). Group 3's
plain gap at FF (0.235 ns) is below 0.5 ns, and the pass rests on the credit for the delay steps
that groups 2 and 3 share. The layout to be signed off has repeaters on three stagger hops
(tree stage since run T11), so the check is repeated on it.
