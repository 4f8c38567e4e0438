Gascoyne-ICM interface specification
====================================

Gascoyne-ICM checks every message of a flit descriptor against a credit pool for its egress port and virtual channel,
debits it and answers with a grant mask. Egress ports return credits through the crossbar. This note specifies what is
seen at the ports and registers of both levels, the top ``icm_quadrant`` and the partition ``icm_slice``, closely enough to
verify from. Sizes, floorplan and clocking are in the plan (Gascoyne-ICM plan).

All ports are synchronous to the single clock ``clk`` (800 MHz). ``rst_n`` is active low and synchronous. Cycle numbers in
this note count rising edges of ``clk``. A transfer on a valid/ready interface happens in a cycle in which valid and ready
are both high at the rising edge that ends it. A source must hold valid and the payload stable from the cycle it raises
valid until the transfer.

Formats
-------

Descriptor
~~~~~~~~~~

A descriptor is 64 bits and carries up to four messages. Message slot k (0 to 3) is ``desc_data[16k+15:16k]``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15
     - valid
     - the slot holds a message
   * - 14:10
     - egress port
     - 0 to 31
   * - 9:7
     - channel
     - 0 to 3 requests, 4 to 7 responses
   * - 6:5
     - header credits
     - 0 to 3
   * - 4:0
     - data credits
     - 0 to 31

A pool is identified by (ingress port, egress port, channel). Its word lives in bank ``egress_port[1:0]`` of the ingress
port, at word address ``{egress_port[4:2], channel}``.

Pool word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - dedicated header count
   * - 23:12
     - borrowed header count
   * - 39:24
     - dedicated data count
   * - 55:40
     - borrowed data count
   * - 63:56
     - SEC-DED check bits

The code is a Hsiao (64,56) code. Data bit i (0 to 55) has as its column the i-th smallest 8-bit value with exactly three
bits set (so bit 0 has 0x07, bit 1 has 0x0B, bit 55 has 0xE0). Check bit j (word bit 56+j) is the XOR of the data bits
whose column has bit j set. The syndrome is the stored check bits XOR the check bits recomputed from the stored data. A zero
syndrome is clean. A syndrome equal to a data column flips that data bit. A syndrome of weight one is an error in a check
bit, and the data are used as read. Any other syndrome is uncorrectable.

Return
~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - top ``ret_data`` (21 bits per egress port)
     - partition ``ret_data`` (23 bits per ingress port)
   * - 22:18
     - (absent)
     - egress port
   * - 20:18
     - ingress port within the quadrant
     - (see above)
   * - 17:15
     - channel
     - channel
   * - 14:10
     - header credits, 0 to 31
     - header credits
   * - 9:0
     - data credits, 0 to 1023
     - data credits

The aggregator replaces the ingress port field with the egress port of the interface that carried the return.

Credit rules
------------

Each ingress port has a shared header pool (12 bits) and a shared data pool (16 bits). Each pool word has dedicated and
borrowed counts of each kind.

Debit
~~~~~

A message needing h header and d data credits is checked against its pool word and its port's shared pools.

* Header. If the dedicated header count is at least h, h is taken from it. Otherwise the whole h is borrowed: the message
  asks the shared header pool for h and, if granted, h is added to the borrowed header count.
* Data. The same rule with the data counts and the shared data pool.
* The message is granted only if both kinds are covered, the pool is not shadowed (see below) and its word is not
  uncorrectable. A denied message changes no count.
* A message with h = 0 and d = 0 is granted unless it is shadowed or its word is uncorrectable.

The shared check is one level deep. All debits of one port that are checked in the same cycle come from one descriptor.
The banks take their turn in bank order 0 to 3, and bank b's shared check passes if the shared balance, less the amounts
that banks below b asked of the same shared pool in that cycle, covers its own need. Lower banks count whether they were
granted or not. So a message can be denied while the shared pool holds enough for it alone, but only when the shared pool
is nearly empty, and the pool never lends more than it holds. Only granted messages take credits from the shared pools.
A lower bank whose message is shadowed counts what it would ask. A lower bank whose word is uncorrectable asks nothing,
because its message is denied whatever the shared pool holds.

Messages of one descriptor that fall in the same bank are checked in slot order, one per cycle, and each sees the debits of
the ones before it.

Return
~~~~~~

A return of h header and d data credits to a pool first repays the pool's borrowed count of each kind, up to that count.
Repaid credits go back to the port's shared pool two cycles after the return's check, so a check in that cycle can lend
them. The rest is added to the dedicated count, which saturates at its field maximum (4095 header, 65535 data). A return
whose sum exceeds the maximum raises ``ecc_saturated`` for its bank, and the excess is lost. A return that reaches the
maximum exactly raises no event.

A return to an uncorrectable word changes nothing. It raises ``ecc_lost`` for its bank, and its header and data amounts
appear on ``ecc_lost_header`` and ``ecc_lost_data`` in the same cycle, so the register block counts the credits lost.

Denial shadow
~~~~~~~~~~~~~

A denial shadows its pool, so that a parser which replays denied messages keeps each channel's order to each destination.

* When a message to pool P in descriptor D is denied, for any reason, every later message to P in D is denied too.
* Let G be the cycle in which D's grant is on ``grant_valid``. Every message to P in a later descriptor of the same port
  whose ``desc_valid`` was first raised in cycle G or earlier is denied. The cycle that counts is the first cycle of the
  uninterrupted assertion of ``desc_valid`` that ended in the descriptor's transfer, so a descriptor that the parser already
  offered while ``desc_ready`` was low is shadowed even if it is accepted after G. When ``desc_valid`` stays high
  through a transfer, the next descriptor's assertion starts in the cycle after that transfer.
* Every denial shadows, including denials caused by a shadow, so a chain of shadowed messages ends only when the parser
  stops offering messages to P.

The parser (outside this block) must follow this rule to keep order and make progress: once it sees a denial for pool P,
it offers no new message to P until every descriptor that it has already sent with a message to P has its grant back, and
then it replays the denied messages of P in their original order ahead of later ones. A replayed message is offered after
the last shadow window of P has closed, so it is checked afresh.

Errors
~~~~~~

* An op that takes its word from the SRAM and finds a single-bit error uses the corrected word and writes it back, with its
  update if it has one, even when the op is a denied debit. It raises ``ecc_corrected``.
* An op that takes its word from the SRAM and finds an uncorrectable error writes nothing. A debit is denied, a return is
  lost (``ecc_lost``), a configuration read or invert answers with an error. It raises ``ecc_uncorrectable``.
* Every op's result carries a poison bit. An op that forwards from a poisoned result is treated as uncorrectable, without
  another ``ecc_uncorrectable`` event. The word stays uncorrectable in the SRAM until a write of new counts
  (initialization), because no other op writes it.
* The syndrome, correction and events apply only to ops that take their word from the SRAM. An op that forwards from an
  older op of the same word ignores its read data, which may come from a read at the same edge as a write and so be
  undefined.
* Configuration writes of new counts ignore the read data and its syndrome.

Ordering and forwarding
~~~~~~~~~~~~~~~~~~~~~~~

Within a bank, debits, returns and configuration ops are checked in issue order, and each check sees the result of every
older op of the same word (forwarding, one cycle from check to check). Outcomes are those of applying the ops one at a
time in that order. Which of a debit and a return to the same word in adjacent cycles goes first is free, within the
latency bounds below, and the outcome is that of the order taken.

An op forwards exactly when an older op of the same word was issued in one of the four cycles before it, because its
SRAM read then comes before, or at the same edge as, that op's write. It takes the result of the youngest such op. Every
other op takes its word from the SRAM. This decides which ops raise error events (above).

Partition ``icm_slice``
-----------------------

The partition serves two ingress ports (p = 0 and 1). Every input is registered next to its pin and every output leaves a
flop.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, pipelined two stages inside
   * - ``desc_valid``
     - in
     - 2
     - descriptor valid, bit p
   * - ``desc_ready``
     - out
     - 2
     - descriptor ready, bit p
   * - ``desc_data``
     - in
     - 128
     - port p at [64p+63:64p]
   * - ``grant_valid``
     - out
     - 2
     - one cycle per accepted descriptor, in acceptance order
   * - ``grant_mask``
     - out
     - 8
     - port p at [4p+3:4p], bit k set when slot k held a message and it was granted
   * - ``ret_valid``
     - in
     - 2
     - return valid, bit p
   * - ``ret_ready``
     - out
     - 2
     - return ready, bit p
   * - ``ret_data``
     - in
     - 46
     - port p at [23p+22:23p], partition return format
   * - ``cfg_enable``
     - in
     - 1
     - high once the first initialization has completed
   * - ``cfg_req_valid``
     - in
     - 1
     - configuration request, one cycle; the next may follow only after its response
   * - ``cfg_req_op``
     - in
     - 2
     - 0 read word, 1 write counts, 2 invert bits, 3 load shared pools
   * - ``cfg_req_port``
     - in
     - 1
     - ingress port within the partition
   * - ``cfg_req_bank``
     - in
     - 2
     - bank (ignored by op 3)
   * - ``cfg_req_word``
     - in
     - 6
     - word address (ignored by op 3)
   * - ``cfg_req_wdata``
     - in
     - 28
     - op 1 and 3: header [11:0], data [27:12]; op 2: bit a [5:0], enable a [6], bit b [13:8], enable b [14]
   * - ``cfg_rsp_valid``
     - out
     - 1
     - one cycle per request
   * - ``cfg_rsp_error``
     - out
     - 1
     - the word was uncorrectable (op 0 and 2)
   * - ``cfg_rsp_rdata``
     - out
     - 56
     - op 0: the corrected word without check bits; otherwise 0
   * - ``ecc_corrected``
     - out
     - 8
     - one cycle per corrected single-bit error, bit 4p+bank
   * - ``ecc_uncorrectable``
     - out
     - 8
     - one cycle per uncorrectable word read from the SRAM, bit 4p+bank
   * - ``ecc_saturated``
     - out
     - 8
     - one cycle per return that saturated a dedicated count, bit 4p+bank
   * - ``ecc_lost``
     - out
     - 8
     - one cycle per return dropped at an uncorrectable word, bit 4p+bank
   * - ``ecc_lost_header``
     - out
     - 14
     - port p at [7p+6:7p]: header credits dropped in that cycle, summed over the port's banks
   * - ``ecc_lost_data``
     - out
     - 24
     - port p at [12p+11:12p]: data credits dropped in that cycle, summed over the port's banks
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs (driven low in the RTL; the chains are stitched in the layout)

Descriptors and grants
~~~~~~~~~~~~~~~~~~~~~~

``desc_ready`` of a port is low while the partition is in reset, while ``cfg_enable`` is low, and in the cycle after each
transfer. A descriptor whose messages fall in distinct banks is followed by ``desc_ready`` high again in the second cycle
after its transfer, so a port sustains one such descriptor every two cycles. A descriptor with n messages in its busiest
bank keeps ``desc_ready`` low for up to n cycles after its transfer, and longer while a return or configuration op takes a
slot (below).

A descriptor transferred in cycle a has its grant on ``grant_valid`` in cycle a+7 when no two of its messages share a
bank and no return or configuration op delays it. Each further message in one bank adds a cycle, and each slot given to a
return or configuration op in the busiest bank adds a cycle. Grants of a port come in transfer order, exactly one for each
descriptor, including a descriptor with no valid slot (mask 0). The grant mask has bit k set when slot k held a message
that was granted, and clear for an empty or denied slot.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - a
     - accept
     - descriptor transfer at the pin
   * - a+1
     - decode
     - slot decode, bank steering, messages of one bank split into waves
   * - a+2
     - issue
     - a wave issues to its banks; SRAM read address
   * - a+3
     - read
     - SRAM access
   * - a+4
     - correct
     - syndrome and correction, forwarding selects
   * - a+5
     - check
     - forward mux, dedicated and shared checks, new counts, grant bit
   * - a+6
     - write
     - encode and SRAM write; grant bits gathered
   * - a+7
     - grant
     - ``grant_valid`` and ``grant_mask`` at the pin

Wave w of a descriptor holds the w-th message in slot order of each bank. A port issues at most one wave a cycle and all
messages of one wave are checked in the same cycle.

Returns
~~~~~~~

A port accepts one return a cycle when ``ret_ready`` is high. The return joins its bank's queue (``RETURN_QUEUE_DEPTH``
entries, 2 by default, 2 to 8 accepted). A bank issues the head of its queue in a cycle without a debit, and an empty
queue is bypassed.

``ret_ready`` is registered from the port's queues as they stand after each cycle's enqueue and issue. It rises when every
queue of the port has room for one more return, and once high it stays high only while every queue has room for two
more. It is low while the partition is in reset and while ``cfg_enable`` is low.

A waiting return or configuration op takes the slot after at most two debits in a row in its bank. The port's next wave then
waits one cycle. So returns and configuration ops in a bank drain at one every third cycle at least, whatever the traffic.

Configuration
~~~~~~~~~~~~~

Only the register block issues configuration requests, one at a time. Each gets exactly one response.

.. list-table::
   :header-rows: 1

   * - op
     - name
     - effect
   * - 0
     - read word
     - reads the word as an op in its bank (forwarding like any op); answers with the corrected counts, or with
       ``cfg_rsp_error`` if uncorrectable; a corrected single-bit error is written back
   * - 1
     - write counts
     - writes the dedicated counts from ``cfg_req_wdata``, zero borrowed counts and fresh check bits, whatever the word
       held; no error event
   * - 2
     - invert bits
     - takes the current word as a read op does, encodes it afresh, inverts the enabled codeword bits a and b, and writes it;
       the counts are kept; an uncorrectable word is not written and the response has ``cfg_rsp_error``. If a equals b and
       both are enabled, the bit is inverted twice and the fresh codeword is written unchanged
   * - 3
     - load shared pools
     - sets the port's shared header and data balances to ``cfg_req_wdata``; used only during initialization

Ops 0 to 2 are ordered with the bank's other ops by issue, and see every older op of the word.

A request at the pin in cycle q is issued in its bank from cycle q+2. The response of ops 0 to 2, like every ``ecc_``
pulse of any op, is at the pins two cycles after the op's check, as a grant is. Op 3 is answered in cycle q+2.

After an invert (op 2) no op is issued in the bank for four cycles, so the next op of the word reads the inverted
codeword from the SRAM and raises its error event. Without the pause an op issued within four cycles would forward the
invert's counts as clean, write them back with fresh check bits, and the injected error would vanish without an event.
A wave with a message in that bank waits meanwhile, which adds up to four cycles to its descriptor's grant.

Reset
~~~~~

While the partition's pipelined reset is asserted every port is quiet: ``desc_ready``, ``ret_ready``, ``grant_valid``,
``cfg_rsp_valid`` and every ``ecc_`` output are low. Descriptors, returns and configuration requests in flight are
discarded without a grant or response. The shared pools are zero after reset. The pool words keep their contents, but
they are undefined until initialization. Every clock gate is enabled while the local reset is asserted, so every register
behind a gate sees at least one edge of its reset. In the first cycle after reset ends, ``desc_ready`` and ``ret_ready``
stay low until ``cfg_enable`` rises. A configuration request is taken from the third cycle in which ``rst_n`` is high at
the partition pin. One sent in either of the two cycles before is discarded without a response.

Top ``icm_quadrant``
--------------------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock; synchronous reset, active low, already synchronized
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 8
     - descriptor handshake, bit q per ingress port
   * - ``desc_data``
     - in
     - 512
     - port q at [64q+63:64q]
   * - ``grant_valid``
     - out
     - 8
     - bit q
   * - ``grant_mask``
     - out
     - 32
     - port q at [4q+3:4q]
   * - ``ret_valid``, ``ret_ready``
     - in, out
     - 32
     - return handshake, bit e per egress port
   * - ``ret_data``
     - in
     - 672
     - egress port e at [21e+20:21e], top return format
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
     - AHB-Lite
   * - ``ahb_haddr``
     - in
     - 16
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     -
   * - ``ahb_hsize``
     - in
     - 3
     - only word transfers (2) are supported
   * - ``ahb_hwdata``
     - in
     - 32
     -
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
     -
   * - ``ahb_hrdata``
     - out
     - 32
     -
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - [3:0] the top's own chains; SW [7:4], NW [11:8], SE [15:12], NE [19:16]

Ingress ports 0 and 1 are served by ``u_slice_sw``, 2 and 3 by ``u_slice_nw``, 4 and 5 by ``u_slice_se``, 6 and 7 by
``u_slice_ne``. Descriptors and grants pass through the top with buffers only, so every latency at a top pin equals the
latency at the partition pin.

Return aggregator
~~~~~~~~~~~~~~~~~

Each egress port's return interface has a two-entry skid buffer beside its pins, and ``ret_ready`` is low while it is
full, so a port can send one return every cycle while the path ahead flows. For each ingress port a round-robin arbiter
picks one of the skid heads that target it, and an output register passes it to the partition. Returns of one egress port
are delivered in order. Returns of different egress ports to one ingress port are delivered in round-robin order.

A return transferred at a top pin in cycle t, without contention, is registered in the top (t), arbitrated (t+1) and
registered at the partition pin (t+2). When its bank's queue is empty it bypasses the queue and is issued in t+3, read in
t+4, corrected in t+5 and checked in t+6, and its word is written at the end of cycle t+7. A debit checked in cycle t+7 or
later sees it. A return that has to queue waits for the returns ahead of it and for a free slot. We measure this latency from the pins: a
descriptor transferred in cycle a is checked in cycle a+5, so the earliest descriptor that is granted on the returned
credits gives the check cycle, and the latency is that cycle less t plus one (the write). The bound is 10 cycles.

Register block
~~~~~~~~~~~~~~

The register block is an AHB-Lite slave. Only word transfers (``ahb_hsize`` 2) to word-aligned addresses are supported;
any other size, or an unaligned address, is answered with ERROR. Writes complete with no wait state. A read outside the
pool-word window takes one (so ``ahb_hrdata`` leaves a flop), also when its register is write-only or its address is
unmapped. Pool-word accesses wait for their partition (see Pool-word window). A write to ``COMMAND`` after
initialization has started takes one wait state, because its response depends on ``ahb_hwdata`` bit 0, which arrives in
the data phase. Reads of write-only registers return 0. Reads of unmapped addresses return 0, and writes to them or to
read-only registers are ignored, both with OKAY. An ERROR response takes two cycles, as AHB-Lite requires.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4943_4D01
   * - 0x0004
     - ``STATUS``
     - RO
     - [0] initialized, [1] initialization busy
   * - 0x0008
     - ``COMMAND``
     - WO
     - [0] initialize
   * - 0x0010
     - ``ERR_CORRECTED``
     - RO
     - corrected single-bit errors
   * - 0x0014
     - ``ERR_UNCORRECTABLE``
     - RO
     - uncorrectable words read from the SRAMs
   * - 0x0018
     - ``ERR_SATURATED``
     - RO
     - returns that saturated a dedicated count
   * - 0x001C
     - ``ERR_LOST``
     - RO
     - returns dropped at an uncorrectable word
   * - 0x0020
     - ``ERR_LOST_HEADER``
     - RO
     - header credits dropped
   * - 0x0024
     - ``ERR_LOST_DATA``
     - RO
     - data credits dropped
   * - 0x0040 + 4c
     - ``DEDICATED[c]``
     - RW
     - dedicated size of channel c (0 to 7): header [11:0], data [27:12]
   * - 0x0060 + 4q
     - ``SHARED[q]``
     - RW
     - shared pool size of ingress port q (0 to 7): header [11:0], data [27:12]
   * - 0x0080
     - ``WINDOW_ADDRESS``
     - RW
     - ingress port [2:0], egress port [7:3], channel [10:8]
   * - 0x0084
     - ``WINDOW_HEADER``
     - RO
     - reading reads the selected pool word: dedicated header [11:0], borrowed header [23:12]
   * - 0x0088
     - ``WINDOW_DATA``
     - RO
     - reading reads the selected pool word: dedicated data [15:0], borrowed data [31:16]
   * - 0x008C
     - ``WINDOW_WRITE``
     - WO
     - writes new counts to the selected word: dedicated header [11:0], dedicated data [27:12], borrowed counts zero
   * - 0x0090
     - ``WINDOW_INVERT``
     - WO
     - inverts codeword bits of the selected word, keeping its counts: bit a [5:0], enable a [6], bit b [13:8], enable b
       [14]. If bit a equals bit b and both are enabled, the bit is inverted twice and the codeword is unchanged

Every register except ``ID`` reads 0 after reset. Unused register bits read 0. The error counters count every event of
all four partitions, saturate at 0xFFFF_FFFF and are cleared only by reset. ``ERR_LOST`` counts dropped returns and the
two amount counters add their credits.

Initialization
~~~~~~~~~~~~~~

Writing ``COMMAND`` with bit 0 set starts initialization. The register block writes every pool word of every partition
(op 1) with the ``DEDICATED`` size of its channel, then loads every port's shared pools (op 3) from ``SHARED``. ``STATUS``
shows busy meanwhile, and initialized when it is done. ``cfg_enable`` then rises, and ``desc_ready`` and ``ret_ready``
follow within 16 cycles, and the partitions accept descriptors and
returns, which they refuse until then because the pool words are undefined after power-up.

The command is accepted once per reset. A second write with bit 0 set, during or after initialization, is answered with
ERROR and changes nothing, because credits held by egress ports would otherwise be counted twice. A write with bit 0 clear
has no effect. Sizes written after initialization has started take effect only at the next initialization, which needs a
reset.

Pool-word window
~~~~~~~~~~~~~~~~

Reads of ``WINDOW_HEADER`` and ``WINDOW_DATA`` read the selected word through its bank's pipeline, ordered with the
traffic of that bank. An uncorrectable word is answered with ERROR. ``WINDOW_INVERT`` flips one or two bits of the stored
codeword for error injection, through the read-modify-write pipeline, so counts changed by traffic in flight are kept. An
uncorrectable word is answered with ERROR and left as it is.

A window read or invert, or a window write before initialization, is issued in its bank from the fifth cycle after its
address phase. An OKAY response ends the data phase three cycles after the op's check, which is eleven cycles after the
address phase when the bank is idle and no initialization runs. An ERROR response ends it one cycle later.

``WINDOW_WRITE`` is accepted only before initialization starts, and is answered with ERROR after that. A write of new
counts to a word in use would zero its borrowed counts, and the credits that the egress ports hold would then come back to
the dedicated count, creating credits. After initialization only ``WINDOW_INVERT`` changes a word.

While initialization runs, window reads and inverts wait (``ahb_hreadyout`` low) until it has completed.

Reset
~~~~~

The quadrant's reset is pipelined two stages in the top and two more in each partition. The AHB-Lite interface registers
and ``ahb_hreadyout`` take ``rst_n`` at the pin, without the pipeline. A transfer whose address phase comes in the first
cycles after ``rst_n`` rises is held with wait states until the register block and the partitions are out of reset, and
then completes, so it is never lost.

Each level's ports follow that level's pipelined reset. A transfer accepted in the cycles after ``rst_n`` falls and
before the pipeline asserts is discarded by the reset, like any other transfer in flight. The partitions take the top's
pipelined reset at their ``rst_n`` pins, so ``grant_valid`` can still pulse in the two cycles after ``rst_n`` falls at the
top pin, and never later until new descriptors are accepted.

A reset in mid-traffic discards every descriptor, return and configuration request in flight. No grant comes for a
descriptor accepted before the reset. The pool words must be initialized again, which the once-per-reset rule allows. The
egress ports' credit state must be reset together with the subsystem, because credits that they held when the reset came
are not in the new pool words. While the logic behind a port is in reset, and until initialization completes,
``desc_ready`` and ``ret_ready`` are low, so no transfer is accepted.

Saturation
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - count
     - bound and behaviour
   * - dedicated header, dedicated data
     - saturate at 4095 and 65535 on a return, with ``ecc_saturated``
   * - borrowed header, borrowed data
     - never exceed the shared pool size loaded at initialization, so no saturation is needed
   * - shared header, shared data
     - never exceed the size loaded at initialization, because only repaid borrows come back
   * - error counters
     - saturate at 0xFFFF_FFFF

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two messages of one descriptor to one pool word
     - same bank, checked in slot order in successive cycles; the second sees the first's debit by forwarding; if the first
       is denied, the second is denied by the shadow
   * - debit and return to one word in adjacent cycles
     - applied in issue order; each sees the other's result by forwarding; which goes first is free within the bounds above
   * - several banks borrowing in one cycle
     - bank order 0 to 3, each counting what lower banks asked, granted or not (conservative)
   * - denial shadow
     - as stated under Credit rules, inside one descriptor and across descriptors, including descriptors offered before the
       grant and accepted after it
   * - configuration access against traffic
     - ordered with the bank's traffic by issue; the read shows the word after every older op; the invert keeps counts
       changed by older ops
   * - initialization against traffic
     - none is possible: descriptors and returns are refused until initialization completes
   * - a second initialize command
     - ERROR, nothing changes
   * - window write after initialization has started
     - ERROR, nothing changes
   * - reset in mid-traffic
     - everything in flight is discarded; ports refuse transfers until initialization; first cycle after reset as above
   * - single-bit error
     - corrected, written back, ``ERR_CORRECTED`` counts it
   * - double-bit error
     - debit denied, return dropped and counted, window access answered with ERROR, ``ERR_UNCORRECTABLE`` counts it
   * - forward from a poisoned result
     - treated as uncorrectable, without another event
   * - saturation of a count
     - as in the table above

Late change: reserved shared header credits
-------------------------------------------

This rule is not in the frozen design. It goes in as an ECO on the routed partition.

A request message (channel 0 to 3) to egress ports 28 to 31 is a restricted message. A restricted header borrower, a
restricted message that borrows header credits, may leave no fewer than two credits in the shared header pool, so that
responses can always make progress. The late change alters the shared check as follows.

* A bank whose message the shared pools cannot cover on its own is surely denied, and it asks nothing in the other
  banks' sums. That is a header need above the shared header balance (above the balance less 2 for a restricted header
  borrower), or a data need above the shared data balance.
* Every other bank leaves restricted header borrowers out of its header and data sums, so a restricted request never
  blocks a response.
* A restricted header borrower counts every bank that asks in that cycle, except the restricted header borrowers in
  higher banks, which count it in turn. It is granted only if the shared header balance, less its own header need and
  those banks' header needs, is at least 2, and if the shared data balance covers its own data need and those banks'
  data needs.
* Restricted messages that take their header credits from the dedicated count are checked like any other message.

Every sum counts each asking bank, including a shadowed one, as the frozen shared check does. A bank whose word is
uncorrectable asks nothing. The data rule applies to a restricted header borrower whether or not it borrows data
itself. So the pool never lends more than it holds, and after a cycle that grants a restricted header borrow at least
two shared header credits are left. Two restricted header borrowers that each fit but not together are not denied
together: the lower bank is granted, and the other one on a replay once credits are back.

Without the reserve the port can deadlock when the spine link returns request credits only after responses have moved.
In the case that the message model found (Protocol models), the shared header pool holds 3, two requests to egress port
29 borrow one header credit each, and a response to egress port 0 that needs two is then denied on every replay, because
only the requests' credits could refill the pool. With the reserve the second request is denied and the response is
granted.

What the reserve guarantees
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reserve keeps responses moving while requests to egress ports 28 to 31 hold shared credits, but only for responses
that their own pool or the two reserved credits can cover:

* a response's header need is at most 2, or within its channel's dedicated header size (``DEDICATED[c]``, c = 4 to 7);
* a response's data need is within its channel's dedicated data size, because no data credits are reserved.

A pool's dedicated count comes back to its size once the responses before it have drained, and while only restricted
requests hold shared credits the shared header balance is at least 2. So a denied response within these bounds is
granted on a later replay, unless a lower bank of that descriptor holds an unrestricted message that asks for shared
credits the pools could cover on their own. A response outside these bounds can wait for ever on shared credits that
restricted requests hold. A restricted request that has to borrow h header credits is granted only while the shared
header balance is at least h + 2, so it is never granted if the port's shared header size (``SHARED[q]``) is below h + 2
and its dedicated count does not cover it. The register block does not check these bounds. The sizes written before
initialization must keep them.
