Detailed route of the top
=========================

Run ``route_quadrant_2`` took ``icm_quadrant`` from the global route of ``route_quadrant_1`` through detailed routing,
fill and extraction, with the same fixed copy of the partition's views (``build/icm_quadrant/partition_views``, from run
``route_slice_1``, before the partition's ECO)::

    make LEVEL=icm_quadrant PARTITION_VIEWS_DIR=build/icm_quadrant/partition_views THREADS=6 ROUTE_THREADS=8 route
    make LEVEL=icm_quadrant PARTITION_VIEWS_DIR=build/icm_quadrant/partition_views THREADS=6 final routed_images

The hold margin of 10 ps that ``route_quadrant_1`` gave on the command line is now the top's setting in
``flow/config.mk`` (``HOLD_MARGIN_icm_quadrant``), and the thread counts are pinned for each level, so that a rebuild
repeats these stages.

Detailed route
--------------

The router took 69 minutes at 8 threads and about 13 GB, and ended clean in its stubborn-tiles passes. The earlier
attempt at 6 threads had been stopped in its third pass. All 3,206 violations after the second pass were on M2 and M3
in the spine, where the 3,415 flops of the aggregator and the register block and about 2,000 hold buffers sit.

.. list-table:: Router violations after each pass
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6 to 7
     - stubborn tiles
   * - violations
     - 12,941
     - 3,206
     - 2,696
     - 219
     - 80
     - 7
     - 6
     - 0

Wire length is 238,829 um (M2 49,515, M3 88,178, M4 54,008, M5 34,490, M6 8,652, M7 3,985) with 334,382 vias.

Timing after fill and extraction
--------------------------------

From ``10_final_report.log`` (SS setup and hold, FF hold, with the partitions timed by their views)::

    stage: 10_final       slow  setup WNS      0.1 ps  TNS        0.0 ps  hold WNS     13.3 ps
    stage: 10_final       fast  setup WNS    282.3 ps  TNS        0.0 ps  hold WNS      6.6 ps
    stage: 10_final       area 63901 um2  utilization 79.0%

Setup came out 4.0 ps worse than the estimate at global route (+4.1 ps) and FF hold 2.7 ps worse (+9.3 ps). The clock
reaches the top's own flops between 240 and 483 ps at SS (rise), so the spread at the top's registers is 242 ps. That
spread is mostly the difference between the skid buffers at the south edge and the register block, and it is not
between registers that talk to each other, since the sign-off run below passes setup and hold and its clock check.

Sign-off run without DRC
------------------------

A first sign-off run of the routed top (``--only`` the layout, timing, structure and crossing checks, ``-j 4``,
``-D views=build/icm_quadrant/partition_views``) took 48 minutes, 35 of them in the SDC audit. It passed placement,
grid, crossings, parasitics, slack, corners, routing, macros, LVS, exceptions, clocks, constrained and sdc, and failed
two checks::

    FAIL  structure    5 of 6 items passed, 79 s
            fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0], ahb_hwdata[28], ahb_hwdata[29], ahb_hwdata[30], ahb_hwdata[31]
    FAIL  electrical   12 of 13 items passed, 630 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[1], scan_out[2], scan_out[3]
    figures: ... setup_slack_ns=0.000106 hold_slack_ns=0.006569 timed_endpoints=15720 ...

* The unread inputs are as the specification has them: the register block takes SEQ and NONSEQ transfers alike, so
  ``ahb_htrans[0]`` is never read, and no writable field reaches above bit 27. They are now listed under ``[[allow]]``
  in ``signoff/icm_quadrant.toml`` with that reason.
* The three ``scan_out`` ports of the top's own chains have the same fault as the partition's ``scan_out[0]`` in
  ``route_slice_1``: the scan stitch joins the port to the net of the chain's last flop, which also feeds logic. The
  ECO stage puts a ``BUFx2_ASAP7_75t_R`` on each of the three ports, and since the top keeps its routed slack, it
  repairs there with no margin.

ECO attempt
-----------

The top's ECO (6 threads) added the three buffers, with no other change, and routed only the 6 nets of the new cells::

    eco: scan_out[1] was driven by u_return_aggregator.g_ingress\[5\].u_arbiter.priority_mask\[30\]$_SDFFE_PN0P_ (SDFHx1_ASAP7_75t_L), now by scan_out_1_port_buffer
    eco: 3 new or resized cells
    stage: 9_eco_repaired slow  setup WNS      0.1 ps  TNS        0.0 ps  hold WNS     13.3 ps
    stage: 9_eco_repaired fast  setup WNS    282.3 ps  TNS        0.0 ps  hold WNS      6.6 ps

The router's first pass left 83 violations and its second 57, and the third stopped after 45 minutes with the error
that also stopped the partition's ECO (run ``eco_slice_2``)::

    [ERROR DRT-1231] Pin u_return_aggregator.g_egress\[27\].u_skid.spare_data\[12\]$_DFFE_PP_/SE does not have access point

The top's ECO is now set to route every signal net again (``ECO_REROUTE_icm_quadrant = all``), which is about as long
as the first detailed route. Until it has run, the top's final database is still made from the detailed route
(``ROUTED_STAGE_icm_quadrant = route``), and the three port buffers are missing.

Not run here: drc, power, ir, gatesim, rtl, equiv, size and the function checks. The partition views were those of
``route_slice_1``, before its ECO.
