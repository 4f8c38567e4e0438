Release 1.0: clean-checkout make signoff at 7286e1e
===================================================

Run ``release_2`` cloned commit 7286e1e into an empty folder, linked ``build/`` to another empty folder and ran
``make signoff SIGNOFF_FLAGS="--release --record"`` (8 threads for the partition and the late change, 6 for the top,
15 cores). It rebuilt every database and view from synthesis in 2 hours 49 minutes:

============================================  =========  ==============
part                                          start      end
============================================  =========  ==============
partition, synthesis to views                 08:15      09:14 (59 min)
top, floorplan to GDS and pictures            09:14      10:07 (53 min)
frozen chain's own checks and hand-off views  10:07      10:36
late change, patch to views (``eco-route``)   09:14      10:57 (1 h 43 min)
``eco-top`` and ECO hand-off views            10:57      11:03
============================================  =========  ==============

The command refused every sign-off step of that run, at once and before judging anything::

    signoff run signoff/icm_slice.toml --out build/signoff/icm_slice -j 6 --release --record
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The release bars compare each figure with ``runs/signoff.csv`` and so cannot also write it. With those four steps
refused, flat timing of both designs and flat timing's bad inputs failed on missing inputs. Every other step
passed. The four sign-off steps,
flat timing of both designs and flat timing's bad inputs were then run again in the same checkout on the same builds, with the Makefile's
default flags (``--release`` alone): the frozen design's from 10:37 to 11:34, the late change's from 11:08 to
12:04. No stage was rebuilt for them. ``make signoff`` itself was not run a second time.

Verdicts
--------

::

    SIGNOFF FAIL icm_slice (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL icm_quadrant (not signed off): 27 passed; failed: levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF FAIL icm_slice_eco (not signed off): 28 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF FAIL icm_quadrant_eco (not signed off): 28 passed; failed: levels, goals; not applicable: lock, antenna, rebuilt, faults

Every failed item is a row of ``signoff/pending``: the die-area goal of each configuration (15,104 um2 against
15,040 at the partitions, 83,628 against 83,340 at the tops), and ``levels`` at both tops, which follows from the
partitions' verdicts. Under ``--release`` an open item fails, so none of the four is signed off. The ``record``
check passed 20 of 20 figures in each run against the recorded runs signoff_13, signoff_14, signoff_16 and
signoff_17. ``lock`` was not applicable in the checkout's folder, which has no locked copy beside it; ``signoff
lock`` in the project's own checkout compared the four limits files and passed.

Figures
-------

======================  ====================  ====================  ====================  ====================
figure                  icm_slice             icm_quadrant          icm_slice_eco         icm_quadrant_eco
======================  ====================  ====================  ====================  ====================
setup, SS               +5.4 ps               +33.7 ps              +16.6 ps              +33.7 ps
hold, FF                +11.6 ps              +7.9 ps               +10.1 ps              +7.9 ps
clock latency, skew     356 ps, 44.3 ps       402 ps, 18.4 ps       354 ps, 49.8 ps       402 ps, 18.4 ps
worst IR drop           0.537%                1.140%                0.536%                1.145%
power (TT)              50.06 mW              207.58 mW             50.29 mW              208.49 mW
mutants, all / control  86.7% / 90%           100% / 90%            90% / 95%             100% / 90%
frozen                  n/a                   n/a                   7 of 7; 5,810 added,  7 of 7; nothing
                                                                    53 moved, 33,930      added, moved or
                                                                    nets rerouted         rerouted
======================  ====================  ====================  ====================  ====================

Flat timing (``make flat-timing`` and ``make flat-timing-eco``), worst slack in ps::

    design  mode  corner  setup   hold  clock min..max (flat)  verdict
    frozen  func  SS       10.6   27.1  419.3..476.8           PASS
    frozen  func  FF      244.2    8.1  246.6..296.5           PASS
    frozen  shift SS     4390.7   27.1                         PASS
    frozen  shift FF     4619.2    8.1                         PASS
    ECO     func  SS       16.0   28.3  419.3..481.9           PASS
    ECO     func  FF      245.4    6.7  246.6..297.3           PASS
    ECO     shift SS     4391.0   28.3                         PASS
    ECO     shift FF     4620.4    6.7                         PASS

``make flat-timing-bad`` failed all four planted faults as it should. Four-state, scan shift (4 chains at each
level, 0 flops out of place), SLVT share (8.2% partition, 9.3% top own), utilization (54.00% at floorplan),
channels (9.720 um) and their bad inputs passed; ``eco-top`` found no miss (func SS +33.7 / FF +7.9 ps) and took
the frozen top as it is; both hand-off folders were built and each SDC read back without a warning.

Repeatability
-------------

The release's outputs against the build that the recorded sign-off runs used, by SHA-256 unless stated:

* partition ``final.odb``, ``final.v``, ``final.def``, ``9_repair.odb``: identical; ``icm_slice.spef`` differs only
  in its ``*DATE`` line; ``final.gds`` differs in bytes, and KLayout's ``LayoutDiff`` (cells, geometry, properties)
  finds the two layouts identical.
* top ``final.odb``, ``final.v``, ``final.def``: identical; ``final.gds`` identical by ``LayoutDiff``.
* late change ``eco_patch.odb``, ``eco_route.odb``, ``eco_repair.odb``: identical; ``eco_trim.odb`` is b11aad7a, the
  digest of the repeat folder's trim, not the main build's bdfa0b51; ``final.def``, ``final.v``, ``icm_slice.lef``,
  ``icm_slice_slow.lib`` and ``icm_slice_fast.lib`` identical; SPEF identical but for ``*DATE``; GDS identical by
  ``LayoutDiff``, which does report a difference between the frozen and the ECO partition's GDS.
* the committed layout pictures came out byte for byte (the checkout had no change after the run).

Not run: ``signoff run --record`` on the release's builds, since their figures equal the recorded ones; ``make
model``, which stays outside ``make signoff``.
