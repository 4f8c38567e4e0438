Late change on the routed partition: repaired on fresh global routes, then sized on its extraction
===================================================================================================

Run ``eco_slice_4`` took the late change through ``make eco-route ECO_SOURCES=build/eco_phys/src`` on the routed
database of run ``route_slice_5`` (the partition of ``signoff_5``), at 8 threads. The patch stage was up to date
from run ``eco_slice_3`` (5,096 cells added, 3,451 dead gates removed, ABC-proved).

Route
-----

The route stage now sizes the patch at placement parasitics before its one detailed route of every signal net
(``eco_sized`` +6.1 ps at SS, estimated). The router ended clean. Extracted, the routed patch read::

    stage: eco_routed     slow  setup WNS   -186.9 ps  TNS   -48870.2 ps  hold WNS    -42.5 ps
    stage: eco_routed     fast  setup WNS    222.5 ps  TNS        0.0 ps  hold WNS    -51.9 ps

The worst path runs from the shared pool's ``lent_header`` registers through 19 cells, ten of them the patch's,
to a bank's ``result_counts`` register. The patch's nets run between the banks and the shared pool: single-fanout
nets of the patch carry 9 to 15 fF, which the placement estimate read far lighter.

Repair
------

The first repair attempt stopped with RSZ-0074 in a buffering move ("failed to build tree from global routes ...
found route to 1 pins, expected 2"): the global routes that ``global_route -start_incremental`` holds for a database
loaded with detailed wires reach only some of a net's pins. The repair stage now destroys every signal wire, routes
globally afresh and repairs on the global routes' parasitics. Those read the same placement 97.5 ps better than the
extraction had (-89.4 against -186.9 ps), so the stage adds that gap, capped at 60 ps, to its 5 ps setup margin::

    eco_repair: SS setup -186.9 ps extracted, -89.4 ps on global routes, setup margin 65.0 ps
    [INFO RSZ-0038] Inserted 25 buffers in 12 nets.                  (repair_design)
    [INFO RSZ-0045] Inserted 70 buffers, 6 to split loads.           (repair_timing -setup)
    [INFO RSZ-0051] Resized 734 instances: 139 up, 0 up match, 0 down, 595 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.        (107 endpoints under the 65 ps margin)
    [INFO RSZ-0032] Inserted 465 hold buffers.
    stage: eco_repaired   slow  setup WNS     22.2 ps  TNS        0.0 ps  hold WNS     14.0 ps   (global routes)

Every signal net was routed again; the router ended clean in five passes (12,938, 3,064, 2,664, 164, 0), 93 minutes
for the stage. Extracted, after fill (the final report of that database)::

    10_final       slow  setup WNS    -29.6 ps  TNS     -482.5 ps  hold WNS     11.3 ps
    10_final       fast  setup WNS    243.4 ps  TNS        0.0 ps  hold WNS     -2.8 ps

So the global routes still read the repaired patch some 50 ps better than its extraction.

Sizing on the extraction
------------------------

A new stage, ``eco_trim`` (``eco/scripts/trim.tcl``, after ``eco_repair_rcx``), reads the extracted repair and
mends what is left by sizing and threshold-voltage swaps alone, with the setup margin ``ECO_TRIM_MARGIN`` (5 ps) and
the partition's hold margin (12 ps), and routes again only the nets of changed cells::

    [INFO RSZ-0094] Found 67 endpoints with setup violations.
    [INFO RSZ-0051] Resized 44 instances: 19 up, 0 up match, 0 down, 25 VT
    [INFO RSZ-0046] Found 160 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 162 hold buffers.
    eco_trim: 202 new or resized cells
    eco_trim: 465 nets to route again
    stage: eco_trimmed    slow  setup WNS      5.4 ps  TNS        0.0 ps  hold WNS     17.8 ps
    stage: eco_trimmed    fast  setup WNS    243.4 ps  TNS        0.0 ps  hold WNS     12.0 ps

That route did not end clean. The router's third pass stopped with DRT-1231 on a queue flop's SE pin that the trim
had not touched; the stage destroyed the wires of that cell's nets and started again, as
``eco/scripts/detail_route.tcl`` does, and the router then kept 360 violations through all 64 passes::

    161 Metal Spacing, 74 Short, 92 Lef58EolKeepOut, 20 Lef58SpacingEndOfLine, 12 Lef58CutSpacingTable, 1 Cut Short
    nets: VDD 76 and VSS 66 times, patch nets (eco_44042_y 30 times, ...), the gated clocks' root nets
          (clknet_0_...gated_clk), on M1 to M3
    eco_trim: detailed route left 360 violations, see reports/eco_trim_drc.rpt

Routing only the changed cells' nets among the frozen wires is what failed here, as it had in the frozen partition's
repair (DRT-1231) and in eco_slice_3's first route; the full reroute of the repair stage ended clean in five passes.
The trim step now routes every signal net again too (``ECO_TRIM_REROUTE = all``). Run again on the same trim (the
sizing and the 162 hold buffers repeated exactly), the router ended clean in six passes (12,573, 3,016, 2,512, 152,
11, 0); the stage took 88 minutes. Extracted, after fill::

    10_final       slow  setup WNS     -2.1 ps  TNS       -2.7 ps  hold WNS     16.5 ps
    10_final       fast  setup WNS    244.9 ps  TNS        0.0 ps  hold WNS     10.3 ps
    10_final       area 8356 um2  utilization 58.6%

Two endpoints miss setup at SS by 2.1 and 0.6 ps (``lent_header[3][0]`` of port 0's shared pool to bank 3's
``result_counts[47]``): the full reroute moved the wires that the trim had sized against. Hold passes at every
corner with the 12 ps margin, less what the route took.

What the change touched, against the frozen final DEF (``eco_changes``), and the generated [frozen] table, now
committed as ``signoff/icm_slice_eco.frozen.toml`` and included by ``signoff/icm_slice_eco.toml``::

    changes: 5947 cells added (5096 from the patched logic, 851 by repair)
    changes: 3452 cells removed, 425 resized, 46 moved
    changes: 34805 of 46716 nets rerouted
    frozen table: 3452 removed and 46 moved cells under except

``eco/scripts/frozen_table.py`` first wrote the escaped register names with single backslashes, which TOML refuses
(``signoff validate``: "Unescaped '\\' in a string"); it now writes JSON strings, which TOML reads as they are.

For comparison, on the database of the repair stage before the trim (``eco/scripts/changes.py`` against the
frozen final DEF)::

    changes: 5785 cells added (5096 from the patched logic, 689 by repair)
    changes: 3452 cells removed, 420 resized, 46 moved
    changes: 35019 of 46554 nets rerouted

Noticed and left alone: ``eco/scripts/trim.tcl`` repeats the session set-up of ``eco/scripts/repair.tcl`` (corners,
Liberty, parasitics, SDC). Both are inputs of built stages, so the shared part was not moved into one file in the
middle of the run.
