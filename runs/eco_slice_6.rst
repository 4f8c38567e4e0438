Late change: the ECO partition's wires kept inside the frozen abstract's box
============================================================================

Run ``eco_slice_6`` ran ``make eco-route`` at 8 threads with a new stage, ``eco_edge`` (``eco/scripts/edge.tcl``),
between the trim and the fill. The stages up to the trim were up to date from run ``eco_slice_5`` (the patched RTL
was synthesized again by make and gave the same netlist, so its digest matched).

Cause
-----

Run ``signoff_10`` failed the ECO top's ``routing`` check on 11 markers where frozen top wires near the partitions'
corners overlap the ECO partition's abstract. The abstract (``write_abstract_lef -bloat_occupied_layers``) blocks
M1 to M6 over the bounding box of the partition's signal wires. A listing of every signal-wire shape outside the
frozen box, read from both final databases, gave the frozen box y 0.445 to 103.811 um, and ten nets of the ECO
partition above and below it, down to 0.373 and up to 104.009 um: the trim's full reroute had used tracks between the
top and bottom rows and the die's edges that the frozen route had left free. No pin, cell or supply wire lies in those
bands (pins are on the side edges between y 2.5 and 102.5 um, rows between 2.43 and 102.6 um).

The stage
---------

``eco_edge`` measures the frozen database's signal-wire box, lists the nets of the trimmed database with a shape
below or above it, puts routing obstructions on M1 to M6 over the two bands between the box and the die's lower and
upper edges, destroys those nets' wires, routes globally and in detail, removes the obstructions and measures again.
It fails if any wire is still outside. The measurement alone runs as ``make eco-edge-check ECO_EDGE_DB=...``; it was
seen to fail on the trimmed database (the bad input) and pass on the frozen one::

    eco_edge: frozen wire box 0.031 0.445 144.095 103.811 um, build/icm_slice_eco/eco_trim.odb wire box 0.031 0.373 144.095 104.009 um
    Error: edge.tcl, 108 eco_edge: 10 nets have wires outside the frozen box: _30967_ net3115 net3157 net4290 net4653 net4721 net4771 net4861 net5625 net5860
    eco_edge: frozen wire box 0.031 0.445 144.095 103.811 um, build/icm_slice_eco/eco_frozen.odb wire box 0.031 0.445 144.095 103.811 um
    eco_edge: no wire outside the frozen box

The sides need no band: the abstract spans the die's full width whatever the wires do, so the stage checks the
lower and upper edges only.

Result
------

From ``build/icm_slice_eco/logs/eco_edge.log``::

    eco_edge: 10 nets outside the frozen box: _30967_ net3115 net3157 net4290 net4653 net4721 net4771 net4861 net5625 net5860
    eco_edge: 12 obstructions in 2 bands: 0.000 0.000 144.180 0.445; 0.000 103.811 144.180 104.760 um
    eco_edge: 0 violations after 0 antenna rounds
    eco_edge: routed wire box 0.031 0.481 144.095 103.775 um
    eco_edge: no wire outside the frozen box

The detailed router worked over the whole partition although only ten nets had no wires: 984 violations after its
first pass (mostly spacing to the new obstructions, which it then cleared by moving neighbouring wires), 0 at its last,
in 43 minutes. The ECO partition's abstract now blocks y 0.481 to 103.775 um, inside the frozen abstract's 0.445 to
103.811 um; its pins are unchanged (``diff`` of the two LEFs shows only the twelve obstruction rectangles).

Final report after fill and extraction (``eco_final_report``)::

    stage: 10_final       slow  setup WNS     14.8 ps  TNS        0.0 ps  hold WNS     27.9 ps
    stage: 10_final       fast  setup WNS    246.2 ps  TNS        0.0 ps  hold WNS     10.3 ps
    stage: 10_final       area 8346 um2  utilization 58.5%

Against run ``eco_slice_5`` setup lost 0.8 ps (15.6 to 14.8 ps) and hold 0.2 ps (10.5 to 10.3 ps). The change
against the frozen database (``eco_changes``): 5,811 cells added (5,100 from the patched logic, 711 by repair),
3,452 removed, 424 resized, 51 moved, 34,980 of 46,580 nets rerouted (22 more than eco_slice_5). The generated
``[frozen]`` table is unchanged. The routed picture is ``runs/icm_slice_eco_routed.png``.

What it decided: the ECO partition's abstract no longer reaches beyond the frozen one's, so the frozen top's wires
stand against it; the ECO top and the partition are signed off again on this database (the next run records).
