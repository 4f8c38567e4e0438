Sign-off of the repaired top, and flat timing
=============================================

Run ``signoff_6`` is the full sign-off run of the top of run ``route_quadrant_7`` (the routed repair stage), on the
partition of run ``route_slice_5`` as judged by ``signoff_5``, followed by ``make flat-timing`` on the two sign-off
runs' outputs (the partition's from ``signoff_5``, whose data did not change)::

    signoff run signoff/icm_quadrant.toml --out build/signoff/icm_quadrant -j 7   (about 60 minutes, drc 56 of them)
    make flat-timing FLAT_JOBS=2                                                  (25 minutes, beside other runs)

The run was not given ``--record``: it was not expected to pass, since the partition's run is OPEN (see below), and
``runs/signoff.csv`` keeps the rows of ``signoff_5``.

Verdicts::

    SIGNOFF OPEN icm_quadrant (not signed off): 28 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults
    FLAT TIMING PASS

The two slew rows of ``signoff_5`` were taken out of ``signoff/pending`` before the run, and the electrical check
passed (13 of 13 items). What is open is what ``signoff/pending`` lists: the die-area goal (83,628 um2 against 83,340)
and ``levels``, which stays open while the partition's run is OPEN on its own die-area goal.

.. list-table:: Figures of the top
   :header-rows: 1

   * - figure
     - signoff_5 (route_quadrant_6)
     - signoff_6 (route_quadrant_7)
   * - setup, func SS
     - +10.3 ps (``ahb_haddr[8]`` to ``ahb_hresp``)
     - +33.7 ps (``ahb_hwdata[0]`` to ``ahb_hresp``)
   * - hold, func FF
     - +8.0 ps
     - +7.9 ps (``ret_data[620]`` to a skid register of the return aggregator)
   * - slew, SS
     - one pin at 325.6 ps (limit 320)
     - pass
   * - clock latency, skew, slew (own registers)
     - 403 ps, 19 ps
     - 402 ps, 18 ps, 16.6 ps
   * - static drop VDD, VSS
     - 1.09%, 1.14%
     - 1.09%, 1.14% (limit 2%; with the partition's 0.54% and 0.47%, 1.63% and 1.61% against 3%)
   * - power
     - 207.6 mW
     - 207.6 mW
   * - DRC
     - pass (171 of 851 windows)
     - pass (171 of 851 windows)

Flat timing
-----------

``build/flat/flat_timing.txt``::

    # mode corner setup_wns setup_tns hold_wns hold_tns cross_setup cross_hold views_setup views_hold clock_min clock_max skew ...
    func SS 10.6 0.0 27.1 0.0 75.3 69.2 74.4 94.6 419.3 476.8 57.5 0 0 0 PASS
    func FF 244.2 0.0 8.1 0.0 291.3 18.9 283.2 24.2 246.6 296.5 49.9 0 0 0 PASS
    shift SS 4390.7 0.0 27.1 0.0 4450.3 69.2 4449.4 94.6 419.3 476.8 57.5 0 0 0 PASS
    shift FF 4619.2 0.0 8.1 0.0 4666.3 18.9 4658.2 24.2 246.6 296.5 49.9 0 0 0 PASS
    FLAT TIMING PASS

The miss of ``signoff_5`` (func SS -5.2 ps, ``ahb_haddr[8]`` to ``ahb_hresp``) is gone: the top now repairs setup to
25 ps, which covers the 16 ps by which flat timing reads the top's input paths worse (the budgets' reference
register moves from a top register to a later partition register once the partitions' registers count into the mean).
The partitions' mean flop arrival is +19.1 to +20.4 ps after the top's at SS and +21.4 to +22.3 ps at FF (limit
40 ps). Flop arrivals span 367.7 to 439.7 ps in the top and 370.8 to 476.8 ps in the partitions at SS. No endpoint
fails in any mode or corner.
