Trial patches
=============

Flow changes that were tried on a branch and judged at the tree stage or the global route, but
not taken onto main, kept as patches against the commit they branched from, so that the runs
that used them can be repeated. Each is written by ``git diff MERGE_BASE BRANCH -- flow/``.

.. list-table::
   :header-rows: 1

   * - Patch
     - Branch, last commit
     - Runs
     - Record
   * - ``t15p_place_regions.patch``
     - ``t15-place``, 9ed393e (regions as run T15p2b)
     - T15p, T15p2, T15p2b
     - ``runs/top_placement_t15p.rst``
   * - ``t15c_port_roots.patch``
     - ``t15-tree``, 7e60942
     - T15c1, T15c2
     - ``runs/top_clock_tree.rst``
