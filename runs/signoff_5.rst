Sign-off of both levels from a clean rebuild, and flat timing
=============================================================

Run ``signoff_5`` is the full ``signoff run --record`` of the partition of run ``route_slice_5`` and of the top of
run ``route_quadrant_6``, followed by ``make flat-timing`` on their outputs::

    signoff run signoff/icm_slice.toml --out build/signoff/icm_slice -j 6 --record        (26 minutes)
    signoff run signoff/icm_quadrant.toml --out build/signoff/icm_quadrant -j 7 --record  (62 minutes)
    make flat-timing                                                                      (8 minutes)

Verdicts::

    SIGNOFF OPEN icm_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL icm_quadrant (not signed off): 26 passed; failed: electrical; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
    FLAT TIMING FAIL: func SS: setup -5.2

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - icm_slice
     - icm_quadrant
   * - setup, func SS
     - +5.4 ps (``return_data[19]`` to a bank's clock gate enable)
     - +10.3 ps (``ahb_haddr[8]`` to ``ahb_hresp``)
   * - hold, func FF
     - +11.6 ps (shadow word to a scan input)
     - +8.0 ps (between two skid registers of the return aggregator)
   * - clock latency, skew (own registers)
     - 356 ps, 44 ps
     - 403 ps, 19 ps
   * - static drop VDD, VSS
     - 0.54%, 0.47% (limit 1%)
     - 1.09%, 1.14% (limit 2%)
   * - power
     - 50.1 mW
     - 207.6 mW, each partition at 50.06 mW
   * - DRC
     - pass
     - pass (171 of 851 windows; the 23,197 V6.S.1-2-3 markers of run signoff_1 are gone)
   * - die area
     - 15,104 um2 (goal 15,040)
     - 83,628 um2 (goal 83,340)

The partition's drop and the top's add to 1.63% on VDD and 1.61% on VSS, against 3%. The top's drop is higher than
the 0.45% and 0.49% of the ``--only ir`` run on route_quadrant_5: that run took the partitions at the top's own
workload power, while the full run counts each partition with the 50.06 mW of its own run. The drop map
``runs/icm_quadrant_drop.png`` is this run's (``flow/scripts/drop_map.py --scale-mv 8``, VDD left, VSS right).

The top's miss
--------------

One inverter of the return aggregator, ``_44525_`` (INVx1, R), drives ``slice_ret_data[17]`` to the partitions::

    fail slew/func/SS: 1 pins over; worst _44525_/Y 0.3256 ns (at most 0.32)
    fail slew/shift/SS: 1 pins over; worst _44525_/Y 0.3256 ns (at most 0.32)

The top took its final database from the detailed route, with no ``repair_design`` on routed parasitics. The top now
takes the routed repair stage as the partition does (``ROUTED_STAGE_icm_quadrant = repair``); that build had not
finished at the end of this run.

Flat timing
-----------

::

    mode corner setup_wns hold_wns cross_setup cross_hold clock_min clock_max skew verdict
    func SS       -5.2     26.6      73.2       70.2     420.4     478.9   58.5  FAIL
    func FF      241.6      8.0     291.7       17.8     247.6     298.4   50.8  PASS
    shift SS    4369.8     26.6    4448.2       70.2     420.4     478.9   58.5  PASS
    shift FF    4616.6      8.0    4666.7       17.8     247.6     298.4   50.8  PASS

Mean flop arrival at SS, partition less top: +21.5, +18.4, +19.9 and +18.1 ps (limit 40 ps). No partition path
fails flat, and the worst hold inside the partitions is no longer below zero (it was -5.6 ps at FF in signoff_1).

The one setup miss is the top's own path that signs off at +10.3 ps. The top's port budgets count from the register
nearest the mean clock arrival. With the top alone that is a top register at 429.0 ps; flat, the mean takes in the
partitions' 25,656 registers as well, and the reference becomes a partition register at 444.8 ps, so every top input
launches 16 ps later::

    444.77 ^ u_slice_ne/g_port[0].u_port.g_bank[0].u_bank.wave_slot[1]$_DFFE_PP_/CLK
   1069.77 v input external delay (625 ps)
   1573.97 v ahb_hresp$_SDFF_PN0_/D
     -5.16   slack (VIOLATED)

Which register the budgets should count from across two levels is not settled by the specification. The flat
script keeps the SDC as written, so the miss stands in ``signoff/pending`` with its cause.

Own checks on the same data
---------------------------

``make flat-timing-bad`` (40 minutes) found each damage: a cut partition clock (2,476 unclocked registers), a SPEF of
the wrong level, a SPEF without a net (4 unannotated drivers) and a slow partition clock (offsets of +50.8 ns against
40 ps). ``make scan-shift SCAN_STAGE=final`` shifts all 4 chains at both levels, and ``make checks CHECK_STAGE=final``
passes (SLVT share 8.4% in all, 54.00% starting utilization, channels 9.72 um).

Not run: ``make scan-shift-bad`` and ``make checks-bad`` on these netlists, and the late change's sign-off runs.
