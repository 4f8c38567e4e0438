Both levels rebuilt from an empty build folder on a new machine
================================================================

Run ``rebuild_1`` rebuilt the frozen partition and the frozen top from an empty build folder on a machine that held
none of the earlier builds. The partition was built by ``make LEVEL=icm_slice abstract routed_images`` at commit
a0e654f, the top by ``make signoff-build-top`` at commit 9a064c7 (no stage input of either level differs between the
two commits). These were separate make commands, not one ``make signoff``.

Stage times (``flow/scripts/stage.py`` logs), with the top and the late change's partition built side by side after
the partition::

    icm_slice      5_1_gpl 119 s, 7_cts 130 s, 8_grt 348 s, 9_route 1,555 s, 9_repair 1,686 s
                   from synthesis to views and pictures: 70 minutes (19:05 to 20:15)
    icm_quadrant   5_1_gpl 67 s, 7_cts 68 s, 8_grt 125 s, 9_route 1,715 s, 9_repair 1,840 s
                   from the partition's views to GDS and pictures: 67 minutes (20:15 to 21:22)

The detailed routes took about half the time that runs route_slice_5 (46 and 61 minutes) and route_quadrant_7 gave on
the earlier machine at the same thread counts.

Result
------

The final reports equal those of the signed-off builds (route_slice_5 and route_quadrant_7) to the last digit::

    icm_slice      10_final  slow  setup WNS   5.4 ps  TNS 0.0 ps  hold WNS 21.3 ps
                   10_final  fast  setup WNS 231.7 ps  TNS 0.0 ps  hold WNS 11.6 ps
                   10_final  area 8128 um2  utilization 57.0%
    icm_quadrant   10_final  slow  setup WNS  33.7 ps  TNS 0.0 ps  hold WNS 28.3 ps
                   10_final  fast  setup WNS 263.7 ps  TNS 0.0 ps  hold WNS  7.9 ps
                   10_final  area 64147 um2  utilization 79.0%

The pictures that the build copies into ``runs/`` (``icm_slice_routed.png``, ``icm_slice_congestion.png``,
``icm_quadrant_routed.png``, ``icm_quadrant_congestion.png``) came out identical byte for byte to the committed ones
(``git status`` showed no change). The earlier builds' databases were not on this machine, so the databases
themselves were not compared; their SHA-256 digests, for the next rebuild to compare with, begin::

    build/icm_slice/final.odb      db2a156c113b5d40
    build/icm_slice/final.v        0df03de1825b7dfd
    build/icm_slice/icm_slice.lef  40353f20d9adffc7
    build/icm_slice/final.gds      ae1a7506158e903f
    build/icm_quadrant/final.odb   0f012dfb2c750d8a
    build/icm_quadrant/final.v     cd0b089084b09612
    build/icm_quadrant/final.gds   c0b6fbb67806c3e4
