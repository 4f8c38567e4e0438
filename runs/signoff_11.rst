Sign-off of the late change's partition after the wire-box stage
================================================================

Run ``signoff_11`` is the full sign-off run of the ECO partition of run ``eco_slice_6``::

    signoff run signoff/icm_slice_eco.toml -j 10 --record     (17 minutes)

Verdict::

    SIGNOFF OPEN icm_slice_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every check passes as in ``signoff_8``; only the die-area goal is open, and it is on the pending list (the late
change keeps the frozen partition's outline). Figures that moved (``build/signoff/icm_slice_eco/report.json``):

* ``slack``: setup +14.8 ps at SS in ``func`` (the same path as signoff_8, bank 1's ``check_forward`` flop of port 1
  through the patch's ``eco_50852`` and ``eco_50853`` to bank 3's ``result_counts[51]``); hold +10.3 ps at FF
  (``result_lost_header[2]`` of port 0's bank 0 to the pool's ``threshold_header[9][2]``).
* ``electrical``: no pin over a limit; worst slew 316 ps at ``eco_50853/B1`` against 320 ps at SS; worst capacitance
  17.8 fF against 23.0 at FF.
* ``frozen``: 7 of 7 items, the clock tree among them. Goals: 5,811 cells added (at most 6,500), 51 moved (at most
  200), 33,757 nets rerouted (at most 40,000).
* ``ir``: 0.54% VDD, 0.47% VSS; ``power`` 50.3 mW at TT on the workload.
* ``mutants``: 90% of the draw and 95% of the control draw, with the bench checks added in commit 174f723.
* ``record``: the run wrote its figures to ``runs/signoff.csv`` (rows ``icm_slice_eco``).

Worst setup path at SS (excerpt of ``timing/func/SS/setup.rpt``)::

    Startpoint: g_port[1].u_port.g_bank[1].u_bank.u_check.check_forward$_SDFF_PN0_
    Endpoint: g_port[1].u_port.g_bank[3].u_bank.result_counts[51]$_SDFF_PP0_
        0.3853 ^ g_port[1].u_port.g_bank[1].u_bank.u_check.check_forward$_SDFF_PN0_/CLK (SDFHx3_ASAP7_75t_SL)
        1.1203 v eco_50852/Y (OAI21x1_ASAP7_75t_R)
        1.2380 v eco_50853/Y (AO32x2_ASAP7_75t_SL)
        1.5366 v eco_61796/Y (OA21x2_ASAP7_75t_SL)
        slack (MET) 0.0148

The abstract written from this database (``build/icm_slice_eco/icm_slice.lef``) blocks y 0.481 to 103.775 um,
inside the frozen abstract's 0.445 to 103.811 um, which is what the ECO top's run checks next.
