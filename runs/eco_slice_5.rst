Late change: the trim keeps the frozen clock tree, mends slew on the extraction and leaves room for the reroute
================================================================================================================

Run ``eco_slice_5`` took the late change through ``make eco-route ECO_SOURCES=build/eco_phys/src`` at 8 threads,
with the three fixes that run ``signoff_7`` called for, all in the ``eco_trim`` stage (``eco/scripts/trim.tcl`` and
``eco/scripts/limits.tcl``). The stages before it (patch, route, repair and their extractions) were up to date from
run ``eco_slice_4``, so the trim started from the same extracted repair (SS setup -29.6 ps, FF hold -2.8 ps).

The fixes
---------

* Frozen clock tree. ``signoff_7`` found six clock-tree cells swapped to SL by the repair stage's ``repair_timing``
  (``clkbuf_0_clk``, ``clkbuf_1_1__f_clk``, ``clkbuf_leaf_2_clk``, ``clkbuf_leaf_3_clk`` and the clock gates of
  port 1's banks 1 and 3). A listing of the clock buffers' masters in ``eco_frozen.odb``, ``eco_repair.odb`` and the
  trim's output of eco_slice_4 showed the swap first in ``eco_repair.odb``, and the trim's output equal to it. The
  trim now reads the frozen
  DEF's masters, gives every cell that drives a clock net its frozen master back (a threshold-voltage swap keeps the
  footprint), and marks those 458 cells and 459 clock nets dont_touch through its repairs::

      eco_trim: clock-tree cell clkbuf_0_clk BUFx12_ASAP7_75t_SL -> BUFx12_ASAP7_75t_L, as frozen
      ...
      eco_trim: 458 clock-tree cells on 459 clock nets dont_touch, 6 given their frozen masters back
      stage: eco_trim_clock slow  setup WNS    -19.4 ps  TNS      -33.6 ps  hold WNS     28.3 ps
      stage: eco_trim_clock fast  setup WNS    245.0 ps  TNS        0.0 ps  hold WNS      1.9 ps

  The slower clock buffers sit on the capture side of the worst paths, so setup improved from -29.6 to -19.4 ps.

* Slew and capacitance on the extraction. The extracted repair already had the 31 slew misses that sign-off found
  (up to 345 ps at SS). The trim first swaps each driver over a library limit for the next stronger cell of its
  family and threshold voltage, then, with a design limit of 290 ps (``ECO_TRIM_SLEW_LIMIT``) in this session only,
  does it again, to leave room for the reroute. A driver with no stronger cell gets a BUFx4 of its threshold voltage
  on its net, placed at the driver. Misses at macro pins are left in the 290 ps pass: the SRAM libraries set no slew
  limit of their own, and the design limit reached the tied write-mask inputs (3,059 ps), which sign-off does not
  judge. On this database::

      eco_trim: 4 drivers swapped for the library limits
      eco_trim: 12 drivers swapped for 290 ps
      eco_trim: 0 drivers swapped for 290 ps after the timing repair

  Four nets were buffered (drivers AOI21x1, OA21x2 and OAI22x1, which have no stronger size); twelve drivers were
  sized up, among them two frozen scan flops (SDFHx1 to x2, SDFHx2 to x3). A buffered net keeps the extraction of its
  whole wire until it is routed again, so it still reads as over the limit in the trim; the procedure names it and
  leaves it ("buffered already, its wire not yet extracted"), and the final extraction decides.

  A trial of this step on the same database, before the run, placed the buffer at the centre of the loads: the
  buffer's own input was then the next miss, so the buffer now goes at the driver.

* Setup margin for the reroute. The trim of eco_slice_4 read +5.4 ps before the full reroute and -2.1 ps after it.
  ``ECO_TRIM_MARGIN`` is now 20 ps (was 5)::

      [INFO RSZ-0094] Found 39 endpoints with setup violations.
      [INFO RSZ-0051] Resized 23 instances: 7 up, 0 up match, 0 down, 16 VT
      [INFO RSZ-0032] Inserted 22 hold buffers.
      eco_trim: 65 new or resized cells
      stage: eco_trimmed    slow  setup WNS     20.1 ps  TNS        0.0 ps  hold WNS     28.3 ps
      stage: eco_trimmed    fast  setup WNS    245.0 ps  TNS        0.0 ps  hold WNS     12.0 ps

Route and result
----------------

Every signal net (46,578) was routed again. The router ended clean in ten passes (17,456, 3,336, 2,539, 152, 17, 4,
2, 1, 1, 0); the stage took 84 minutes. Extracted, after fill (the flow's final report)::

    10_final       slow  setup WNS     15.6 ps  TNS        0.0 ps  hold WNS     28.0 ps
    10_final       fast  setup WNS    246.1 ps  TNS        0.0 ps  hold WNS     10.5 ps
    10_final       area 8346 um2  utilization 58.5%

The reroute cost 4.5 ps of setup this time, inside the 20 ps margin. The final report lists no slew or capacitance
miss.

What the change touched, against the frozen final DEF; the generated [frozen] table was copied to
``signoff/icm_slice_eco.frozen.toml``::

    changes: 5811 cells added (5100 from the patched logic, 711 by repair)
    changes: 3452 cells removed, 424 resized, 51 moved
    changes: 34958 of 46580 nets rerouted
    frozen table: 3452 removed and 51 moved cells under except

Against eco_slice_4 the trim added 140 fewer cells (22 hold buffers against 162), because the restored clock
buffers gave hold back.

The routed picture is ``runs/icm_slice_eco_routed.png`` (a new ``eco_images`` stage).

The frozen partition's repair stage, again
------------------------------------------

The frozen partition's database (route_slice_5) was built by the routed repair script before its two changes of
the last runs (the swap of drivers still over a limit, and no reroute when nothing changed). The stage was run
again with the committed script on a copy of ``9_route.odb`` and ``9_route.spef``, at the same 8 threads: it
changed 26 cells, the router's passes repeated (12,909, 1,449, 929, 15, 0), and the new ``9_repair.odb`` is byte
for byte the one that the partition's ``10_final`` stage was built from (its input digest equals the stamp). The
partition's build therefore stands for the committed scripts, and its repair stage no longer reruns.
