Top: the whole detailed route, the clock leaves, and a timing round on the routed top
=====================================================================================

The drop check's 'tool:' rows, tried again
------------------------------------------

``signoff run signoff/crumhorn_mshr.toml --only ir -j 4`` ran again with the sign-off command at version 1.6d, on the layout of run record 09 (the build of commit b1b0f66), and read the same figures to the digit:

::

    OPEN  ir           0 of 2 items passed, 1401 s
            fail drop/VDD: 4.2426 % (at most 2), 29.7 mV at u_bank1 (79.336, 92.667)
            fail drop/VSS: 5.3056 % (at most 2), 37.1 mV at u_bank4 (247.455, 92.665)

The command's settings (``signoff help settings``) offer no key for where a hardened block's current enters the top's grid, so the two rows stay 'tool:' rows and ``scripts/top_ir.py`` stands in, as in run record 09.

The detailed route's later passes
---------------------------------

With the clock tree's spacing rule taken off (run record 09), the first pass took 24 minutes, so ``flow/lib/droute.tcl`` no longer stops after it and the route runs to the level's cap of 21 passes in ``flow/crumhorn_mshr/route.tcl``. ``make build/crumhorn_mshr/6_2_drt.odb`` ran the global route and hold stages again, since the cap's file is one of their inputs, and repeated their figures to the digit (6_1_hold: -0.6 ps, hold +10.0 ps, 30,019 cells). The route, on its 6 threads beside other runs, repeated the first pass's 9,576 markers and ended clean after the fifth pass:

.. list-table:: Top detailed route, passes (commit 36d8eb2)
   :header-rows: 1

   * - Pass
     - Markers after it
     - Wall time
   * - 0
     - 9,576
     - 28 min 2 s
   * - 1
     - 813
     - 29 min 33 s
   * - 2
     - 332
     - 7 min 30 s
   * - 3
     - 1
     - 1 min 57 s
   * - 4
     - 0
     - 5 s

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:16:54, elapsed time = 01:07:11, memory = 12673.11 (MB), peak = 15460.30 (MB)

The second pass cleared M2 and M3 most (M2 shorts 802 to 23, M2 end-of-line keep-outs 2,004 to 165). The flow's final stage of that commit, with the extracted parasitics of this route:

::

    6_final: WNS -35.9 ps, TNS -138.4 ps, hold WNS -1.4 ps, 1175304 cells, SLVT 6.9%, utilization 61.1%

Setup is where it was on the first pass's wires (-36.9 ps), so the misses do not come from that pass's detours and shorts.

After these builds the comment on the pass cap in ``flow/crumhorn_mshr/route.tcl``, which still spoke of eleven passes, was corrected. The file is an input of the top's stages from the global route on, so ``make`` will run them again from there; that rebuild was not run.

Clock slew at the leaves
------------------------

Sign-off found 59 clock pins over the 60 ps limit at TT on the first pass's wires, the worst 256 ps at ``sh_rsp_addr[31]``. A session on that layout (its database and SPEF, TT alone) traced the worst pin's net, ``clknet_3_5_0_u_shared_file.answer_clk``: one BUFx12 with an output slew of 12 ps drives 19 registers spread over 63 by 42 um, and the pin sees 85.6 ps of wire delay and 256 ps of slew. Of the net's wire, 33 um run on M2, 99 um on M3 and 56 um on M4. The global router keeps the clock's layers (M4 to M7 in the top's route settings) for a clock net only when no clock pin hangs on it; a leaf, whose loads are clock pins, routes on the signal layers, and M2 and M3 have several times the resistance of the M5 and M6 on which the tree stage estimated its wires.

A session that routed the committed hold-stage input globally and timed it at TT on the global routes found 67 clock pins over 60 ps (211.5 ps at the same pin), on ten nets: three leaves of the shared file's answer clock (19, 13 and 12 pins), three of the fill beat clock (7, 6 and 1), the two partition branches (3 and 4 of the partitions' clock pins), and two pins elsewhere. The branch nets matter twice: each BUFx12 there drives four partitions' clock pins over about 200 um, and flat timing in run record 09 found the east branch's slow edge behind the -42.8 ps hold miss across the bank 7 boundary.

Three ways were tried:

- The clock stage cut every leaf whose loads spread over more than 45 um into pieces with a buffer each (188 buffers), and gave each partition a buffer of its own under its branch. At the global route 28 pins stayed over 60 ps (110 ps at ``l2fill_data[3]``), since the tree's dummy loads kept several leaves out of the cut, and after hold repair setup fell to -24.0 ps against -0.6 ps. A second try with the dummy loads counted cut 489 buffers' worth of leaves; it was stopped at the global route. Neither is in the flow.
- The hold stage copied the driver of each net with a clock pin over 50 ps at SS, so that every clock pin keeps its depth in the tree: 174 pins on 38 nets, 42 copies, 47 pins over after them. An incremental global route around the copies ended over capacity (GRT-0116), and a second whole global route in the same session left pins without routes for the timer (EST-0026, then EST-0104). Not in the flow.
- The same copies on the routed top, where the extracted parasitics show which nets are slow: the routed timing round below, which is kept off the way to the GDS.

Slew and capacitance
--------------------

At sign-off, 290 pins were over the 320 ps slew limit at SS on the first pass's wires, such as ``place6372/Y``, a BUFx2 with six loads along 252 um of the band's southern edge. On the global routes of the committed hold-stage input the same pins are already over (432 ps there), though the global-route stage's ``repair_design`` reported 201 violations and none left: the nets that a repair changes are timed on placement estimates until they are routed again, and routed they come out on M2 and M3. A scratch ``repair_design`` on the global routes cut such a driver to 363 ps, not under the limit. The routed timing round below therefore repairs slew and capacitance on the extracted wires, with a 10% margin.

The timing round on the routed top
----------------------------------

The routed timing round (``flow/lib/route_eco.tcl``, now ``make crumhorn_mshr-route-eco``; it ran as the top's final stage until its result was read) reads the routed database and its extracted parasitics, copies the drivers of the clock nets over 50 ps at SS (a piece of about 40 um of the net's loads for each copy, the copy on the driver's own input net, so that every clock pin keeps its depth in the tree), and repairs slew and capacitance with a 10% margin. New and resized cells are legalized with every other cell locked.

A first version kept the wires of every net that the round did not touch and routed the changed ones, in two rounds (the copies and the electrical repair, then setup and hold). Its first detailed-route pass was stopped after 23 minutes:

::

    route_clock: 132 clock pins over 50 ps at SS on 29 nets, 33 driver copies
    [INFO RSZ-0034] Found 316 slew violations.
    [INFO RSZ-0039] Resized 193 instances.
    [INFO RSZ-0038] Inserted 92 buffers in 236 nets.
    route_clock: wires of 530 of 655 changed nets removed
        Completing 60% with 1024391 violations.

A scratch run of the same round on the first pass's layout also showed why the timing repair must wait for new routes: with the copies made, the nets that they changed were timed on placement estimates and the rest on the extracted wires, and hold at FF read -91.5 ps at a scan input where the unchanged layout read -2.2 ps.

The round now removes every signal wire after the copies and the electrical repair, routes the level globally again, repairs setup at SS and hold at FF on the global routes as the hold stage does, and routes the whole level in detail:

::

    6_3_eco_before: WNS -35.9 ps, TNS -138.4 ps, hold WNS -1.4 ps, 30019 cells, SLVT 13.6%, utilization 61.1%
    route_eco: 132 clock pins over 50 ps at SS on 29 nets, 33 driver copies
    route_eco: wires of 33727 nets removed
    6_3_eco_global: WNS -32.8 ps, TNS -107.8 ps, hold WNS -29.8 ps, 30144 cells, SLVT 13.7%, utilization 61.1%
    6_3_eco_repaired: WNS 2.4 ps, TNS 0.0 ps, hold WNS 9.9 ps, 31569 cells, SLVT 13.1%, utilization 61.2%

Hold repair added 1,422 buffers for the 705 endpoints that missed hold on the new global routes (-29.8 ps at worst, against +10.0 ps in the hold stage before the copies); which of the round's changes moved them was not read.

Its detailed route ran through all the level's passes again, on 6 threads beside the sign-off run below, and ended clean after 68 minutes:

::

    [INFO DRT-0199]   Number of violations = 9904.
    [INFO DRT-0199]   Number of violations = 957.
    [INFO DRT-0199]   Number of violations = 322.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:24:19, elapsed time = 01:08:20, memory = 14780.66 (MB), peak = 17388.34 (MB)
    route_eco: 45 clock pins over 50 ps at SS after the round
    6_final: WNS -44.2 ps, TNS -92.6 ps, hold WNS -41.5 ps, 1172741 cells, SLVT 6.9%, utilization 61.2%

(the stage then wrote its database as ``6_final``; it now writes ``6_3_eco``). The copies took the clock pins over 50 ps at SS from 132 to 45, but setup came out 8.3 ps worse than without the round and hold 40 ps worse. The worst hold paths run from the scan inputs into the partitions' scan inputs at FF (``scan_in[7]`` through ``wire1930``, a BUFx16f, into ``u_bank1/scan_in[3]``, -41.5 ps), which met hold on the global routes after the round's repair (+9.9 ps). Which of the round's changes moved them, the electrical repair on those long nets or the copies on the partition branches, was not read. The round is therefore kept off the way to the GDS (``make crumhorn_mshr-route-eco`` runs it), and the layout of commit 36d8eb2 is the one signed off below.

The whole route before the round, signed off
--------------------------------------------

While the round ran, ``signoff run signoff/crumhorn_mshr.toml -j 8`` judged the layout of commit 36d8eb2 (the whole route with the fill-only final stage), built in a separate checkout of that commit whose ``build/`` held the top's new database and GDS and the partition's build, but not the partition's own sign-off output:

::

    SIGNOFF FAIL crumhorn_mshr (not signed off): 21 passed; failed: routing, drc, lvs, levels, record; open: slack,
    clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

Routing, DRC (the same 245 windows) and LVS failed only on the pending rows that the first pass's markers had left: every rule of the router's checker, every drawn DRC rule and the trace of the GDS passed. Without the partition's sign-off output the run took no power for the partitions (5.07 mW in all, against 141.7 mW recorded), so its power, drop, levels and record results say nothing about this layout; lock was not applicable outside the project's own folder. The rest stands:

- setup -35.9 ps at SS (7 endpoints, ``message_bank[2]`` into a shared-file clock gate's enable, as before) and hold -1.4 ps at FF (1 endpoint, ``u_bank2/sh_req_valid`` into the arbiter), in every mode;
- clock slew at TT: 58 pins over 60 ps, 249 ps at ``sh_rsp_addr[31]``;
- electrical: 286 pins over the slew limit at SS (523 ps at ``place6372/Y``) and one over its capacitance limit.

The worst setup path (``timing/func/SS/setup.rpt`` of that run) starts at ``message_bank[2]``, a register behind the arbiter's message clock gate, clocked at 505 ps, and ends at the enable of a shared-file clock gate, clocked at 1,616 ps in the next cycle, so the path loses the 139 ps by which the gated tree below the arbiter's gate is deeper than the path to the shared file's gate. The register's SDFHx1 output drives 22.5 fF with a 292 ps slew (173 ps), and the enable logic behind it takes 887 ps more. Neither was repaired by the flow's stages.

Sign-off of the whole route
---------------------------

``signoff run signoff/crumhorn_mshr.toml -j 14 --record`` in every mode on the layout of commit 36d8eb2, in the project's folder, with ``signoff/pending`` written beforehand from the separate checkout's run (same items), ended after about 65 minutes:

::

    SIGNOFF OPEN crumhorn_mshr (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable:
    frozen, antenna, rebuilt, faults, record

Every item that fails has its row: setup -35.9 ps at SS and hold -1.4 ps at FF (five items), clock slew at TT (three), slew and capacitance (eighteen), and the drop check's two 'tool:' rows (4.24% and 5.31% again). Routing, DRC in the 245 windows drawn, LVS, levels, goals and the rest pass; the run wrote its figures to ``runs/signoff.csv``. ``make own-check-ir`` on this run's output reads 1.01% on VDD and 1.22% on VSS. The rows were written again from this run's report with the diagnoses above (lines in ``runs/signoff/crumhorn_mshr.txt``).

A first start of this run was killed by the kernel for memory about a quarter of an hour in, while the six flat-timing sessions and a Verilator build of the scan shift ran beside it; it was started again with nothing else running.

The own checks' bad cases
-------------------------

``make test-own-checks`` ran in full, on the routed partition and the first-pass top of run record 09, and one of its eight bad cases did not apply:

::

    test_own_checks: FAIL case scan_flops_swapped does not apply
    test_own_checks: 7 passed, 1 failed

The case walks chain 2 from its scan input to swap two flops' scan inputs. At the 230th flop the walk followed the first buffer on the flop's output net, a hold buffer that feeds logic, before it looked for the next scan input on the same net, and stopped. The three scan cases now share one walk (``tests/cases/scan_walk.tcl``) that looks for a scan input on a net first and then follows each buffer to the one that leads to a scan input. Run again, every bad case failed as it should:

::

    test_own_checks: ok   scan_chain_broken fails: trace_scan_chains: FAIL chain 1 stops after 299 flops at net _01588_
    test_own_checks: ok   scan_flops_swapped fails: trace_scan_chains: FAIL 300 of 5048 scan flops on no chain, such as bist_clear_q$_SDFF_PN0_
    test_own_checks: ok   top_ir_whole_pins fails: top_ir: FAIL VDD 4.24% (29.7 mV) at 142.0 mW, limit 2.0%
    test_own_checks: 8 passed, 0 failed

and ``scripts/test_checks.sh`` on the partition's placement, which applies the third of them, passed all nine of its cases.

Flat timing and scan shift on the whole route
---------------------------------------------

``scripts/flat_timing.tcl`` ran in its six sessions at once, each as ``scripts/flat_timing.sh`` runs it, on the netlist and SPEF of the separate checkout's sign-off run (the same layout as the project's run below, since the final stage repeated its figures to the digit) and the routed partition's (summaries in ``runs/flat_timing/``):

.. list-table:: Flat timing, whole route of the top and routed partition
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Setup across a boundary (ps)
     - Hold across a boundary (ps)
   * - func and bist, SS
     - -35.9
     - -17.1
     - +47.6
     - -17.1
   * - shift, SS
     - +8,719.3
     - -17.1
     - +8,882.1
     - -17.1
   * - func and bist, FF
     - +192.8
     - -42.7
     - +416.1
     - -42.7
   * - shift, FF
     - +8,930.2
     - -42.7
     - +9,178.7
     - -42.7

Against the first pass's wires (run record 09) the worst setup and hold moved by 1 ps or less, and the setup margin across a boundary at SS fell from +55.1 to +47.6 ps. The worst hold path is again ``sh_rsv_grant[7]`` into ``u_bank7/u_request.grant_q``, behind ``clkbuf_partitions_east`` (63.5 ps), and the bank request inputs again use up to 593 ps outside their partitions against 540 ps.

``make own-check-scan-top`` on the new database shifted all 36 chains (46,801 scan flops):

::

    scan_shift: chain 35: 1605 flops, 1605 inversions, 1614 bits compared, ok
    scan_shift: all 36 chains shift
    scan_shift: /var/cache/crumhorn/build/crumhorn_mshr/6_final.odb passes
