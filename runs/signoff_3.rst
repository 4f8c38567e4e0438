Partition sign-off after the slew repair, and the top's drop on its new grid
=============================================================================

``signoff_3`` and ``signoff_4`` are full sign-off runs of the partition database of run ``route_slice_4``::

    signoff run signoff/icm_slice.toml --out build/signoff/icm_slice -j 7 --record

``signoff_3`` passed 26 checks and failed only electrical, on the project's own pending list: its row for the slew
miss of run ``signoff_2`` no longer had anything failing under it::

    fail pending/*: nothing fails under the pending row icm_slice:electrical:slew/*: remove the row
    OPEN  goals        0 of 1 items passed
            fail die_area_um2: 15104 (at most 15040)

The row was removed and the same database run again as ``signoff_4`` (its result is in the table below, and its
figures are the row it wrote to ``runs/signoff.csv``; ``signoff_3``'s figures were not kept there).

Figures (``signoff_3``): setup slack +5.4 ps, hold slack +11.6 ps, power 50.07 mW, cell area 6,173.8 um2, 40,036
cells from synthesis, 27,228 timed endpoints.

The top's drop on its new grid was read on the database of run ``route_quadrant_5`` with the check alone (no
sign-off)::

    signoff run signoff/icm_quadrant.toml --only ir --out build/signoff/icm_quadrant_ir -j 6

    drop/VDD pass: 0.44786 % (at most 2), 3.13 mV at clkbuf_5_1__f_clk_regs (157.95, 24.03)
    drop/VSS pass: 0.49029 % (at most 2), 3.43 mV at clkbuf_5_1__f_clk_regs (157.95, 24.3)

against 3.22% and 3.79% in ``signoff_1``. ``runs/icm_quadrant_drop.png`` is the drop map of that run, drawn by
``flow/scripts/drop_map.py --scale-mv 4`` (full colour at 4 mV; VDD left, VSS right).

``signoff_4`` result::

    SIGNOFF OPEN icm_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt,
    levels, faults, record
