Late change on the routed partition: patched and routed, far off timing
=======================================================================

Run ``eco_slice_3`` took the late change through ``make eco-route`` on the routed database of run ``route_slice_5``,
with every signal net routed again (``ECO_REROUTE = all``) at 8 threads, beside the top's route and sign-off.

Patch
-----

The patch stage (4 minutes) found the cones that differ between the two syntheses and copied them in::

    801 ends whose cone differs between the syntheses: 11017 frozen and 11939 patched gates in their cones
    797 pins moved to new logic, 5096 cells added
    3451 dead gates removed
    ABC proves all 14154 ends of the patched database equal to the patched synthesis
    new cells placed 0.45 um from their start on average, 4.93 um at most

Route
-----

The router ended clean after seven passes in 81 minutes, 17.1 GB at its peak, with no antenna round::

    eco_route   17,202  3,403  2,759  100  3  2  2  0

Timing of the routed patch
--------------------------

Extracted and timed at the three corners before repair::

    stage: eco_routed     slow  setup WNS   -587.8 ps  TNS  -219515.5 ps  hold WNS    -40.8 ps
    stage: eco_routed     typical setup WNS    -29.7 ps  TNS     -163.0 ps  hold WNS    -47.5 ps
    stage: eco_routed     fast  setup WNS    198.4 ps  TNS        0.0 ps  hold WNS    -51.2 ps

The worst path runs from a bank's check-stage forward select to another bank's result counts, through the shared
pool's sums and then the new comparators, 27 cells deep. The patched cells come from synthesis unsized and
unbuffered, so their slews reach 100 to 210 ps at SS on nets of fanout 6 to 16::

    388.70 ^ g_port[1].u_port.g_bank[3].u_bank.u_check.check_forward$_SDFF_PN0_/CLK
   1285.59 v _49328_/Y (INVx1_ASAP7_75t_SL)          frozen logic up to here, fanout 13
   1428.26 v eco_43822/Y (OR3x1_ASAP7_75t_R)         slew 176 ps, fanout 6
   1925.40 ^ eco_47024/Y (NAND2x1_ASAP7_75t_SL)      slew 211 ps, fanout 16
   2127.69 ^ g_port[1].u_port.g_bank[2].u_bank.result_counts[24]$_DFF_P_/D
   -587.85   slack (VIOLATED)

Repair
------

The repair stage stopped in its first setup move with SIGSEGV::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)

``eco/scripts/repair.tcl`` resizes on a database whose global route was never opened incrementally, whereas the
frozen repair stage brackets its moves with ``global_route -start_incremental`` and ``-end_incremental``. The router's
callback then meets nets that it does not hold.

Sizing before the route
-----------------------

A scratch session on the patched database (``eco_patch.odb``, placement parasitics, the three corners) then ran
``repair_design`` and ``repair_timing -setup``, and the new first part of ``eco/scripts/route.tcl`` repeated it as the
stage runs it, with the unchanged cells locked while the new and resized ones were legalized::

    stage: eco_patched    slow  setup WNS   -461.6 ps  TNS  -117188.6 ps  hold WNS    -31.5 ps
    [INFO RSZ-0038] Inserted 77 buffers in 25 nets.
    [INFO RSZ-0045] Inserted 52 buffers, 7 to split loads.
    [INFO RSZ-0051] Resized 206 instances: 63 up, 0 up match, 0 down, 143 VT
    eco_route: 279 new or resized cells before the route
    stage: eco_sized      slow  setup WNS      6.1 ps  TNS        0.0 ps  hold WNS    -31.5 ps

So the patched logic fits the period once sized, and the miss in the routed patch came from routing unsized cells.
The check loop's 50 ps were not enough to take the patch without moving or resizing other cells: 206 cells of the
frozen and patched logic change size, and hold (-31.5 ps at SS, -41.4 ps at FF) is left to the repair on the routed
database.

What follows
------------

* The ECO now sizes and buffers the patch at placement parasitics before the one detailed route of every net, and the
  repair on the routed database follows its moves with an incremental global route, as the frozen repair does. The
  test session was stopped at its global route; the stage itself has not yet run to the end.
* Not run: the ECO's repair, fill, GDS, views and both ECO sign-off configurations.
