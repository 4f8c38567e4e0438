First sign-off run of the late change's partition
=================================================

Run ``signoff_7`` is the full sign-off run of the ECO partition of run ``eco_slice_4``::

    signoff run signoff/icm_slice_eco.toml --out build/signoff/icm_slice_eco -j 14     (16 minutes)

Verdict::

    SIGNOFF FAIL icm_slice_eco (not signed off): 25 passed; failed: frozen, slack, electrical, record; open: goals; not applicable: antenna, rebuilt, levels, faults

Passed: design, bench (15 of 15, the late-change cases included), coverage, mutants, gatesim (24 of 24), equiv and
rtl against the patched RTL and synthesis, crossings, LVS, DRC, routing, IR (0.54% VDD, 0.47% VSS), power
(50.3 mW), clocks, constraints. The goals on what the change touched pass: 5,947 cells added (at most 6,500), 46 moved
(at most 200), 33,730 nets rerouted (at most 40,000); 3,452 removed and 425 resized.

The misses, each with its cause and the fix for the next run (not yet made):

* ``slack``: setup at SS -2.1 ps, two endpoints (``lent_header[3][0]`` to bank 3's ``result_counts[47]``), as the
  flow's final report gave. The trim sized against the extraction of the repair's wires, and routing every net again
  moved them. Next: a setup margin in the trim that covers that step, or a trim that keeps the repair's wires.
* ``electrical``: 31 pins of the patch over the 320 ps slew limit at SS (worst ``eco_44582/B1`` 341.2 ps). The repair
  ran ``repair_design`` on the global routes' parasitics, which read the patch's long nets lighter than extraction,
  and the trim does not run it at all. Next: the trim swaps drivers still over a limit on the extraction for stronger
  ones, as the frozen flow's routed repair now does.
* ``frozen``, clock tree: six clock buffers changed threshold voltage (``clkbuf_0_clk``, ``clkbuf_1_1__f_clk`` and
  leaf buffers, BUFx12 and BUFx8 from L to SL). ``repair_timing`` swapped them while repairing setup paths whose
  capture clock runs through them. Next: mark the clock nets' buffers dont_touch before every repair of the ECO.
* ``record``: ``runs/signoff.csv`` has no row for ``icm_slice_eco``. The run was not given ``--record``, because it was
  not expected to pass.
* ``goals`` (open, pending): die area 15,104 um2 against 15,040, the frozen partition's outline.
