First full sign-off of both levels
==================================

Run ``signoff_1`` is the first complete ``signoff run`` of each level, in both modes at every corner, and the first
flat timing on routed data:

* ``signoff run signoff/icm_slice.toml -j 6`` on the partition of run ``route_slice_1`` (before its ECO), in
  ``build/signoff/icm_slice``, 56 minutes;
* ``signoff run signoff/icm_quadrant.toml -D views=build/icm_quadrant/partition_views -j 6`` on the top of run
  ``route_quadrant_2``, in ``build/signoff/icm_quadrant``, 85 minutes with the DRC deck. The views are byte for byte
  those of ``route_slice_1`` (``final.gds``, LEF and the three Liberty files);
* ``make flat-timing FLAT_JOBS=2`` on both runs' final netlists and SPEF files, 18 minutes.

The two sign-off runs overlapped, so the top's run did not yet see the partition's report. Its ``levels`` check and
the partition's power in its IR drop both rest on that report.

Verdicts
--------

::

    SIGNOFF FAIL icm_slice (not signed off): 23 passed; failed: rtl, clocks, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL icm_quadrant (not signed off): 26 passed; failed: drc, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Misses
   :header-rows: 1

   * - level
     - check
     - figure
     - cause and next step
   * - partition
     - slack
     - setup -2.9 ps SS (1 endpoint); hold -5.4 ps SS, -3.7 ps TT, -6.6 ps FF (22 endpoints), both modes
     - known from ``route_slice_1``; the ECO stage repairs it (run ``eco_slice_2``)
   * - partition
     - electrical/port_buffers
     - ``scan_out[0]`` without a buffer
     - the ECO stage adds it
   * - partition
     - clocks/slew
     - 82.2 ps at TT against 60, 52 of 6,422 clock pins, func and shift
     - one leaf net (``clknet_leaf_118_clk_regs``, ``BUFx8``, 9 sinks) spans 42 x 40 um along the grant outputs, so
       the tree's clustering needs a diameter limit
   * - partition
     - rtl
     - 914 of 5,396 registers' next states and 48 of 1,152 register-file inputs differ; 1,094 RTL registers and 856
       netlist registers have no partner
     - synthesis merges and renames registers, so the proof has no register map for them; ``equiv`` (synthesized to
       final netlist) and ``gatesim`` pass
   * - both
     - record
     - ``runs/signoff.csv`` has no row
     - written with ``--record`` from the first full run after the ECO
   * - top
     - drc
     - V6.S.1-2-3, 23,197 markers (deck on 171 of 851 windows)
     - the top's grid joins the M6 and M7 straps with vias 34 nm apart; ``pdn_top.tcl`` needs ``add_pdn_connect
       -cut_pitch`` there, which rebuilds the top from its grid
   * - top
     - electrical/port_buffers
     - ``scan_out[1]`` to ``[3]`` without a buffer
     - the top's ECO adds them; its reroute of changed nets stopped with DRT-1231 (run ``route_quadrant_2``)
   * - top
     - ir
     - 3.22% VDD, 3.79% VSS against 2%, with the partitions' power (run with ``--only power,ir``)
     - the grid over the partitions is too sparse; redrawn with the grid fix above
   * - top
     - levels
     - the partition's GDS was not judged by a run of its own
     - the partition's run had not finished; it must also pass

Everything else passed, among it LVS, equivalence, crossings, routing, gate-level simulation, coverage and mutants at
both levels, and the partition's DRC (36 of 165 windows). The kit has no antenna rules.

The top's power (7.3 mW of its own logic) and IR drop passed in its full run without the partitions' current, which
sign-off reads from the partition's report. Run again with ``--only power,ir`` once that report was in place, the top
fails its IR drop::

    PASS  power        3 of 3 items passed, 393 s
            note: each icm_slice counts with the 50.96 mW of its own run
    FAIL  ir           0 of 2 items passed, 607 s
            fail drop/VDD: 3.2183 % (at most 2), 22.5 mV at u_slice_sw (76.086, 55.977)
            fail drop/VSS: 3.787 % (at most 2), 26.5 mV at u_slice_ne (289.602, 172.287)
    figures: power_mw=211.09

The worst points lie inside the partitions, about 60 um from their edges, so the current of a partition reaches
its M6 pins from too few M7 straps and bumps. The top's grid is rebuilt anyway for the V6 spacing, and its straps
and bumps over the partitions are to be redrawn with it.

Flat timing
-----------

.. list-table:: Flat timing with extracted parasitics (ps)
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - worst across the boundary (setup, hold)
     - top alone on the views (setup, hold)
   * - func SS
     - -2.9
     - -4.1
     - +90.1, +31.8
     - +0.2, +12.7
   * - func FF
     - +194.6
     - -5.6
     - +194.6, +4.9
     - +282.6, +6.6
   * - shift SS
     - +4,388.0
     - -4.1
     - +4,454.4, +31.8
     - +4,375.2, +12.7
   * - shift FF
     - +4,569.6
     - -5.6
     - +4,569.6, +4.9
     - +4,660.3, +6.6

Every miss is inside the partitions: the setup miss is the partition's own (in all four copies), and the worst FF
hold path runs from a bank's ``wave_word`` register to its register file, 1 ps better than the partition's own
worst (-6.6 ps at an input pin) and a path that passed alone. That is the 4 to 6 ps by which flat timing reads hold
inside a block worse than the block alone, and the ECO's 8 ps of hold margin is meant to cover it. No path across the
boundary fails, and no pin fails flat while passing on the views. The top alone on the views reads 4 to 16 ps more
hold slack at the partition pins than flat, and up to 208 ps more setup at the partitions' ``scan_out`` pins.

The clock reaches the top's flops at a mean of 471.9 ps (SS) and the partitions' at 453.4 ps (north-east and
south-east) and 457.7 ps (north-west and south-west), so the partitions are 18.5 and 14.1 ps early, inside the plan's
40 ps. All 6,422 flops of each partition and the top's 3,415 arrive between 424.8 and 492.9 ps.

From ``build/flat/flat_timing.txt``::

    # mode corner setup_wns setup_tns hold_wns hold_tns cross_setup cross_hold views_setup views_hold clock_min clock_max skew unannotated unclocked unconstrained verdict
    func SS -2.9 -11.5 -4.1 -4.1 90.1 31.8 205.4 81.5 424.8 492.9 68.0 0 0 0 FAIL
    func FF 194.6 0.0 -5.6 -32.7 194.6 4.9 372.9 23.0 259.9 312.8 52.9 0 0 0 FAIL
    FLAT TIMING FAIL: func SS: setup -2.9 (and 4 more)

Own checks on the routed data
-----------------------------

* ``make scan-shift SCAN_STAGE=final``: every chain of both routed netlists shifts in order (4 chains of 6,422 flops in
  the partition, 1,670 cycles; 4 chains of 3,415 flops in the top, 918 cycles).
* ``make checks CHECK_STAGE=final``: SLVT share 10.5% in the partition, 12.1% of the top's own cells and 10.7% in all;
  channels 9.72 um; starting utilization 54.01%.
* ``make flat-timing-bad-offset``: with the partition's clock input net made 2000 times as resistive, flat timing
  fails on the clock offset of all four copies (+57,443 ps), as it must. The damage is far beyond the 40 ps limit, so
  it shows that the check runs and fails, not where its threshold lies.
* ``make handoff_level`` for the top wrote its GDS, LEF, three Liberty views, netlist, SPEF and the ``func`` and
  ``shift`` SDC files into ``build/handoff/icm_quadrant``. The partition's were not written, because its ECO stage was
  running.

Not run as one target: ``make signoff``. Its steps were run one by one as above.
