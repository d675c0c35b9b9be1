Crumhorn-MSHR verification
==========================

The top-level testbench ``crumhorn_mshr_tb`` drives ``crumhorn_mshr`` only through its ports. It plays the eight L1 banks and the L2, and a reference model of the port behaviour checks every output against the interface document, Crumhorn-MSHR interface. The bench was written from that document and the specification, without reference to the RTL, except that one step of the shared run is timed by the fill path's registers (see Beat in the cycle of a displacement). It is built by Verilator with ``--binary --timing`` and runs once for each test named by ``+test=``. A run passes when its last line is ``BENCH PASS``. Every error is printed as a ``BENCH FAIL`` line with its cycle and bank, and the run then ends with ``BENCH FAIL``.

Bench structure
---------------

The reference model is the package ``mshr_reference_pkg``. It holds these parts:

- An L1 bank model for each bank. It presents misses in program order and holds a miss stable while ``req_ready`` is low. After a replay it presents the replayed miss again and then the cancelled misses in their order. It installs a line at its last fill beat and from then on presents no miss for it. An access to an installed line is performed on the bank's own copy, and only when no earlier miss of the bank waits for a decision. A load tag is reused only after its load has returned or been replayed or cancelled.
- An L2 model. Its memory is a fixed image computed from the line address, because nothing writes lines back. It accepts line reads with optional back-pressure and returns the four beats of each read in a random or directed order with gaps, within 200 cycles of acceptance. It refuses reads while more than 80 beats are waiting, since the response channel returns one beat a cycle. It sends configuration packets and, on request, fill beats for ids that have no read outstanding.
- A record of each line's lifetime in a bank, from its first taken miss to its release. It holds the expected merged line (the L2 image with every taken store applied in acceptance order), the taken loads, the L2 read and the beats sent, and the fill beats delivered.
- The in-order decision queue of each bank, with replay and cancellation.
- The expected register contents, and the dropped fill beats sent since reset.

Outputs are sampled and inputs driven at the falling edge of ``clk``, by one process that does the whole cycle's work, and the runs wait for it with ``tick``. A miss is accepted in the cycle in which both ``req_valid`` and ``req_ready`` are high, and its decision is expected in the second cycle after. Reset events are counted in rising edges from the first edge that samples the new level of ``rst_n``, as the interface document states them.

Checks
------

.. list-table:: Checks made in every run
   :header-rows: 1

   * - Subject
     - Check
   * - decisions
     - one decision a cycle at most, never with no accepted miss waiting, for the oldest waiting miss, never earlier than the second cycle after acceptance. A replay cancels every later accepted miss, ``req_ready`` is low in its cycle, and no load that returned data is replayed or cancelled. At the end of a run no accepted miss is without a decision
   * - decision latency
     - exactly two cycles when neither the miss nor a miss waiting ahead of it can search the shared file. A search is possible only when the filter, modelled with the specification's two indices over the lines that may have been displaced, can be positive
   * - decision outcomes
     - taken for a store, or a load with fewer than four loads taken before it, to a line whose fourth L2 beat has not been sent. Taken for a new line when the filter is surely negative and fewer than ``DEDICATED_ENTRIES`` lines can be held. Replay for a ninth load to a line, for a miss decided after its line's first fill beat, and for a new line while 16 lines surely hold buffer lines. Other cases are left open
   * - delivered lines
     - beats 0 to 3 in order, beats of two lines never interleaved, only after the L2 has sent all four beats, each line once. The data equals the L2 line merged with every taken store, compared once every miss accepted up to the last fill beat has its decision. ``fill_dirty`` is high on all four beats exactly when a store to the line was taken
   * - load returns
     - only for taken loads, exactly once, with the merged line's bytes right-aligned and the upper bytes zero
   * - L1 contents
     - at the end of a run, each installed line equals the L2 line with every store of the program applied in order
   * - L2 requests
     - fields held while stalled. A read's id names the line's bank, has no read outstanding, and is sent only for a line with an accepted miss, never twice for one lifetime of the line and never for a line that the L1 bank holds
   * - configuration answers
     - only for an outstanding read, with its index, bits 33:32 zero and the expected value. An answer waits behind no more than eleven line reads from its packet
   * - ``req_ready``
     - low in reset and the quiet period, high in the cycle before edge P + Q, low in a replay cycle, and low from the fifth cycle after a BIST start packet until the run ends. High in every other cycle unless a search, the store queue or the message queue can hold it. The store queue is taken to hold it only within 12 cycles of a fill beat sent to the bank, because the queue writes a store in every cycle in which no fill beat takes the write port
   * - reset
     - ``req_resp_valid``, ``ld_valid``, ``fill_valid`` and ``l2_req_valid`` low from edge 3 after ``rst_n`` falls to the end of the quiet period. A miss presented before the quiet period ends is accepted at edge 259. A BIST start packet at edge 258 is ignored and a read at edge 259 is answered
   * - watchdog
     - a run fails after 40,000 cycles, or after 3,000 cycles without progress while misses are outstanding

Runs
----

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Contents
     - Review findings
   * - ``+test=workload``
     - Twelve bursts, each from an idle unit. In a burst every bank presents a miss in each of 32 cycles, to at most ``DEDICATED_ENTRIES`` new lines, with at most half stores and at most eight loads a line. The L2 answers in 40 to 100 cycles with random order and gaps. Prints ``accept_rate``
     -
   * - ``+test=shared``
     - A bank fills its dedicated file with lines of four loads and one store-only line, and a new line displaces the store-only line. A load to another line is decided in two cycles and a load to the victim by a search, whose latency is printed as ``shared_answer_cycles`` and must be 7, with ``req_ready`` low while it waits. A store joins through the shared file, loads fill the shared entry, and the next load is replayed in seven cycles. Two further banks present stores and loads every cycle to their displaced lines while these complete. A strided stream of new lines enters a full file in a third bank, beats of the victims arriving meanwhile, and prints ``strided_accept_rate``. The first four displacements must be taken, and a new line with all 16 buffer lines in use is replayed. Last, in banks 6, 4, 5 and 7, beat 0, 1, 2 and 3 of a victim is written in the cycle of the victim's displacement, and in bank 1 beat 0 meets a displacement made after a search answered miss
     - R1, R3, R4, R5
   * - ``+test=search``
     - Every bank displaces a line, once the lines of the reset's first misses have completed, so that no other message reaches the arbiter. A lone search from bank 3 is answered in seven cycles. All eight banks then search in one cycle, each with a load held behind its search, and the answers must follow the round robin from bank 4: bank 4 in 7 cycles, bank 5 in 8, and so on to bank 3 in 14. A load is then held behind a search while its own line's fourth beat arrives, at a different phase in each bank. The victims complete while stores and loads keep searching for them
     - R1, R3
   * - ``+test=filter``
     - Each bank has four counters under test, two in each half, listed in the run. Only one pair of indices in sixteen occurs in a bank, because both indices fold the same line bits, so the pairs are chosen from those that occur. Bank 1 first displaces seven lines that share both counters of its first pair, which takes them to seven, and releases them. Every bank then displaces a line on its first pair whose entry holds three loads with tags 127, 126 and 125, so that the upper tag bits of every subentry are set in the displacement message, and two loads that pair one of its counters with one of the second pair must be decided in two cycles, because the second pair has been zero since reset. That line is released, and every bank displaces a line on its second pair. Two loads that pair one of its counters with one of the released first pair must be decided in two cycles, and so must a load to a fresh line that shares only the first filter index of the displaced line, and then one that shares only its second, because one counter alone never makes the filter positive. The unit is reset with these lines displaced, every bank again displaces a line on its first pair, and loads that pair it with the second pair's counters must be decided in two cycles
     -
   * - ``+test=ordering``
     - Nine loads to one line, of which the ninth is replayed until the line is installed, with a store behind it. Loads and stores to a line every cycle while it drains. ``fill_dirty`` for a line with loads only and for a line with a store. Four misses in consecutive cycles to one line, the first allocating
     - R1
   * - ``+test=stores``
     - In banks 5 and 2, four passes in which the L2 sends one beat of a line, all four beats of a line X in buffer line 2, then three beats each of two further lines, while a store to X and four stores to another line wait in the store queue. X completes while its store still waits, and its delivered line must hold the store. Each pass queues five stores, so X's store stands once in every queue place. Then, twice, sixteen lines of one bank (four dedicated, twelve displaced) deliver 64 fill beats back to back while a store arrives every cycle to the same bytes of a dedicated line, once with that line's beats first and once last. Then four banks take a store in every cycle around the cycle in which a line's fourth beat arrives
     - R2, R3
   * - ``+test=config``
     - Reads of every register and of unknown indices (5, 7f, 80, 84, ff), writes to read-only and unknown registers (81 among them), and reads back. A read while the L2 holds its request channel and every bank has line reads queued. Fill beats for ids with no read outstanding, while idle and while lines fill, with ``DROPPED_BEATS`` read back
     - R6, R8
   * - ``+test=reset``
     - Reset alone for six cycles and for one, and a reset inside the quiet period. Reset twice in mid-traffic with the L2 still answering reads made before it, and ``DROPPED_BEATS`` read after. A configuration answer held by the L2 and cancelled by reset. After each reset a miss in every bank is accepted at edge 259
     - R6, R7, R8
   * - ``+test=bist``
     - A fault-free run from an idle unit, whose start-to-last-read-back time is printed as ``bist_cycles``. A run started with misses outstanding and a second start packet during it, with a stuck-at-one data bit planted in ``u_bank3.u_buf_hi``. A run with a stuck-on byte enable, and no data fault, in ``u_bank5.u_buf_lo``, and a row alias in ``u_bank2.u_buf_hi``. Each must set exactly its macros' flags, show done with a cycle count of at least the 2,944 operations, keep every ``req_ready`` low while running, and be followed by traffic. A reset in the middle of a run, after which ``BIST_STATUS``, ``BIST_FAIL`` and ``BIST_CONTROL`` read zero
     - R7
   * - ``+test=random +seed=1``, ``+seed=2``
     - 6,000 cycles of random loads and stores to twenty lines a bank, in twelve phases of varied rate, store share, L2 latency, order, gaps and back-pressure, with L1 evictions, dropped beats and register reads
     - all

Each reset in every run, including the first, also checks the first cycles after the quiet period as in the reset row of the checks.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
     - Bound
   * - ``accept_rate``
     - workload
     - misses taken during the burst phases, over the cycles from each bank's first presentation to its last acceptance, summed over bursts and banks
     - at least 1.0
   * - ``shared_answer_cycles``
     - shared
     - cycles from the acceptance of a filter-positive load to its decision at the port, without contention
     - at most 7
   * - ``bist_cycles``
     - bist
     - cycles from the BIST start packet to the acceptance of the answer that reads ``BIST_FAIL`` back, polling ``BIST_STATUS``
     - at most 20,000
   * - ``strided_accept_rate``
     - shared
     - twelve new-line misses into a full dedicated file, over the cycles from the first presentation to the last acceptance
     - none

Beat in the cycle of a displacement
-----------------------------------

The first version of the pipeline model lost a line when a fill beat arrived in the cycle that displaced its entry (Crumhorn-MSHR protocol model checks, Findings). The last step of the shared run makes that cycle happen at a fixed time, five times: with the victim's beat 0 in bank 6, beat 1 in bank 4, beat 2 in bank 5 and beat 3 in bank 7, and with beat 0 in bank 1 where the displacement follows a search. Three lines with four loads each, which cannot be victims, and one line with a single store fill the dedicated file, and the L2 model holds all their beats. The victim's earlier beats are sent first. The beat under test is then sent in cycle T + 1 and a store to a new line is presented in cycle T + 3. A beat is registered at the east end, over its pair of partitions and in its partition, and is written in the third cycle after it is sent (specification, L2 response channel). A miss is decided inside the partition in the cycle after its acceptance, and the decision reaches the port one cycle later. The beat is therefore written, and the store displaces the victim, in cycle T + 4.

In bank 1 a store to another line first displaces the store-only line, which stays in the shared file as a decoy, and the line of that store becomes the victim. The new line is chosen to share both filter indices with the decoy, so it searches, the shared file answers miss, and the new line displaces the victim in the cycle in which the answer arrives, six cycles after its acceptance. The store is still presented in cycle T + 3, and the beat is sent in cycle T + 6.

The bench checks the coincidence from the cycles seen at the ports. The beat's write cycle, three cycles after it was sent, must equal the store's decision cycle inside the partition, one cycle before its decision at the port, and the store must be taken at the port two cycles after its acceptance (seven after a search), or the run fails. A store held back by ``req_ready`` or a beat that the L2 model sends late therefore fails the run instead of passing without the coincidence. After the displacement the new line's L2 read must be sent within 40 cycles, since that read was what the model's counterexample lost. In banks 6, 4, 5 and 1 a load to the victim must then be taken through the shared file in seven cycles. In bank 7 the victim completes at once, so a load to it goes right behind the store and its outcome is left open. The data of both lines is checked as in every run.

The bad case ``tests/cases/bench_beat_late.patch`` sends the beat one cycle later. ``tb/bench_bad_case.sh`` builds the bench on a copy with a patch applied, runs one test, and passes only when the run ends in ``BENCH FAIL`` with a given message. ``.ci/run`` runs it on every landing. Run as ``tb/bench_bad_case.sh -j 4 -o FOLDER tests/cases/bench_beat_late.patch "not in one cycle" +test=shared``, the patched run failed in all five banks:

.. code-block:: text

   BENCH FAIL cycle 1043 bank 6: beat 0 of the victim is written in cycle 1043 and its entry displaced in cycle 1042, not in one cycle
   BENCH FAIL cycle 1198 bank 4: beat 1 of the victim is written in cycle 1198 and its entry displaced in cycle 1197, not in one cycle
   BENCH FAIL cycle 1354 bank 5: beat 2 of the victim is written in cycle 1354 and its entry displaced in cycle 1353, not in one cycle
   BENCH FAIL cycle 1511 bank 7: beat 3 of the victim is written in cycle 1511 and its entry displaced in cycle 1510, not in one cycle
   BENCH FAIL cycle 1670 bank 1: beat 0 of the victim is written in cycle 1670 and its entry displaced in cycle 1669, not in one cycle

The same script with a patch that changes only a comment built the bench, saw ``BENCH PASS`` and returned a failure.

Planted faults
--------------

The macro model reads the package ``mshr_fault_pkg``, which names the instance path of one macro (for example ``crumhorn_mshr_tb.dut.u_bank3.u_buf_hi.u_macro``), a stuck-at-one data bit (-1 for none) and a stuck-on byte write enable (-1 for none). It can also name a second macro with a row alias, in which every write to one row also writes the row whose address differs in bit 0. A stuck-on enable is seen only by the byte-mask test, because March C- writes whole rows. A row alias is seen only by March C-, because the byte-mask test writes every row alike. The faults are planted only once the misses outstanding at the start packet have been delivered, so that they touch the test alone.

Coverage
--------

Coverage is taken over all runs together by ``signoff run signoff/crumhorn_mshr.toml --only coverage`` at the top and ``signoff run signoff/mshr_bank.toml --only coverage`` for the partition, whose instance in the bench is ``dut.u_bank0``. The bar is 90% of lines and 90% of branches at each level.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``crumhorn_mshr``
     - 100% (911 of 911)
     - 100% (393 of 393)
   * - ``mshr_bank``
     - 100% (551 of 551)
     - 100% (253 of 253)

.. list-table:: Exclusions, the same at both levels
   :header-rows: 1

   * - Module
     - Code
     - Reason
   * - ``mshr_drain``
     - ``default: state <= IDLE;``
     - the state register is only ever loaded with the seven named states, so no input reaches code 7

Mutants
-------

``signoff run signoff/crumhorn_mshr.toml --only mutants`` draws 30 mutants over all modules and 20 more in control logic, and runs every run on each. The bench catches 28 of the 30 (the bar is 26) and all 20 in control logic (the bar is 14). These figures were made again with the bench of the partition steps below, by ``signoff run signoff/crumhorn_mshr.toml --only mutants -j 4`` with its output in ``build/verif2/top_mutants/mutants``.

.. list-table:: Directed steps and the mutants they were seen to fail on
   :header-rows: 1

   * - Step
     - Run
     - Mutant
   * - a released counter reads zero
     - filter
     - ``u_bank4`` low counter 100 never stepping down, ``u_bank7`` high counter 45 stepping down to a wrong value, ``u_bank1`` high counter 23 stepping from 6 to 15
   * - a counter reads zero after reset
     - filter
     - the reset of ``u_bank6`` high counter 123 lost, the reset of ``u_bank0`` low counter 65 lost
   * - eight searches follow the round robin
     - search
     - bit 1 of the arbiter's round robin pointer inverted
   * - a line completes while its store waits in each queue place
     - stores
     - one bit of ``u_bank5``'s pending store lines inverted, ``u_bank2``'s store count wrapping from three to zero
   * - a row alias flagged by March C-
     - bist
     - the BIST controller's write select stuck at write

With the bench of the shared run's coincidence step and the one-process cycle (see Build time), the CI step's command ``signoff run signoff/crumhorn_mshr.toml --only lock,design,bench,coverage,mutants -j 4`` gave the same figures: 28 of 30, 20 of 20, and 100% of lines and branches at the top.

Two mutants survive, and neither can change an output of ``crumhorn_mshr``:

- The reset value of buffer line 0's beat count in ``u_bank6`` is 1 instead of 0. The count is cleared whenever the line is allocated, and no fill beat reaches a line that is not allocated, because a read is sent only for an allocated line and the top drops every beat whose id has no read outstanding.
- The reset of place 1 of ``u_bank6``'s message queue is written to place 3. Place 1 becomes valid only through a push, which writes its operation. A stale operation that moves from place 1 to the head arrives with the head invalid, and the top takes a message only while ``sh_req_valid`` is high.

The partition's own draw, ``signoff run signoff/mshr_bank.toml``, takes its 30 and 20 mutants in ``mshr_bank`` alone, and each is present in all eight banks of the bench. Its figures are these.

.. list-table:: Partition mutants
   :header-rows: 1

   * - Run
     - Output folder
     - All modules (bar 26)
     - Control logic (bar 14)
   * - ``signoff run signoff/mshr_bank.toml``, before the steps below
     - ``build/signoff/mshr_bank/mutants``
     - 25 of 30
     - 15 of 20
   * - ``signoff run signoff/mshr_bank.toml --only bench,mutants -j 4 --out build/mut_bank``
     - ``build/mut_bank/mutants``
     - 29 of 30
     - 15 of 20

.. list-table:: Steps that catch the partition's mutants
   :header-rows: 1

   * - Step
     - Run
     - Mutant
   * - ``req_ready`` stays high after a store is taken when no fill beat has been sent to the bank for 12 cycles
     - ordering, and workload also fails on it
     - bit 1 of the store queue count's reset value inverted, so that the queue reports two entries fewer free than it has
   * - a displaced victim's loads with tags 125 to 127 return with their own tags
     - filter
     - bit 28 of the displacement message's subentries stuck at 0, which is tag bit 5 of the second subentry
   * - a released counter reads zero, with low counter 23 in bank 6 and high counter 80 in bank 2
     - filter
     - low counter 23 stepping down from 1 to 4, and high counter 80 never stepping up

The mutants check of that run still fails, only because the list of pending misses holds a row for the all-modules bar, which is now met. One mutant of the 30 and five of the 20 survive:

- ``ld_data`` bit 35 is cleared in the cycles after a load return instead of holding. The interface document defines ``ld_data`` only with ``ld_valid``, so the bench does not check it in other cycles.
- ``answer_space`` in the request pipeline stuck at 1, and ``drain_message_allowed`` stuck at 1. Both keep a shared-file answer or a drain message from overrunning the message queue. Since both survive every run, no run fills the queue that far at those moments.
- In the drain, the load search picks the highest waiting load instead of the lowest. The order of load returns is free, so no check can see it.
- A place of the message queue loads its address under the inverse of its push select, and line 0 is never seen ready in the drain's claim search. Neither was analysed beyond this run.

What is not checked
-------------------

- Exact decision outcomes where the port state does not fix them: which line becomes a victim in general, when the shared file answers under contention other than the eight searches of the search run, and decisions for a line between its fourth L2 beat and its first fill beat. The data of every taken miss is still checked.
- The exact cycle in which ``req_ready`` rises again after a search, a store-queue stall or a BIST run, and the timing of configuration writes other than ``BIST_CONTROL``.
- The reservation round robin between banks, and the shared file's internal states, which are not visible at the ports.
- Saturation of ``DROPPED_BEATS`` at 16'hffff.
- Scan shift and ``test_mode``, which are held low in every run.
- Which BIST element finds a fault. The stuck-on byte enable can only be found by the byte-mask test and the row alias only by March C-, but the flag does not show which element set it.
- Bloom filter counters other than the four in each bank that the filter run drives. A fault in one of the other 252 counters of a bank shows only when traffic happens to displace a line on it.
- ``ld_data`` in cycles without a load return, which the interface document leaves open.
- Fill beats in the first cycles after ``rst_n`` falls or rises, and within eight cycles of the end of the quiet period, which the L2 model does not send so that the dropped-beat count is exact.

Weak checks
-----------

- The coincidence step of the shared run takes the beat's write cycle from the three fill registers, because the bench does not look inside the unit. A partition that wrote beats a cycle later while every port kept its timing would pass the step without the coincidence.
- ``req_ready`` low is not flagged in a bank while the model lists a displaced line of that bank, which lasts until 64 cycles after the line retires, nor within 40 cycles of an acceptance that may search. A probe on a copy of the RTL held ``req_ready`` low in the cycle after every acceptance while a buffer line of the bank was marked displaced. The shared and search runs, which displace lines in every bank they use, passed with it, and so did every other run except three. The filter run and both random runs failed with the check's own message (req_ready low with no search, store queue, replay, reset or test to hold it), so the fault was seen only where the check was not held off.
- ``strided_accept_rate`` has no bound, so a bank that takes new lines into a full file more slowly still passes. With the probe above it fell from 0.522 to 0.462.
- Only a store-only victim meets a beat at its displacement at a known cycle. A victim that holds loads, whose subentries go into the displace message, meets a beat there only by chance in the random runs.
- Until commit 744bf14 the bench counted a cycle at a fall of ``clk`` at time 0, which a start with every variable at one gives before the first rising edge, so every cycle number was one too high and the reset checks judged the outputs of edge 2 as those of reset. Runs from zeros, and the sign-off command's runs from three random starts, passed; its gate-level runs from all ones failed at cycle 4 of every run (run record 12). The bench now ignores that fall. Its own runs start from the simulator's default values only, so a start from all ones is seen only in the command's gate-level check.

Build time
----------

Verilator copies a task into every place that calls it, and a task that waits on the clock is copied with its whole body. While ``tick`` held the cycle's work (sampling and driving the eight banks, the model's updates and the trace), its 213 calls made the initial process one C++ function of 218,000 lines (21 MB of source), and that one file set the bench's compile time. The cycle's work now runs in an ``always @(negedge clk)`` block that triggers an event, and ``tick`` waits for the event, so the work stands once and the largest file is 3 MB. The order of events within a cycle is unchanged, and every run prints the same figures as before (``accept_rate`` 1.000, ``shared_answer_cycles`` 7, ``strided_accept_rate`` 0.522, ``bist_cycles`` 3058).

The figures below were measured on a build machine that other jobs were using at the time, one run at a time except the two partition runs, which ran side by side on two threads each. Before is commit b1f62e7, and after is the bench with the change and the first two passes of the shared run's new step (four passes for the bad case's row). Build times are taken from the sign-off command's own files (its command file, build log and the built binary).

.. list-table:: Bench build and CI steps, before and after
   :header-rows: 1

   * - Measured
     - Command
     - Before
     - After
   * - top bench, Verilator and C++ compile
     - ``signoff run signoff/crumhorn_mshr.toml --only bench -j 4``
     - 16 s and 336 s
     - 7 s and 57 s
   * - top bench check, whole run
     - the same
     - 425 s
     - 130 s
   * - CI step ``top_function``
     - ``signoff run signoff/crumhorn_mshr.toml --only lock,design,bench,coverage,mutants -j 4``
     - 1,192 s
     - 802 s
   * - its mutant bench, Verilator and C++ compile
     - the same
     - 294 s and 234 s
     - 45 s and 60 s
   * - CI step ``bank_function``
     - ``signoff run signoff/mshr_bank.toml --only lock,design,bench,coverage -j 2``
     - 598 s
     - 138 s
   * - ``tb/bench_bad_case.sh`` on ``tests/cases/bench_beat_late.patch``
     - ``-j 4``, C++ without optimization
     - none
     - 44 s

The after figures were repeated with the final bench, all five passes of the shared run's step in place, while the machine was busier. The top's function step took 943 s (its bench's C++ compile 116 s), with 28 of 30 mutants, 20 of 20 and 100% of lines and branches, and the partition's took 210 s beside a run of the bad case on two threads (57 s).

In the CI run of commit c5c2e49 the top's function step took 1,515 s and the partition's 720 s, one after the other, while the flow steps took 1,223 s beside them. ``.ci/run`` now runs three chains side by side on at most 14 threads: the top's function step alone, the partition's function step followed by the reset checks, the bench's bad case, the top's synthesis and the top's early check (now on two threads), and the partition's flow followed by its early check. The longest chain is the top's function step. Scaled by that CI run's ratio to the before figure above (1,515 s against 1,192 s), the two after figures come to about 1,020 s and 1,200 s. The partition's flow chain took 900 s in that run, so a whole run is expected to take 17 to 20 minutes. This is an estimate. ``.ci/run`` was not run end to end, because it needs the whole machine, and its flow steps were not run again.
