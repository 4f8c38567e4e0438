Late change with the trim's incremental route forced through: setup missed by 190 ps; the late change's flow goes back to eco_slice_6's
========================================================================================================================================

Run ``eco_slice_8`` ran ``make eco-route`` at commit aaa795f on the stages of run eco_slice_7 up to the repair
(``eco_route`` without its detailed route, 12 threads). Only the trim and what follows it ran again.

The trim went back to its incremental global route without the edge obstructions (the script of eco_slice_6), and
stopped at the same GRT-0232 as in eco_slice_7: the obstructions had not been the cause. With ``-allow_congestion`` on
the incremental end (commit aaa795f) the global route finished with one gcell over capacity (M-layer vertical
capacity 3, usage 4, at 86.1 53.0 um), and the detailed router ended clean in eight passes (17,965, 3,152, 2,549, 61,
15, 15, 3, 0; stage 1,791 s). ``eco_edge`` then routed five nets outside the frozen box again (and five more on a cell
whose pin had lost its access point, DRT-1231), clean, and measured no wire outside.

The extracted result missed setup badly::

    stage: eco_trimmed    slow  setup WNS   21.0 ps  (extracted repair, before the reroute)
    10_final              slow  setup WNS -190.4 ps  TNS -24,784.5 ps  hold WNS 30.2 ps
    10_final              fast  setup WNS  240.8 ps  TNS       0.0 ps  hold WNS 10.1 ps

The worst paths run from the shared pool's ``lent_header[2][1]`` to the banks' ``result_counts``; on them an XNOR
drives 51.6 fF at a slew of 292 ps and the next NOR3 21.2 fF at 186 ps. The wires of those nets were not measured
against the trim's; the likely cause is that nets which the incremental router left unrouted at its end kept guides
that no longer fit their moved or resized cells, but that was not shown. The frozen-table comparison failed as well
(59 cells moved, 323 resized).

Decision
--------

Two ways of shortening the late change's flow (eco_slice_7 and this run) missed setup, by 24 and 190 ps, where the
flow of eco_slice_6 closed with +14.8 ps. The late change's scripts and thread count go back to those of eco_slice_6
(commit a0e654f), which is the flow that signoff_11 and signoff_12 judged; the side-by-side ``make signoff`` stays.
The partition of rebuild_1 equals the one eco_slice_6 started from, so ``make eco-route`` at 8 threads should give
eco_slice_6's database again; it was started on this build (run eco_slice_9).
