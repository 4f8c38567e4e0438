The late change's rule mended, scan_en timed in shift; layout not finished
=========================================================================

Run ``eco_slice_11`` mended the late change's shared check in ``eco/rtl.patch``, timed ``scan_en`` in ``shift``,
added the own checks of the late change's design to ``make signoff``, and started the layout of both designs from an
empty build folder on a new machine (commits f13764e to the run record's). The layout did not get as far as the late
change's partition in the session (below), so nothing here is signed off.

Two livelocks in the released patch
-----------------------------------

With release 1.0.1's patch, a restricted header borrower was granted only if the balance covered every borrowing
bank's header need plus two, and every bank's data need. Two restricted requests of one descriptor that fit one at a
time then denied each other on every replay: port 0, shared header 7, egress 28 channel 3 and egress 29 channel 2
needing 3 each (``desc_data`` 0x0000_0000_F560_F1E0), answered 0000 at once and on every replay. The data rule did the
same to two whose data needs together passed the data balance. And an unrestricted bank counted every lower
unrestricted ask, so a lower request that the balance could not cover even alone (egress 4 needing 3 at a balance of
2, 0x0000_0000_8640_9060) denied a response that needs 2 on every replay, while a restricted request held 3 credits.

The patch now:

* drops from every other bank's sums a bank that the balance cannot cover on its own, for header or data, using the
  single-bank entries of the threshold table (a restricted header borrower needs two more);
* gives each restricted header borrower its own reserve set: its own needs, every lower asking bank and every higher
  unrestricted one, for header and for data. The highest granted restricted borrower counts every other granted bank,
  so the pool never lends more than it holds and at least two header credits stay after a restricted grant.

The reference model, the message model and the specification follow the rule. The new cases play the two inputs and
the data variants, with the parser replaying only the denied messages, in two bank orders each.

On the released patch (a copy at ba5000a's ``eco/rtl.patch`` with the current bench patch, ``signoff run --only
design,bench`` on a design file naming it), both new cases fail as they should::

    BENCH FAIL cycle 4195: port 0: descriptor 00000000f560f1e0 transferred in cycle 4188 granted 0000, expected 0001
    BENCH FAIL cycle 4195: port 1: descriptor 00000000f4a3f023 transferred in cycle 4188 granted 0000, expected 0001
    BENCH FAIL cycle 4195: port 2: descriptor 00000000fc60f4e0 transferred in cycle 4188 granted 0000, expected 0001
    BENCH FAIL cycle 4219: port 0: descriptor 0000000086409060 transferred in cycle 4212 granted 0000, expected 0010
    BENCH FAIL cycle 4219: port 1: descriptor 0000000086409021 transferred in cycle 4212 granted 0000, expected 0010
    BENCH FAIL cycle 4219: port 2: descriptor 0000000098608e40 transferred in cycle 4212 granted 0000, expected 0001

``late_random`` and the late copy of ``random_traffic`` fail there too, since the model's answers changed.

On the new patch:

======================================  =====================================================================
run                                     result
======================================  =====================================================================
``make eco-bench``                      design 14 of 14 and bench 15 of 15 at both ECO levels; on the frozen
                                        RTL the whole late-change run fails and every case fails or passes as
                                        its file says (``late_dedicated`` passes, the other ten fail)
unit tests                              71 pass; the four late-change tests that the new rule changed or added
                                        fail on the released model
``model/gen_cases.py --check``          17 case files in ``tests/cases`` and 14 in ``eco/cases`` match
``make model``                          ``message_late_change`` no error (1,323,496 states, 34 s);
                                        ``message_frozen`` and ``message_beyond_reserve`` end in the deadlock
``make model-bad``                      all seven damaged copies reported as expected (1 min 17 s);
                                        ``restricted_counted`` now also drops the cover-alone rule, and
                                        ``restricted_lower_only`` is new
``make fourstate-eco``                  pass at both levels on the patched RTL
======================================  =====================================================================

What the mend costs in the check loop
-------------------------------------

The cover-alone test puts a comparison in front of the select of each bank's shared result, so the check loop gets
longer. We timed the synthesized partition netlists at SS in ``func`` with ideal clocks and no wires (OpenSTA,
``sta``, the kit's SS Liberty and the register file's view, the partition's SDC), with the worst setup slack into the
loop's register groups as ``tests/checks/check_loop.tcl`` forms them::

    foreach lib $::env(LIBS) { read_liberty $lib }
    read_verilog $::env(NETLIST)
    link_design icm_slice
    set ::SIGNOFF_MODE func
    read_sdc constraints/icm_slice.sdc
    # then, for each group, find_timing_paths -to the D pins of the registers that the group's pattern names

==========================  ==========  ============  =========  =================
netlist                     balance     lent counts   results    standard cells
==========================  ==========  ============  =========  =================
frozen                      +434.1 ps   +470.1 ps     +432.9 ps  40,036
released patch              +418.5 ps   +476.0 ps     +435.3 ps  40,751
mended patch                +406.5 ps   +429.5 ps     +391.3 ps  40,464
mended, compares moved      +324.8 ps   +363.6 ps     +324.1 ps  43,335
==========================  ==========  ============  =========  =================

The mended patch is 44 ps slower into the result registers and 47 ps into the lent counts than the released one,
before placement. The released patch lost about 70 ps between this netlist and its routed, repaired database (+87.3
ps frozen against +16.6 ps with the change at the result registers, release_3), so the new late change will need the
ECO's repair and swap stages to close. A variant that compared each threshold with the balance plus the lent amounts
instead of with the available amount, to take the subtraction out of the loop, was slower still (last row) and was
dropped. The mended patch's ECO synthesis (``make eco-synth``) gave the same netlist as the one timed here.

scan_en in shift
----------------

Both SDCs now leave ``scan_en`` free in ``shift`` at its budget of 5 ns; ``func`` still holds it at 0. The flow's own
mode is unchanged, so it builds the same layout. On the frozen partition's global-route database (``8_grt.odb``) with
placement-estimated parasitics, in ``shift``, the paths from ``scan_en`` read::

    slow max  g_port[0].u_port.g_bank[0].u_bank.u_gate.u_gate/SE (ICGx1_ASAP7_75t_R)   slack 4102.54 (MET)
    slow min  config_data[2]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)                         slack   69.68 (MET)
    fast max  g_port[0].u_port.g_bank[0].u_bank.u_gate.u_gate/SE (ICGx1_ASAP7_75t_R)   slack 4447.92 (MET)
    fast min  g_port[0].u_port.g_bank[3].u_bank.u_shadow.sequence_number[15][1]$_DFFE_PP_/SE  slack 23.41 (MET)

These are estimates before routing. The flow already repaired hold with ``scan_en`` free, which is why nothing
misses.

The frozen partition's sign-off with the new constraints: a timing run with ``--record`` (``signoff run
signoff/icm_slice.toml --only timing --record``), then the release run (``make signoff-icm_slice``, the Makefile's
``--release``) on the rebuilt partition::

    SIGNOFF PASS icm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record moved in two figures only: ``exceptions`` from 2 to 1 (the case analysis in ``shift`` is gone) and
``timed_endpoints`` from 27,228 to 33,658. The 6,430 new endpoints are the SE pins of the 6,414 scan flops and the 16
clock gates, which no mode timed before. In ``shift`` the worst setup slack is +4,030.3 ps at SS, on the path from
``scan_en`` to port 0 bank 0's clock gate, and the worst hold slack +11.6 ps at FF, the same path as in ``func``,
since the shift clock now also times the capture paths. Every other figure is release_3's (``func`` setup +5.4 ps at
SS, hold +11.6 ps at FF, 50.06 mW, 0.537% drop). The top, rebuilt to release_3's digests (``final.odb`` 0f012dfb2c750d8a, ``final.v`` cd0b089084b09612, final
report SS setup +33.7 ps, FF hold +7.9 ps), went the same way: the timing record moved ``exceptions`` from 2 to 1 and
``timed_endpoints`` from 15,708 to 19,124 (3,416 more), and the release run (``make signoff-icm_quadrant``, after the
partition's, so ``levels`` read its PASS) says::

    SIGNOFF PASS icm_quadrant: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with ``shift`` setup +3,879.8 ps at SS and hold +7.9 ps at FF, and the other figures as in release_3 (``func``
setup +33.7 ps, 207.6 mW, 1.140% drop). Its DRC took 3,852 s of the run.

Flat timing of the frozen design on these sign-off runs' netlists and parasitics (``make flat-timing``)::

    # mode corner setup_wns setup_tns hold_wns hold_tns ... verdict
    func SS 10.6 0.0 27.1 0.0 ... PASS
    func FF 244.2 0.0 8.1 0.0 ... PASS
    shift SS 3802.3 0.0 27.1 0.0 ... PASS
    shift FF 4231.6 0.0 8.1 0.0 ... PASS
    FLAT TIMING PASS

``func`` is release_3's. ``shift`` setup fell from +4,390.7 to +3,802.3 ps at SS, because the flat ``scan_en`` path
from the top's port through the partition's tree to its clock gates is now timed; its hold is unchanged.

The frozen chain's other steps passed on the rebuilt databases: both hand-off folders' SDCs were written and read
back without a warning, and the ``shift`` SDCs hold no case analysis, so they give ``scan_en`` its 5 ns (the top's
``set_input_delay 5000.0000 ... -max ... [get_ports {scan_en}]``); the scan shift through the routed netlists (4
chains of 6,414 flops in the partition, 4 of 3,412 in the top, PASS); SLVT share 8.2%, 9.3% and 8.4%; starting
utilization 54.00%; channels 9.720 um. The committed layout pictures came out byte for byte, so none is committed
again.

The paths from ``scan_en`` alone, on the partition's final database
and SPEF with one corner loaded a session, give setup +4,030.3 ps at SS and hold +40.5 ps at FF (worst SE pin
``g_port[0].u_port.g_bank[3].u_bank.u_shadow.sequence_number[15][1]``), over 6,430 SE pins.

The layout on this machine
--------------------------

``build/`` was empty, so the frozen design was built from synthesis. The partition's stages took far longer than on
the machine of rebuild_1: detailed route 3,462 s against 1,555 s, at the same 8 threads and with nothing else of
size beside it, and the routed repair 55 minutes.

The partition was built with ``THREADS=8`` on the command line, where ``flow/config.mk`` gives it 4 (the router and
the routed repair use 8 in any case). Its final database and netlist still have release_3's digests (``final.odb``
db2a156c113b5d40, ``final.v`` 0df03de1825b7dfd), and its final report is release_3's (SS setup +5.4 ps, SS hold
+21.3 ps, FF hold +11.6 ps, 57.0%), so the new ``shift`` mode changed nothing in the layout and the thread count of
the placement stages changed nothing either. A make at 4 threads started the partition again from its floorplan,
since the stage stamps hold the thread count; it was stopped after global placement, and the stages were made again
at 8, which gave the earlier resize database byte for byte (``6_1_resize.odb`` ad414815475d358f), so every later
stage stood. The views and the top were made from there.

The late change's patch and route stages started on the rebuilt partition (``make eco-route``, 8 threads). The patch
moved 980 ends to new logic, added 5,541 cells and removed 4,289 dead gates, and ABC proved all 14,154 ends of the
patched database equal to the patched synthesis. Before the route, with placement estimates, the patched database
read -401.2 ps of SS setup, and the route stage's sizing took it to +1.3 ps with 396 new or resized cells; the
released patch read -461.6 ps and +6.1 ps with 279 cells at the same point (run eco_slice_3), and went on to close at
+16.6 ps. So the mended patch starts the closing stages about 5 ps behind the released one.

The route stage then routed every signal net clean (0 violations after its last iteration) and, extracted, read::

    stage: eco_routed     slow  setup WNS   -197.2 ps  TNS   -55457.4 ps  hold WNS    -47.2 ps
    stage: eco_routed     fast  setup WNS    185.4 ps  TNS        0.0 ps  hold WNS    -55.2 ps

against -186.9 ps (TNS -48,870.2 ps) and -51.9 ps of FF hold for the released patch at the same stage (run
eco_slice_4), which the repair, trim and swap stages took to +16.6 ps. The repair stage started on it with a setup
margin of 5.0 ps and had not ended when the session did.

Not done in this run, and why: the late change's ECO (``make eco-route``) and with it the late change's sign-off
runs, flat timing and own checks on its databases. At the partition's pace the ECO alone would have taken about five
hours, more than the session had left.
