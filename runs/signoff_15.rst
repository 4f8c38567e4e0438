The frozen chain of make signoff with the release bars, on the rebuilt levels
=============================================================================

Run ``signoff_15`` is ``make signoff-frozen`` at commit b652707 (the frozen chain of ``make signoff``, see the
Makefile's SIGN-OFF section) on the levels of run rebuild_1, from 21:23 to 22:48, beside the late change's stages at
12 threads (run eco_slice_7). It ran, one after another::

    signoff run signoff/icm_slice.toml    -j 6 --release   (21:23 to 21:49)
    signoff run signoff/icm_quadrant.toml -j 6 --release   (21:49 to 22:25)
    make flat-timing flat-timing-bad fourstate fourstate-bad signoff-scan scan-shift-bad signoff-checks checks-bad
    make handoff-views                                     (done at 22:48)

Verdicts
--------

::

    SIGNOFF FAIL icm_slice (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL icm_quadrant (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults
    make signoff-frozen: FAIL in signoff-icm_slice signoff-icm_quadrant

With the release bars an open item fails. The failed items are the open rows of ``signoff/pending`` and nothing
else: the die-area goal at both levels (15,104 against 15,040 um2, and 83,628 against 83,340 um2) and, at the top,
``levels``, which reads the partition's FAIL. Every other check passed at both levels, with the figures of signoff_13
and signoff_14: partition setup +5.4 ps and hold +11.6 ps, 50.1 mW; top setup +33.7 ps and hold +7.9 ps, 207.6 mW.

Every other step of the chain passed:

* ``make flat-timing``: ``FLAT TIMING PASS``, func SS setup +10.6 ps, func FF hold +8.1 ps, shift at both corners
  met, clock arrivals 419.3 to 476.8 ps at SS; ``make flat-timing-bad`` saw its three damaged inputs fail.
* ``make fourstate`` and ``fourstate-bad``, ``make scan-shift SCAN_STAGE=final`` (4 chains of 6,414 flops in the
  partition and 4 of 3,412 in the top, every flop in place) and ``scan-shift-bad`` (two crossed chains FAIL with 427
  flops out of place each).
* ``make checks CHECK_STAGE=final``: SLVT share 8.2%, 9.3% and 8.4%; starting utilization 54.00%; channels 9.720 um;
  ``checks-bad`` failed the all-SLVT partition, the half-size core and the 15.7 um channel.
* ``make handoff-views``: every SDC read back alone without a warning.

The chain took 85 minutes beside the late change's detailed routes.
