First clean-checkout make signoff: the top's build ran in the partition's folder
================================================================================

Run ``release_1`` started ``make signoff`` at commit bb4f300 on a clean clone, with ``build/`` linked to an empty
folder. The partition built from synthesis to its views in 2 hours 9 minutes (``8_grt`` 651 s,
``9_repair`` 3,187 s). The top's build then failed at once::

    [ERROR STA-1398] icm_quadrant is not a verilog module.
    2_floorplan: FAILED (exit 1, missing build/icm_slice/2_floorplan.odb)
    make[1]: *** [Makefile:374: signoff-build] Error 2

Cause: the Makefile exports ``BUILD``, ``NETLIST``, ``SDC_FILE`` and ``THREADS``, which it sets with ``?=`` from
``LEVEL``. Under ``make signoff`` (``LEVEL`` defaults to ``icm_slice``) every sub-make inherits
``BUILD=build/icm_slice`` from the environment, and ``?=`` keeps it, so ``make LEVEL=icm_quadrant gds`` ran the top's
floorplan script in the partition's folder on the partition's netlist. The levels had been built before by separate
``make LEVEL=...`` commands from the shell, which do not inherit those variables, so this was not seen. Shown with
``make -n`` and ``BUILD=build/icm_slice`` in the environment: the top's ``2_floorplan`` stage gets ``--dir
build/icm_slice``.

Fix: every sub-make that switches the level now gives ``LEVEL``, ``THREADS``, ``BUILD``, ``NETLIST`` and
``SDC_FILE`` on its command line (``level_make`` in the Makefile); the same ``make -n`` then puts the top's stages in
``build/icm_quadrant``. The run was stopped after the failure, while its first sign-off step ran; no figure from it
is used. The partition's stages it built stay in its folder, kept by content digest.

The partition it built from the clean checkout against the main build (the one every sign-off run above used),
by SHA-256: ``final.odb``, ``final.v``, ``icm_slice.lef`` and ``icm_slice_slow.lib`` are identical byte for byte; the
SPEF differs only in its ``*DATE`` line; ``final.gds`` differs in 1,544 bytes, which were not examined further (the
stream's per-cell date records could account for them, but that was not checked).
