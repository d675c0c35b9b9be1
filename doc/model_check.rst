Crumhorn-MSHR protocol model checks
===================================

The miss protocol of a bank is checked by two Murphi models, ``model/bank_messages.m`` and ``model/bank_pipeline.m``, run by ``make model`` with Rumur. The first covers the messages between a bank and the shared file. The second covers the bank's request pipeline cycle by cycle. Both run at the smallest size at which requests meet on one line, with two lines per bank. The rules that the models follow are those of the specification and the interface document. Where these left a choice, the choice is listed under Decisions.

Running the checks
------------------

``make model`` generates each checker with Rumur, compiles it with ``cc -O2 -mcx16 -pthread`` and runs it on three threads. Outputs and logs are written to ``build/model``. A run fails on any assertion, invariant or liveness failure, on a deadlock, and on a search that has not ended within 300 seconds. ``make model`` also applies each patch in ``tests/cases`` to a copy of its model and fails unless that copy gives a counterexample.

.. list-table:: Runs
   :header-rows: 1

   * - Model
     - Expected
     - States
     - Rules fired
     - Run time
   * - ``bank_messages``
     - no error
     - 128,768
     - 526,530
     - 4 s
   * - ``bank_pipeline``
     - no error
     - 124,756
     - 497,286
     - 90 to 115 s, most of it in the liveness proof
   * - ``bank_messages_no_drain_wait``
     - counterexample
     - 1,208
     - 3,722
     - under 1 s
   * - ``bank_pipeline_no_store_wait``
     - counterexample
     - 36,700
     - 131,118
     - 3 s

Message model
-------------

The model holds one bank and the shared file. The bank has a dedicated file of one entry with two load subentries, two buffer lines, a filter of exact counters over its two lines, one reservation and a message queue of three places. The shared file has one entry with two load subentries, so a victim carries at most one load. A line fills in two beats. Each action is atomic: acceptance of a miss, its decision, the handling of one message by the shared file, an answer, a reservation grant, an L2 read, a fill beat, a store write, a collect, the start of a drain, the last fill beat, the release and an eviction from the L1 bank. The L1 bank presents loads and stores to either line at any time, except to a line that it holds, and may evict a line at any time. A filter alias is modelled by letting any negative filter read be positive, in which case the search answers miss.

Each message and answer is checked against the state that receives it. A search answer with no search outstanding, a collect answer with no collect outstanding, a displace with no reserved entry, a collect with no taken entry and a release with no draining entry are errors.

The model checks that:

- a line is held at most once across the dedicated entry, the shared entry and a displace message in the queue, counting a shared entry as released once its release is queued
- a line is never allocated while it is live, meaning while a buffer line, a shared entry or a queued displace holds it, or while the L1 bank holds it after its last fill beat
- no store is taken into a line whose delivery has started
- the filter counts exactly the displaced lines, and the reservations held by the bank and those in queued displaces match the reserved shared entries
- a state in which no search is outstanding, and a state in which every buffer line is free and the queue is empty, can be reached from every state
- no state is a deadlock, self-loops included

The model leaves out the second bank. A run with two banks and two shared entries passed 50 million states without ending and was cut down, so arbitration between banks and the sharing of reservations are not checked. It also leaves out data, load returns, cycle timing, the store queue's size, reset, BIST and configuration packets.

Pipeline model
--------------

The model holds one bank cycle by cycle and a shared file of one entry. Each cycle the environment chooses whether the L1 bank presents its next access, which outstanding fill beat arrives, whether the L2 read is accepted, whether the shared file handles the head of the message queue, whether a reservation is granted and whether the filter aliases. The bank then makes every step of the cycle from the registers as they were at its start:

- the decision register and the hold register, with the in-order registered decision on ``req_resp_valid`` and the replay that clears the hold register and the decision register's next content
- ``req_ready`` from the replay, an outstanding search, the store queue and the message queue, and from nothing else
- one dedicated entry with two load subentries, two buffer lines with a store mask each, and exact filter counters with the alias choice
- a store queue of three places and a message queue of three places, each with the margin of two free places at the port
- the write port, with the fill beat ahead of the store queue
- the drain, reading one row a cycle, with the last fill beat one cycle after the last row is read, and the wait for the misses in the decision and hold registers
- the search, displace, collect and release messages, with one message handled a cycle and its answer seen by the bank in the next cycle

The L1 bank runs a program of three accesses, each a load or a store to one of two lines. A line has two rows of one byte. A store writes its access number into one row, and the L2 data is zero. The L1 bank re-presents a replayed miss and those after it, and performs an access against its own copy once it holds the line and no earlier miss waits for a decision. The programs cover every choice of line, type and row.

The model checks that:

- decisions name the oldest accepted miss, and no miss is accepted in the cycle in which a replay is seen
- no store is lost from the store queue and no message from the message queue
- no fill beat or store is written into a line whose drain has started
- each delivered line holds the L2 data merged with every taken store to it, the later store winning
- each taken load returns exactly once, with the line that is delivered
- a line is never delivered while the L1 bank holds it, and never allocated while it is live
- at the end of every program the L1 bank's copy of each line equals the program's stores applied in order to the L2 data
- the end of the program can be reached from every state

The model leaves out a second dedicated entry, because with two lines and two entries no displacement can occur. It also leaves out the depth of the subentries and the store queue at full size, the BIST write on the port, ``fill_dirty``, and the one-a-cycle timing of load returns, which all return in the cycle of the last fill beat. The shared file answers a search two cycles after the decision at the earliest, against five in the design, and any later, so every ordering of an answer against fill beats and drains is covered. Reset, BIST and configuration packets are not modelled.

Broken variants
---------------

``tests/cases/bank_messages_no_drain_wait.patch`` frees a delivered line at its last fill beat. The model then fails with a line allocated while the L1 bank holds it:

#. Two loads to line X are accepted, into the decision and hold registers.
#. The first load allocates X. Its read is sent and both beats are written.
#. X is delivered, and the L1 bank holds X after its last fill beat.
#. X is freed at once.
#. The second load, accepted before the last fill beat, finds no entry and allocates X again.

``tests/cases/bank_pipeline_no_store_wait.patch`` lets the drain start with a store to the line still in the store queue. The model then fails with a store written into a line whose drain has started:

#. Cycle 0: a load to X is accepted.
#. Cycle 1: the load allocates X.
#. Cycle 2: the L2 read is accepted, and a store to X row 0 is accepted.
#. Cycle 3: beat 0 is written, the store is taken into the store queue, and a store to X row 1 is accepted.
#. Cycle 4: beat 1 takes the write port and the second store is taken. X is complete.
#. Cycle 5: the drain starts and reads row 0 while the first store is written into row 0, so the read returns the old data.
#. Cycle 6: the second store is written into row 1 while the drain reads it.

Findings
--------

A fill beat of a line that is displaced in the same cycle must update the buffer line, not the entry. In the first version of the pipeline model the beat updated the state of the entry by index, and the model failed the liveness check:

#. Cycle 0: a store to Y is accepted.
#. Cycle 1: the store allocates Y in entry 0 and buffer line 0.
#. Cycle 2: the read of Y is accepted, a reservation is granted, and a store to X is accepted.
#. Cycle 3: beat 0 of Y arrives, and the store to X displaces Y and allocates X in entry 0 and buffer line 1.
#. The beat marks entry 0, which now holds X, as filling. The read of X is never presented, and X is never delivered.

The specification keeps the fill state in the entry. The beats written are therefore kept for each buffer line, and a beat changes the state of the entry that holds its buffer line after the cycle's decision. This case is a bench test.

The interface document's row for a store accepted in the cycle in which the line's fourth beat is written states that the store is in the delivered line. By the decision table, the store is decided in the next cycle, finds the entry draining and is replayed. The store that is taken and waited for is the one decided in the cycle of the fourth beat, which is accepted one cycle earlier. The models follow the decision table, and the interface document states the rule in the cycles of its ports.

No collect while a search is outstanding is not needed for correctness. With the rule removed, the message model still passes (138,448 states). A store that joins a displaced line through the search stays in the decision register, and the drain already waits for it by its line address. The RTL has no such rule: the shared file handles a bank's messages in order, so a store that joins through the search is in the store queue before the collect answer lets the drain go on.

The time at which a store sets its byte in the store mask does not affect the data. A pipeline run with the mask set when the store is written, rather than at its decision, also passed, because a fill beat always takes the port ahead of the store queue and a store written later overwrites the beat.

No overflow of the store queue or the message queue was found with the margin of two free places at the port.

Decisions
---------

The models follow these rules, which the specification does not state:

- A displaced line sends its collect once its last beat is written.
- The drain compares the line address with every store in the decision and hold registers, including a store waiting for its search answer.
- The misses that a delivered line waits for are those in the decision and hold registers at the end of the cycle of its last fill beat, including a miss accepted in that cycle. A miss cancelled by a replay counts as decided.
- The decision register takes a place in the message queue ahead of the drain. A collect or a release waits while no place is free after the cycle's decision.
- The victim must have its read sent and must not be draining, as stated, and a fill beat for it is still written into its buffer line after the displacement.
- The L1 bank performs an access against its own copy of a line only when none of its earlier misses waits for a decision.
