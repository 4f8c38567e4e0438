The top with narrow supply stacks
=================================

Run ``route_quadrant_5`` rebuilt ``icm_quadrant`` from its power grid with two columns of cuts on each M2 to M7
stack (``add_pdn_connect -max_columns 2``), against the same fixed copy of the partition views as run
``route_quadrant_4`` (those of run ``route_slice_2``)::

    make LEVEL=icm_quadrant PARTITION_VIEWS_DIR=build/icm_quadrant/partition_views_r2 gds

Cause read from the earlier runs: at every M2 rail under an M7 strap, pdngen's stack spanned the strap's full width
on M3 to M6 (own scan of the grid's vias: 486 to 522 nm by 28 to 34 nm on M3), so each rail under a strap closed
about 15 of the vertical M3 tracks for the cells below it. The router's M3 shorts after its first pass followed the
strap count (2,868 with M7 every 5.4 um, 1,592 every 10.7 um) and were the only violations left when both runs
stalled. With two columns, the stack's M3 pad is 96 x 28 nm (``VIA23_1_2_78_78``), three tracks.

.. list-table::
   :header-rows: 1

   * - run
     - M3 shorts after the first pass
     - router violations by pass
   * - route_quadrant_4 (full-width stacks)
     - 1,592
     - 13,929, 3,941, 3,526, 316, 74, 64, 64, 64 (stopped)
   * - route_quadrant_5 (two columns)
     - 502
     - 12,763, 2,665, 2,302, 86, 2, 2, 0

The router ended clean in 57 minutes at 8 threads, with no antenna round. The tree step put 1,801 hold buffers in,
global route 22 more; SS setup +0.2 ps and SS hold +30.1 ps, FF hold +10.0 ps after the repair at global route.

This database was built on the views of run ``route_slice_2``: the top is rebuilt from its floorplan on the views
of run ``route_slice_4`` before its sign-off, since the levels check wants the top on the partition's signed GDS.
