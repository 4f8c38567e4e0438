Design review
=============

The plan was worked through case by case before design work started, against the requirements only, for ordinary
operation, for limits, errors and mode changes, and for the budgets. A second pass later took cases R11 to R15. Each row
gives the failing case, its severity, the fix now in the specification or the reason for none, and the test or run that
covers it. Runs named ``test=...`` are testbench runs, and ``case ...`` names a directed case played by the run
``test=cases``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Every message of every descriptor goes to egress port 0. With debits first, bank 0 never issues its return queue,
       the queue fills, ``ret_ready`` falls and the aggregator's held output blocks returns to other ports. Pools drain and
       an AHB pool-word read to bank 0 never completes.
     - high
     - A waiting return or configuration op takes the slot after at most two debits in a row, and the port's next wave
       waits a cycle. Returns and configuration ops drain at one every third cycle at least.
     - ``test=one_bank``
   * - R2
     - After the late change, with a shared header balance of 2, a restricted request in bank 0 needing 1 is denied, and a
       response in bank 1 needing 2 is denied too because the conservative check counts bank 0's request. Every replay
       repeats it, which is the deadlock the change guards against.
     - high
     - In the late change, other banks leave restricted borrowers out of their header sums, and a restricted borrow needs
       the balance less every borrowing bank's need to be at least 2. The check loop keeps 50 ps of slack at freeze.
     - late-change bench case ``late_r2`` (run ``test=late_change``; ``make eco-bench`` shows it failing on the frozen design and passing with the change); check-loop slack in the placement run record
   * - R3
     - Word {0,0} of bank 0 has a double-bit error. Slot 0 is denied and not written, but slot 1 to the same word forwards
       slot 0's result, is granted from the bad count and writes it back with fresh check bits, so the error vanishes and
       credits are created.
     - high
     - Every result carries a poison bit, and an op that forwards from a poisoned result is uncorrectable too. A return to
       a poisoned word is dropped and counted with its amount.
     - case ``ecc_double_bit``, ``test=ecc``
   * - R4
     - In the workload, descriptor n+2 reads a word at the edge where descriptor n writes it. The forward is right, but the
       syndrome of the undefined read raises false errors and denials.
     - high
     - Syndrome, correction, error events and the uncorrectable denial apply only when no forward is selected.
     - ``test=workload`` (zero error events, SRAM model returns X on a same-edge read and write)
   * - R5
     - After power-up most words decode as uncorrectable, so an initialization through the read-modify-write path drops
       its write, and the rest keep random borrowed counts.
     - high
     - Configuration writes ignore the read data and syndrome, write the dedicated counts, zero the borrowed counts and
       write fresh check bits.
     - four-state reset simulation from unknown memory contents (``make fourstate``); sign-off's gate-level simulation, which fills the register files at random, on the synthesized and final netlists of both levels (``gatesim``, passed in run ``signoff_5`` at both levels, in ``signoff_6`` at the top, in ``release_2`` and in ``release_3``, the release 1.0.1 run, at both levels of both designs)
   * - R6
     - ``rst_n`` rises at edge E0. The pipelined reset holds the register block until E2 while ``ahb_hreadyout`` is high,
       so a write sampled at E1 is lost.
     - high
     - The AHB-Lite interface registers and ``ahb_hreadyout`` take ``rst_n`` at the pin, and a transfer is held with wait
       states until the subsystem is out of reset.
     - ``test=reset``
   * - R7
     - A pool holds 10 data credits and the shared pool is empty. D1 needs 31 and is denied in cycle 5, D2 (accepted in
       cycle 2) needs 4 and is granted. The parser learns of D1's denial only after sending D2, so the channel's order
       breaks.
     - medium
     - A denial shadows its pool for later messages of descriptors offered up to the denied descriptor's grant, and the
       parser replays denied messages in order.
     - cases ``shadow_in_descriptor``, ``shadow_across_descriptors``
   * - R8
     - A pool has borrowed 10, held by the egress port. A second initialize writes borrowed 0 and reloads the shared pool,
       and the later return of 10 goes to the dedicated count, creating credits.
     - medium
     - The initialize command is accepted once per reset and answered with ERROR after that. A subsystem reset needs the
       egress ports' credit state reset with it. Dedicated counts saturate with an error event.
     - cases ``init_once``, ``init_during``, ``reset_mid_traffic``; ``test=reset``
   * - R9
     - The kit's abstract counts the clock port's driving cell into every arc, so the top reads about 23 ps more hold than
       flat timing at some 900 partition inputs.
     - medium
     - Views written one corner per session from an SDC without ``set_driving_cell``, 6 ps of hold margin at partition
       pins, the top's tree aimed at the partitions' insertion delay, partition minimum input delays from the top's
       launch times.
     - ``make flat-timing`` at SS and FF in ``func`` and ``shift`` on the routed netlists and SPEF of both levels (run ``signoff_6``: passes in both modes at SS and FF, FF hold +8.1 ps, again in ``release_2`` and ``release_3`` (release 1.0.1), and +6.7 ps with the late change there; run ``signoff_5`` had missed ``func`` at SS by 5.2 ps on one top path, because flat the port budgets count from a later reference register, which the top's 25 ps setup margin in its routed repair now covers)
   * - R10
     - 867 pins on a 60 um south edge fill 93% of the M5 and M7 slots, with no room for a supply strap.
     - low
     - The spine is 70 um wide (about 1,090 slots), and no vertical supply strap crosses the pin band.
     - pin placement report and the floorplan check in CI
   * - R11
     - M1 to M4 to one pool are accepted in cycles 0, 2, 4 and 6 and M1 lacks credit. If shadow denials did not shadow,
       M1's replay could pass a shadowed M2 that is seen late; if they do, and the parser keeps replaying into open
       windows, every replay is denied although credits are back.
     - high
     - Every denial shadows, including shadow denials. The parser offers nothing more to a pool after a denial until
       all grants of descriptors it already sent with messages to that pool are back, then replays in order, so the chain
       closes and the replay is checked afresh.
     - case ``shadow_chain``
   * - R12
     - M2 to a denied pool is offered in the cycle of M1's grant while ``desc_ready`` is low, and accepted the cycle
       after. Judged by its transfer cycle it escapes the shadow, is granted, and overtakes M1's replay.
     - high
     - The shadow counts the cycle in which ``desc_valid`` was first raised for the descriptor, not its transfer cycle.
     - case ``shadow_across_descriptors`` (offered in the grant cycle, accepted after it)
   * - R13
     - In the late change, a denied restricted request still counts in the other banks' shared data sums, so a response
       borrowing data is denied with it on every replay. Leaving it out of the data sums instead lets the pool over-lend.
     - high
     - For a restricted header borrower, also require that the data needs of all borrowing banks fit the shared data
       balance, and then leave its data need out of the other banks' data sums.
     - late-change bench cases ``late_r13`` and ``late_data_borrower`` (run ``test=late_change``, ``make eco-bench``)
   * - R14
     - A return queue's clock gate opens only on enqueue or dequeue, so during a synchronous reset its pointers get no
       edge and keep stale values. Four-state simulation hides this, because an unknown enable gives an X edge.
     - high
     - The local reset is ORed into the enable of every clock gate, and the reset lasts long enough for a gated edge.
     - four-state reset simulation, which fails on a clock edge through a gate with an unknown enable; ``make fourstate-bad`` shows it failing on a queue gate without the reset term. No two-state bench run catches it.
   * - R15
     - After initialization a pool-word write of new counts zeroes the borrowed count, so returns of credits held by the
       egress port land in the dedicated count and create credits.
     - high
     - After initialization has started, ``WINDOW_WRITE`` is answered with ERROR, and error injection uses
       ``WINDOW_INVERT``, which inverts codeword bits through the read-modify-write pipeline and keeps the counts.
     - case ``window_write``

Budgets recomputed without a fault
----------------------------------

Partition area at 54% starting utilization, the spine's use, the north pair's inner pins below the notch, the
pin-to-register budgets of 715, 535 and 590 ps, the SRAM write path, the aggregator, grant latency (7 cycles against 8),
return latency (written by cycle 8 against 10), throughput (exactly 2.0 cycles per descriptor, with no margin) and IR drop
(about 1.5% top and 0.3% partition) were recomputed and held. The check loop is about 1.1 ns at the slow corner in RVT by
gate count, so it uses LVT and SLVT cells.
