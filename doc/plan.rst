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
   * - partition
     - ``icm_slice``
     - two ingress ports, eight ``fakeregfile_64x64`` macros
     - 22,000
   * - top
     - ``icm_quadrant``
     - four partitions, return aggregator, register block
     - 14,000 of its own

The partition instances are ``u_slice_sw`` (R0), ``u_slice_nw`` (MX), ``u_slice_se`` (MY) and ``u_slice_ne`` (R180).
Ingress ports 0 and 1 go to SW, 2 and 3 to NW, 4 and 5 to SE, 6 and 7 to NE. ``RETURN_QUEUE_DEPTH`` is the return queue
depth per bank, 4 by default and accepted from 2 to 8. It is a default of ``icm_slice`` and is never overridden at an
instance.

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
