Crumhorn-MSHR specification
===========================

Crumhorn-MSHR is the miss-status holding unit of the eight-bank L1 data cache of one server core. It follows the hierarchical miss handling of "Scalable Cache Miss Handling for High MLP" (sections Hierarchical MHA and Overall organization and timing). Each L1 bank has its own partition, ``mshr_bank``, with a dedicated file of outstanding lines, a counting Bloom filter over the lines that it has displaced, and a fill-and-merge buffer in two SRAM macros. The top, ``crumhorn_mshr``, holds the shared file that takes displaced lines, the bank arbiter, the L2 request and response channels, the configuration decoder, the BIST controller and the reset pipeline.

The unit is built in ASAP7 for 800 MHz at the SS corner (0.63 V, 100 C), as eight instances ``u_bank0`` to ``u_bank7`` of one hardened partition under the top. What is seen at the ports is stated in the interface document, Crumhorn-MSHR interface. This document gives the structure behind it.

Design parameters
-----------------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Notes
   * - ``DEDICATED_ENTRIES``
     - 4
     - dedicated file depth, set by the default of ``mshr_bank``, accepted from 4 to 12. The first synthesis gave 27,227 cells at 4 and 30,360 at 8, so 4 comes nearest the planned 21,000
   * - load subentries
     - 8 a dedicated entry, 4 a shared entry
     - tag, byte offset in the line and size
   * - shared file
     - 32 entries
     -
   * - Bloom filter
     - 256 counters of 4 bits
     - two halves of 128
   * - buffer lines
     - 16 a bank
     - 64 rows of 128 bits in two 64x64 macros
   * - store queue
     - 4 entries
     -
   * - reset stages P
     - 3
     -
   * - quiet cycles Q
     - 256
     - longer than the L2's 200-cycle read bound

Partition
---------

Request pipeline
~~~~~~~~~~~~~~~~

The partition has two request registers. The decision register holds the miss being decided, and the hold register takes one miss while a search keeps the decision register busy.

.. list-table:: Request pipeline, miss accepted in cycle 0
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - the miss is accepted at the port and written into the decision register
   * - 1
     - the line address is compared with every dedicated entry, both filter counters are read, the decision is made and written at the end of the cycle: entry, subentry, store queue, filter, message queue, L2 read and the registered decision on ``req_resp_valid``
   * - 2
     - the decision is seen at the port. A miss to the same line in this cycle's decision register sees the updated entry

A filter-positive miss sends a search message in cycle 1 and stays in the decision register. Its answer is registered at the partition's north edge, and in the following cycle the miss is decided again with the answer. A miss accepted in cycle 1 waits in the hold register and moves to the decision register after that decision.

The port keeps free places in the store queue and the message queue for the misses already in the pipeline, by the rule of the interface document, When req_ready is low.

A replay decision clears the hold register and the decision register's next content, and drops ``req_ready`` for the cycle in which the decision is seen. The misses cleared are exactly those accepted after the replayed one.

Dedicated file
~~~~~~~~~~~~~~

Each of the ``DEDICATED_ENTRIES`` entries holds a valid bit, the line address (bits 39:6), a buffer line, a state and eight load subentries. A new line takes the lowest-numbered free entry and buffer line, and a displacement reuses the victim's entry. A subentry holds a valid bit, the load tag (7 bits), the byte offset in the line (6 bits) and the size (2 bits).

.. list-table:: Entry states
   :header-rows: 1

   * - State
     - Meaning
     - Next
   * - read pending
     - allocated, the L2 read is queued
     - read sent, when the read is accepted by the bank arbiter
   * - read sent
     - the read is out, no beat written yet
     - filling, at the first beat
   * - filling
     - some beats written
     - draining, when the fourth beat is written
   * - draining
     - being delivered, or waiting for the misses that may meet it
     - free, when its last fill beat is sent and every miss accepted up to that cycle is decided

The entries and their subentries are registers behind clock gates. A match compares the line address of the miss with every valid entry in one cycle, draining entries included.

Bloom filter
~~~~~~~~~~~~

The filter has 256 counters of four bits in two halves of 128. With L the line address (34 bits), half 0 is indexed by L[6:0] ^ L[13:7] ^ L[20:14] ^ L[27:21] ^ {1'b0, L[33:28]}, and half 1 by L[9:3] ^ L[16:10] ^ L[23:17] ^ L[30:24] ^ {L[2:0], L[33:31], 1'b0}, so two lines that share one index seldom share the other. A displacement increments one counter in each half, and the release of the displaced line decrements them. The filter is positive when both counters are non-zero.

A bank has at most 16 minus ``DEDICATED_ENTRIES`` lines displaced at once, because each keeps its buffer line and a displacement happens only with the dedicated file full. With 4 entries, at most 12 lines are displaced and no counter passes 12, inside the counter's range of 15.

Fill-and-merge buffer
~~~~~~~~~~~~~~~~~~~~~

The buffer holds 16 lines of 64 bytes. Line s, beat b is row 4s+b. Bytes 0 to 7 of a beat are in ``u_buf_lo`` and bytes 8 to 15 in ``u_buf_hi``, both ``mshr_buffer_ram`` wrappers around one ``fakeregfile_64x64`` macro. Each buffer line has a store mask of 64 bits, one per byte, set when a store to the line is taken.

The 128-bit write port takes one row a cycle, in this priority:

#. a BIST write, under the BIST byte mask
#. a fill beat, under the inverse of the line's store mask
#. the head of the store queue, under its byte mask on one macro

Every taken store enters the four-entry store queue, and the queue writes one store a cycle whenever the port is free. Because the store mask is set at the decision, a fill beat that reaches the port before the store skips the store's bytes.

The read port serves the drain and BIST. Each macro's read data goes straight into its read data register, with no BIST logic between, and the BIST compare reads that register.

Drain
~~~~~

A line is ready to drain when its fourth beat is written and no taken store to it waits in the store queue. A displaced line also needs its collect answer. One line drains at a time. Its four rows are read in order, each beat is sent on ``fill_*`` as it leaves the read data register, and the line is kept in a 512-bit drain register from which the loads return one a cycle.

After the last fill beat, the entry stays matchable as draining until every miss in the decision and hold registers at that cycle is decided. Then the entry and the buffer line are freed, the store mask is cleared, and a displaced line sends its release.

Messages to the shared file
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank sends search, displace, collect and release messages in order through a small queue on its ``sh_req_`` channel. Searches bypass nothing, so every message is handled in the order in which it was queued.

.. list-table:: Messages on ``sh_req_``
   :header-rows: 1

   * - ``sh_req_op``
     - Message
     - Fields
   * - 0
     - search
     - ``sh_req_addr``, ``sh_req_store``, the load in subentry 0
   * - 1
     - displace
     - ``sh_req_addr``, ``sh_req_line``, up to three subentries
   * - 2
     - collect
     - ``sh_req_line``
   * - 3
     - release
     - ``sh_req_line``

Subentry i of ``sh_req_sub`` occupies bits 15i+14 to 15i, packed as tag (14:8), byte offset (7:2) and size (1:0), with ``sh_req_sub_valid[i]``. ``sh_rsp_sub`` packs four subentries alike.

.. list-table:: Answers on ``sh_rsp_``
   :header-rows: 1

   * - ``sh_rsp_op``
     - ``sh_rsp_result``
     - Answer
   * - 0
     - 0
     - search: miss
   * - 0
     - 1
     - search: joined, with the buffer line in ``sh_rsp_line``
   * - 0
     - 2
     - search: full
   * - 0
     - 3
     - search: draining
   * - 1
     - 0
     - collect: the line address and subentries of the entry that holds ``sh_rsp_line``

``sh_rsv_req`` is high while the dedicated file is full and the bank holds fewer than four reservations. It is registered, so it follows the file and the grants up to two cycles late. Each cycle with ``sh_rsv_grant`` high gives one reservation. A displacement uses one.

L2 reads and fill beats
~~~~~~~~~~~~~~~~~~~~~~~

A bank presents one read at a time on ``l2rd_`` (valid and ready), taking the lowest-numbered entry in read pending. Fill beats arrive on ``l2fill_`` already filtered by the top, and each is registered in the partition and written into row 4s+b in the cycle after it is on ``l2fill_``.

Top
---

Bank arbiter and shared file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank's ``sh_req_`` channel ends in a two-entry input buffer at the top, so that its ready is a register. A round robin grants one message a cycle and registers it. In the next cycle the shared file handles it.

.. list-table:: Search path without contention
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - miss accepted at the bank port
   * - 1
     - dedicated match and filter read, search message registered at the partition's north edge
   * - 2
     - wire to the top, registered in the arbiter's input buffer
   * - 3
     - arbitration, granted message registered
   * - 4
     - shared-file search over all 32 entries, answer registered
   * - 5
     - wire to the bank, registered at the partition input
   * - 6
     - the miss is decided with the answer
   * - 7
     - the decision is seen at the port

The shared file holds 32 entries, each with a bank, line address, buffer line, state (free, reserved, taken, draining) and four load subentries. The search compares all 32 entries, adds the load's subentry on a hit with room and registers the answer, in one cycle. A displace writes one of the bank's reserved entries. A collect returns the subentries and line address of the entry that holds the bank and buffer line and marks it draining. A release frees it.

The top counts each bank's reservations, grants at most one a cycle in round robin to banks whose ``sh_rsv_req`` is high and that hold fewer than four, and takes each from an entry that is neither taken nor reserved.

L2 request channel
~~~~~~~~~~~~~~~~~~

A second round robin takes the eight ``l2rd_`` channels and the configuration answer onto the L2 request channel, registered beside the pins at the east end. The top keeps, for each of the 128 ids, whether a read is outstanding and how many of its beats have arrived. A read becomes outstanding when the L2 accepts it, through a register beside the pins, so that ``l2_req_ready`` drives only logic at the east end.

L2 response channel
~~~~~~~~~~~~~~~~~~~

A response is registered at the east end. A fill beat whose id has no read outstanding, or that arrives during the quiet period, is dropped there and counted. The beat is registered again over the pair of partitions that its id names (banks 0 and 1, 2 and 3, and so on), in a stage that loads only on its own banks' beats, and then at the partition, so the 128-bit bus crosses the die in two cycles. The second stage stood once at the die's centre until flat timing of the routed top read 757 to 784 ps from it to the fill inputs of banks 1 and 2, against their 600 ps budget (run record 10); each pair's stage now stands over its partitions. A configuration packet goes to the decoder.

Configuration and BIST
~~~~~~~~~~~~~~~~~~~~~~

The decoder handles the registers of the interface document. A read answer waits in one register until the request channel accepts it.

The BIST controller closes the ports with ``bist_mode``, waits until every partition reports ``bist_idle`` and the top has no read outstanding, and then steps through the test, one operation a cycle, broadcast to all partitions on ``bist_``. Each operation gives the row, write or read, the background (``bist_bg``), a per-byte inversion (``bist_inv``) and a byte write mask (``bist_wmask``). A read's expected data is the background with the same inversion. The partitions register the broadcast at their north edge, so every macro sees the same operation in the same cycle. ``bist_bg`` 0 to 3 selects 8'h00, 8'h55, 8'h33 and 8'h0f. ``bist_idle`` is high while the partition holds no miss, entry, line, store or message, whatever ``bist_mode``.

.. list-table:: BIST cycle count
   :header-rows: 1

   * - Step
     - Operations
   * - March C- for one background, 10 operations a row
     - 640
   * - four backgrounds
     - 2,560
   * - byte-mask test, two masks, three passes of 64 rows
     - 384
   * - start, settle wait, clear step and flush
     - 36 from an idle unit, and more while misses are outstanding

The run's length is given in the interface document, Memory test.

Reset
~~~~~

``rst_n`` is registered on the north edge of the top, passed through a second stage in the north band, and registered a third time in each partition and for the top's own logic, so every register sees the same reset in the same cycle, P = 3 cycles after the pin. Each partition and the top count Q = 256 quiet cycles after reset.

Clock gates
~~~~~~~~~~~

``mshr_clock_gate`` enables the dedicated entries and their subentries, the filter counters, the store masks, the shared entries and their subentries, and at the top also the message input buffers, the granted message and answer registers, each pair's fill stage and the L2 read holders. Its test enable is ``scan_en``, so every flop shifts in scan.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - Case analysis
   * - func
     - 1.25 ns
     - ``scan_en`` 0, ``test_mode`` 0
   * - bist
     - 1.25 ns
     - as func. The BIST select is a register, so the same paths are timed
   * - shift
     - 10 ns
     - ``test_mode`` 1. ``scan_en`` stays free and is timed as an input, since held at 1 it would leave every register behind a clock gate unclocked in the timer

Setup uncertainty is 40 ps and hold uncertainty 8 ps, with 5% on-chip variation on cells and nets and 10% on the buffer macros, which have a typical view only. Figures that rest on that view are estimates.

Port budgets
------------

Bank ports have 500 ps and the L2 channels 680 ps of input and output delay, counted from the mean clock arrival at the registers. Every bank port is registered in its partition, and every L2 port in the east column, so each budget covers the wire from the pin to one register.

Floorplan
---------

The die is one row of eight partitions along the south edge, each above its own bank's pin group, so that every bank port runs straight down. The top's logic lies in a band along the north edge, with the shared file and the bank arbiter at its centre, and in a column at the east end beside the L2 pins. A strip of rows along the south edge holds the top's port buffers.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - partition
     - 48.006 by 174.96 um, 889 sites by 648 rows of 0.27 um
     - the placed partition holds 26,778 cells and two macros of 234 um2 in about 4,540 um2, which is 54% of 8,400 um2. The plan's 42 by 150 um assumed 21,000 cells and gave 72%
   * - channels between partitions
     - 8.05 um, routing only
     - rows under 14 um get no tap cell. Partition origins step on the 0.108 um grid where sites (0.054 um) and M3 tracks (0.036 um) meet
   * - south strip, north band, east column
     - 19 rows (5.1 um), 200 rows (54 um) and 60 um
     - the channels of all eight banks meet at the centre of the band. With 88 rows (24 um) and a 30 um column, global routing of the placed top overflowed there on M2, M4 and M6. With 150 rows and 60 um it had no overflow, but about 2,000 horizontal route guides crossed the band's centre, and the detailed route's first pass took two hours on 6 threads and left 25,622 markers. With 200 rows the first pass took 72 minutes on 12 threads and left 17,822
   * - die
     - 504.5 by 234.6 um, 2.15 to 1
     - a 4 um west margin, eight partitions and seven channels (444.4 um) and the east column, by the strip, the partitions and the band

RTL freeze
~~~~~~~~~~

The RTL is frozen at the revision that carries this section. The partition's outline, 48.006 by 174.96 um, was set from its measured placed area of 4,540 um2 (cells and the two macros) at 54.4% of its core. After the clock tree, hold repair and routing its 30,809 cells and two macros fill 59.2% of the core in the sign-off run. The die that follows is 504.5 by 234.6 um, 2.15 to 1, with a 54 um band over the partitions for the top's logic and channels. An RTL change after freeze needs a reason from a run report, a review or a failing test, and the run record that gives it.

The two macros of a partition stand one above the other, flush with its east edge at mid-height, with their pins facing west to the logic and room in front of the pins for hold buffers. The request logic, dedicated file and filter lie near the south edge, and the channel registers near the north edge. All eight instances are placed at R0, so that their pin order matches the die's.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Pins
     - Spacing
   * - die, south
     - 3,095: 364 for each bank under its partition, 183 for the L2 channels under the east column
     - 0.13 um in a bank group, about four M3 tracks of 0.036 um
   * - partition, south
     - 364 bank pins, in the die's order
     - 0.13 um
   * - partition, north
     - the channels to the top, clock, reset and scan, about 430
     - 0.11 um

Partitions route signals on M1 to M5 and the top on M1 to M7, over the partitions on M6 and M7. M8 and M9 carry power.

Clock trees
-----------

Each level has one clock tree from ``clk``, built by the tree builder with insertion delays, of LVT buffers up to x12, with clock wires estimated on M5 (partition) or M5 and M6 (top). In the partition the two macros' clock pins are held off the net while the tree is built, and each macro is then driven by an x12 buffer of its own from the parent of the nearest ungated leaf, so that it is clocked with the registers around it.

At the top the builder makes one tree for the clock gates and one for the ungated registers, and the registers behind a gate arrive later by the gate and its subtree. Every ungated leaf more than 15 ps ahead of the gated registers' median is delayed by buffers in front of its driver. The partitions' clock pins are held off the tree and fed by a branch of their own, an x12 buffer under the clock pin and one over the middle of each group of four partitions. Buffers in front of the top's tree or of that branch then bring the mean arrival of the top's registers and of the partitions' registers (pin arrival plus the mean clock path of the partition's timing view) within 15 ps.

Scan chains are stitched by placement after global placement. At the top they are stitched again after the tree, one clock leaf's registers after another, because chains that join neighbours on different branches miss hold on most shift paths. Each chain keeps its ports and its length.

Power
-----

The partition grid uses M1 and M2 rails and M5 straps, with straps across the macros to their M4 supply pins, and its supply pins are on M5. The top runs M6 and M7 straps down to the partitions' M5 pins and an M8 and M9 mesh, fed from the package bumps at a pitch of 50 um for each rail. Static IR drop is analysed at TT with 1.5 mW for each macro. The 3% budget is split into 2% for the top (14 mV at 0.7 V) and 1% for the partition (7 mV), because the drops of the two levels add.

Model checking
--------------

The bank's messages to the shared file and its request pipeline were model-checked with two Murphi models before the RTL was written, as the document Crumhorn-MSHR protocol model checks describes. The runs fixed these rules, which the RTL follows:

- Fill beats are tracked for each buffer line, and a beat updates whichever entry holds that buffer line after the cycle's decision. Tracking them by entry lost a line when a beat arrived in the cycle that displaced its entry.
- A displaced line sends its collect once its last beat is written, and its beats are written into its own buffer line as for a dedicated line.
- A line is ready to drain when its fourth beat is written and no taken store to it waits in the store queue. The models also wait for stores in the decision and hold registers; the RTL needs no such wait, since a miss decided from the second cycle after the fourth beat is written finds the line draining and is replayed, and a store taken earlier is in the store queue before the drain looks.
- The misses that a delivered line waits for are those in the decision and hold registers at the end of its last-beat cycle, including one accepted in that cycle. A miss cancelled by a replay counts as decided.
- The decision register gets a message queue place ahead of collect and release.
