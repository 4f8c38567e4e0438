The partition's routed repair with slew repair
===============================================

Run ``route_slice_4`` rebuilt ``icm_slice`` from its clock tree with the scan stitch that connects the port buffers'
supplies and the routed repair stage that runs ``repair_design`` ahead of ``repair_timing``::

    make LEVEL=icm_slice abstract routed_images

The tree, global route and detailed route gave the same figures as run ``route_slice_3`` (SS setup -2.5 ps at global
route, -37.8 ps routed and extracted; router clean after 5 passes in 45 minutes).

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup
     - SS hold
     - FF hold
   * - routed and extracted (``9_route``)
     - -37.8 ps (TNS -2,546 ps)
     - +9.4 ps
     - +5.0 ps
   * - routed repair: 2 buffers on 2 slew nets, 10 Vt swaps, 14 hold buffers
     - +9.9 ps
     - +23.0 ps
     - +12.1 ps
   * - final report (``10_final``, every net routed again, router clean after 5 passes)
     - +5.4 ps
     - +21.3 ps
     - +11.6 ps

The repair stage took 58 minutes, nearly all of it the router (violations by pass: 12,909, 1,449, 929, 15, 0). The
final report's clock latency at SS (``reports/clock_latency.rpt``): 313.2 to 409.0 ps at the registers and register
files, 95.8 ps between the earliest and the latest sink, which includes the clock-gated banks' branches.

Sign-off of this database is run ``signoff_3``.
