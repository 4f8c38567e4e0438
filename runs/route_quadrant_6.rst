The top on the partition's final views
======================================

Run ``route_quadrant_6`` rebuilt ``icm_quadrant`` from its floorplan on the views of run ``route_slice_5`` (the
partition's sign-off run ``signoff_5``), with the grid of run ``route_quadrant_5``::

    make LEVEL=icm_quadrant gds routed_images

The partition's stages were all up to date, so the top read the views and GDS that ``signoff_5`` judged. The tree
step put 1,817 hold buffers in and global route 71 more, about as many as on the views of run ``route_slice_2``
(1,801 and 22). The router ended clean in five passes and 57 minutes at 8 threads, beside the late change's route of
the partition::

    9_route    12,324  2,917  2,343  163  33  0

    10_final       slow  setup WNS     10.2 ps  TNS        0.0 ps  hold WNS     27.6 ps
    10_final       fast  setup WNS    260.9 ps  TNS        0.0 ps  hold WNS      8.0 ps
    10_final       area 64147 um2  utilization 79.0%

.. list-table:: Top timing before and after the partition's new views
   :header-rows: 1

   * - run
     - SS setup at global route
     - SS setup, final
     - FF hold, final
   * - route_quadrant_5 (views of route_slice_2)
     - +0.2 ps
     - not extracted
     - not extracted
   * - route_quadrant_6 (views of route_slice_5)
     - +3.7 ps
     - +10.2 ps
     - +8.0 ps

The grid's source points are unchanged (``power_sources.toml`` equals ``signoff/icm_quadrant.power.toml``). The full
sign-off run of this database is ``signoff_5``.
