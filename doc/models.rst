Protocol models
===============

Two Murphi models check the credit protocol of one ingress port against the Gascoyne-ICM interface specification. The
message model follows messages between the parser, the partition and the egress ports, with the shared check, the denial
shadow and the replay rule. The cycle model follows one pool bank's pipeline cycle by cycle, with its forwarding
selects, history registers and shadow table. Both are compiled by rumur (Debian package ``rumur``) into C, built with
``cc -O2 -mcx16`` and run by ``make model``, outside CI. ``make model-bad`` runs damaged copies that must fail.

Message model
-------------

The model holds one port at the smallest size at which its messages collide.

* A restricted request pool (egress port 28 in bank 0, or 29 in bank 1, channel 0) and a response pool (egress port 1 or
  0, channel 4), so the two pools sit in different banks, in both bank orders.
* The port's shared header and data pools. Borrowed credits leave them in the check, and repaid credits come back in a
  later step than the return's check.
* Two messages per pool, in channel order. Messages reach the parser in that order, and the parser packs every message
  that it may send into its next descriptor, with the replay rule of the specification.
* Up to three descriptors between offer and grant. A descriptor is offered, accepted, checked one wave at a time and
  granted, in order. The shadow follows the order of offers and grants, as the specification states it.
* Egress ports return the credits of one message per return. Responses always drain. The spine link returns a request's
  credits only once the port has no response left to send, which is the dependency that the late change guards against.

Pool sizes and needs are start states. Request needs are 0 to 2 header and 0 to 2 data credits, response needs 0 to 3
and 0 to 2, dedicated sizes 0 or 1, shared sizes 2 or 3 header and 1 or 2 data. We keep only configurations in which
each message can be granted on its own (a restricted request that borrows needs the reserve on top), and in which a
dedicated size goes with a non-zero need.

The model checks:

* that a pool word's dedicated count, plus the credits lent from it, equals its size plus its borrowed count, and that
  the borrowed count never exceeds the credits lent;
* that the shared pools, the borrowed counts and the repaid credits on their way add up to the shared sizes, that the
  shared pools never lend more than they hold, and that every credit is back when the port is idle;
* that each channel's messages reach their egress port in order;
* that from every state the port can reach the state in which every message is granted and every credit is back. This
  liveness property is the deadlock check, because a stuck port still moves, replaying its denied messages;
* that no message arrives where it is not expected: a grant for a message that is not in flight, a return of credits
  that were never lent, or a parser with a message behind one that it must replay.

Bank cycle model
----------------

The model holds one bank with two words and its stages: issue, read, correct, check and write, the history registers of
the two results before, and the grant pin and the two cycles after it. As in the RTL, the forwarding selects are
computed in the read stage and registered, the correct stage selects among the results of the ops issued two to four
cycles earlier, and the check stage takes the result of the op issued one cycle earlier. The shadow table takes denials
from the write stage and is looked up and purged in the correct stage. The only stall is the pause of four cycles after
an invert. Every op is checked against the rules applied one op at a time, in issue order.

The selects never look at the counts, so each register holds only whether its copy of the word is the latest, and the
credit check of a debit is chosen freely. Descriptor numbers are kept relative to the oldest origin that can still be
compared, and a new descriptor's origin is any value from its predecessor's to the number of grants on the pin at least
three cycles before its first wave is issued, with at most four descriptors between a descriptor and its origin.

The model checks, at every check:

* that the forwarding selects match the ops issued in the four cycles before, and that no op uses a read taken at the
  edge of a write to its word;
* that the op sees the latest copy of its word, and is poisoned exactly when the word is uncorrectable;
* that error events come only from ops that read the SRAM;
* that the shadow equals the rule: a denial in descriptor s shadows the word for a descriptor whose origin is at most s;
* that descriptor numbers never span more than the table's modulo-16 compare can tell apart;
* that the SRAM holds the latest words whenever the pipeline is empty.

To stay within its time, the model runs as two configurations. ``bank_errors`` has returns and inverts (single- and
double-bit) and no debits. ``bank_descriptors`` has debits in descriptors of one or two waves, the second wave in this
bank or another, with free denials, and no returns or inverts.

Findings
--------

* The frozen design deadlocks (``message_frozen``), which is the deadlock that the late change guards against. In the
  case found, the shared header pool holds 3, two requests to egress port 29 borrow one header credit each, and the
  response to egress port 0 that needs two is denied on every replay. With the late change the second request is denied
  and the response is granted.
* The reserve covers header credits only. A response that must borrow data credits, or more than two header credits, can
  still deadlock behind restricted requests (``message_beyond_reserve``). The specification now states which
  configurations the reserve protects, and a restricted request that has to borrow h header credits needs a shared
  header size of h + 2.
* The specification did not say when the bank may issue after an invert. Without a pause, a return issued two cycles
  after a single-bit invert of its word forwards the invert's counts, writes them back clean, and the injected error is
  lost without an event. A double-bit invert is lost the same way, and the return is applied to a word that should be
  uncorrectable. The RTL pauses the bank for four cycles, and the specification now states it.
* Which ops forward decides which ops raise error events, so the specification now states the window of four issue
  cycles.
* A parser that holds ``desc_valid`` high through a transfer starts the next descriptor's assertion in the cycle after
  it, as the intake counts it. The specification now says so.
* In the late change, every sum counts a shadowed bank's need, and the data rule holds for a restricted header borrower
  that borrows no data. The ECO's RTL does both, and the specification now states them.
* In the late change, a bank that the shared pools cannot cover on its own asks nothing in the other banks' sums, and a
  restricted header borrower counts every asking bank but the restricted header borrowers above it. Without these
  two rules, two restricted requests that fit one at a time, or a response behind a lower request that the balance
  cannot cover, are denied on every replay. This model cannot show either, because it holds one restricted pool and no
  unrestricted request pool. The directed cases ``late_replay_restricted`` and ``late_replay_response`` play them at
  the pins (Verification plan).
* With the reserve as first proposed, where other banks still count a restricted request's need, a restricted request
  and a response that the parser packs together are denied on every replay (``restricted_counted`` in ``make
  model-bad``, the design review's R2). A parser that sends them in separate descriptors escapes, so the fault shows
  only with a parser that packs every waiting message. Without the data rule for restricted header borrowers, the shared
  data pool lends more than it holds (``no_data_rule``, R13).

Each counterexample is a directed case at the pins (Verification plan). The late change's cases ``late_r2`` and
``late_r13`` cover the reserve as first proposed and the data rule. ``late_deadlock`` plays the deadlock of
``message_frozen`` with its sizes and needs, and it fails on the frozen RTL, which grants the second request and then
denies both responses. ``late_beyond_reserve`` plays the counterexample of ``message_beyond_reserve`` and the reserve's
other bounds. No bounded run can show the deadlock itself, so the case checks the model's answers with the reserve on,
denials included, over three replays, and that the response is granted once the request's credits are back. It fails on
a copy of the patched RTL whose reserve also keeps two data credits, and the frozen RTL fails its last part. The frozen
bench's case ``ecc_invert_among_returns`` writes a single-bit and a double-bit invert while twelve returns to the word
are in flight. It passes on the frozen RTL. On a copy of the RTL without the pause the returns forward the invert's
counts, so no corrected error is counted and the double-bit word reads back clean, and the case fails.

Runs
----

``make model`` fails if rumur or cc is missing, if a run takes more than 300 seconds, or if a result differs from the
one expected. Each run uses four threads, and the liveness pass after the search runs on one. The figures below are from
one run of ``make model`` on the build machine, under other load.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - expected result
     - states
     - time (s)
   * - ``message_late_change``
     - late change, configurations within the reserve's bounds
     - no error
     - 1,323,496
     - 34
   * - ``message_frozen``
     - frozen, same configurations
     - the liveness property fails
     - 1,294,638
     - 36
   * - ``message_beyond_reserve``
     - late change, a response outside the bounds, restricted pool in bank 0 with dedicated sizes 0
     - the liveness property fails
     - 460,758
     - 20
   * - ``bank_errors``
     - returns and inverts
     - no error
     - 35,921
     - 0
   * - ``bank_descriptors``
     - debits in descriptors
     - no error
     - 2,546,635
     - 48

These figures are from the run on 2026-12-25, beside a layout run. ``make model-bad`` takes 1 minute 17 seconds.

``make model-bad`` copies a model into ``build/murphi`` with one change and passes only when the run reports the fault.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - reported
   * - ``no_data_rule``
     - a restricted header borrower's data is checked like any other bank's
     - the shared data pool lends more than it holds
   * - ``repay_lost``
     - repaid header credits never reach the shared pool
     - the shared pools' invariant fails
   * - ``restricted_counted``
     - the reserve as first proposed: other banks count a restricted header borrower's need, and every bank counts
       lower asks that the pools cannot cover on their own
     - the liveness property fails
   * - ``restricted_lower_only``
     - a restricted header borrower leaves the unrestricted banks above it out of its sums
     - a shared pool lends more than it holds
   * - ``no_history2``
     - the select of the result issued four cycles earlier is dropped
     - the selects differ from the ops of the last four cycles
   * - ``no_invert_stall``
     - no pause after an invert
     - error events differ from the rules
   * - ``no_near_shadow``
     - a denial issued two cycles earlier no longer shadows through the forwarded result
     - the shadow differs from the rule

What the models leave out
-------------------------

* Uncorrectable words, saturation and configuration ops in the message model. A poisoned debit there would only be a
  denial, which the cycle model chooses freely.
* More than one restricted pool, so two restricted borrowers in one wave, and banks 2 and 3.
* Requests to egress ports 0 to 27. The reserve does not limit them, and the model gives them no part in the deadlock.
* Cycle timing in the message model. The shadow window follows the order of offers and grants, repaid credits may come
  back after any number of steps, and the slot rule for returns after two debits is not modelled.
* A parser that leaves a waiting message out of a descriptor. Returns that split one message's credits.
* In the cycle model, returns mixed with debits, configuration reads and writes, and the shared pool's arithmetic, which
  the message model covers. Any issue order is allowed, which includes every order that the slot rule produces.
* The shadow table's capacity. With two words the table never holds more than two entries, against 16 in the RTL, and
  entries older than every origin still compared are dropped, which is equivalent only while the table has room.
* Origins that lag a descriptor by more than four, and descriptors that have no message in this bank in their first
  wave.
