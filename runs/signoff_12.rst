Sign-off of the late change's top against the wire-boxed ECO partition
======================================================================

Run ``signoff_12`` is the full sign-off run of the ECO top, the frozen top of run ``route_quadrant_7`` re-timed
against the ECO partition of run ``eco_slice_6``::

    make eco-top
    signoff run signoff/icm_quadrant_eco.toml -j 12 --record     (about 40 minutes, 38 of them in drc)

``make eco-top`` read the frozen top's DEF again with the new ECO abstract (stage ``eco_top_base``), timed it
against the ECO partition's views and found no miss, so the top keeps the frozen top's placement and wires (0 cells
added, removed, resized or moved, 0 of 28,713 nets rerouted)::

    func slow setup 33.7 ps hold 28.3 ps met
    func fast setup 263.7 ps hold 7.9 ps met
    shift slow setup 4408.7 ps hold 28.3 ps met
    shift fast setup 4638.7 ps hold 7.9 ps met

Verdict::

    SIGNOFF OPEN icm_quadrant_eco (not signed off): 28 passed; open: levels, goals; not applicable: antenna, rebuilt, faults, record

* ``routing`` now passes (6 of 6 items: 0 opens of 28,711 signal nets, 0 rule violations, 0 shorts). The 11 markers
  of ``signoff_10`` came from the ECO abstract's obstructions reaching beyond the frozen one's; run ``eco_slice_6``
  kept the ECO partition's wires inside the frozen wire box, and its abstract (y 0.481 to 103.775 um) lies inside
  the frozen one (0.445 to 103.811 um). The pending row for it is removed.
* ``drc`` passes on 171 of the die's 851 windows (the deck's 167,293 markers in 16 rules that stock blocks break are
  not judged); ``lvs``, ``macros``, ``frozen`` (7 of 7) and ``grid`` pass.
* ``slack``: setup +33.7 ps at SS (``ahb_hwdata[0]`` to ``ahb_hresp``), hold +7.9 ps at FF (``ret_data[620]`` to
  a skid register of the return aggregator), with the ECO partition's views. ``electrical``: worst slew 306 ps
  against 320 at SS. ``clocks``: skew 18.4 ps, clock slew 16.6 ps.
* ``ir``: 1.10% VDD and 1.14% VSS against 2%; with the ECO partition's 0.54% and 0.47% (signoff_11) the sums are
  1.63% and 1.62% against 3%. ``power`` 208.5 mW.
* ``bench`` 15 of 15 runs with the late-change cases; ``coverage`` 99.7% of lines and 99.4% of branches;
  ``mutants`` 100% and 90%; ``gatesim`` 24 of 24.
* Open, and on the pending list: ``levels`` (the ECO partition's run signoff_11 is OPEN on its die-area goal) and the
  die-area goal, 83,628 um2 against 83,340.
* ``record``: the run wrote its figures to ``runs/signoff.csv`` (rows ``icm_quadrant_eco``).

Flat timing of the late change
------------------------------

``make flat-timing-eco`` on signoff_11 and signoff_12 (both netlists, their extracted parasitics, 9.5 minutes)::

    # mode corner setup_wns setup_tns hold_wns hold_tns cross_setup cross_hold views_setup views_hold clock_min clock_max skew unannotated unclocked unconstrained verdict
    func SS 14.8 0.0 28.3 0.0 67.4 68.4 66.2 93.4 419.3 482.5 63.2 0 0 0 PASS
    func FF 246.1 0.0 6.9 0.0 282.4 22.2 277.0 27.8 246.6 297.4 50.8 0 0 0 PASS
    shift SS 4389.9 0.0 28.3 0.0 4442.4 68.4 4441.2 93.4 419.3 482.5 63.2 0 0 0 PASS
    shift FF 4621.1 0.0 6.9 0.0 4657.4 22.2 4652.0 27.8 246.6 297.4 50.8 0 0 0 PASS
    FLAT TIMING PASS

The partitions' mean flop arrival less the top's at SS: u_slice_ne +21.5, u_slice_nw +20.5, u_slice_se +20.6,
u_slice_sw +20.2 ps (within 40). Hold at FF reads 6.9 ps flat against 10.3 ps in the partition alone, inside the
margin the partition keeps for it.
