# Gascoyne-ICM

Gascoyne-ICM is the ingress credit manager for one quadrant, eight ingress ports, of a 32-port CXL 3 port-based-routing
switch, in ASAP7 at 800 MHz. Each port's flit parser hands it 64-bit descriptors of up to four messages. Every message is
checked against a credit pool for its egress port and virtual channel, debited, and answered with a grant mask, and the
egress ports return credits through the crossbar. The top, `icm_quadrant`, holds four hardened partitions `icm_slice`
(two ports and eight 64x64 register-file macros each) around a spine with the return aggregator and an AHB-Lite register
block.

![Routed partition icm_slice, run route_slice_5](runs/icm_slice_routed.png)

![Routed top icm_quadrant, run route_quadrant_7](runs/icm_quadrant_routed.png)

![Routed ECO partition, run eco_slice_10](runs/icm_slice_eco_routed.png)

The design is **not signed off**. Release 1.0 is commit 7286e1e: one `make signoff` from a clean checkout (run
release_2) rebuilt both levels of the frozen design and the late change, each equal to the builds behind the
recorded sign-off runs, and every check of all four configurations passes except the die-area goal and, at the tops,
`levels`, which follows from it. Those rows are pending (below), so with the release bars all four configurations
say SIGNOFF FAIL, and none says SIGNOFF PASS. Flat timing passes for both designs in `func` and `shift` at SS and FF.

## Release 1.0

Commit 7286e1e, run release_2 (`runs/release_2.rst`). `make signoff` ran in an empty clone with `build/` linked to an
empty folder and rebuilt everything in 2 hours 49 minutes. Its sign-off steps had been given `--release --record`,
which the command refuses, so those steps and flat timing (which needs their outputs) were run again on the same
builds with the release bars alone; no stage was rebuilt.

| configuration | verdict with the release bars | checks passed | failed, each a pending row |
|---|---|---|---|
| `icm_slice` | FAIL | 27 | die-area goal |
| `icm_quadrant` | FAIL | 27 | die-area goal, `levels` |
| `icm_slice_eco` | FAIL | 28 | die-area goal |
| `icm_quadrant_eco` | FAIL | 28 | die-area goal, `levels` |

Signed off: nothing, in the command's sense. Met at release: every other limit and goal of the four configurations
(figures in the table below, which release_2 repeated exactly), flat timing of both designs, and the project's own
checks (four-state, scan shift, SLVT share, utilization, channels, and each one's bad input).

Misses left in `signoff/pending`:

* Die area: 15,104 um2 (144.180 x 104.760 um) for each partition against 15,040 (143.532 x 104.760 um), and
  83,628 um2 for each top against 83,340. Cause: the netlist that keeps the RTL's register names, which the rtl
  check called for, is larger than the one the locked outline was taken from, and the specification fixes 54%
  starting utilization. The limit so misstates the requirement, and no layout attempt can meet both. What stands
  behind the figure: the earlier netlist routed in the locked outline (route_slice_1) failed the rtl check; the
  netlist with the RTL's names at 54% gives 144.180 um (route_slice_2 to route_slice_5, release_2); the locked
  outline with this netlist would start at 54.25% (the floorplan script's figure, not built).
* `levels` at both tops: a partition run that is not PASS leaves the top's check open.

## Targets and results

Figures at SS (0.63 V, 100 C) with 5% OCV unless stated. "Estimate" marks a figure that rests on ideal clocks,
estimated parasitics, the partition's abstract or the register file's typical-only view. "Sign-off" figures are from
the full `signoff run` of this commit's data. Release 1.0 (run release_2, commit 7286e1e) gave again, unchanged, every
figure below that a sign-off run, flat timing or an own check makes: slack, clock, IR drop, power, mutants, the bench's
throughput and latencies, cell counts, scan, SLVT share, starting utilization, channels and the late change's counts.
It did not measure the check-loop slack or the routed utilization, and the coverage percentages were not read from it
(its coverage check passed).

| target | requirement | measured | run, commit |
|---|---|---|---|
| clock, partition | 1.25 ns, setup and hold at SS and FF | setup +5.4 ps SS; hold +11.6 ps FF; latency 356 ps, skew 44 ps (own registers) | signoff_5 of route_slice_5, ce3da9d |
| clock, top | 1.25 ns | setup +33.7 ps SS, hold +7.9 ps FF (partition views); latency 402 ps, skew 18 ps (own registers) | signoff_6 of route_quadrant_7, d8c8b24 |
| flat timing, both levels | met | pass in `func` and `shift` at SS and FF: setup +10.6 ps SS, hold +8.1 ps FF | signoff_5 (partition) and signoff_6 (top), `make flat-timing`, d8c8b24 |
| clock offset between levels | partition mean within 40 ps of the top's | +19.1 to +20.4 ps at SS, +21.4 to +22.3 ps at FF; flop arrivals 368 to 440 ps in the top and 371 to 477 ps in the partitions at SS (flat) | signoff_6, `make flat-timing`, d8c8b24 |
| clock slew | 60 ps | partition 44.0 ps at TT (signoff_5); top 16.6 ps (signoff_6) | signoff_5, signoff_6 |
| check loop slack | 50 ps | +51.2 ps at the shared pool, +82.7 ps at the result registers, extracted | route_slice_1, 40ad643 |
| throughput | one descriptor every 2.0 cycles per port | 2.000 (`bench_flit_interval_cycles`) | bench `test=workload`, d488b18 |
| grant latency | at most 8 cycles | 7 (`bench_grant_latency_cycles`) | bench `test=latency`, d488b18 |
| return to pool word | at most 10 cycles | 8 (`bench_return_latency_cycles`) | bench `test=latency`, d488b18 |
| coverage | 90% of lines and branches | 99.7% lines, 99.3% branches | sign-off coverage, d488b18 |
| mutants | 85% of 30, 70% of 20 in control | top 30 and 18, partition 26 and 18; ECO top 30 and 18, ECO partition 27 and 19 | signoff_14, signoff_13, signoff_17, signoff_16 |
| partition utilization | 54% starting | 54.0% at floorplan, 57.0% routed | place_1, route_slice_1 |
| channels between partitions | at most 10 um | 9.72 um (routed top) | `make checks CHECK_STAGE=final` on route_quadrant_7 |
| SLVT share | at most 35% of cells | 8.2% partition, 9.3% top own, 8.4% in all (routed) | `make checks CHECK_STAGE=final` on route_slice_5 and route_quadrant_7 |
| scan shift | every chain shifts in order | pass: 4 chains of 6,414 flops in the partition and 4 of 3,412 in the top, routed netlists | `make scan-shift SCAN_STAGE=final` on route_slice_5 and route_quadrant_7 |
| routing | no DRC marker, no overflow | 0 router violations and no overflow at both levels; sign-off routing passes at both | route_slice_5, route_quadrant_6, signoff_5 |
| DRC | clean | pass at both levels on 171 of 851 windows at the top (the top's V6.S.1-2-3 markers of signoff_1 are gone with the redrawn grid) | signoff_5, signoff_6 |
| LVS, equivalence, crossings, gate-level simulation | clean | pass at both levels | signoff_5, signoff_6 |
| power, static IR drop | 1.0% partition, 2.0% top, 3% in all | partition 50.1 mW, 0.54% VDD, 0.47% VSS; top 207.6 mW, 1.09% VDD, 1.14% VSS (drop map `runs/icm_quadrant_drop.png`); sums 1.63% VDD, 1.61% VSS | signoff_5; the top's figures repeat in signoff_6 |
| port buffers | a buffer at every port | pass at both levels (the scan stitch buffers every `scan_out`) | signoff_5, signoff_6 |
| netlist against RTL | proved | pass at both levels, registers keep the RTL's names (run rtl_slice_1) | signoff_5, signoff_6 |
| slew and capacitance | Liberty limits | pass at both levels; the top's one miss of signoff_5 (325.6 ps against 320) is mended by the routed repair stage | signoff_5, signoff_6 |
| late change, partition | the same limits, [frozen] table and goals on what it touches | setup +16.6 ps SS, hold +10.1 ps FF, IR 0.54% VDD and 0.47% VSS, 50.3 mW; 5,810 cells added, 53 moved, 33,930 nets rerouted (sign-off's counts); wires inside the frozen wire box; mutants 27 of 30 and 19 of 20; OPEN on die area only | signoff_16 of eco_slice_10, f64c917 |
| flat timing, late change | met | pass in `func` and `shift` at SS and FF: setup +16.0 ps SS, hold +6.7 ps FF; offsets +19.0 to +20.9 ps | signoff_16 and signoff_17, `make flat-timing-eco`, f64c917 |
| late change, top | the same limits and [frozen] table | setup +33.7 ps SS, hold +7.9 ps FF, IR 1.10% VDD and 1.14% VSS (sums with the partition 1.63% and 1.62%), 208.5 mW; routing and DRC pass; no cell added, moved or rerouted; OPEN on `levels` and die area | signoff_17, f64c917 |
| die area (goal) | 15,040 um2 partition, 83,340 um2 top | 15,104 um2 (144.180 x 104.760 um) and 83,628 um2 (366.984 x 227.880 um) | signoff_5, signoff_6 |
| cells | about 22,000 per partition, 14,000 top | 40,036 per partition, 24,373 top own (synthesis, as sign-off counts them) | signoff_5 |

The sizes and outline are larger than the plan's estimates because the netlist is; the plan (doc/plan.rst) explains
where the cells go.

## Closed and open

Closed: the specification (doc/interface.rst), plan (doc/plan.rst), design review table (doc/design_review.rst) and
verification plan (doc/verification.rst); the Python reference model and its 17 directed cases; RTL of both levels at
full size; the self-checking bench (eleven runs) with coverage and mutants passing at both levels; constraints for
`func` and `shift`; scan, clock trees, routing, fill, GDS and views at both levels; full sign-off runs of both levels;
flat timing across both levels on the sign-off runs' netlists and parasitics; the project's own four-state, scan-shift,
SLVT, utilization, channel and flat-timing scripts.

RTL freeze: the RTL (`rtl/`, `macros/`) is frozen at commit 09e3abc. From here on an RTL change needs a reason from a
report, a review or a failing test, and the late change goes in as an ECO.

Open, each in `signoff/pending` with its figure:

* Die area: keeping the RTL's register names (the rtl fix) gives a larger netlist, so the outlines at 54% starting
  utilization are 15,104 um2 for the partition and 83,628 um2 for the top, against goals of 15,040 and 83,340. While
  the partition's run says OPEN for this, the top's `levels` check stays open too, and no run can pass with the
  release bars. The locked outline itself was not used: this netlist would start in it at 54.25% (the floorplan
  script gives exactly 143.532 x 104.760 um at a setting of 0.5425), off the specification's 54%.
* The late change: the protocol models, the reference model switch, the RTL and bench patches and their cases are
  in, and `make eco-bench` shows the cases failing on the frozen design and passing with the change. `make
  eco-route` patches, routes, repairs and trims the partition under obstructions that keep its wires inside the
  frozen partition's wire box, measures that box (stage eco_edge, which routes every net again if a wire is still
  outside), and mends any last setup or hold miss by threshold-voltage swaps, which change no wire (stage eco_swap).
  Run eco_slice_10: extracted, SS setup +16.6 ps and FF hold +10.1 ps, no slew or capacitance miss, no swap
  needed, the frozen clock tree kept, and an abstract inside the frozen one. It added 5,810 cells (5,099 of the patched logic), removed 3,452,
  resized 424, moved 53 and changed the wires of 30,479 of 46,579 nets (33,930 by sign-off's count). Its sign-off
  run (signoff_16) is OPEN on the die-area goal alone and is recorded. `make eco-top` found no miss against the ECO
  partition's views, so the top keeps its placement and wires and takes the ECO partition's abstract; its sign-off
  run (signoff_17) is OPEN on `levels` and the die-area goal alone and is recorded. ECO flat timing (`make
  flat-timing-eco` on signoff_16 and signoff_17) passes in `func` and `shift` at SS and FF: setup +16.0 ps at SS,
  hold +6.7 ps at FF, the partitions' mean flop arrival +19.0 to +20.9 ps from the top's.
* The frozen partition's routed repair stage was run again with the committed script on a copy of its routed
  database and gave the same `9_repair.odb` byte for byte (run eco_slice_5's record), so the partition's build
  stands for the committed scripts.
* Surviving mutants: bench checks in `test=latency` (returns to a bank's fifteenth live denial) and `test=limits`
  (an uncorrectable bank beside a restricted borrower) now catch three more. The mutants check alone (runs
  helper_mut) catches 26 of 30 and 18 of 20 at the partition, 30 of 30 and 18 of 20 at the top, 27 of 30 and 19 of 20
  at the ECO partition and 30 of 30 and 18 of 20 at the ECO top, all above the bars. The rest have no test that kills
  them; the verification plan's known weaknesses give the reasoning for each, none of it proved by a tool.
* `make signoff` also runs the two ECO configurations and ECO flat timing, with the release bars
  (`SIGNOFF_FLAGS`, whose default is `--release`; the command refuses `--record` beside it, since the release bars
  compare each figure with the record). Run release_2 made it from a clean checkout at 7286e1e.
* Both frozen levels were rebuilt from an empty build folder on a new machine (run rebuild_1): the final reports
  equal those of route_slice_5 and route_quadrant_7 and the committed pictures came out byte for byte, in 70 and 67
  minutes. The frozen chain of `make signoff` with the release bars (signoff_15) then failed only on the pending rows
  (die area at both levels, `levels` at the top); flat timing, four-state, scan shift, the own checks and the
  hand-off views passed.
* Two ways of shortening the late change's flow were tried and dropped: the trim routed under the edge obstructions
  with fresh global routes (eco_slice_7, SS setup -24.3 ps) and the trim's incremental route ended with congestion
  allowed (eco_slice_8, -190.4 ps), both after a repair that read its margin without the route stage's detailed
  route. The late change's scripts went back to those of eco_slice_6, and changed again in eco_slice_10 (below).
* The late change's database did not rebuild on this machine with eco_slice_6's scripts (run eco_slice_9): the
  patch's dead-gate sweep took its nets in Python's hash order, which changes from run to run, so every later stage
  could differ. The sweep now runs in name order with a fixed hash seed; two runs of the patch, route and repair
  stages gave the same databases, and a second full run gave the same final DEF and netlist (eco_slice_10). The
  trim restored six clock-tree cells' frozen masters in the order of their object handles (memory addresses); it
  now takes them by name, and the second run's trim and later stages, run again with that script, still gave the
  signed-off DEF and netlist byte for byte. The two runs' trim databases themselves differ in bytes for a reason
  not found; what they write does not.
* The own checks' bad inputs ran on this data: `make scan-shift-bad` found the two crossed chains (2 of 4 chains FAIL,
  427 flops out of place each) and `make checks-bad` found the all-SLVT partition, the half-size core and the 15.7 um
  channel; `make fourstate-bad` and `make flat-timing-bad` ran at signoff_5.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD
with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. `make model` needs Debian's `rumur` and a C
compiler; it runs outside CI.

## Test command

    make test

runs the model's unit tests and case check, the bench, coverage and mutants at both levels through
`signoff run --only lock,design,bench,coverage,mutants`, the four-state checks, the partition's flow through global
placement with its constraint, floorplan and scan checks (each seen to fail on a bad input), and `signoff run --early`
on both levels. The function tests and the flow run side by side. CI runs it through `.ci/run`; a clean clone on this
machine took 14 minutes with other runs beside it, and 22 minutes beside two detailed routes (runs at eac0522 and
at efb634f).

## Layout flow and sign-off

    make signoff                          # both designs to GDS and views, sign-off, flat timing and own checks
    make handoff                          # hand-off views of the frozen and the ECO design (see Hand-off)
    make LEVEL=icm_slice abstract         # partition to GDS, and its views from the routed database
    make LEVEL=icm_quadrant gds           # top with the four partitions as macros
    make fourstate scan-shift checks      # the project's own checks
    make flat-timing                      # flat timing across both levels, on sign-off's outputs
    make model model-bad                  # the protocol models, and the same models with planted faults
    make eco-sources eco-bench            # the late change's patched sources, and its cases on both designs
    make eco-route eco-top                # the late change on the routed partition, and the top re-timed with it

Each stage saves a database in `build/LEVEL/` and is redone only when the content of its inputs changes. Thread
counts are fixed for each level in `flow/config.mk`, because placement, repair and routing repeat exactly only at the
same count. `make signoff` builds the partition to its final database, then runs two chains side by side: the
frozen chain builds the top and runs the frozen design's sign-off, flat timing, own checks and hand-off views; the ECO
chain builds the late change's partition, waits for the top, re-times it beside the ECO partition's sign-off, and runs
the ECO top's sign-off, ECO flat timing and the ECO hand-off views. From a clean checkout on this machine (run release_2, 15 cores) the partition took 59 minutes,
the top 53, the frozen chain's own checks and views 29, and the late change's stages 1 hour 43 minutes beside the
top (route 32, repair 35, trim 31 minutes); the build ended after 2 hours 49 minutes. The four sign-off runs and flat
timing then took about 1 hour 30 minutes, the frozen and the ECO steps side by side. An earlier first clean run
(release_1) failed on a variable that sent the top's build into the partition's folder, since fixed.

## Hand-off

`make handoff` builds both designs and gathers their views, the frozen design in `build/handoff/LEVEL/` and the ECO
design in `build/handoff/eco/LEVEL/`. `make handoff-views` and `make handoff-eco-views` only gather, from builds that
are done. No view is committed.

* Each SDC is written by `write_sdc` from the level's final database, one mode a session, with both corners and the
  extracted parasitics loaded as sign-off loads them. It sources no file, states its units, and gives every port
  budget as a number against the register whose clock arrival stands for the mean (`-reference_pin`).
* The hand-off then reads each SDC back with only the hand-off netlist and SPEF, the kit's Liberty and, at the top,
  the partition's slow view. Any warning fails it, except the black boxes that the reader makes of fill, decap and
  tap cells, which have no Liberty.
* The kit's extraction rules have one corner, so one SPEF for each level serves SS, TT and FF.
* The ECO top is the frozen top re-timed against the ECO partition's views (`make eco-top`). Its database, DEF,
  netlist and SPEF are the frozen top's unless that timing shows a miss, and its GDS merges the ECO partition's layout.

| file, in each level's folder | content | frozen design made by | ECO design made by |
|---|---|---|---|
| `icm_slice/final.gds` | partition layout | `make LEVEL=icm_slice abstract` | `make eco-route` |
| `icm_slice/final.v` | partition netlist, routed | same | same |
| `icm_slice/icm_slice.spef` | partition parasitics | same | same |
| `icm_slice/icm_slice.lef` | partition abstract | same | same |
| `icm_slice/icm_slice_{slow,typical,fast}.lib` | partition timing views, SS, TT, FF | same | same |
| `icm_slice/icm_slice_{func,shift}.sdc` | partition constraints | `make handoff-views` | `make handoff-eco-views` |
| `icm_slice/icm_slice_budgets_{func,shift}.sdc` | partition port budgets alone (plan, Port budgets) | same | same |
| `icm_quadrant/final.gds` | top layout, the four partitions merged | `make LEVEL=icm_quadrant gds` | `make eco-top` |
| `icm_quadrant/final.v` | top netlist, partitions as macros | same | same |
| `icm_quadrant/icm_quadrant.spef` | top parasitics | same | same |
| `icm_quadrant/icm_quadrant_{func,shift}.sdc` | top constraints | `make handoff-views` | `make handoff-eco-views` |

State:

| design | state | run |
|---|---|---|
| frozen | every file built and gathered; each SDC read back without a warning, the top's `func` at SS with +33.7 ps of setup and +28.4 ps of hold slack and the partition's with +5.4 and +21.3 ps, as the flow's final reports give | route_slice_5, route_quadrant_7, `make handoff-views`; built again in release_2 |
| ECO | every file built and gathered (`make eco-route`, `make eco-top`, `make handoff-eco-views`); each SDC read back without a warning | eco_slice_10, signoff_16, signoff_17; built again in release_2 |
