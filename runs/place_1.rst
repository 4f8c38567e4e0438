First placement of both levels
==============================

Run ``place_1`` took both levels from the first full-size netlists (``RETURN_QUEUE_DEPTH`` 2) through detailed
placement with ``make LEVEL=icm_slice dpl``, ``make LEVEL=icm_slice abstract`` and ``make LEVEL=icm_quadrant dpl``, at
4 threads. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 35 ps of setup uncertainty and ideal clocks.
Scan flops are in and the chains are stitched. The top is timed through the placed partition's timing views, so its
figures are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - worst slack (ps)
     - TNS (ps)
     - area (um2)
     - utilization
   * - ``icm_slice``
     - global placement
     - +70.8
     - 0
     - 7,701
     - 54.2%
   * - ``icm_slice``
     - stitched chains and repair
     - +69.0
     - 0
     - 7,702
     - 54.2%
   * - ``icm_slice``
     - detailed placement
     - +29.6
     - 0
     - 7,702
     - 54.2%
   * - ``icm_quadrant``
     - global placement
     - +21.4
     - 0
     - 63,625
     - 78.7%
   * - ``icm_quadrant``
     - detailed placement
     - +10.5
     - 0
     - 63,625
     - 78.7%

The target for this run was a placed slack no worse than -62 ps at both levels, which both meet with room to spare. The
top's area counts the four partitions as macros.

Report lines (``reports/6_dpl.rpt`` of each level)::

    6_dpl          worst slack     29.6 ps  TNS        0.0 ps  area 7702 um2  utilization 54.2%
    6_dpl          worst slack     10.5 ps  TNS        0.0 ps  area 63625 um2  utilization 78.7%

The partition's worst path after detailed placement runs from the configuration request register through the write
data encoder into a register file's ``wdata_in`` (1,110 ps of 1,165). Legalization cost the partition about 40 ps, which
the clock tree stage has to win back or keep.

The partition outline is 143.5 x 104.8 um, against the plan's 115 x 83 um, because the netlist has 39,602 cells
against the plan's estimate of 22,000. The top's die grew with it to 365.7 x 227.9 um.

Not checked in this run: hold (no clock tree), routing congestion, IR drop and the partition views' agreement with flat
timing.
