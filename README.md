# Gascoyne-ICM

Gascoyne-ICM is the ingress credit manager for one quadrant, eight ingress ports, of a 32-port CXL 3 port-based-routing
switch, in ASAP7 at 800 MHz. Each port's flit parser hands it 64-bit descriptors of up to four messages. Every message is
checked against a credit pool for its egress port and virtual channel, debited, and answered with a grant mask, and the
egress ports return credits through the crossbar. The top, `icm_quadrant`, holds four hardened partitions `icm_slice`
(two ports and eight 64x64 register-file macros each) around a spine with the return aggregator and an AHB-Lite register
block.

![Placed top level, run place_1](runs/icm_quadrant_placed.png)

The design is **not signed off**. It is placed at both levels; clock trees, routing and the full sign-off runs are the
work in progress. `signoff/pending` lists every open sign-off item with its figure.

## Targets and results

| target | requirement | measured | run, commit |
|---|---|---|---|
| clock | 800 MHz (1.25 ns) at SS, 0.63 V, 100 C | placed WNS +29.6 ps partition, +10.5 ps top (ideal clock) | place_1, e05a1b8 |
| placed slack before the clock tree | no worse than -62 ps | met at both levels | place_1, e05a1b8 |
| throughput | one descriptor every 2.0 cycles per port | 2.000 (`bench_flit_interval_cycles`) | bench `test=workload`, 09e3abc |
| grant latency | at most 8 cycles | 7 (`bench_grant_latency_cycles`) | bench `test=latency`, 09e3abc |
| return to pool word | at most 10 cycles | 8 (`bench_return_latency_cycles`) | bench `test=latency`, 09e3abc |
| partition utilization | 54% starting | 54.0% at floorplan, 54.2% placed | place_1, e05a1b8 |
| channels between partitions | at most 10 um | 9.72 um | place_1, e05a1b8 |
| SLVT share | at most 35% of cells | 16.0% partition, 20.7% top own (synthesis) | synthesis, 09e3abc |
| cells | about 22,000 per partition, 14,000 top | 39,602 per partition, 24,740 top own | synthesis, 09e3abc |
| check loop slack | 50 ps at freeze | 447 ps alone at synthesis; not yet timed with wires | unit timing, 227d027 |
| hold, IR drop, DRC, LVS, flat timing | see the requirements | not run yet | |

The sizes and outline are larger than the plan's estimates because the netlist is; the plan (doc/plan.rst) explains
where the cells go.

## Closed and open

Closed: the specification (doc/interface.rst), plan (doc/plan.rst) and design review table (doc/design_review.rst);
the Python reference model and its 16 directed cases; RTL of both levels at full size; the self-checking bench (eleven
runs, passing at both levels through sign-off, with line and branch coverage above 90%); constraints for `func` and
`shift`; the flow through placement with scan chains at both levels.

Open: the mutant bars at both levels (listed in `signoff/pending`); clock trees, routing, GDS and the full sign-off runs;
flat timing across both levels; the project's own scan-shift and four-state reset simulations; IR drop; RTL freeze.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD
with OpenSTA, Yosys with `read_slang`, Verilator, KLayout, Python 3 and GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Test command

    make test

runs the model's unit tests and case check, the bench, coverage and mutants at both levels through
`signoff run --only lock,design,bench,coverage,mutants`, the partition's flow through global placement with its
constraint, floorplan and scan checks (each seen to fail on a bad input), and `signoff run --early` on both levels.
CI runs it through `.ci/run`.

## Layout flow

    make LEVEL=icm_slice dpl abstract     # partition through detailed placement, and its views
    make LEVEL=icm_quadrant dpl           # top with the four partitions as macros

Each stage saves a database in `build/LEVEL/` and is redone only when the content of its inputs changes.
