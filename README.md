# Gascoyne-ICM

Gascoyne-ICM is the ingress credit manager for one quadrant, eight ingress ports, of a 32-port CXL 3 port-based-routing
switch, in ASAP7 at 800 MHz. Each port's flit parser hands it 64-bit descriptors of up to four messages. Every message is
checked against a credit pool for its egress port and virtual channel, debited, and answered with a grant mask, and the
egress ports return credits through the crossbar. The top, `icm_quadrant`, holds four hardened partitions `icm_slice`
(two ports and eight 64x64 register-file macros each) around a spine with the return aggregator and an AHB-Lite register
block.

![Routed partition icm_slice, run route_slice_1](runs/icm_slice_routed.png)

The design is **not signed off**. The partition is routed to GDS and has been through most of a full sign-off run; the
top is placed on the partition's views and its clock tree and routing are in progress. The open items are listed below
and in `signoff/pending` once each level has a complete sign-off run.

## Targets and results

Figures at SS (0.63 V, 100 C) with 5% OCV unless stated. "Estimate" marks a figure that rests on ideal clocks,
estimated parasitics, the partition's abstract or the register file's typical-only view.

| target | requirement | measured | run, commit |
|---|---|---|---|
| clock, partition | 1.25 ns, setup and hold at SS and FF | setup -2.9 ps (1 endpoint), hold -6.6 ps at FF (22 input-pin endpoints), extracted | sign-off of route_slice_1, 40ad643 |
| clock, top | 1.25 ns | +4.1 ps setup, hold +24.7 ps SS, +9.3 ps FF at global route (estimate, partition views) | route_quadrant_1, 7e8e44d |
| placed slack before the clock tree | no worse than -62 ps | +29.6 ps partition, +10.5 ps top (estimate) | place_1, e05a1b8 |
| check loop slack | 50 ps | +51.2 ps at the shared pool, +82.7 ps at the result registers, extracted | route_slice_1, 40ad643 |
| throughput | one descriptor every 2.0 cycles per port | 2.000 (`bench_flit_interval_cycles`) | bench `test=workload`, d488b18 |
| grant latency | at most 8 cycles | 7 (`bench_grant_latency_cycles`) | bench `test=latency`, d488b18 |
| return to pool word | at most 10 cycles | 8 (`bench_return_latency_cycles`) | bench `test=latency`, d488b18 |
| coverage | 90% of lines and branches | 99.7% lines, 99.3% branches | sign-off coverage, d488b18 |
| mutants | 26 of 30, 14 of 20 in control | top 30 and 18, partition 26 and 17 | sign-off mutants, d488b18 |
| partition utilization | 54% starting | 54.0% at floorplan, 57.0% routed | place_1, route_slice_1 |
| channels between partitions | at most 10 um | 9.72 um | place_1, e05a1b8 |
| SLVT share | at most 35% of cells | 10.9% partition, 13.3% top own, 11.2% in all (placed) | `make checks`, 0c63b15 |
| routing | no DRC marker, no overflow | partition: 0 router violations, no overflow | route_slice_1, 40ad643 |
| LVS, equivalence, structure, crossings | clean | pass (partition) | sign-off of route_slice_1, 40ad643 |
| port buffers | a buffer at every port | `scan_out[0]` has none (partition) | sign-off of route_slice_1, 40ad643 |
| DRC deck, power, static IR drop | 3% per rail (1.0% partition, 2.0% top) | not run yet | |
| flat timing across both levels | met | script ready; only run on placed data (estimate): func SS -18.2 ps, FF hold -5.5 ps | `make flat-timing`, ced2d5d |
| cells | about 22,000 per partition, 14,000 top | 39,602 per partition, 24,740 top own (synthesis) | synthesis, 09e3abc |

The sizes and outline are larger than the plan's estimates because the netlist is; the plan (doc/plan.rst) explains
where the cells go.

## Closed and open

Closed: the specification (doc/interface.rst), plan (doc/plan.rst), design review table (doc/design_review.rst) and
verification plan (doc/verification.rst); the Python reference model and its 16 directed cases; RTL of both levels at
full size; the self-checking bench (eleven runs) with coverage and mutants passing at both levels; constraints for
`func` and `shift`; the flow through placement at both levels and through routing and GDS for the partition; the
project's own four-state, scan-shift, SLVT, utilization, channel and flat-timing scripts.

Open:

* Partition timing: a few picoseconds of setup and hold at the pins, and the buffer missing at `scan_out[0]`. The
  scripted ECO stage `9_eco` (run eco_slice_1) repairs both on the routed database (setup +6.0 ps, FF hold +8.0 ps
  before the touched nets are routed again); its detailed route and the sign-off run after it have not finished.
* The partition's sign-off run did not finish its DRC, routing, power, IR-drop, gate-level and timing-constraint checks.
* Top: clock tree, routing, GDS and its sign-off run; flat timing on routed data; skew and insertion delay across levels.
* RTL freeze has not been declared.
* The late change (reserved shared header credits) is specified and its cases are planned, but it is not built.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD
with OpenSTA, Yosys with `read_slang`, Verilator, KLayout, Python 3 and GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Test command

    make test

runs the model's unit tests and case check, the bench, coverage and mutants at both levels through
`signoff run --only lock,design,bench,coverage,mutants`, the partition's flow through global placement with its
constraint, floorplan and scan checks (each seen to fail on a bad input), and `signoff run --early` on both levels.
CI runs it through `.ci/run`; on this machine it took 37 minutes (run at bb30ef7).

## Layout flow

    make LEVEL=icm_slice abstract         # partition to GDS, and its views from the routed database
    make LEVEL=icm_quadrant dpl           # top with the four partitions as macros
    make fourstate scan-shift checks      # the project's own checks
    make flat-timing                      # flat timing across both levels, on sign-off's outputs

Each stage saves a database in `build/LEVEL/` and is redone only when the content of its inputs changes.
