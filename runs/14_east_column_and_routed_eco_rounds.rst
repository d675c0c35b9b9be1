L2 read-hold flags in the east column, routed ECO in rounds, and make signoff from a clean checkout
==================================================================================================

This record covers the builds of commit 0a4222f: one in the working build folder, started empty, and one by ``make signoff`` in a clean checkout of that commit with an empty build folder. Both ran on 6 threads and gave the same figures at every stage that was compared (the hold stage, the route, both ECO rounds). It also covers the top's hand-off views, built for the first time, and a second top build of commit d8329f0 with two more changes.

The partition
-------------

Built again from its RTL in the empty folder, the partition repeated its figures to the digit: setup +52.1 ps and hold +1.5 ps at SS in the flow's final report, 149,806 cells with fill, 59.2% utilization (as at commits 8516659 and bbdc900).

Cause addressed: the L2 read-hold flags
---------------------------------------

On the build of commit 8ba52d8 setup missed by 116.4 ps at SS, from ``u_l2_request.read_held[1]``, placed in bank 1's region at the west end by the floorplan's grouping, through the L2 request round robin's grant into ``l2_req_addr[24]`` in the east column: 1.13 ns of data over about 400 um (run record 13). The read-hold flags are the round robin's requests, so ``flow/crumhorn_mshr/regions.tcl`` now leaves them to the L2 region of the east column with the round robin; each bank's read address registers and its ``l2rd_ready`` register stay over the partition.

The same commit moves the clock balance's procedures into ``flow/crumhorn_mshr/clock_balance.tcl``, shared by the hold stage and the routed ECO. In the ECO, a tap whose registers' mean arrival at SS on the extracted wires lies more than 30 ps before the top registers' mean gets BUFx4 delay buffers in front of it, one for each 25 ps, up to that mean. On 8ba52d8 the L2 tap had balanced on the global routes but lay early on the extracted wires. And the routed ECO runs in two rounds, the second on the first one's extracted wires, since the first round's new nets are timed without wires.

Figures of the top, build of commit 0a4222f
-------------------------------------------

.. list-table:: Flow reports at SS (hold at FF), slow and fast corners loaded
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cells
   * - clock tree
     - +8.7
     - 0
     - +4.2
     - 30,014
   * - global route, before and after repair
     - -77.8, -0.3
     - -1,073, -0.5
     - -52.3
     - 30,056
   * - hold stage, after the clock balance (3 rounds, 33 delay buffers, 495.4 to 574.8 ps taken to 560.1 to 586.1 ps)
     - -104.0
     - -1,419
     - -47.2
     - 30,089
   * - hold stage, repaired (RSZ-0064: hold not met within its margin at ``sh_rsp_sub[18]``)
     - +1.3
     - 0
     - -11.1
     - 31,313
   * - detailed route, extracted (clean after 6 passes: 11,237, 1,424, 805, 3, 6, 0 markers; 36 minutes)
     - -112.7
     - -4,938
     - -20.2
     - 31,313
   * - ECO round 1, extracted (repairs read +5.0 ps; clean after 5 passes, 30 minutes)
     - -144.6
     - -4,962
     - -23.4
     - 31,863
   * - ECO round 2, extracted (repairs read +6.5 ps; clean after 6 passes, 28 minutes), final
     - -42.7
     - -172
     - +4.9
     - 31,931

The hold stage's global routes read setup +1.3 ps where the route's extraction read -112.7 ps. The worst routed path ran from the configuration decoder's ``answer_valid``, in the decoder's region at the north end of the east column, through the same round robin into ``l2_req_addr[26]`` at the column's south end: 1.24 ns of data over about 145 um, with four repeaters of 73 to 135 ps each. The read-hold path of build 8ba52d8 was not among the ten worst.

On the extracted wires of the route the taps and partitions lay from 523.7 to 581.1 ps at SS against a top registers' mean of 557.9 ps; the L2 tap at 523.7 ps was the only one more than 30 ps early, and the first ECO round put one delay buffer in front of it. With it the answer path no longer appeared among the worst after the ECO.

The first ECO round repaired 364 slew violations (145 resized, 145 buffers), 85 setup endpoints and 348 hold endpoints (403 hold buffers): 729 cells new or resized, 59 moved, wires of 955 nets and of 1,260 neighbouring nets removed. Its repairs read +5.0 ps, but on its extracted wires setup read -144.6 ps, from ``u_bank_arbiter.gen_input[5].u_buffer.read_slot`` to ``message_addr[13]``: a slew repair buffer of that round (``load_slew15720``, BUFx3 driving 48.6 fF) and a BUFx2 of 301 ps behind it, on a path whose launch register is clocked at 699.1 ps at SS (the centre tap's register tree, 200 ps of slew at the pin) and whose capture register behind the arbiter's message gate at 543 ps. The second round, on the first one's extracted wires, repaired 154 slew violations, 54 setup and 17 hold endpoints (98 cells new or resized) and ended at -42.7 ps, on the same ten endpoints.

After the ECO the answer path was not among the ten worst paths of the final report, which ended at -1.4 ps.

make signoff from a clean checkout
----------------------------------

``make THREADS=6 signoff`` in a clean checkout of commit 0a4222f (an empty build folder, started 18:10, its last sign-off at 22:06) built both levels from the RTL to GDS, the partition's views, the hand-off views of both levels with the pin order, and ran the sign-off command at each level. Its stage figures equal those of the working build above at every stage compared (hold stage, route and both ECO rounds). The top's sign-off failure ended the recipe there, so the four-state check, the own checks and the flat timing did not run in it; they were run after it as separate commands in the same checkout, and ``make signoff`` now runs every step whatever the steps before it gave and fails if any failed (``Makefile``); that recipe was read through ``make -n signoff`` only and has not yet run as a whole.

- Partition: SIGNOFF PASS, 29 checks (runs/signoff/mshr_bank.txt): setup +52.1 ps at SS, hold +2.0 ps at FF.
- Top: SIGNOFF FAIL, 25 checks passed (runs/signoff/crumhorn_mshr.txt). DRC, LVS, routing, levels, gatesim, bench, coverage and mutants pass. Hold passes in every mode and corner (+4.9 ps at FF).

  - Setup -42.7 ps at SS in func and bist, 10 endpoints, all from ``u_bank_arbiter.gen_input[5].u_buffer.read_slot`` into the arbiter's message registers (above). The L2 request paths of the build of commit 8ba52d8 (-116.4 ps) pass.
  - Slew: 23 pins over the 320 ps limit at SS, 9 at TT and 21 at FF (14, 0 and 0 on 8ba52d8), the worst 349.9 ps at ``place6613/A``; at FF the scan enables of bank 0's input buffer registers and 23 gate inputs on one BUFx6f's net. Not traced further.
  - Clocks: clock pin slew at TT 185.9 ps against 60 at ``read_slot``'s clock pin, 28 pins over. The clock stage's leaf net ``clknet_leaf_9_clknet_tap_centre_regs`` drives 25 of the arbiter's input buffer registers spread over 85 um (x 253.2 to 338.4 um), the same sinks on the route and on the final database, so the tree builder's clustering diameter of 25 um did not hold on the centre tap's register tree. Port skew: the register of ``rst_n`` lies 80.5 ps before the mean at SS (limit 62.5 ps).
  - Drop, tried again at version 1.6d: 4.23% and 5.29%, unchanged; the two 'tool:' rows stay, and ``scripts/top_ir.py`` reads 0.83% and 1.05% at 141.0 mW.
  - ``record`` failed on the setup figure, recorded as -116.4 ps from the build of commit 8ba52d8. ``signoff run signoff/crumhorn_mshr.toml --only slack --record`` on the same build then wrote -42.7 ps and +4.9 ps to ``runs/signoff.csv``.

- Own checks (``make own-checks`` in that checkout): scan shift of all 36 chains at both levels, macro read, size, and ``scripts/top_ir.py`` pass. The four-state check passes.
- Flat timing (``scripts/flat_timing.sh``, runs/flat_timing/): setup -42.7 ps at SS in func and bist, the top's own path above; across a partition boundary setup +52.4 ps at SS and hold +31.2 ps at SS, -0.2 ps at FF in func and bist and +17.9 ps in shift. The partition budgets are still overrun at SS: the shared file's responses up to 786.6 ps of 600 (bank 0), ``l2rd_valid`` 885.4 ps of 600 (bank 1), the request address inputs up to 665.0 ps of 540 (bank 3).

Hand-off views
--------------

``make handoff`` wrote every view of both levels from their final databases (the top's for the first time): GDS, LEF, Liberty at SS, TT and FF one corner a session, netlist, SPEF, and an SDC for each mode read back on the netlist (top: setup -42.67 ps and hold +4.94 ps in func and bist). The clock-to-output of ``l2_req_valid`` at the smallest load and slew reads 708.8 ps at SS, 534.1 ps at TT and 433.1 ps at FF in the top's views. The pin order generated from the top's database equals ``doc/pin_order.csv``. The top's views took about 6 minutes on 6 threads in the working build folder.

Second build, commit d8329f0
----------------------------

Two changes followed from this build, each at its cause, and were built in a separate build folder from the same synthesis and partition:

- The configuration decoder's read answer registers (``answer_*``) now stand in the L2 region with the round robin that they feed (commit 483ba1d).
- The routed ECO runs three rounds instead of two (commit d8329f0), since a round's changed nets are timed without their wires.

Its hold stage read -36.6 ps on one endpoint (``u_bank1/l2rd_valid`` through the read-hold logic in the east column back into ``l2rd_ready[1]`` over bank 1) and +9.6 ps hold; its route read -57.8 ps and hold -3.9 ps on the extracted wires (-112.7 and -20.2 ps on commit 0a4222f), and its first ECO round -14.3 ps and +6.3 ps (-144.6 and -23.4 ps). Its second round was stopped 2 h 5 min into the build, in the detailed route's fifth stubborn-tiles pass with one marker left, by the kernel's out-of-memory killer (19.6 GB resident): the clean checkout's flat timing and a second sign-off run on the working build folder ran beside it. That sign-off run was started by ``make -n signoff``, since make runs a recipe line that holds ``$(MAKE)`` even with -n, and the recipe then was one shell line; each step of the recipe is now a line of its own. Started again, the second round (299 cells new or resized) ended at -27.4 ps with hold +6.3 ps: worse than the first round's -14.3 ps, since its repairs again read the changed nets without their wires. Its worst path is the one from ``message_bank[2]`` into the shared file's sub-entry clock gate enables, which the first round had left above -14.3 ps; the first round's worst, from bank 7's input buffer slot select into ``message_addr[12]``, and the ``l2_req_ready`` input (-10.6 ps) no longer lead. The third round was stopped after it started, so that the records could land; the rounds do not converge on their own, and the next step is to time each round's repairs on the wires they will get (global-route parasitics for the changed nets), or to fix the message path at its cause in the clock tree.

Pictures
--------

``runs/crumhorn_mshr_route.png`` is the route picture and ``runs/clock/route_clock.png`` the top's clock nets (``flow/lib/clock_image.tcl``: 1,470 clock nets, 1,279 clock buffers, 190 clock gates), both from the final database of commit 0a4222f in the working build folder. The clock picture shows the centre tap's tree over the shared file and, west of it, the register leaves of the arbiter's input buffers strung along the band over banks 2 to 5, where the leaf of 85 um lies.

CI on a clean clone of commit 21b4ba1 with an empty HOME (``bash .ci/run``): 9 of 9 steps passed in 617 s.
