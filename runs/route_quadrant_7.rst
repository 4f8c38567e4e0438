The top through the routed repair stage
=======================================

Run ``route_quadrant_7`` took the routed top of run ``route_quadrant_6`` through the routed repair stage, which the
partition already has, and made its final database from it::

    make LEVEL=icm_quadrant -o partition_views gds routed_images

``-o partition_views`` kept make from asking the partition for its views: the repair script is an input of the
partition's repair stage too, so the partition would have been repaired and routed again, and the top read the views
and GDS of run ``route_slice_5`` (judged by ``signoff_5``) as before. Every top stage up to ``9_1_repair_rcx`` was up
to date.

What the stage found on the extracted parasitics of route_quadrant_6, at SS:

* One driver over its slew limit, ``_44525_`` (INVx1 to ``slice_ret_data[17]`` of a partition, 325.6 ps against
  320). ``repair_design`` counted the net as repaired and changed nothing, because it judges its own moves on
  wire-load estimates once the parasitics come from SPEF (EST-0027). The stage now swaps each driver still over a
  limit for the next stronger cell of its family and threshold voltage: ``_44525_`` became INVx2, and
  ``report_check_types`` then listed no slew or capacitance miss.
* Setup: the top repairs to a margin of 25 ps, because flat timing reads its input paths 16 ps worse than the top
  alone (signoff_5). Two endpoints were under it (``ahb_hresp`` at +10.3 ps and one more). The first attempt stopped
  with RSZ-0074 in a buffering move (no tree from the global routes of a routed net), so the top's setup repair now
  sizes and swaps threshold voltage only: five swaps and one upsizing, estimated +33.6 ps.
* Hold: none under the 3 ps margin.

Seven cells changed; every signal net was routed again from the guides, as at the partition (REPAIR_REROUTE all). The
router ended clean in eight passes and 64 minutes at 6 threads, beside the late change's route::

    9_repair   9,312  2,640  2,293  117  31  1  1  0

    10_final       slow  setup WNS     33.7 ps  TNS        0.0 ps  hold WNS     28.3 ps
    10_final       fast  setup WNS    263.7 ps  TNS        0.0 ps  hold WNS      7.9 ps
    10_final       area 64147 um2  utilization 79.0%

The routed picture ``runs/icm_quadrant_routed.png`` is this run's. Its full sign-off run is ``signoff_6``.

Noticed and left alone: with REPAIR_REROUTE all, seven changed cells cost a full detailed route of the top. The
stage now skips the route when no cell changes.
