Gascoyne-ICM plan
=================

Gascoyne-ICM is the ingress credit manager for one quadrant, eight ingress ports, of a 32-port CXL 3 switch. It is built
in ASAP7 and runs at 800 MHz. Four hardened partitions ``icm_slice``, each serving two ingress ports with eight SRAM
macros, stand in two mirrored pairs on either side of a spine. The spine holds the top's own logic, the return aggregator
and an AHB-Lite register block, in ``icm_quadrant``. What is seen at the ports and registers is specified in the
Gascoyne-ICM interface specification. This note covers the structure, the schedules, the clocking and the floorplan, and
derives the main sizes and margins.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
     - cells (plan)
     - cells (first synthesis)
   * - partition
     - ``icm_slice``
     - two ingress ports, eight ``fakeregfile_64x64`` macros
     - 22,000
     - 41,384 at depth 4, 39,602 at depth 2
   * - top
     - ``icm_quadrant``
     - four partitions, return aggregator, register block
     - 14,000 of its own
     - 24,740 of its own

The partition instances are ``u_slice_sw`` (R0), ``u_slice_nw`` (MX), ``u_slice_se`` (MY) and ``u_slice_ne`` (R180).
Ingress ports 0 and 1 go to SW, 2 and 3 to NW, 4 and 5 to SE, 6 and 7 to NE. ``RETURN_QUEUE_DEPTH`` is the return queue
depth per bank, 2 by default, 2 to 8 accepted. It is a default of ``icm_slice`` and is never overridden at an instance.
Both levels came out far above the plan's estimates. In the partition the denial-shadow tables (16 entries in each of
the eight banks, about 9,200 cells) and the enables of some 6,400 flops account for most of the difference, and in the
top the 32 two-entry skid buffers (about 8,800 cells). No depth reaches the estimate, so the default is the smallest
accepted depth, which comes nearest to it. Both levels stay inside the specification's cell limits (44,000 and 28,000).

Partition pipeline
------------------

Each port has an intake, four banks and a shared pool. A bank holds one ``fakeregfile_64x64`` (64 words of 64 bits, one
read and one write port, both on ``clk``) behind the wrapper ``icm_pool_ram``, with its read-modify-write pipeline and
its return queue beside it.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
     - registered at its end
   * - 0
     - accept
     - descriptor valid and ready at the pin
     - descriptor, arrival stamp
   * - 1
     - decode
     - slot decode, bank steering, split into waves
     - per-bank op
   * - 2
     - issue
     - debit wave, else configuration op, else return queue head; SRAM read address
     - in the macro
   * - 3
     - read
     - SRAM access (218 ps typical, 10% derate on the typical-only view)
     - raw word
   * - 4
     - correct
     - syndrome and correction, forwarding and shadow selects
     - corrected word, selects
   * - 5
     - check
     - forward mux, dedicated and shared checks, new counts, grant bit
     - result word, grant bit
   * - 6
     - write
     - encode, SRAM write; grant bits gathered at the port's outer edge
     - grant output

The check stage closes a one-cycle loop per port. The result register feeds the forward mux of the next check of the same
word, and the four banks' shared checks share the port's balance. By gate count it needs about 1.1 ns at the slow corner
in RVT cells, so we build it in LVT and SLVT cells and place the banks close to the shared pool. It must keep 50 ps of
setup slack at freeze, because the late change adds gates to it.

Schedules
---------

Grant latency
~~~~~~~~~~~~~

A descriptor transferred at a partition pin in cycle a is decoded in a+1, issued in a+2, read in a+3, corrected in a+4,
checked in a+5 and written in a+6, and its grant is at the pin in a+7. The requirement is eight cycles, so one cycle is
spare. Descriptors and grants cross the top through buffers only, so the same figures hold at the top's pins. A second
message in one bank adds a cycle, and so does a slot given to a return, which counts as contention.

Throughput
~~~~~~~~~~

A port accepts one descriptor every two cycles. With four messages in distinct banks each bank then debits in every
other cycle and has a free slot in between for a return or a configuration op. A x8 link at 64 GT/s delivers a 256-byte
flit about every 4 ns, or every 3.2 cycles at 800 MHz, so two cycles leave a third of margin. The bench's workload
measures exactly 2.0 cycles, the bound, because the two-cycle rule has no slack to give.

Return latency
~~~~~~~~~~~~~~

A return transferred at a top pin in cycle t is held in the skid buffer (t), arbitrated (t+1) and registered at the
partition pin (t+2). An empty queue is bypassed, so the return issues in t+3, is read in t+4, corrected in t+5 and checked
in t+6, and its word is written at the end of t+7. The requirement is ten cycles, so two are spare. The plan's first
schedule enqueued every return, which costs one more cycle. Under the heaviest debit load in its bank a return waits at most two further
slots (two debits in a row), and each return queued ahead of it adds up to three cycles.

Clocking and reset
------------------

There is one clock, ``clk``, at 1.25 ns in mode ``func`` and 10 ns in mode ``shift``. Both SRAM clocks and the AHB-Lite
interface run on it, and there is no asynchronous input. ``rst_n`` arrives synchronized from the quadrant's reset block
in the notch. Every register has a synchronous reset, because no ASAP7 scan flop has an asynchronous one. The reset is
pipelined two stages in the top and two in each partition. The AHB-Lite interface registers take ``rst_n`` at the pin.

One ``ICGx1_ASAP7_75t_R``, behind the wrapper ``icm_clock_gate``, gates each bank pipeline (enabled while an op is in
flight) and each return queue (enabled on enqueue or dequeue). The local reset is ORed into every enable, so that gated
registers see their synchronous reset. The gate's SE pin is ``scan_en``.

Floorplan
---------

Both levels are placed by our own OpenROAD scripts under ``make``. The floorplan, pin and scan steps are Python on
OpenDB and find the macros, ports and flops by query, so they follow the netlist without lists of names. Every figure
below is from the first full-size netlist of each level (39,602 cells in the partition) and is written again by the
floorplan step's log whenever synthesis changes.

Partition
~~~~~~~~~

The partition is sized for 54% starting utilization: standard cells, with every flop counted at the size of its scan
twin, plus the eight macros, over the core. The shape keeps the plan's aspect ratio of 1.39.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells with scan flops
     - 5,830 um2 (6,414 flops)
   * - macros
     - 8 x 234.1 um2 = 1,873 um2
   * - core
     - 142.020 x 100.440 um (372 rows)
   * - die
     - 144.180 x 104.760 um
   * - starting utilization
     - 54.00%

These are the netlist that keeps the RTL's register names, as the own utilization check and sign-off measured them
in the release run (release_3). The plan estimated 22,000 cells and 115 x 83 um. The netlist has 40,036 cells, so the
partition is 1.6 times the planned area and the top grows with it (see Top).

Some sizes are set by the grid rather than by area:

* Rows are 0.27 um and M4 tracks 0.048 um apart. The core has 8k+4 rows, so that the south macros (R0) and the north
  macros (MX) both put their M4 pins on tracks. The die is the core plus 1.08 um at the sides and 2.16 um at top and
  bottom, which keeps the row grid on the die origin.
* The die height is then 0.024 um above a multiple of the M4 pitch, which is twice the track offset. A pin on an M4 track
  stays on a track when the partition is mirrored about x (NW) or turned (NE).

Macros
~~~~~~

Each port's four banks form a row, port 0 on the north core edge and port 1 on the south edge, flush with the edge.
The macro pins are all on its left edge on M4, and the macro is never turned by 90 degrees, so each pin is reached along
M4. The north row is mirrored about x (MX), which keeps the pins on the west side. Each bank's pipeline sits in a column
beside its macro's pin edge. From west to east the core holds seven logic columns of equal width (15.42 um) between the
macros: intake and grant, bank 0, bank 1, the shared pool, bank 2, bank 3, and the return and configuration logic beside
the east pins. The shared pool is thus between banks 1 and 2, and no bank's pipeline is more than two columns from it.

.. list-table::
   :header-rows: 1

   * - port
     - banks 0 to 3, x of lower left (um)
     - y (um)
     - orientation
   * - 0
     - 31.914, 55.674, 94.878, 118.692
     - 74.600
     - MX
   * - 1
     - 31.914, 55.674, 94.878, 118.692
     - 2.160
     - R0

Each macro has a 1.08 um keep-out on every side, in which no row is kept. Tap cells (``TAPCELL_ASAP7_75t_R``) stand
every 30 um along each row, in a checkerboard, and also end every row piece. The short rows beside the macros therefore
have a tap at each end.

Pins
~~~~

Signal pins are on M4 at the die edge, two tracks (0.096 um) apart. The partition has no pin on the north or south edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - placement
   * - west
     - ``desc_*``, ``grant_*`` (142)
     - port 0 centred in the north half, port 1 in the south half
   * - east
     - ``clk``, ``rst_n``, ``scan_*``, ``cfg_*``, ``ret_*``, ``ecc_*`` (230)
     - from the north end down to y = 80.5 um, 22 um in all

The north end of the east edge is the end nearest the die's horizontal centre line for SW, and so for all four copies.
The supply pins are the M6 straps (see Power).

Top
~~~

The top places the four partitions as hard macros with ``place_macro``, which keeps the mirrored copies on track.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - die
     - 366.984 x 227.880 um (plan 310 x 186; release_3)
   * - margins at the west, east and south edges
     - 4.32 um
   * - channel between north and south partitions
     - 9.72 um
   * - spine
     - x from 148.500 to 218.484 um (69.984 um wide)
   * - notch
     - the spine's width, 75.87 um tall (a third of the height), at the north end of the spine
   * - partitions
     - SW (4.32, 4.32) R0, NW (4.32, 118.80) MX, SE (218.484, 4.32) MY, NE (218.484, 118.80) R180

The margins and the channel are multiples of the M4 pitch as well as of the row height, except that the channel is 9.72
um (36 rows) rather than 10 um. The partition height is 0.024 um off the M4 pitch, and a channel with the same offset
puts the north pair's origin back on it.

Nothing of ours is in the notch: its rows are cut, a placement blockage covers it, and an obstruction on every routing
layer keeps signals and the power grid out. A row whose top edge touches the notch is cut too, so that no rail runs along
the obstruction. The spine's logic therefore lies in its lower two-thirds.

Top pins
~~~~~~~~

* Descriptors and grants are on the outer west and east edges, on M4, each at the height of the partition pin that it
  feeds. Every one of these wires crosses the 4.32 um margin straight, where its port buffer sits.
* Returns, AHB-Lite and scan (867 pins) are on the south edge under the spine. M5 gives a slot every two tracks
  (0.096 um) and M7 every three (0.192 um), merged by position. The 68 um between 1 um insets hold 1,063 slots, so 18%
  are spare. Returns run from west to east by egress port, followed by AHB-Lite and scan.
* ``clk`` and ``rst_n`` are on M7 on the notch's south edge, at the spine's centre line.

The core starts 4.32 um above the south edge. That strip is the pin band: it holds no row and no supply strap, so all
867 pins reach the spine's input registers without crossing a vertical strap.

Scan chains
~~~~~~~~~~~

Every flop is swapped for its scan twin (``SDFHx*``) by our own script after the power grid, before global placement.
``SDFH`` has only an inverted output, as does the ``DFFHQN`` that synthesis maps to, so the swap keeps the function. A
flop with a true output would get an inverter on its data input, and none does in the current netlist.

After global placement each level is cut into four chains of equal length, as horizontal bands from north to south.
Inside a band the chain runs through strips ten rows tall, alternately east and west, starting at the east edge where
the scan pins are. The chain is stitched from ``scan_in[i]`` through SI and QN to ``scan_out[i]``, replacing the
constant that the RTL ties to ``scan_out``. Each flop inverts the shifted data, so a chain of n flops delivers its input
at ``scan_out`` after n cycles, inverted when n is odd. The order and lengths are written to ``scan_chains.txt`` beside
the databases. The partition's chains hold 1,605 and 1,606 flops. The top's own flops form four chains on
``scan_in[3:0]``, and the partitions' chains keep their own top pins.

Power
-----

Partition grid
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on every row boundary
     - 0.018
     - 0.54
   * - M5
     - vertical straps, VDD and VSS
     - 0.12
     - 5.4
   * - M5 over macros
     - straps joining each macro's M4 bars
     - 0.12
     - 2.16
   * - M6
     - horizontal straps to the die edge, which are the supply pins
     - 0.288
     - 5.4

The partition routes signals on M2 to M6 and has no shape above M6, so the top can drop onto the M6 supply pins from M7
anywhere over it. Static IR drop inside the partition, fed at its M6 pins, is 0.54% on VDD and 0.47% on VSS at
50.1 mW (run release_3, as in signoff_5), against its share of 1.0% of the supply.

Top grid
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails in the spine, the channel and the margins
     - 0.018
     - 0.54
   * - M7
     - vertical straps over everything, joining the partitions' M6 pins and the rails
     - 0.544
     - 10.667 (from the die width)
   * - M8
     - horizontal mesh
     - 2.0
     - 6.0
   * - M9
     - vertical mesh
     - 2.0
     - 6.0

The M7 pitch is derived from the die so that a strap pair falls in both the west and the east margin, whose short rows
would otherwise float. The die width less 4.3 um is split into the whole number of steps nearest to 10.8 um, which gives
10.667 um on the 366.984 um die. Vias between the partitions' M6 and the M7 straps are placed at a cut pitch of
0.078 um, and between M8 and M9 at 0.114 um, because pdngen's default arrays break the deck's cut spacing there. M8 and
M9 get a resistance (8.4 and 8.9 mohm per square) before the grid check, because the platform gives them none.

Bumps
~~~~~

The quadrant is fed from bumps on a 50 um grid for each rail, VDD and VSS staggered by 25 um in both directions. Bumps
whose 16 um pad would leave the die or touch the notch are left out, which leaves 33 VDD and 30 VSS bumps. A bump is
modelled as points every 2 um along each M9 strap of its own net under its pad (670 points for VDD, 650 for VSS). The
flow writes these points to ``power_sources.toml`` beside the top's databases, for the sign-off configuration's
``power.sources``, and makes the same strap pieces the top's supply pins, because pdngen would stretch pins of its own
to the die edge and across the south pin band. The drop from the bumps, with the four partitions drawing their
50.1 mW each, is 1.09% on VDD and 1.14% on VSS (run release_3, as in signoff_5; drop map ``runs/icm_quadrant_drop.png``, drawn from release_3's voltage files) against its share
of 2.0%; with the partition's own drop the sums are 1.63% and 1.61% against 3%.

Clocking
--------

``clk`` enters the top on the notch's south edge at the spine's centre line, and each partition on the north end of
its inner edge, so all four partitions' clock pins face the spine below the notch. Placement is timed with ideal clocks:
no clock tree is built yet. The sixteen clock gates of a partition (``ICGx1_ASAP7_75t_R`` behind ``icm_clock_gate``),
one per bank pipeline and one per return queue, take ``scan_en`` on their SE pins in the RTL, and the scan step ties
every scan flop's SE to the same net.

Port budgets
------------

A port budget is the delay outside the level, counted from the mean clock arrival at the level's own registers. Both
levels are timed at the slow corner with 35 ps of setup and 8 ps of hold uncertainty and 5% derates (10% on the
typical-only register file). Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output carries 5 fF. In
``shift`` every port of either level has half the 10 ns period. ``scan_en`` switches only in ``shift``, so it is timed
there, setup and hold, into every SE pin. In ``func`` it is held low by case analysis, so the ``func`` figures for
``scan_*`` below bind ``scan_in`` and ``scan_out`` only.

Top
~~~

The top's budgets are the specification's, with minimum delays of 0.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - input (ps)
     - output (ps)
   * - descriptors and grants
     - ``desc_*``, ``grant_*``
     - 500
     - 500
   * - returns
     - ``ret_*``
     - 680
     - 680
   * - AHB-Lite
     - ``ahb_*``
     - 625
     - 625
   * - reset and scan
     - ``rst_n``, ``scan_*``
     - 625
     - 625

Partition
~~~~~~~~~

A partition port meets the top in one of two ways.

* Descriptors, grants and the partition's scan pins cross the top through buffers only. The top's part of such a path
  is its pin buffer and the repeater next to the partition (the 5 um margin holds them), about 35 ps each at the slow
  corner, and the offset between the top's mean clock arrival and the partition's, which the top's tree is built to
  keep under 40 ps. We allow it 100 ps, so the partition budget is the top's plus 100 ps. A descriptor then has
  1,250 - 35 - 600 = 615 ps from the partition pin to its register, which is next to the pin.
* Returns, configuration, ``cfg_enable``, ``rst_n`` and the error events join a partition register next to its pin to a
  top register in the spine. The 1,215 ps left after uncertainty are shared. Into the partition, the top needs its
  flop's clock-to-output (about 75 ps with the inverter after QN), up to 130 um of buffered wire from the spine to the
  inner pins (about 100 ps) and the clock offset. We give it 700 ps, and the partition keeps 515 ps from pin to
  register. Out of the partition, the top may have logic between the pin and its register (the aggregator's handshake,
  the error counters), so it gets 800 ps and the partition keeps 415 ps from its register to the pin.

.. list-table::
   :header-rows: 1

   * - interface
     - inputs
     - outputs
     - input (ps)
     - output (ps)
   * - descriptors and grants
     - ``desc_valid``, ``desc_data``
     - ``desc_ready``, ``grant_valid``, ``grant_mask``
     - 600
     - 600
   * - returns
     - ``ret_valid``, ``ret_data``
     - ``ret_ready``
     - 700
     - 800
   * - configuration, reset and error events
     - ``rst_n``, ``cfg_enable``, ``cfg_req_*``
     - ``cfg_rsp_*``, ``ecc_*``
     - 700
     - 800
   * - scan
     - ``scan_in``, ``scan_en``
     - ``scan_out``
     - 725
     - 725

Every minimum delay at the partition is -6 ps. The top's launch time is taken as zero, which leaves out at least one
clock-to-output or buffer delay at the fast corner, and the further 6 ps are the hold margin that the partition keeps at
its pins, because flat timing reads hold inside a partition up to 6 ps worse than the partition's timing view does. Once
the top is placed, the minimum input delays may rise to its measured launch times.

In ``shift`` the partition has half the period like the top. The top's pass-through buffers, about 70 ps, come out of
the 4,965 ps that such a path leaves, so we do not add them. Flat timing across both levels checks the sums in both modes.

The hand-off carries these budgets as an SDC for each mode (``icm_slice_budgets_func.sdc`` and
``icm_slice_budgets_shift.sdc``), the port delays, drives and loads of the partition's own SDC with every figure written
out as a number.

The flow names no mode. It times the ``func`` period with ``scan_en`` left free, so that hold repair also sees the
shift paths once the chains are stitched, and gives ``scan_en`` the whole cycle, because the clock gates' SE pins need
about 250 ps of setup at the slow corner. The partition's timing views are written with ``SDC_DRIVING_CELL=0`` in the
environment, which drops every ``set_driving_cell``, because the abstract otherwise counts the clock port's driver into
every arc and shows the top more hold than flat timing does.

Synthesis
---------

Each level is synthesized flat by Yosys from the SystemVerilog (``read_slang``), mapped to the ASAP7 slow-corner
libraries (SS, 0.63 V, 100 C). The top keeps each ``icm_slice`` as a hard macro with the ports of its RTL.

* Logic may use LVT, RVT and SLVT cells. There is no full-adder map and ``synth`` runs without its own ABC pass. Carry
  chains become a Kogge-Stone prefix network, and one ABC run maps everything with the flow's delay script at a
  1,250 ps target. The table below shows why, on the partition's first RTL at the slow corner with ideal clocks and no
  wires.
* Flops are LVT ``DFFHQNx1`` (x2 and x3 are allowed), which ``SDFH`` replaces after placement. ``DFFHQx4``, negative-edge,
  set-reset and latch cells are excluded, as are the platform's ``xp`` sizes, scan flops and clock gates.
* ``fakeregfile_64x64`` is a black box from its Liberty view, and the ``ICGx1_ASAP7_75t_R`` inside ``icm_clock_gate`` is
  kept as instantiated.
* Nets are split and flops named after the register they drive before flop mapping, so a flop keeps its RTL name and
  bit (``g_port[0].u_port.g_bank[3].u_bank.result_counts[13]$_SDFF_PP0_``) for equivalence and for the scan
  scripts.
* The run is repeatable: ABC's scratch folder is pinned to ``/tmp``, and a second run gives an identical netlist.
* The SLVT share is counted after each synthesis, and the run fails above 35% of the standard cells.

.. list-table:: Mapping of ``icm_slice``
   :header-rows: 1

   * - mapping
     - cells
     - area (um2)
     - SLVT
     - worst setup slack (ps)
   * - kit adder cells, RVT only
     - 41,041
     - 7,288
     - 0%
     - -831 (check stage into the result word)
   * - no adder cells, three flavors, ABC's own script
     - 42,387
     - 7,415
     - 8.2%
     - -13 (shared pool into the result word)
   * - no adder cells, three flavors, delay script (chosen)
     - 41,384
     - 7,398
     - 14.1%
     - +304 (``ret_ready`` port), +420 inside

The areas include the eight register files (1,835 um2). Flops are 27% of the partition's area and the logic saves
little by mapping for area, so we map for delay and leave the slack to placement and wires.

.. list-table:: First synthesis
   :header-rows: 1

   * - level
     - cells
     - flops
     - LVT
     - RVT
     - SLVT
     - area (um2)
     - worst setup slack at SS (ps)
   * - ``icm_slice``
     - 41,384
     - 6,782
     - 17.5%
     - 68.3%
     - 14.1%
     - 7,398
     - +304
   * - ``icm_quadrant``
     - 24,740
     - 3,415
     - 15.2%
     - 64.1%
     - 20.7%
     - 3,103
     - +142

Cells are standard cells with buffers and ties (3,165 and 3,141 buffers). The top's area and cells leave out the four
partitions, and its slack leaves out every path into or out of them until their timing views exist. The slack is at
synthesis, with ideal clocks and no wires. Both levels are above the plan's estimates (22,000 and 14,000 cells) and
within the specification's limits (44,000 and 28,000).
