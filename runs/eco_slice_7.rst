Late change with two detailed routes: the trim under the edge obstructions misses setup
=======================================================================================

Run ``eco_slice_7`` ran ``make eco-route`` at commit 9a064c7 (with the trim's global route made afresh, committed in
b652707) on the partition of run rebuild_1, at 12 threads, beside the frozen top's build. It tried to shorten the
late change from four detailed routes of the whole partition to two, so that one ``make signoff`` fits in a working
day.

What changed against eco_slice_6
--------------------------------

* ``eco_route`` stops at the global route. Its detailed route and extraction (about 85 minutes in earlier runs)
  served only to measure the gap between the patch's global routes and its extraction, which ``eco_repair`` added to
  its setup margin, capped at 60 ps; eco_slice_4 measured 97.5 ps, so the cap applied. The margin is now the cap
  itself (``ECO_REPAIR_GRT_GAP`` in ``eco/physical.mk``).
* ``eco_trim`` put the routing obstructions of ``eco_edge`` over the bands outside the frozen wire box before its
  global route, so that ``eco_edge`` would find no net outside and need no route of its own.
* The ECO stages ran at 12 threads (8 before).

What happened
-------------

``eco_patch`` 92 s, ``eco_route`` 156 s, ``eco_repair`` 2,181 s (router clean after six passes: 17,944, 3,268,
2,709, 132, 12, 0). The repair read -117.8 ps at SS on global routes, repaired with a 65 ps margin to +5.5 ps, and its
extraction read -57.8 ps, which the trim's sizing took to +21.0 ps (443 new or resized cells)::

    stage: eco_repaired    slow  setup WNS    5.5 ps  hold WNS 22.7 ps   (global routes)
    stage: eco_trim_routed slow  setup WNS  -57.8 ps  TNS -1809.2 ps     (extracted)
    stage: eco_trimmed     slow  setup WNS   21.0 ps  hold WNS 30.8 ps   (extracted, before the reroute)

The trim's first attempt stopped at the end of its incremental global route under the obstructions::

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 0%
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

On the repaired database alone, the same obstructions with an incremental route of every net passed, and a fresh
global route of every net had no overflow, so the trim's global route was made afresh (commit b652707). That attempt
routed clean (six passes: 17,662, 3,158, 2,633, 170, 23, 0; 2,188 s) and ``eco_edge`` found no wire outside the frozen
box (trimmed box y 0.709 to 103.619 um against 0.445 to 103.811 um), but the extracted result missed::

    10_final       slow  setup WNS  -24.3 ps  TNS -209.9 ps  hold WNS 23.5 ps
    10_final       fast  setup WNS  236.3 ps  TNS    0.0 ps  hold WNS -1.3 ps

The worst paths run from the shared pool's ``lent_header`` register to a bank's ``result_counts``, the patch's paths
between the pool and the banks. The fresh global route reshaped the wires that the trim had sized against: eleven
endpoints missed at SS, 45 ps worse than the trim's +21.0 ps, where the incremental reroute of earlier runs cost 7.5
ps. ``make eco-route`` also stopped at its frozen-table comparison (59 cells moved and 323 resized, against 51 and 424
in eco_slice_6; 35,245 nets rerouted).

The conclusion first drawn, that the obstructions had stopped the incremental route, was wrong: the trim without
obstructions (the script of eco_slice_6, on this run's repair) stopped at the same point with the same GRT-0232. The
test on the repaired database alone had not made the trim's 443 changes, which are what the incremental end could not
route. The repair of this run differs from eco_slice_6's (12 threads, and its budgets read on global routes rather
than on an extraction), so its trim meets a congestion that eco_slice_6's did not.

Decision
--------

The trim goes back to its incremental global route without obstructions, with congestion allowed at its end so that
the detailed router clears what is left (the stage still fails on any router violation), and ``eco_edge`` routes the
few nets outside the box again, as in eco_slice_6 (run eco_slice_8). The shorter ``eco_route`` and the 12 threads stay. The late
change thus routes the whole partition in detail three times (repair, trim, and the edge stage's router passes) in
place of four.
