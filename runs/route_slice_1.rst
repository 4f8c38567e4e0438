First clock tree and route of the partition
===========================================

Run ``route_slice_1`` took ``icm_slice`` from the placed database (``6_dpl.odb``) to ``final.odb``, ``final.gds`` and
its timing views with ``make LEVEL=icm_slice abstract routed_images``. Stages ran at 4 threads, detailed routing at 8.
Timing is at SS (setup and hold) and FF (hold) with 5% derates. Up to global route the parasitics are estimated, and
the last row is from OpenRCX extraction of the routed database, read for each corner.

Clock tree
----------

The register files' ``rclk`` and ``wclk`` were taken off ``clk`` before ``clock_tree_synthesis`` and each was hung after
it on the free-running leaf net whose buffer is nearest its pins (5 to 22 um away). The tree uses LVT buffers
(``BUFx12`` at the root, ``BUFx4`` to ``BUFx12`` below) with clock wires estimated on M5. The sixteen clock gates get
subtrees of their own, and the builder balanced them against the free branches with 19 delay buffers.

.. list-table:: Clock arrival at SS after the tree (ps)
   :header-rows: 1

   * - sinks
     - count
     - min
     - median
     - max
   * - free-running flops
     - 899
     - 391
     - 397
     - 442
   * - flops behind bank gates
     - 5,139
     - 395
     - 413
     - 445
   * - flops behind queue gates
     - 384
     - 393
     - 425
     - 436
   * - register file clock pins
     - 8
     - 436
     - 444
     - 452

At FF the same sinks lie between 211 and 257 ps. Repair after the tree, with the SDC read again on the built tree,
inserted 1,836 hold buffers (5 ps of margin over the SDC) and resized 20 cells for setup.

Global and detailed route
-------------------------

Global routing left no overflow on any layer, at 28.8% of the adjusted resources (M2 45%, M3 38%, M4 27%, M5 10%,
M6 21%), so detailed routing was started without changes::

    M2              325413        146562           45.04%             0 /  0 /  0
    Total          1717568        494132           28.77%             0 /  0 /  0

The router converged in seven iterations (13,550, 1,712, 1,215, 62, 10, 10, 0 violations) in 63 minutes, of which the
first two took 40. It left 287,622 um of wire and 450,711 vias. The kit has no antenna rules, so the antenna rounds had
nothing to repair. The congestion picture (``icm_slice_congestion.png``) shows each gcell's fullest layer with blocked
tracks counted as used, so the macros read as full.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS (ps)
     - SS TNS (ps)
     - SS hold (ps)
     - FF hold (ps)
     - area (um2)
   * - detailed placement, ideal clock
     - +29.6
     - 0
     - not timed
     - not timed
     - 7,702
   * - tree built, before repair
     - -112.5
     - -337.8
     - -94.7
     - -63.2
     - 7,945
   * - after repair
     - +14.4
     - 0
     - +5.6
     - +3.9
     - 8,079
   * - global route, after repair
     - +0.5
     - 0
     - +6.7
     - +5.0
     - 8,089
   * - extracted, final
     - -2.9
     - -2.9
     - -5.6
     - -6.3
     - 8,089

The check loop keeps +82.7 ps at the result registers and +51.2 ps at the shared pool's lent counts, on the extracted
database at SS.

What failed
-----------

With extracted parasitics the estimates were a few picoseconds optimistic. One setup endpoint misses at SS (a register
file's ``wdata_in[13]``, -2.9 ps) and hold misses on 2 endpoints at SS and about 20 at FF, the worst -6.3 ps at
``request_data[26]`` (from ``cfg_req_wdata[26]``) and -5.6 ps at a register file's ``raddr_in[2]``. The 5 ps hold margin
is therefore too small for the step from estimated to extracted parasitics. The fix is a repair round on the extracted
routed database before fill, or a larger margin at the tree.

The full sign-off run on this database (``build/signoff_slice_full``) was started after this record's figures were
taken. Its results are not in this record.
