# Gascoyne-ICM

Gascoyne-ICM is the ingress credit manager for one quadrant, eight ingress ports, of a 32-port CXL 3 port-based-routing
switch, in ASAP7 at 800 MHz. Each port's flit parser hands it 64-bit descriptors of up to four messages. Every message is
checked against a credit pool for its egress port and virtual channel, debited, and answered with a grant mask, and the
egress ports return credits through the crossbar. The top, `icm_quadrant`, holds four hardened partitions `icm_slice`
(two ports and eight 64x64 register-file macros each) around a spine with the return aggregator and an AHB-Lite register
block.

![Routed partition icm_slice after its ECO, run eco_slice_2](runs/icm_slice_routed.png)

The design is **not signed off**. Both levels are routed to GDS and have had a full `signoff run` in both modes at
every corner (run signoff_1, on the partition of route_slice_1 and the top of route_quadrant_2). Their misses are
listed in `signoff/pending` and below. The partition's ECO, which repairs its slack and port buffer, is routed and
extracted (run eco_slice_2) but not yet signed off.

## Targets and results

Figures at SS (0.63 V, 100 C) with 5% OCV unless stated. "Estimate" marks a figure that rests on ideal clocks,
estimated parasitics, the partition's abstract or the register file's typical-only view. "Sign-off" figures are from
the full `signoff run` of this commit's data.

| target | requirement | measured | run, commit |
|---|---|---|---|
| clock, partition | 1.25 ns, setup and hold at SS and FF | setup -2.9 ps (1 endpoint); hold -5.4 ps SS, -3.7 ps TT, -6.6 ps FF (22 endpoints at input pins) | signoff_1 of route_slice_1, 7170f76 |
| clock, top | 1.25 ns | setup +0.1 ps, hold +6.6 ps (partition views) | signoff_1 of route_quadrant_2, 7170f76 |
| flat timing, both levels | met | func SS setup -2.9 ps, hold -4.1 ps; FF hold -5.6 ps (the partition's own misses) | signoff_1, `make flat-timing`, f60b559 |
| clock offset between levels | partition mean within 40 ps of the top's | -18.5 and -14.1 ps (SS, flat) | signoff_1, `make flat-timing`, f60b559 |
| clock slew | 60 ps | partition 82.2 ps at TT on one leaf net (52 pins); top passes | signoff_1, 7170f76 |
| check loop slack | 50 ps | +51.2 ps at the shared pool, +82.7 ps at the result registers, extracted | route_slice_1, 40ad643 |
| throughput | one descriptor every 2.0 cycles per port | 2.000 (`bench_flit_interval_cycles`) | bench `test=workload`, d488b18 |
| grant latency | at most 8 cycles | 7 (`bench_grant_latency_cycles`) | bench `test=latency`, d488b18 |
| return to pool word | at most 10 cycles | 8 (`bench_return_latency_cycles`) | bench `test=latency`, d488b18 |
| coverage | 90% of lines and branches | 99.7% lines, 99.3% branches | sign-off coverage, d488b18 |
| mutants | 85% of 30, 70% of 20 in control | top 30 and 18, partition 26 and 17 | sign-off mutants |
| partition utilization | 54% starting | 54.0% at floorplan, 57.0% routed | place_1, route_slice_1 |
| channels between partitions | at most 10 um | 9.72 um (routed top) | `make checks CHECK_STAGE=final`, f60b559 |
| SLVT share | at most 35% of cells | 10.5% partition, 12.1% top own, 10.7% in all (routed) | `make checks CHECK_STAGE=final`, f60b559 |
| scan shift | every chain shifts in order | pass: 4 chains of 6,422 flops in the partition and 4 of 3,415 in the top, routed netlists | `make scan-shift SCAN_STAGE=final` |
| routing | no DRC marker, no overflow | 0 router violations and no overflow at both levels; sign-off routing passes | route_slice_1, route_quadrant_2 |
| DRC | clean | partition passes (deck on 36 of 165 windows); top 23,197 V6.S.1-2-3 markers in its grid's M6 to M7 vias | signoff_1, 7170f76 |
| LVS, equivalence, crossings, gate-level simulation | clean | pass at both levels | signoff_1, 7170f76 |
| power, static IR drop | 1.0% partition, 2.0% top | partition passes at 51.0 mW; top 3.22% VDD, 3.79% VSS with the partitions' power (211 mW in all) | signoff_1, 7170f76 |
| port buffers | a buffer at every port | partition `scan_out[0]`, top `scan_out[1]` to `[3]` have none | signoff_1, 7170f76 |
| netlist against RTL | proved | top passes; partition fails on 914 of 5,396 registers with no register map | signoff_1, 7170f76 |
| cells | about 22,000 per partition, 14,000 top | 39,602 per partition, 24,740 top own (synthesis) | synthesis, 09e3abc |

The sizes and outline are larger than the plan's estimates because the netlist is; the plan (doc/plan.rst) explains
where the cells go.

## Closed and open

Closed: the specification (doc/interface.rst), plan (doc/plan.rst), design review table (doc/design_review.rst) and
verification plan (doc/verification.rst); the Python reference model and its 16 directed cases; RTL of both levels at
full size; the self-checking bench (eleven runs) with coverage and mutants passing at both levels; constraints for
`func` and `shift`; scan, clock trees, routing, fill, GDS and views at both levels; full sign-off runs of both levels;
flat timing across both levels on the sign-off runs' netlists and parasitics; the project's own four-state, scan-shift,
SLVT, utilization, channel and flat-timing scripts.

RTL freeze: the RTL (`rtl/`, `macros/`) is frozen at commit 09e3abc. From here on an RTL change needs a reason from a
report, a review or a failing test, and the late change goes in as an ECO.

Open, each in `signoff/pending` with its figure:

* Partition slack and `scan_out[0]`: the ECO stage `9_eco` repairs both and now routes every signal net again, clean
  (run eco_slice_2). After fill and extraction the flow reads +0.7 ps setup at SS and +5.2 ps hold at FF. The ECO'd
  partition has not yet had its sign-off run, and the top's views and flat timing are still those of route_slice_1.
* Partition clock slew: one leaf net of the tree spans 42 x 40 um along the grant outputs.
* Partition netlist against RTL: the proof finds no partner for 1,094 RTL registers, which synthesis merged or renamed.
* Top port buffers on `scan_out[1]` to `[3]`: the ECO stage adds them, and its routing stopped with DRT-1231 as well.
* Top DRC and IR drop: the grid's M6 to M7 vias break V6 spacing (23,197 markers), and the drop over the partitions
  is 3.2% on VDD and 3.8% on VSS against 2%. Both need the top's grid redrawn, which rebuilds the top from its grid.
* The top's `levels` check waits for a passing partition run. `runs/signoff.csv` (the `record` check) is written from
  the first full run after the ECO.
* The late change (reserved shared header credits) is specified and its cases are planned, but it is not built.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD
with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Test command

    make test

runs the model's unit tests and case check, the bench, coverage and mutants at both levels through
`signoff run --only lock,design,bench,coverage,mutants`, the four-state checks, the partition's flow through global
placement with its constraint, floorplan and scan checks (each seen to fail on a bad input), and `signoff run --early`
on both levels. CI runs it through `.ci/run`; on this machine it took 37 minutes (run at bb30ef7).

## Layout flow and sign-off

    make signoff                          # both levels to GDS and views, sign-off, flat timing and own checks
    make handoff                          # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff
    make LEVEL=icm_slice abstract         # partition to GDS, and its views from the routed database
    make LEVEL=icm_quadrant gds           # top with the four partitions as macros
    make fourstate scan-shift checks      # the project's own checks
    make flat-timing                      # flat timing across both levels, on sign-off's outputs

Each stage saves a database in `build/LEVEL/` and is redone only when the content of its inputs changes. Thread
counts are fixed for each level in `flow/config.mk`, because placement, repair and routing repeat exactly only at the
same count. `make signoff` takes several hours.
