ECO on the routed partition
===========================

Run ``eco_slice_1`` repairs the last misses of ``route_slice_1`` on the routed database of ``icm_slice``, with
``make LEVEL=icm_slice eco`` and then ``final``, ``gds`` and ``abstract``. The new stage ``9_eco`` sits between
detailed routing and fill, so that a rebuild from scratch goes through it. Its first step (``9_1_eco_rcx``) extracts
``9_route.odb`` with OpenRCX in a session of its own, and the ECO itself reads that SPEF for the slow, typical and
fast corners.

Cause
-----

The full sign-off run of ``route_slice_1`` failed three items by a few picoseconds:

* setup at SS, -2.9 ps, from ``request_valid`` to a register file's ``wdata_in[13]``
* hold at SS (-5.4 ps), TT (-3.7 ps) and FF (-6.6 ps) on 22 endpoints, most of them fed from input pins such as
  ``cfg_req_wdata[26]`` and ``ret_valid[1]``
* ``electrical/port_buffers`` on ``scan_out[0]``

The hold repair at the tree had 5 ps of margin over estimated wires, which was not enough for the extracted ones.
``scan_out[0]`` is joined by the scan stitch to the net of the last flop of chain 0 (``ecc_saturated[2]``), and that
net also feeds an inverter, so no buffer stood between the port and the logic. The other three chain ends happened to
meet a buffer that repair had put on their nets.

Fix
---

The stage puts a ``BUFx2_ASAP7_75t_R`` between ``scan_out[0]`` and the flop's net, beside the port, and checks every
other port: every output must be driven by a buffer and every input must feed only buffers, or the stage stops.
Only ``scan_out[0]`` needed one. The buffer is added by the ECO stage rather than by the scan stitch, because a
change to the stitch script restarts the flow at global placement. Since the stage runs in every rebuild, a rebuild
from scratch also gets the buffer.

With the three corners loaded, ``repair_timing`` mended setup with 5 ps of margin (two cells swapped to a faster
Vt) and hold with 8 ps of margin over the SDC (328 buffers for 315 endpoints). Only the new and resized cells were
legalized, with every other cell locked (331 cells, at most 5.1 um of movement). The wires of the 665 nets that
touch them were destroyed, and the global router and the detailed router worked incrementally on them::

    eco: scan_out[0] was driven by ecc_saturated\[2\]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L), now by scan_out_0_port_buffer
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 328 hold buffers.

Note that the SDC must be read after the SPEF, because its port budgets count from the mean clock arrival. Read the
other way round, the flow showed SS hold 7 ps better than sign-off.

.. list-table:: Flow timing in the ECO session (ps)
   :header-rows: 1

   * - state
     - SS setup WNS
     - SS hold
     - TT hold
     - FF hold
     - area (um2)
   * - sign-off of ``route_slice_1``
     - -2.9
     - -5.4
     - -3.7
     - -6.6
     - 8,089
   * - routed, extracted (flow)
     - -2.9
     - -6.6
     - -4.5
     - -6.8
     - 8,089
   * - after repair, new nets unrouted
     - +6.0
     - +12.1
     - +10.4
     - +8.0
     - 8,113

What failed
-----------

The first run of the stage was killed by the kernel for lack of memory after 17 minutes of detailed routing. The
router held every wire of the routed database and grew past 17 GB at 6 threads, while other runs on the machine took
about 30 GB. The router's first pass also visits the whole die, however few nets changed, so that pass alone takes
about 20 minutes here. The stage now routes at 4 threads (``ECO_THREADS``).

The second run of the stage repeated the same repair exactly (same counts and slacks) and was still in detailed
routing when this record was written. Its routed result, the extracted timing after fill and the sign-off run of
the ECO'd partition (``build/signoff_slice_eco``) are therefore not in this record, and the figures above are from
the ECO session, with the new nets still unrouted.

The second run was then stopped with the session, during the router's first pass, so the stage did not complete.
It has to be run again (``make LEVEL=icm_slice abstract``) on a machine with the memory to itself.

A third run at 8 threads (``ECO_THREADS=8`` on the command line) repeated the repair and finished the router's first
pass in about 13 minutes with 644 violations; it was in the second pass when the session ended, so it did not complete
either::

    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 10% with 644 violations.
