Release 1.0.1: clean-checkout make signoff at 5979075
=====================================================

Run ``release_3`` cloned commit 5979075 into an empty folder beside the locked limits (so that the command's
``lock`` check compares them), linked ``build/`` to another empty folder and ran, with the Makefile's default
``SIGNOFF_FLAGS=--release``::

    make signoff

(8 threads for the partition and the late change, 6 for the top, 15 cores). It began at 20:42 on 2026-12-24 and
ended at 01:27 on 2026-12-25 with "make signoff: every step passed" and exit 0, after 4 hours 45 minutes
(``time``: 4:44:36 elapsed, 870% CPU). Every database and view was built from synthesis in this run.

============================================================  =========  ===============
part                                                          start      end
============================================================  =========  ===============
synthesis of both designs, partition to its final database    20:42      22:00 (78 min)
partition views and pictures, top from floorplan to GDS       22:00      23:15 (75 min)
frozen chain: two sign-off runs, flat timing, own checks,     23:15      00:41 (86 min)
hand-off views
late change, patch to views (``eco-route``)                   22:00      00:26 (2 h 26 min)
``eco-top`` beside the ECO partition's sign-off               00:26      00:40
ECO top's sign-off, ECO flat timing, ECO hand-off views       00:41      01:27 (46 min)
============================================================  =========  ===============

The late change's route, repair and trim took 45, 47 and 44 minutes (release_2: 32, 35 and 31), beside the top's
build and then the frozen sign-off steps on the same 15 cores; the partition's routed repair 32 minutes and the top's
34.

Verdicts
--------

::

    SIGNOFF PASS icm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS icm_quadrant: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS icm_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS icm_quadrant_eco: 31 passed; not applicable: antenna, rebuilt, faults

``lock`` passed in each run (0 of 4 locked files missing or changed), ``goals`` passed (die area 15,104 um2 against
at most 15,105 at the partitions, 83,628 um2 against at most 83,629 at the tops; at the tops also the bench's
throughput and latencies), ``levels`` at each top found its partition's report saying PASS, and ``record`` passed
20 of 20 figures in each run against ``runs/signoff.csv``. The reasons for the checks that had nothing to judge, as
the command gives them: ``frozen`` (the frozen configurations freeze nothing), ``antenna`` (the kit has no antenna
rules), ``rebuilt`` (no rebuilt view is listed), ``levels`` at a partition (it holds no hardened block) and
``faults`` (no fault is listed).

Figures
-------

======================  ====================  ====================  ====================  ====================
figure                  icm_slice             icm_quadrant          icm_slice_eco         icm_quadrant_eco
======================  ====================  ====================  ====================  ====================
setup, SS               +5.4 ps               +33.7 ps              +16.6 ps              +33.7 ps
hold, FF                +11.6 ps              +7.9 ps               +10.1 ps              +7.9 ps
clock latency, skew     356 ps, 44.3 ps       402 ps, 18.4 ps       354 ps, 49.8 ps       402 ps, 18.4 ps
clock slew (TT)         44.0 ps               16.6 ps               49.7 ps               16.6 ps
worst IR drop           0.537% VDD            1.140% VSS            0.536% VDD            1.145% VSS
power (TT)              50.06 mW              207.6 mW              50.29 mW              208.5 mW
coverage, lines/branch  100% / 100%           99.7% / 99.3%         100% / 100%           99.7% / 99.4%
mutants, all / control  26 of 30 / 18 of 20   30 of 30 / 18 of 20   27 of 30 / 19 of 20   30 of 30 / 18 of 20
die area                15,104 um2            83,628 um2            15,104 um2            83,628 um2
cells (synthesis)       40,036                24,373 own            40,751                24,373 own
DRC windows             36 of 165             171 of 851            36 of 165             171 of 851
frozen                  n/a                   n/a                   5,810 added, 53       nothing added,
                                                                    moved, 33,930 nets    moved or rerouted
                                                                    rerouted
======================  ====================  ====================  ====================  ====================

Every DRC run was clean; the markers of rules that the kit's own cells break (11,374 and 13,638 at the frozen and the ECO
partition, 162,224 and 167,247 at the tops) are counted apart by the command and not judged.

Flat timing (``make flat-timing`` and ``make flat-timing-eco`` inside ``make signoff``), worst slack in ps::

    design  mode  corner  setup   hold  clock min..max (flat)  verdict
    frozen  func  SS       10.6   27.1  419.3..476.8           PASS
    frozen  func  FF      244.2    8.1  246.6..296.5           PASS
    frozen  shift SS     4390.7   27.1                         PASS
    frozen  shift FF     4619.2    8.1                         PASS
    ECO     func  SS       16.0   28.3  419.3..481.9           PASS
    ECO     func  FF      245.4    6.7  246.6..297.3           PASS
    ECO     shift SS     4391.0   28.3                         PASS
    ECO     shift FF     4620.4    6.7                         PASS

The partitions' mean flop arrival is +19.1 to +20.4 ps from the top's at SS and +21.4 to +22.3 ps at FF (frozen);
with the late change +19.0 to +20.3 ps at SS and +19.8 to +20.9 ps at FF.

Own checks inside the run: four-state (``icm_quadrant`` and ``icm_slice`` PASS), scan shift on the routed
netlists (4 chains of 6,414 flops in the partition and 4 of 3,412 in the top, 0 flops out of place), SLVT share (8.2%
partition, 9.3% top own, 8.4% in all), utilization (54.00% at floorplan, 5,829.9 um2 of cells with scan flops and
1,872.6 um2 of macros over a 14,264.5 um2 core), channels (9.720 um) and the bad inputs of each: ``make
fourstate-bad``, ``make flat-timing-bad`` (cut clock, the top's SPEF, a SPEF without a net, a slow partition clock),
``make scan-shift-bad`` (2 of 4 chains FAIL, 427 flops out of place each) and ``make checks-bad`` (the all-SLVT
partition at 77.6%, a core of half the size at 108.00%, a 15.720 um channel) all failed their damaged inputs as they
should. ``make signoff-frozen`` ended "every step passed". Both hand-off folders were built, and each SDC read back without a warning; ``make signoff-eco`` ended "every step passed" too.

On the release's databases after the run
----------------------------------------

``make check-loop`` (``tests/checks/check_loop.tcl``, added after the release commit; SS, ``func``, extracted),
worst setup slack into each register group of the check loop::

    frozen partition (target 50 ps at freeze)
    check loop: shared pool balance        56 registers  worst setup slack  +239.1 ps  pass
    check loop: shared pool lent counts    56 registers  worst setup slack   +67.6 ps  pass
    check loop: bank result registers     720 registers  worst setup slack   +87.3 ps  pass
    late change's partition (a reading: the late change spends the reserve)
    check loop: shared pool balance        56 registers  worst setup slack  +234.7 ps  pass
    check loop: shared pool lent counts    56 registers  worst setup slack   +26.6 ps  FAIL
    check loop: bank result registers     720 registers  worst setup slack   +16.6 ps  FAIL

``make check-loop-bad`` (the partition's SDC with the ``func`` period cut to 1,150 ps) failed the lent counts at
-32.4 ps and the result registers at -12.7 ps, as it should.

The partition's utilization: 54.00% at floorplan (the own check inside ``make signoff``) and 57.0% routed (the
flow's ``10_final`` report: area 8128 um2).

The spine's fill (``flow/scripts/spine_fill.py`` on the top's ``final.odb``, added after the release commit)::

    spine fill: x 148.500 to 218.484 um, 26519 cells (1888 hold buffers), 3533.2 um2 of 10148.6 um2 of rows, 34.8%

Given the partition's ``final.odb``, which is not a top, the script stops with "spine fill: FAIL, 8 partitions"
(it counts the register files as blocks too). The top's own 79.0% of the flow's report counts the partitions as
macros. The final netlists hold 1,888 hold buffers in the top (1,817 inserted after the tree, 71 at global route,
none in the routed repair) and 3,962 in each partition.

The drop map ``runs/icm_quadrant_drop.png`` was drawn from this run's voltage files by::

    python3 flow/scripts/drop_map.py --vdd build/signoff/icm_quadrant/ir/VDD.voltage.csv \
      --vss build/signoff/icm_quadrant/ir/VSS.voltage.csv --def build/icm_quadrant/final.def \
      --lef build/icm_slice/icm_slice.lef --title release_3 --out runs/icm_quadrant_drop.png

VDD: worst 7.64 mV (1.091%) at (76.4, 171.9) um, the node of ``u_slice_nw``; VSS: worst 7.98 mV (1.140%) at
(76.4, 172.3) um, the same node; 93,026 pins on each rail. The spine's northern third is the notch (plan, Top), which
holds no cell, and shows grey.

Repeatability
-------------

The machine that built release 1.0 has been replaced, and its databases are gone, so this run's outputs were
compared with the digests that earlier records give (SHA-256, first 16 or 8 hex digits) and with the committed
pictures:

* partition: ``final.odb`` db2a156c113b5d40 and ``final.v`` 0df03de1825b7dfd, as in run rebuild_1 (whose
  databases release_2 found equal to the signed-off ones); ``icm_slice.lef`` 40353f20d9adffc7, as in rebuild_1; ``final.gds``
  73d90a441f51cea6 against ae1a7506158e903f: the GDS holds the time it was written (its BGNLIB and BGNSTR records
  read 2026-12-24 22:00:03), so its bytes differ in every build, and the earlier GDS is not on this machine to
  compare by layout. It is streamed from the identical ``final.odb`` by the same script.
* top: ``final.odb`` 0f012dfb2c750d8a and ``final.v`` cd0b089084b09612, as in run rebuild_1; ``final.gds`` differs in
  bytes for the same reason.
* late change: ``1_synth.v`` 80bd934a, ``eco_patch.odb`` e56b07e6, ``eco_route.odb`` 729fcdcb, ``eco_repair.odb``
  c66e49de and ``eco_trim.odb`` b11aad7a, each the digest that run eco_slice_10 gives (the trim's is its repeat
  folder's, which release_2 also gave). No digest of the late change's final DEF or netlist was recorded before;
  this run's are ``final.def`` 1f7642955eff9054 and ``final.v`` 2a374539c1e91a83.
* the flow's final reports: the partition's, the top's and the late change's ``10_final`` lines are those of runs
  route_slice_5, route_quadrant_7 (rebuild_1) and eco_slice_10, to the last digit.
* pictures: after the run the clone's ``git status`` showed no change, so ``runs/icm_slice_routed.png``,
  ``icm_slice_congestion.png``, ``icm_quadrant_routed.png``, ``icm_quadrant_congestion.png`` and
  ``icm_slice_eco_routed.png`` came out byte for byte.
* sign-off figures: the ``record`` check of each configuration found its 20 recorded figures within their bounds;
  every slack, power, drop and mutant figure above equals release_2's (release_2's coverage percentages were
  not read, so those were not compared).

Not run: ``signoff run --record`` (the release bars compare with the record and cannot write it); ``make model``,
which stays outside ``make signoff``.
