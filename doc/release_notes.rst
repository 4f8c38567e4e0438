Release notes
=============

Release 1.0
-----------

Release 1.0 is commit 7286e1e, built and judged by run release_2: one ``make signoff`` from a clean checkout
(``build/`` linked to an empty folder) rebuilt both levels of the frozen design and the late change in 2 hours 49
minutes, each database equal to the one behind the recorded sign-off runs (``runs/release_2.rst``). Its sign-off
steps had been given ``--release --record``, which the command refuses, so the four sign-off runs and flat timing
were run again on the same builds with ``--release`` alone.

* ``icm_slice``, ``icm_quadrant``, ``icm_slice_eco`` and ``icm_quadrant_eco`` say SIGNOFF FAIL with the release bars,
  each only on its pending rows: the die-area goal (15,104 against 15,040 um2 at the partitions, 83,628 against
  83,340 um2 at the tops) and, at the tops, ``levels``. Nothing is signed off in the command's sense.
* The die-area cause: the netlist that keeps the RTL's register names, which the rtl check called for, is larger
  than the one the locked outline was taken from, and the specification fixes 54% starting utilization. The locked
  outline would start this netlist at 54.25%.
* Flat timing passes for both designs in ``func`` and ``shift`` at SS and FF (frozen +10.6 / +8.1 ps, ECO +16.0 /
  +6.7 ps), and every own check and its bad input passed.

State at this commit
--------------------

Every figure names the run that made it; the records are in ``runs/``.

.. list-table::
   :header-rows: 1

   * - configuration
     - last full sign-off run
     - verdict
     - what is open
   * - ``icm_slice``
     - signoff_13 (route_slice_5; signoff_5 before it)
     - OPEN
     - die-area goal
   * - ``icm_quadrant``
     - signoff_14 (route_quadrant_7; signoff_6 before it)
     - OPEN
     - die-area goal; ``levels``
   * - ``icm_slice_eco``
     - signoff_16 (eco_slice_10; signoff_11 on eco_slice_6 before it)
     - OPEN
     - die-area goal
   * - ``icm_quadrant_eco``
     - signoff_17 (the frozen top re-timed with eco_slice_10's partition; signoff_12 before it)
     - OPEN
     - die-area goal; ``levels``

Flat timing passes in ``func`` and ``shift`` at SS and FF for both designs: the frozen one on signoff_5 and signoff_6
(setup +10.6 ps at SS, hold +8.1 ps at FF), the ECO one on signoff_16 and signoff_17 (setup +16.0 ps at SS, hold
+6.7 ps at FF, the partitions' mean flop arrival +19.0 to +20.9 ps from the top's).

Changes since the frozen design
-------------------------------

* The late change (the specification's late-change section): a restricted header borrow keeps the shared header
  balance, less every borrowing bank's header need, at two or more, and needs every borrowing bank's data need to fit
  the shared data balance. It is an RTL patch (``eco/rtl.patch``) applied to a copy, synthesized and put into the
  routed partition by ``make eco-route``: 5,810 cells added, 3,452 removed, 424 resized, 53 moved, outline and pins
  unchanged, the frozen clock tree kept, and the signal wires kept inside the frozen partition's wire box so that the
  frozen top's wires stand against the ECO abstract. The top keeps its placement and wires.
* The bench's late-change cases (R2, R13 and those the protocol models found) fail on the frozen design and pass on
  the ECO design (``make eco-bench``).

Known limits
------------

* The register files are the kit's fakeregfile with a typical-only timing view, so paths and power that touch them
  are estimates.
* The kit has no LVS deck and no antenna rules; sign-off traces metal and vias to the cells' pins.
* Surviving mutants and the reasoning for each are listed in the verification plan's known weaknesses.
