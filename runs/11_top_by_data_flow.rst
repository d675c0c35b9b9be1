Top by data flow: regions, a clock trunk, pair fill stages and partition views with wire parasitics
====================================================================================================

The top of run record 10 placed its logic freely at a density of 0.25 along a 500 um band. Its register tree was eleven buffers deep, one BUFx12 drove four partitions' clock pins over about 200 um, 9,030 hold buffers were needed, clock leaves of 90 to 106 um routed on M2 and M3, and the fill and request ports of the partitions missed their budgets. This record covers the structural changes made for that, judged at placement and global route, and the route and sign-off of the result.

Partition views without wire parasitics
---------------------------------------

A read of the hand-off Liberty against the partition's timing views showed that ``flow/lib/views.tcl``, which extracted parasitics in a session of one corner, wrote every view as if the nets had no wire capacitance: the partition's ``bist_clear`` pin read 0.52 fF against 1.48 fF, setup at SS 212 ps against 56 ps with the final SPEF, and 773 of the 815 pin capacitances differed by more than 20%. The views now read the final stage's SPEF (commit 446a14a). The clock pin and its insertion delay moved most:

.. list-table:: Partition view, pin ``clk`` (rise and fall, ps)
   :header-rows: 1

   * - View
     - Capacitance
     - min_clock_tree_path SS
     - max_clock_tree_path SS
     - min_clock_tree_path FF
     - max_clock_tree_path FF
   * - extracted in the view's session
     - 2.32 fF
     - 172.1, 192.9
     - 241.1, 275.2
     - 100.5, 102.3
     - 140.3, 144.1
   * - final SPEF
     - 7.18 fF
     - 223.4, 241.5
     - 289.6, 319.8
     - 134.2, 138.0
     - 175.5, 180.8

The top's earlier layouts, and their sign-off in run record 10, were built on the old views. Flat timing, which reads both netlists with their SPEFs, was not affected.

Fill beats over each pair of partitions
---------------------------------------

Flat timing in run record 10 read 757 to 784 ps from the centre fill stage to the fill inputs of banks 1 and 2, against their 600 ps budget. The second fill stage now stands once for each pair of banks (``gen_fill_pair``), loading only on its own banks' beats, with the same cycles at every port (commit b1f62e7). ``signoff run --only bench`` on that RTL passed 14 of 14 items in 447 s with the same figures as before: accept rate 1.000, shared answer 7 cycles, BIST 3,058 cycles. The specification's L2 section says so.

Placement regions
-----------------

``flow/crumhorn_mshr/regions.tcl`` runs just before global placement, since the scan stage replaces every flop. It finds by name the registers and clock gates of each bank's message input buffer, L2 read holder, response valid and reservation grant (229 a bank), of each pair's fill stage (135), of the L2 channels (640) and of the configuration decoder and BIST controller (155). The combinational cells have no names to go by, so the registers seed the regions and the rest follows its connections. Three ways to hold them were tried:

- dbRegion with a group for each: the global placer set each region's target density to 0 or below (``Placement target density: -0.0000``) and diverged at its first iteration (GPL-0304), with the inclusive and exclusive types and with ``-density uniform``.
- The members set at the partition pins or die pins that they join, held fixed, in stacks by 1 um of x: the cells overlapped, and overflow stayed at 0.12 while the density penalty grew past 1e24, so that run was stopped.
- The same targets packed greedily into the regions' rows, so that no two members overlap: global placement converged in 404 iterations without timing and in the usual time with it. Kept as inclusive regions for the detailed placer, 282 free cells that global placement had put inside the regions could not be placed (DPL-0036), so after global placement each region's members become a group without a region, which the clock stage follows.

At a density of 0.5 the free logic formed one block over x = 200 to 380 um; its global route overflowed by 147 after three extra iterations, mostly at x = 280 to 290 um over the channel between banks 4 and 5, where bank 5's input buffers and pair 2's fill stage meet the block (the pair stage's 128 outputs to two partitions' pins are the nets named most in the congestion report). The full global route had not converged after 25 extra iterations of about 45 s each and was stopped. At 0.35 the block spreads over x = 210 to 380 um and the global route converged without overflow after 8 extra iterations; 0.35 is the committed density (commit 024ba47).

.. list-table:: Placement, slack at SS with ideal clocks
   :header-rows: 1

   * - Density
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - 0.5
     - -141.1
     - -4,795
     - ``l2_req_ready`` (680 ps input delay) into ``l2_req_addr``
   * - 0.35
     - -60.0
     - -699

Clock trunk and taps
--------------------

``flow/crumhorn_mshr/clock.tcl`` now builds the top's clock as a structure: a BUFx24 under the clock pin, a BUFx16f over the middle of each half of the partitions' row, and a BUFx12 at each partition's clock pin, which drives that partition and the taps of the regions nearest to it. Each region has a tap (a BUFx12 at its members' centre), and the registers of no region, the shared file among them, share one tap at the centre. The tree builder builds only below the taps and the clock gates (``-clk_nets``), with leaves of at most 25 um. The tree builder cloned some tap buffers, so taps are found by name pattern.

Balancing runs in two steps. Within a tap, each ungated leaf more than 15 ps ahead of the tap's gated registers gets up to three buffers in front of its driver. Across taps and partitions, a partition's registers are taken to see its clock pin's arrival plus the mean of its view's clock tree paths, and buffers go in front of each tap and each partition driver until all lie within 15 ps of the latest before the first round. With the latest of each round as the aim, the arrivals climbed from 466 to 534 ps in ten rounds without settling. Without the cap of three buffers, the round robin of the arbiter took nine (240 ps) and missed setup into the granted message by 56 ps at the global route.

The clock report (``scripts/clock_report.sh`` on the clock stage's database, placement estimates):

.. list-table:: Clock stage, density 0.35 (ps)
   :header-rows: 1

   * - Corner
     - Top registers, min to max
     - p10 to p90
     - Partition means from the top's
     - Worst clock pin slew of the top's registers
   * - SS
     - 430.3 to 573.0
     - 460.1 to 493.4
     - -25.1 to +9.7
     - 67.4
   * - FF
     - 233.9 to 308.3
     - 243.1 to 277.6
     - +15.9 to +26.2
     - 44.0

The balance is made at SS. At FF the partitions' own trees, all buffers, shrink more than the top's trunk, so the partitions sit 16 to 26 ps after the top's registers; a balance point between the corners was not tried.

Global route and hold
---------------------

.. list-table:: Top stages, density 0.35 (build of commit 024ba47)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Hold buffers
   * - clock tree
     - +1.5
     - 0
     - +3.8
     - 29,833
     - 1,600
   * - global route, before repair
     - -319.8
     - -45,787
     - -91.7
     - 29,833
     -
   * - global route, repaired
     - -28.5
     - -31.1
     - -91.7
     - 30,014
     -
   * - hold stage, new global route
     - -156.7
     - -5,417
     - -69.0
     - 30,014
     -
   * - hold stage, repaired
     - -156.7
     - -5,375
     - -9.2
     - 31,330
     - 2,916

The previous build had 3,108 hold buffers at its clock stage and 9,030 in all. The hold stage routes the level globally again, since the database keeps no global routes, and the new routes undid the global-route stage's setup repair on the arbiter's path from its round robin into the granted message: on them the round robin, an ungated leaf of the centre tap with its three delay buffers, is clocked at 694 ps at SS, and the message registers, behind the arbiter's shallow message gate, at 545 ps.

The gates' branches are not balanced against the ungated leaves by the tree builder. A further step in the clock stage delays each clock gate whose registers lie more than 15 ps ahead of their tap's ungated mean by buffers in front of its clock pin. On the same placement it added 220 buffers, and the global route stage ended at +2.3 ps after repair (before repair -309.0 ps, TNS -28,217 against -45,787 ps).

Two more changes were judged on the same database up to the hold stage, in a copy of the tree, and are committed for the next build (the routed figures below are not of them):

- The hold stage now repairs slew, capacitance and setup again on its own global routes before it repairs hold (``flow/lib/hold.tcl``). With the gate delays, the hold stage's new global route read -251.2 ps (TNS -15,959 ps) and its setup repair brought that to -78.7 ps, two endpoints left at ``message_addr[7]``.
- The arbiter's message input buffers are no longer held over their partitions. The remaining miss was the same path, whose grant goes out to every bank's buffer and whose chosen message comes back across the band in one cycle. Left to the placer, the buffers gather near the arbiter again, and the request channels' wires from the partitions' pins take the band's length instead.

.. list-table:: Hold stage, same placement settings otherwise (ps)
   :header-rows: 1

   * - Build
     - New global route, WNS
     - New global route, TNS
     - After repair, WNS
     - After repair, TNS
     - Hold WNS
     - Cells
     - Hold buffers
   * - committed 024ba47 (routed below)
     - -156.7
     - -5,417
     - -156.7
     - -5,375
     - -9.2
     - 31,330
     - 2,916
   * - with gate delays and the hold stage's setup repair
     - -251.2
     - -15,959
     - -76.7
     - -105.8
     - +3.2
     - 31,039
     -
   * - and the input buffers left free
     - -46.7
     - -851
     - -39.2
     - -506.4
     - +6.2
     - 30,720
     - 2,748

In the last build the worst paths run from the ``l2_req_ready`` port into ``l2_req_addr``. The port's 680 ps input delay counts from the reference that the sign-off command's ``at_mean_arrival`` picks, here a register of the arbiter's input buffers clocked at 611.6 ps at SS, against a mean of about 480 ps over the top's registers at the clock stage; that choice was not read further. At placement that build read -115.9 ps on the same ports, with ideal clocks.

Detailed route and sign-off of commit 024ba47
---------------------------------------------

The detailed route ended clean after eight passes in 85 minutes on 6 threads (11,997, 1,839, 1,271, 14, 3, 1, 1 and 0 markers), against five passes and 67 minutes for the layout of run record 10; the denser centre took more passes. The final stage:

::

    6_final: WNS -162.6 ps, TNS -11573.8 ps, hold WNS -7.9 ps, 1166499 cells, SLVT 3.6%, utilization 61.3%

``signoff run signoff/crumhorn_mshr.toml --only parasitics,slack,clocks,electrical,corners,sdc,constrained,exceptions,placement,size,structure,levels,goals -j 8`` ran on it. DRC, LVS, routing, the drop check, the grid and the function checks were not run on this layout, so their rows in ``signoff/pending`` still describe the layout of run record 10.

::

    OPEN  slack        40 of 45 items passed, 911 s
            fail setup/func/SS: -0.16259 ns (at least 0), u_bank_arbiter.u_round_robin.above_last[2]$_SDFFE_PN0P_/QN to message_sub[18]$_DFF_P_/D; 285 of 17028 endpoints miss, by 11.47 ns in all
            fail hold/func/FF: -0.007851 ns (at least 0), u_bank_arbiter.gen_input[5].u_buffer.slot0_data[72]$_DFF_P_/QN to message_addr[20]$_DFF_P_/D; 16 of 17028 endpoints miss, by 0.04776 ns in all
    OPEN  electrical   1 of 19 items passed, 910 s
            fail slew/func/SS: 343 pins over; worst _32286_/Y 0.5972 ns (at most 0.32), _20279_/Y 0.5333 ns (at most 0.32)
            fail capacitance/func/SS: 5 pins over; worst place8726/Y 115.6 fF (at most 92.16), place8714/Y 106.1 fF (at most 92.16)
            fail slew/func/TT: 47 pins over; worst _28368_/C 0.423 ns (at most 0.32), _29373_/B 0.3804 ns (at most 0.32)

The clock check found 10 of 6,819 clock pins over the 60 ps limit at TT, the worst 127.11 ps at ``u_shared_file.request_sampled[7]$_SDFF_PN0_/CLK``, against 58 pins and 248.98 ps on the layout of run record 10; the ten were not traced. The ``levels`` check failed because the partition's sign-off report names the top's RTL among its inputs, which the fill stage's copies changed; the partition's layout is the same, and its sign-off was not run again. ``goals`` errs in a run with ``--only``, since the bench's figures are not measured. The excerpt is in ``runs/signoff/crumhorn_mshr_024ba47.txt``.

Setup is worse than on the layout of run record 10 (-35.9 ps), for the reason found at the hold stage above, the arbiter's path with its input buffers over the partitions. Hold needed 2,916 buffers against 9,030.

Flat timing (``scripts/flat_timing.sh`` on the sign-off netlists and SPEFs of both levels) was run for every mode at SS; func and bist read setup -162.6 ps, -79.9 ps across a partition boundary, and hold +12.4 ps, and shift hold +21.1 ps. At FF, func reads setup +130.0 ps and hold -9.4 ps across a boundary, from the die's ``b3_req_addr[24]`` into bank 3 (-42.7 ps from the top's ``sh_rsv_grant[7]`` into bank 7 on the older layout): the request ports' minimum input delay of 0 ps counts from the top's mean clock arrival, and at FF the partitions' registers sit 16 to 26 ps after it. bist at FF reads the same, and shift at FF hold -3.5 ps across a boundary. The L2 read and fill ports now meet their 600 ps in every instance (806.1 ps for ``l2rd_valid`` into bank 0 and 756.9 to 783.8 ps for ``l2fill_data`` before). What is over now:

.. list-table:: Port budgets in flat timing, func at SS, build of commit 024ba47
   :header-rows: 1

   * - Ports
     - Budget (ps)
     - Used outside the partition (ps)
     - Source
   * - ``sh_rsp_*``, banks 0 to 4
     - 600
     - 716.5 to 887.5
     - the shared file's registers at the centre block, broadcast to every partition
   * - ``bist_*``, bank 0
     - 600
     - up to 856.4
     - the BIST controller's registers in the east column
   * - ``req_*``, every bank
     - 540
     - about 570 to 632 (644 to 687 before)
     - the die's south pins through the top's port buffers
   * - ``scan_in``, ``scan_out``
     - 600
     - 638 to 744
     - the top's scan wiring



The routed ECO
--------------

``make crumhorn_mshr-routed-eco`` (``flow/lib/routed_eco.tcl``) ran on this route. On the extracted wires, with every other cell locked, its repairs reached the limits: ``repair_design`` found 508 slew violations and inserted 215 buffers in 344 nets, setup repair ended at +5.9 ps and hold repair at +5.0 ps (on the extracted wires for the nets left alone and on estimates for the changed ones). It changed 619 cells, moved 116 and removed the wires of 1,051 nets. Its detailed route, with every other net's wires kept, then reported 342,839 markers at 20% and 882,909 at 30% of its first pass, as the kept-wire variant of run record 10 had, and was stopped after ten minutes, since its memory had reached 21 GB beside the sign-off run. The stage runs a whole global route before its incremental one, which gives every net new guides that its kept wires need not follow; an incremental global route started from the routed database alone, as ``signoff help closing`` describes for an ECO, was not tried. The ECO stays off the way to the GDS.

On the same route, ``make own-check-scan-top`` shifted all 36 chains flat (the top's four chains of 1,704 to 1,705 flops, against 1,604 to 1,605 on the older layout), and ``make own-check-size`` passed.

CI
--

``bash .ci/run`` on a clean clone of commit 409b88c with an empty HOME passed all 9 steps in 785 s, in its three chains: the top's bench 14 of 14, coverage 100% of 911 lines and 393 branches, mutants 28 of 30 and 20 of 20 in control logic; the partition's bench 14 of 14 and coverage 100% of 551 lines and 253 branches; the bench's and the four-state check's bad cases failing as expected; the partition's flow through placement and both early sign-off runs.
