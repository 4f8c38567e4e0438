Sign-off of the frozen partition with the current bench
=======================================================

Run ``signoff_13`` is a full sign-off run of the frozen partition of run ``route_slice_5``, the same data as
``signoff_5``, with the bench that has the shadow-sweep and reserve checks (commit 174f723)::

    signoff run signoff/icm_slice.toml -j 6 --record     (about 27 minutes, beside other runs)

Verdict::

    SIGNOFF OPEN icm_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Only the die-area goal is open, and it is on the pending list. Every figure that ``signoff_5`` recorded is the same
(``runs/signoff.csv`` did not change): setup +5.4 ps at SS, hold +11.6 ps at FF, worst slew 298 ps against 320 at
TT, IR drop 0.54% VDD, power 50.1 mW, clock slew 44.0 ps, port skew 15.9 ps. Coverage is 100% of lines and branches;
``mutants`` catches 86.7% of the draw (26 of 30) and 90% of the control draw (18 of 20), where ``signoff_5`` caught
17 of 20 in control. The survivors and the reasoning for each are in the verification plan's known weaknesses.
