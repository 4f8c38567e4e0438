ECO reroute of the partition
============================

Run ``eco_slice_2`` repeated the ECO of ``eco_slice_1`` on the routed ``icm_slice`` (``make LEVEL=icm_slice eco``).
The repair was the same as before, exactly::

    stage: 9_eco_routed   slow  setup WNS     -2.9 ps  TNS       -2.9 ps  hold WNS     -6.6 ps
    eco: scan_out[0] was driven by ecc_saturated\[2\]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L), now by scan_out_0_port_buffer
    eco: 331 new or resized cells
    stage: 9_eco_repaired slow  setup WNS      6.0 ps  TNS        0.0 ps  hold WNS     12.1 ps
    stage: 9_eco_repaired fast  setup WNS    250.1 ps  TNS        0.0 ps  hold WNS      8.0 ps

Only the router's part changed between the attempts below.

Nets of changed cells only
--------------------------

The first attempt (6 threads) destroyed the wires of the 665 nets that touch the 331 changed cells and ran the
detailed router on the rest of the routed database. The first pass visited the whole die and left 644 violations,
the second 195, and the third stopped after 56 minutes::

    [ERROR DRT-1231] Pin g_port\[1\].u_port.g_bank\[1\].u_bank.result_poison$_DFF_P_/SE does not have access point
    Error: eco.tcl, 144 DRT-1231

The scan enable net was not among the destroyed ones. When the router rips up a neighbourhood in its third pass it
also reroutes wires that it did not lay itself, and it found no access point on that flop's ``SE`` pin, whose
neighbour had become a hold buffer. The same error stopped the top's ECO (run ``route_quadrant_2``) on the ``SE`` pin
of a skid-buffer flop, also in the third pass, although only 6 nets were rerouted there.

Every signal net
----------------

The second attempt (8 threads, ``ECO_REROUTE = all``) destroyed the wires of every signal net, kept the global route
guides and routed the whole partition again. It ended clean after the stubborn-tiles passes, in 86 minutes and
18.6 GB at its peak, while the top's sign-off ran beside it:

.. list-table:: Router violations after each pass
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 and 6
     - stubborn tiles
   * - violations
     - 13,540
     - 1,873
     - 1,247
     - 78
     - 5
     - 3
     - 0

::

    [INFO DRT-0198] Complete detail routing.
    Total wire length = 288073 um.
    eco: 0 violations after detailed route
    Error: eco.tcl, 151 invalid command name "ennas"

The stage then failed before it wrote ``9_eco.odb``. The script had been edited while the run was in progress (to
add the ``ECO_REROUTE`` setting), and OpenROAD reads a script as it goes, so the rest of the old text was read from
the new file at the old offset. The routed result was lost. The edit itself is harmless to the partition, whose
setting is ``all``.

The third attempt, with the script as committed and nothing edited during the run, repeated the route exactly (the
same violations after each pass and the same 288,073 um of wire) in 67 minutes of routing and 19.3 GB at its peak,
and wrote ``9_eco.odb`` (stage time 77 minutes)::

    eco: 42642 nets to reroute, 331 cells changed
    eco: 0 violations after detailed route
    9_eco: done in 4593 s

Timing after fill and extraction
--------------------------------

From ``10_final_report.log`` of ``make LEVEL=icm_slice final`` on the ECO'd database::

    stage: 10_final       slow  setup WNS      0.7 ps  TNS        0.0 ps  hold WNS     11.0 ps
    stage: 10_final       fast  setup WNS    247.0 ps  TNS        0.0 ps  hold WNS      5.2 ps
    stage: 10_final       area 8113 um2  utilization 57.1%

.. list-table:: Partition timing in the flow, extracted (ps)
   :header-rows: 1

   * - database
     - SS setup WNS
     - SS hold
     - FF hold
   * - ``route_slice_1``
     - -2.9
     - -6.6
     - -6.8
   * - after the ECO's repair, before routing
     - +6.0
     - +12.1
     - +8.0
   * - ECO routed, filled, extracted
     - +0.7
     - +11.0
     - +5.2

Rerouting every net cost 5.3 ps of the setup margin and 2.8 ps of the FF hold margin. Both stay positive in the
flow, but FF hold keeps only 5.2 ps, less than the 6 ps that the plan asks the partition to keep at its pins, and
flat timing read hold inside the partition 1 ps worse than alone (run ``signoff_1``).

``make LEVEL=icm_slice abstract routed_images`` then wrote the GDS, the three timing views and the routed picture
(``runs/icm_slice_routed.png``) of the ECO'd partition, in 3.5 minutes.

Not run: the sign-off of the ECO'd partition, the top's timing on its new views, and flat timing with it.
