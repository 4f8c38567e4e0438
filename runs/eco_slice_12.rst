The late change's repair stage: fresh global routes after each legalization
==========================================================================

Run ``eco_slice_12`` went on with ``make eco-route`` from the route stage of run eco_slice_11, whose databases were
still in the build folder (``eco_route.odb`` and its SPEF, SS setup -197.2 ps extracted). It found why the repair
stage could not close the mended patch, changed the stage (commit of this record), and started it again. Nothing here
is signed off.

The repair stage as it stood
----------------------------

The stage (``eco/scripts/repair.tcl`` at 3571fbe) destroys every signal wire, routes every net globally afresh,
repairs slew, capacitance, setup and hold on the global routes' parasitics, legalizes the new and resized cells with
every other cell locked, and ends the global route incrementally before the detailed route. On the mended patch it
read::

    stage: eco_repair_grt slow  setup WNS   -198.5 ps  TNS   -13560.7 ps  hold WNS    -24.1 ps
    repair_timing -setup:       final WNS +5.044 ps (221 cells resized, 46 buffers)
    repair_timing -hold:        18 hold buffers, SS setup +5.3 ps
    stage: eco_repaired   slow  setup WNS   -144.6 ps  TNS    -4646.0 ps  hold WNS     33.4 ps
    stage: eco_repaired   fast  setup WNS     81.7 ps  TNS        0.0 ps  hold WNS     -1.0 ps

So 150 ps of setup went between the end of the repair and the report after the incremental global route, and eight
pins were left over the 320 ps slew limit (574.7 ps at ``eco_52012/A1``). The stage would have gone on to route every
net in detail on those global routes (about 2 h 45 min on this machine), so it was stopped there.

Why
---

The worst path runs from ``request_valid`` through the patch's write-data logic to port 1 bank 1's register file
(``wdata_in[51]``). Its net ``_21044_`` is driven by a frozen ``NAND2x1`` (``_50238_``) and has eight loads, five of
them patch cells 6 to 19 um away. Copies of the stage's script, run to the end of its legalization with
``report_net _21044_`` and the net's driver slew after each step (OpenROAD, 4 and 8 threads, on the same databases),
gave:

===============================================  ==========  ===========  ==========
after                                            SS WNS      wire cap     slew
===============================================  ==========  ===========  ==========
fresh global route, before the repair            -198.5 ps   13.89 fF     286.4 ps
``repair_design``                                -139.0 ps   13.89 fF     286.4 ps
``repair_timing -setup``                         +5.0 ps     13.89 fF     286.4 ps
``repair_timing -hold``                          +5.3 ps     13.89 fF     286.4 ps
legalization and incremental global route        -144.6 ps   27.64 fF     518.9 ps
===============================================  ==========  ===========  ==========

The legalization moved no cell more than 5.7 um, but the incremental global route gave the nets of the repaired cells
detours around the routes already in place, and those guides are what the detailed router then follows. Opening the
incremental route before the repair (so that the repair's own changes are routed incrementally) gave the same -144.6
ps. The route stage's extraction and the fresh global route of the same database agreed within 1.3 ps (-197.2
against -198.5 ps), so a fresh global route is the better guide.

Rounds with fresh global routes
-------------------------------

Each round now repairs, legalizes and routes every net globally afresh. The copies of the script gave, at SS on the
fresh routes after each round:

==========================================================  ===========================  =============================
global route                                                SS setup WNS / TNS           after
==========================================================  ===========================  =============================
fresh                                                       -57.0 ps / -726.6 ps         round 1
fresh                                                       -37.8 ps / -469.7 ps         round 2
fresh                                                       -126.4 ps / -769.9 ps        round 3
fresh, worst 10% of nets first (-critical_nets_percentage)  -198.5 ps before, -57.0 ps   round 1 (same as without)
fresh, worst 30% of nets first                              -62.0 ps / -279.4 ps         round 1
fresh, worst 30% of nets first                              -61.5 ps / -2075.7 ps        round 2
==========================================================  ===========================  =============================

Each fresh route reshapes some repaired paths (round 3's worst is port 1 bank 3's clock-gate enable, which met in
round 2), so more rounds do not converge, and giving the worst nets precedence did no better. The stage now runs at
most ``ECO_REPAIR_ROUNDS`` rounds (2), or stops once SS setup is met, and routes in detail on the last fresh global
route; the trim stage then sizes on the extraction of that route, as it did for the released patch (-57.8 ps extracted
to +21.0 ps in run eco_slice_7).

The stage as committed
----------------------

``make eco-route`` ran the stage with the committed script (8 threads, ``ECO_REPAIR_ROUNDS`` 2), from 18:16. Its
rounds gave the figures of the copies above to the tenth, so the stage repeats them::

    stage: eco_repaired_1 slow  setup WNS    -57.0 ps  TNS     -726.6 ps  hold WNS     33.0 ps
    stage: eco_repaired   slow  setup WNS    -37.8 ps  TNS     -469.7 ps  hold WNS     22.9 ps
    stage: eco_repaired   typical setup WNS  173.9 ps  TNS        0.0 ps  hold WNS      9.3 ps
    stage: eco_repaired   fast  setup WNS    231.9 ps  TNS        0.0 ps  hold WNS     -6.5 ps
    stage: eco_repaired   area 8334 um2  utilization 58.4%
    repair: 988 new or resized cells, every signal net routed again

The worst path ends at port 1 bank 2's register file. The detailed route of every net started at 19:03; on this
machine the route stage's took 2 h 46 min. At 21:28 this one had read 213 violations after 13 passes (the route
stage's read 132 after as many passes, and 0 after 31), and it was stopped with the run. Not done in this run: that route, the trim, edge, swap and final stages,
and with them the late change's sign-off, flat timing and own checks.
