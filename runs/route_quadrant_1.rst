First clock tree and route of the top
=====================================

Run ``route_quadrant_1`` rebuilt ``icm_quadrant`` from its floorplan on the routed partition's views and took it through
the clock tree and global routing into detailed routing, with::

    make LEVEL=icm_quadrant PARTITION_VIEWS_DIR=build/icm_quadrant/partition_views \
      THREADS=6 ROUTE_THREADS=6 HOLD_MARGIN=10 grt
    make LEVEL=icm_quadrant PARTITION_VIEWS_DIR=build/icm_quadrant/partition_views \
      THREADS=6 ROUTE_THREADS=6 HOLD_MARGIN=10 gds routed_images

The views (``icm_slice.lef``, ``icm_slice_{slow,fast,typical}.lib`` and ``final.gds`` of run ``route_slice_1``) were
copied into ``build/icm_quadrant/partition_views`` before the run, so the top's make reads a fixed set and never runs a
partition stage. Timing is at SS (setup and hold) and FF (hold) with 5% derates, and the partitions are timed by their
views. The hold margin over the SDC was raised from 5 to 10 ps for this level, because the partition's run lost about
11 ps of hold between estimated and extracted parasitics.

Clock tree
----------

The top has its own tree script (``clock_tree_top.tcl``), since it has no register file of its own to hang on the
tree. The tree builder put the four partition ``clk`` pins on a macro tree and the 3,415 flops of the top on a register
tree, and balanced the two with the insertion delay that each partition's slow view gives (``max_clock_tree_path``
334 ps rise, ``min_clock_tree_path`` 262 ps). It did that with a chain of ten ``BUFx12`` delay buffers at the root of
the register tree::

    [INFO CTS-0011]  Clock net "clk" for macros has 4 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 3415 sinks.
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 10 delay buffers

.. list-table:: Clock arrival at SS after global route, estimated parasitics (ps)
   :header-rows: 1

   * - sinks
     - count
     - min
     - mean
     - max
   * - partition ``clk`` pins
     - 4
     - 82.0
     - 82.0
     - 82.0
   * - partition flops (pin plus the view's insertion delay)
     - 4 copies
     - 344
     -
     - 416
   * - top flops
     - 3,415
     - 401.6
     - 405.4
     - 408.9

The top's flops therefore sit 11 ps before the partitions' latest flops, against the partition's own 391 to 452 ps with
its port driver. Repair after the tree inserted 1,970 hold buffers (the worst misses, down to -58.8 ps, were from
``scan_in`` and ``ret_data`` pins, with a minimum input delay of 0, into the south skid registers) and resized 21 cells
and added 2 buffers for setup. Repair on the global routes added 120 hold buffers.

Global route
------------

Global routing needed four extra iterations to clear its first overflow and ended with none, at 15.3% of the adjusted
resources. M7 carries only 2.3%, since the partitions' M2 to M6 are blocked by their abstracts::

    M2              506768        103953           20.51%             0 /  0 /  0
    M3              592704        148617           25.07%             0 /  0 /  0
    M7              295317          6751            2.29%             0 /  0 /  0
    Total          2664192        406214           15.25%             0 /  0 /  0

With no overflow and both corners met, detailed routing was started without changes.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS (ps)
     - SS TNS (ps)
     - SS hold (ps)
     - FF hold (ps)
     - area (um2)
   * - detailed placement, ideal clock
     - -6.6
     - -6.6
     - not timed
     - not timed
     - 63,625
   * - tree built, before repair
     - -65.3
     - -189.3
     - -58.8
     - -38.1
     - 63,748
   * - after repair
     - +10.0
     - 0
     - +19.4
     - +10.0
     - 63,892
   * - global route, before repair
     - +6.1
     - 0
     - +5.6
     - +1.7
     - 63,892
   * - global route, after repair
     - +4.1
     - 0
     - +24.7
     - +9.3
     - 63,901

Areas count the four partitions as macros (60,146 um2). The worst setup path at every stage runs from ``ahb_haddr``
(625 ps input budget) into ``ahb_hreadyout`` and ``ahb_hresp``.

Detailed route
--------------

The router's first pass over the whole die left 12,941 violations (most of them M2 end-of-line keep-outs and shorts in
the spine) after 20 minutes at six threads, about the count of the partition's first pass. The second pass left 3,206
after another 24 minutes (the partition's left 1,712), and the third pass was running when this record was written::

    [INFO DRT-0199]   Number of violations = 12941.
    [INFO DRT-0199]   Number of violations = 3206.

What failed or went unchecked
-----------------------------

* Detailed routing, fill, extraction, GDS and the routed pictures had not finished when this record was written, so no
  DRC count, extracted slack or merged GDS is given here.
* The tree stage prints each partition pin's arrival with a wrong unit conversion (``get_property`` already returns
  ps). Its own ``report_clock_latency`` also disagrees with a fresh session on the same database (125 against 82 ps at
  the partition pins). The table above is from the fresh session.
* Flat timing across both levels was not run on this database.
* The detailed route was stopped with the session during its third pass, so the top has no routed database yet. It
  has to be run again from ``8_grt.odb``, whose stamp is kept.
