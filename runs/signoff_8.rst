Sign-off of the late change's partition, second run
===================================================

Run ``signoff_8`` is the full sign-off run of the ECO partition of run ``eco_slice_5``::

    signoff run signoff/icm_slice_eco.toml --out build/signoff/icm_slice_eco -j 10 --record     (17 minutes)

Verdict::

    SIGNOFF OPEN icm_slice_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every check that failed in ``signoff_7`` passes:

* ``slack``: setup +15.6 ps at SS in ``func`` (bank 1's ``check_forward`` flop of port 1 through the patch's
  ``eco_50852`` to ``eco_61796`` to bank 3's ``result_counts[51]``), hold +10.5 ps at FF; 36 of 36 items.
* ``electrical``: no pin over a limit; the worst slew is 316 ps at ``eco_50853/B1`` against 320 ps at SS, the worst
  capacitance 17.8 fF against 23.0.
* ``frozen``: 7 of 7 items, the clock tree among them: no clock-tree cell differs from the frozen partition's.
* ``record``: the run wrote its 18 figures to ``runs/signoff.csv`` (rows ``icm_slice_eco``), so a later run is
  compared with them.

The other checks pass as in ``signoff_7``: bench (15 of 15 runs, the late-change cases included), coverage,
mutants, gate-level simulation (24 of 24), equivalence and the rtl check against the patched RTL, crossings, LVS,
DRC, routing, clocks (skew 24.3 ps at SS at the port registers, clock slew 49.0 ps at TT against 60), power 50.3 mW
at TT on the workload, static IR drop 0.54% VDD and 0.47% VSS. The goals on what the change touched pass: 5,811
cells added (at most 6,500), 51 moved (at most 200), 33,736 nets rerouted (at most 40,000; the change
routes every signal net again, so this goal is loose).

Open, and on the pending list: the die-area goal, 15,104 um2 against 15,040. The late change keeps the frozen
partition's outline, which the frozen partition's netlist sets (see the frozen partition's row).

Worst setup path at SS (excerpt of ``timing/func/SS/setup.rpt``)::

    Startpoint: g_port[1].u_port.g_bank[1].u_bank.u_check.check_forward$_SDFF_PN0_
    Endpoint: g_port[1].u_port.g_bank[3].u_bank.result_counts[51]$_SDFF_PP0_
         0.3839 ^ ...u_check.check_forward$_SDFF_PN0_/CLK
         1.1188 v eco_50852/Y (OAI21x1_ASAP7_75t_R)
         1.2366 v eco_50853/Y (AO32x2_ASAP7_75t_SL)
         1.5360   data arrival time
         1.5517   data required time
         0.0156   slack (MET)
