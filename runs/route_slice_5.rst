Partition rebuilt from a clean checkout
=======================================

Run ``route_slice_5`` built ``icm_slice`` from synthesis to views on a new build machine, from an empty build folder
at commit 3bfe53a (the same flow and settings as run ``route_slice_4``)::

    make synth
    make LEVEL=icm_slice abstract routed_images

Every stage repeated run ``route_slice_4`` exactly. The routers' violations fell by the same passes, and the final
report matches to the last digit::

    9_route    12,620  1,543  859  8  0      (46 minutes, 8 threads)
    9_repair   12,909  1,449  929  15  0     (61 minutes, every net routed again)

    10_final       slow  setup WNS      5.4 ps  TNS        0.0 ps  hold WNS     21.3 ps
    10_final       fast  setup WNS    231.7 ps  TNS        0.0 ps  hold WNS     11.6 ps
    10_final       area 8128 um2  utilization 57.0%

The whole build took 2 hours 18 minutes, of which synthesis of both levels took about 20 minutes and the two detailed
routes 107. The routed picture in ``runs/icm_slice_routed.png`` came out byte for byte the same as the committed one.
The sign-off run ``signoff_5`` and the late change start from this database.
