Crumhorn-MSHR interface
=======================

Crumhorn-MSHR holds the outstanding misses of the eight banks of one L1 data cache. Each bank has a miss port, a load return and a fill port to its L1 bank. The unit reads lines from the L2 on one request channel and takes fill beats and configuration packets on one response channel. Everything is synchronous to ``clk``, and every output is driven from a register.

This document states what is seen at the ports and registers of ``crumhorn_mshr``. A bank's partition ``mshr_bank`` has the same bank ports without the ``b<k>_`` prefix, and its channels to the top are given in the specification.

Ports
-----

The bank ports are repeated for k = 0 to 7. Addresses are byte addresses, and a line is 64 bytes, so a line address is bits 39:6 of a byte address. Any bank may miss on any line, and the banks' lines are kept apart.

.. list-table:: Bank ports
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``b<k>_req_valid``
     - in
     - 1
     - a miss is presented
   * - ``b<k>_req_ready``
     - out
     - 1
     - the miss is accepted in a cycle in which valid and ready are both high
   * - ``b<k>_req_addr``
     - in
     - 40
     - byte address of the access
   * - ``b<k>_req_tag``
     - in
     - 7
     - load tag, returned with the load data
   * - ``b<k>_req_size``
     - in
     - 2
     - log2 of the access size in bytes, 0 to 3. An access lies within the aligned 8-byte word that contains its address
   * - ``b<k>_req_type``
     - in
     - 1
     - 0 load, 1 store
   * - ``b<k>_req_data``
     - in
     - 64
     - store data, lane j holding byte j of the aligned 8-byte word that contains the address
   * - ``b<k>_req_mask``
     - in
     - 8
     - store byte enables, one per lane of ``req_data``
   * - ``b<k>_req_resp_valid``
     - out
     - 1
     - the decision on the oldest accepted miss that has no decision yet
   * - ``b<k>_req_replay``
     - out
     - 1
     - with ``req_resp_valid``: 0 the miss is taken, 1 it is replayed
   * - ``b<k>_ld_valid``
     - out
     - 1
     - a load returns its data, with no back-pressure
   * - ``b<k>_ld_tag``
     - out
     - 7
     - tag of the returning load
   * - ``b<k>_ld_data``
     - out
     - 64
     - the load's bytes, right-aligned, upper bytes zero, the byte at the address in bits 7:0
   * - ``b<k>_fill_valid``
     - out
     - 1
     - a beat of a merged line for the L1 bank
   * - ``b<k>_fill_addr``
     - out
     - 34
     - line address
   * - ``b<k>_fill_beat``
     - out
     - 2
     - beat number, bytes 16b to 16b+15 of the line
   * - ``b<k>_fill_data``
     - out
     - 128
     - beat data, byte i of the beat in bits 8i+7 to 8i
   * - ``b<k>_fill_dirty``
     - out
     - 1
     - the line holds bytes written by stores, and the L1 bank installs it as modified

.. list-table:: L2 ports
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``l2_req_valid``
     - out
     - 1
     - a request is presented
   * - ``l2_req_ready``
     - in
     - 1
     - the L2 accepts it in a cycle in which valid and ready are both high
   * - ``l2_req_type``
     - out
     - 1
     - 0 line read, 1 configuration read answer
   * - ``l2_req_id``
     - out
     - 7
     - line read: bank in bits 6:4 and buffer line in bits 3:0. Answer: the register index, bits 6:0
   * - ``l2_req_addr``
     - out
     - 34
     - line read: line address. Answer: the register value in bits 31:0, bits 33:32 zero
   * - ``l2_rsp_valid``
     - in
     - 1
     - a fill beat or a configuration packet, with no back-pressure
   * - ``l2_rsp_type``
     - in
     - 1
     - 0 fill beat, 1 configuration packet
   * - ``l2_rsp_id``
     - in
     - 7
     - fill beat: the id of its read
   * - ``l2_rsp_beat``
     - in
     - 2
     - fill beat: beat number, as ``fill_beat``
   * - ``l2_rsp_data``
     - in
     - 128
     - fill beat: beat data, as ``fill_data``. Packet: the fields below

.. list-table:: Clock, reset and test ports
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``
     - in
     - 1
     - the only clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional use
   * - ``test_mode``
     - in
     - 1
     - scan test mode, low in functional use. It holds the buffer macros' write enables off
   * - ``scan_in``
     - in
     - 36
     - scan chain inputs, four for each partition (chains 4k to 4k+3 for bank k) and four for the top (32 to 35)
   * - ``scan_out``
     - out
     - 36
     - scan chain outputs

Every input is sampled at the rising edge of ``clk``. In functional use ``scan_en`` and ``test_mode`` are low, and ``scan_out`` carries no meaning.

Misses
------

Acceptance and decisions
~~~~~~~~~~~~~~~~~~~~~~~~

A miss is accepted in a cycle in which ``req_valid`` and ``req_ready`` are both high. The L1 bank holds the miss and its fields stable while valid is high and ready is low, except after a replay decision, when it may withdraw the held miss and present the replayed one instead, or once it has received the last fill beat of the held miss's line, when it withdraws the miss and performs the access on its own copy. Every accepted miss gets at most one decision on ``req_resp_valid``, in the order in which the misses were accepted.

- A taken miss (``req_replay`` 0) is held by the unit until its line is delivered. A taken load returns its data exactly once on ``ld_*``. A taken store writes its bytes into the line that is delivered on ``fill_*``.
- A replayed miss (``req_replay`` 1) was not taken. The replay also cancels every miss accepted after it, and those misses get no decision. ``req_ready`` is low in the cycle of a replay decision, so the cancelled misses are exactly the accepted misses that have no decision at that cycle. The L1 bank presents the replayed miss again, and then the cancelled misses in their order.

A miss that is decided without a search of the shared file gets its decision in the second cycle after acceptance: accepted in cycle 0, decided in cycle 2. A load whose line may be in the shared file (its Bloom filter is positive) is decided when the shared file answers, seven cycles after acceptance when no other message contends. The bound is seven cycles, and the figure ``shared_answer_cycles`` is measured at these ports.

A decision is never given for a miss in the cycle of its acceptance, and the unit gives decisions for one bank at most one a cycle.

When ``req_ready`` is low
~~~~~~~~~~~~~~~~~~~~~~~~~

``req_ready`` is low in a cycle when any of the following holds. Otherwise it is high.

- the unit is in reset or in its quiet period after reset (see Reset)
- a BIST run has been started and has not ended
- a shared-file search of this bank is outstanding. Ready drops from the second cycle after the acceptance of the miss that searches, and a miss accepted in the cycle after that miss is held until the search is decided
- a replay decision is given in this cycle
- the store queue or the message queue has too few free places, as below

Ready for the next cycle is set from the queues' counts at the start of this cycle, without this cycle's writes. It needs two free places in the bank's four-entry store queue, or three while a store is being decided. It needs two free places in the bank's four-place queue of messages to the shared file, plus one for each message that this cycle may still push: a search or displace of the miss being decided, and a collect or release of the drain. Ready never depends on ``req_valid`` in the same cycle.

Decisions
~~~~~~~~~

The line address of the miss is compared with the bank's dedicated file and its Bloom filter in the cycle after acceptance. The decision follows the first row that applies.

.. list-table:: Decision table
   :header-rows: 1

   * - Case
     - Decision
   * - the line is in the dedicated file and draining
     - replay
   * - the line is in the dedicated file, load, a free subentry
     - taken, the load joins the entry
   * - the line is in the dedicated file, load, eight subentries in use
     - replay
   * - the line is in the dedicated file, store
     - taken, the store passes through the store queue
   * - no match, filter positive
     - the shared file is searched (next table)
   * - no match, filter negative, a free entry and a free buffer line
     - taken, an entry and a buffer line are allocated and the L2 read is queued
   * - no match, filter negative, file full, a reservation, a victim and a free buffer line
     - taken, the victim is displaced to the shared file and the line is allocated in its place
   * - any other case
     - replay

.. list-table:: Shared-file answers
   :header-rows: 1

   * - Answer
     - Decision
   * - joined (the line is held there and not draining, and for a load a free subentry was taken)
     - taken
   * - full (a load found four subentries in use)
     - replay
   * - draining
     - replay
   * - miss
     - decided again as with a negative filter, against the dedicated file as it is then

A line in the dedicated file counts as draining at a miss's decision, not at its acceptance. With the line's fourth beat on ``l2_rsp_*`` in cycle c, a decision seen on ``req_resp_valid`` in cycle c+6 or later finds it draining, and an earlier one does not. A miss that waits for no search is therefore taken if it is accepted up to cycle c+3 and replayed from c+4. A miss held behind a search is replayed when its decision is seen from cycle c+6 on, however early it was accepted. The L1 bank retries it, so nothing is lost.

A store never takes a subentry. A line is never allocated twice, and a line whose entry is draining stays matchable until every miss accepted up to and including the cycle of the line's last fill beat has been decided.

The victim of a displacement is the entry with the fewest load subentries, at most three, that has passed its L2 read to the top's request arbiter, which may not yet show it on ``l2_req_*``, and is not draining, the lowest-numbered one on a tie.

Stores
~~~~~~

A taken store writes the bytes that ``req_mask`` enables into its line. Stores to one line are applied in the order of their acceptance, so a later store to a byte wins. The line's fill data never overwrites a byte written by a store.

The write port of the line buffer writes one 128-bit row a cycle, and fill beats from the L2 take it before stores. A bank that takes a store in every cycle while its fill beats arrive therefore drops ``req_ready`` for a few cycles. No store is lost.

Line delivery
~~~~~~~~~~~~~

A line is delivered when its fourth beat from the L2 has been written and no taken store to it is still waiting to be written. Its four beats are sent on ``fill_*`` in the order 0, 1, 2, 3, in consecutive fill beats, and the beats of different lines never interleave. ``fill_data`` is the L2 line merged with every store to the line that was taken. ``fill_dirty`` is high on all four beats when at least one store to the line was taken.

Each taken load to the line returns on ``ld_*`` with the bytes of that merged line at its address, ``2**size`` bytes right-aligned in ``ld_data`` with the upper bytes zero. A load therefore sees stores that were taken after it. The order of load returns, among the loads of one line and against the line's fill beats, is free, and one load returns a cycle at most.

The L1 bank presents no miss for a line once it has received that line's last fill beat, and withdraws a held miss to it. It re-executes such an access against its own array. Between the decision on a miss and that beat, a miss to the same line is either taken or replayed as above.

A dedicated line's entry and buffer line are freed at the end of the second cycle after its last fill beat is on ``fill_*``, or at the end of the cycle in which the decision on the last miss that it waits for is on ``req_resp_valid``, whichever is later. A displaced line's buffer line is freed at the end of the cycle in which its release enters the bank's message queue, and its filter counters one cycle later. The release enters in the first cycle, from the one after the point that frees a dedicated line, in which no search or displace enters the queue and the queue has more free places at the start of the cycle than the count of these that hold: a miss in the decision register, ``req_ready`` high, a search answer arriving.

The L1 bank reuses a load tag only after the load has returned, or after its miss was replayed or cancelled. It performs an access on its own copy of a line only when none of its earlier misses is still waiting for a decision, because a replay would otherwise reorder the two.

L2 channels
-----------

Line reads
~~~~~~~~~~

A line read is presented with ``l2_req_type`` 0, its line address and an id made of the bank and the buffer line. The request holds its fields while valid is high and ready is low. A read is outstanding from the edge at which the L2 accepts it until its fourth beat arrives, and at most one read is outstanding for an id.

The L2 returns the four beats of a read on the response channel, each once, in any order and with gaps, within 200 cycles of the read's acceptance. A fill beat for an id that has no read outstanding, or that arrives in the quiet period after reset, is dropped and counted in the ``DROPPED_BEATS`` register.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A packet is a response-channel transfer with ``l2_rsp_type`` 1.

.. list-table:: Packet fields in ``l2_rsp_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - register index
   * - 8
     - 1 write, 0 read
   * - 63:32
     - write data

A read is answered on the request channel with ``l2_req_type`` 1, the register index in ``l2_req_id`` and its value in ``l2_req_addr``. The answer waits for line reads already queued at the arbiter at most one turn of the round robin. At most one read may be outstanding. The L2 sends the next read only after it has accepted the answer, so a read that arrives while an answer is outstanding may be lost. Writes may be sent at any time, and take effect in the third cycle after the packet.

.. list-table:: Registers
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Contents
   * - 0
     - ``ID``
     - read
     - 32'h4d534801
   * - 1
     - ``BIST_CONTROL``
     - read, write
     - bit 0: writing 1 starts a BIST run, ignored while one is running. Reads back 1 while a run is in progress
   * - 2
     - ``BIST_STATUS``
     - read
     - bit 0 running, bit 1 done (a run has ended since reset), bit 2 any macro failed, bits 31:8 the cycles of the last run from its start packet to its end, and while a run is in progress, the cycles of that run so far
   * - 3
     - ``BIST_FAIL``
     - read
     - bits 15:0: fail flag of macro m of bank k in bit 2k+m (m 0 ``u_buf_lo``, 1 ``u_buf_hi``), cleared when a run starts
   * - 4
     - ``DROPPED_BEATS``
     - read
     - bits 15:0: fill beats dropped since reset, saturating at 16'hffff

Any other index reads as zero and ignores writes. Writes to read-only registers are ignored.

Memory test
-----------

Writing 1 to ``BIST_CONTROL`` starts a run. Every ``req_ready`` is low from the fifth cycle after the packet. The run waits until no miss is outstanding anywhere in the unit, meaning no entry in any file, no queued or outstanding L2 read and no undelivered line. A miss accepted before the ports closed is handled normally, and its line is delivered. The test then runs on all 16 macros at once.

- March C- over all 64 rows of every macro with four data backgrounds (8'h00, 8'h55, 8'h33 and 8'h0f in every byte): ⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇕(r0), where 1 is the inverted background. One operation is done a cycle.
- A byte-mask test that writes every row with the background 8'h00, then with 8'hff under the byte mask 8'h55, reads every row back expecting 8'hff in the enabled bytes and 8'h00 in the others, and repeats the three steps with the mask 8'haa. A byte enable that is stuck on or stuck off fails here.

Each partition compares the registered read data of each macro with the expected data and keeps a sticky fail flag for each macro. From an idle unit a run takes 2,980 cycles, the count that ``BIST_STATUS`` shows at its end, and the request ports reopen 2,982 cycles after the start packet. Misses outstanding at the start lengthen the run by the cycles that they take to complete. At the end ``BIST_STATUS`` shows done and the cycle count, ``BIST_FAIL`` the flags, and the request ports reopen. The line buffers hold test data after a run, and no line is live in them.

Reset
-----

The unit is one clock domain with one reset, and the L1 banks are reset with it. The L2 is not.

``rst_n`` passes through P = 3 register stages to every register of both levels. Cycles are counted here by rising edges of ``clk``, with edge 0 the first edge at which the pin is sampled at its new level. An output that changes at edge n shows its new value in the cycle after that edge, and an input is taken at the edge that samples it.

.. list-table:: Reset timing, edges after the pin's change
   :header-rows: 1

   * - Event
     - Edge
   * - every register takes its reset value, after ``rst_n`` falls
     - 3, and each edge after it while ``rst_n`` stays low
   * - every register leaves reset, after ``rst_n`` rises
     - 3, the first edge at which registers load other values
   * - first edge at which a miss can be accepted (``req_ready`` high before it)
     - P + Q = 259
   * - first edge at which a packet is taken
     - P + Q = 259

- A miss accepted before reset takes effect is lost, with or without a decision, and so is every load return and fill beat that had not appeared. Outputs may still change at edges 0 to 2 after ``rst_n`` falls.
- During reset and the quiet period, ``req_ready``, ``req_resp_valid``, ``ld_valid``, ``fill_valid`` and ``l2_req_valid`` are low, every fill beat is dropped and every packet is ignored. The quiet period is longer than the L2's longest read latency, so no beat of a read made before reset arrives after it.
- A request on the L2 channel that has not been accepted when reset takes effect is withdrawn.
- Reset cancels a configuration read whose answer has not been accepted. The L2 stops waiting for it and may send a new read to be taken at edge 259 after ``rst_n`` rises or later.
- Reset stops a BIST run. ``BIST_STATUS`` and ``BIST_FAIL`` read zero after reset.
- At power-up the L2 request channel is undefined until edge 3 after ``rst_n`` is first sampled low, and the L2 takes no request up to and including edge 3.

Where requests meet
-------------------

.. list-table:: Outcomes where requests meet on one address or resource
   :header-rows: 1

   * - Case
     - Outcome
   * - two misses to one line in consecutive cycles, the first allocating
     - the second joins the entry (taken), or is replayed if it is a load and the subentries are full
   * - a load to a line whose subentries are full
     - replayed
   * - a miss to a line that is draining, in either file
     - replayed, until every miss accepted up to and including the cycle of the line's last fill beat is decided
   * - a store and a later store to the same bytes
     - the later store's bytes are delivered
   * - a fill beat and a store to the same row in one cycle
     - the fill beat writes first, under the inverse of the line's store mask, and the store is written later from the store queue
   * - a miss to a dedicated line whose fourth beat is on ``l2_rsp_*`` in cycle c
     - taken if it waits for no search and is accepted up to cycle c+3, replayed if accepted from c+4, and replayed if held behind a search and decided on ``req_resp_valid`` from c+6 (see Decisions). A taken store is in the delivered line, and the drain waits for it
   * - a store that joins a displaced line through the shared file while the line completes
     - the store is in the delivered line
   * - a fill beat of a line written in the cycle in which that line is displaced
     - the beat is kept in the victim's buffer line, the victim completes through the shared file, and the new line's L2 read is sent
   * - a load and a store to one line
     - the load returns the line as merged at delivery, including stores taken after the load
   * - several loads of one line
     - each returns once, in a free order
   * - fill beats of different lines and load returns
     - beats of one line are consecutive and in order, and their order against other lines and load returns is free
   * - eight banks searching the shared file in one cycle
     - served one message a cycle in round robin, each bank's messages in order, and each miss gets its decision when its answer arrives
   * - two banks asking for a reservation in one cycle
     - granted in round robin from shared entries neither taken nor reserved
   * - a line read and a configuration answer for the request channel
     - the arbiter serves them in round robin
   * - two configuration reads with one answer outstanding
     - not allowed. The second may be lost
   * - a write to an unknown register, a read of an unknown register
     - ignored, and answered with zero
   * - a BIST start packet while misses are outstanding
     - the ports close, the outstanding misses complete, and the test then runs
   * - a BIST start packet while a run is in progress
     - ignored
   * - reset while misses are outstanding
     - every outstanding miss is lost, and beats of old reads are dropped
   * - reset while a configuration answer is outstanding
     - the answer is cancelled
   * - a miss presented in the first cycle after the quiet period
     - accepted at edge P + Q
