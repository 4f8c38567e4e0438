Sign-off of the late change's top
=================================

Runs ``signoff_9`` and ``signoff_10`` are full sign-off runs of the ECO top, the frozen top of run
``route_quadrant_7`` re-timed against the ECO partition of run ``eco_slice_5``::

    make eco-top ECO_SOURCES=build/eco_phys/src
    signoff run signoff/icm_quadrant_eco.toml --out build/signoff/icm_quadrant_eco -j 8 --record     (54 minutes)

``make eco-top`` timed the frozen top against the ECO partition's views and found no miss, so it kept the frozen
top's placement and wires (0 cells added, removed, resized or moved, 0 of 28,713 nets rerouted)::

    func slow setup 33.7 ps hold 28.3 ps met
    func fast setup 263.7 ps hold 7.9 ps met
    shift slow setup 4408.7 ps hold 28.3 ps met
    shift fast setup 4638.7 ps hold 7.9 ps met

The ECO partition's abstract
----------------------------

``signoff_9`` (stopped after 28 minutes, once its cause was clear) failed ``macros``: the top's database held the
frozen partition's LEF, and the ECO partition's LEF differs from it in 12 obstructions. Each layer's obstruction box
reaches from y 0.373 to 104.009 um in the ECO abstract, against 0.445 to 103.811 um in the frozen one, because the
ECO's full reroute put wires nearer the partition's north and south edges. ``make eco-top`` now reads the frozen
top's DEF again with the ECO partition's LEF (new stage ``eco_top_base``, ``eco/scripts/top_base.tcl``), and
``macros`` and ``frozen`` passed on it.

signoff_10
----------

Verdict::

    SIGNOFF FAIL icm_quadrant_eco (not signed off): 27 passed; failed: routing; open: levels, goals; not applicable: antenna, rebuilt, faults, record

* ``routing`` fails on 11 markers, where top wires near the partitions' corners now overlap the wider obstructions
  of the ECO abstract::

      Metal Spacing/M2: ecc_lost[23] and inst:u_slice_se at 218.478 108.225 um
      Short/M2: _18929_ and inst:u_slice_ne at 218.514 119.691 um
      Short/M2: ecc_lost_header[45] and inst:u_slice_ne at 218.874 119.565 um

  The frozen top's router used the band between the frozen abstract's obstruction and the partition's edge, in which
  the ECO partition now has wires of its own. DRC and LVS of the merged GDS pass. The fix is not yet made. Either
  the ECO partition keeps its wires inside the frozen abstract's extent (routing blockages in the two bands, and its
  route again), or the ECO top reroutes the few top nets that cross the new obstructions as a scripted stage, with a
  goal on nets rerouted in place of the present zero.
* ``levels`` and ``goals`` are open on the pending list: the ECO partition's run ``signoff_8`` is OPEN on its
  die-area goal, and the top's die area is 83,628 um2 against 83,340.
* ``record`` wrote its 18 figures to ``runs/signoff.csv`` (rows ``icm_quadrant_eco``).

Passed: bench (the late-change cases included), coverage, mutants, gate-level simulation (24 of 24), equivalence
and the rtl check against the patched RTL, frozen (7 of 7), macros, slack (setup +33.7 ps at SS, hold +7.9 ps at
FF), electrical, clocks (skew 10.2 ps at the port registers at SS, clock slew 16.6 ps), DRC (258 rules), LVS, power
208.5 mW at TT, static IR drop 1.10% VDD and 1.14% VSS.

Flat timing of the late change
------------------------------

``make flat-timing-eco`` on the netlists and parasitics of ``signoff_8`` and ``signoff_10``::

    func SS setup 15.2 ps, hold 28.3 ps      func FF setup 245.3 ps, hold 7.2 ps
    shift SS setup 4390.2 ps, hold 28.3 ps   shift FF setup 4620.3 ps, hold 7.2 ps
    mean flop arrival less the top's: u_slice_ne +20.8, u_slice_nw +19.7, u_slice_se +19.8, u_slice_sw +19.4 (SS)
    FLAT TIMING PASS
