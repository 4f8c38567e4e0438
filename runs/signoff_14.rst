Sign-off of the frozen top with the current bench
=================================================

Run ``signoff_14`` is a full sign-off run of the frozen top of run ``route_quadrant_7``, the same data as
``signoff_6``, with the bench that has the shadow-sweep and reserve checks (commit 174f723), after the frozen
partition's run ``signoff_13``::

    signoff run signoff/icm_quadrant.toml -j 8 --record     (about 60 minutes, beside a build and another run)

Verdict::

    SIGNOFF OPEN icm_quadrant (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Open, and on the pending list: the die-area goal (83,628 um2 against 83,340) and ``levels``, which stays open while
the partition's run (signoff_13) is OPEN on its own die-area goal. Every other check passes: setup +33.7 ps at SS,
hold +7.9 ps at FF, IR drop 1.14% against 2%, power 207.6 mW, DRC on 171 of 851 windows (the deck's 162,224 markers
in 16 rules that stock blocks break are not judged), coverage 99.7% of lines and 99.3% of branches, mutants 100% of
the draw (30 of 30) and 90% of the control draw (18 of 20).

``runs/signoff.csv`` now holds this run's figures for ``icm_quadrant``. Its rows before held setup +10.3 ps and hold
+8.0 ps from a run before the top's routed repair stage (route_quadrant_7); setup is now +33.7 ps, as signoff_6
reported, and hold +7.9 ps.
