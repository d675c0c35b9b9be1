Top: the band's layers, hold on the global routes, and the detailed route
=========================================================================

The band's centre
-----------------

The top's first detailed route (run record 07) left 25,622 markers after a first pass of two hours. Its global route had no overflow, so the route guides were read for where the band's horizontal layers stood. A scratch session routed the clock-tree database of the 150-row band globally with the committed settings and wrote the guides; a script counted, at every 5 um along the band, the guides of each horizontal layer that cross that point.

.. list-table:: Routes crossing the band at its most crowded point, from the global-route guides
   :header-rows: 1

   * - Band and settings
     - M2
     - M4
     - M6
     - Where
   * - 150 rows, M2 and M3 0.2, M4 to M7 0.05 kept
     - 881 of 1,050 tracks, 900 clear of the rails
     - 696 of 843
     - 460 of 632, about 555 clear of the straps
     - x = 250 um, the centre
   * - 200 rows, M2 and M3 0.25, M4 to M7 0.15
     - 1,033 of 1,400, 1,200 clear
     - 736 of 1,125
     - 421 of 843, about 740 clear
     - x = 270 um
   * - 200 rows, M2 0.3, M3 0.25, M4 0.2, M5 to M7 0.1
     - 959
     - 694
     - 509
     - x = 260 to 270 um

About 2,000 guides of the three horizontal layers cross the band at its centre (a net counts once on each layer that it uses there). On the 150-row band they took 98% of M2's tracks clear of the rails there, where the cells' pins also need M2, and over the partitions M6 carried almost nothing (1,013 um of guides). The over-all figures of the congestion report (M2 at 20.8%) do not show this.

The nets behind those routes were named from the guides of the 200-row band's probe (the last row above): 1,526 nets cross x = 265 um in the band on M2, M4 or M6. Of the 1,204 found again by name in its clock-tree database, 313 reach a register of the shared file, 669 join only other cells of the top's flat logic, mostly AND-OR and OR cells (OAI22, OA222, OA211 and OR4) of the kind that build the shared file's answer multiplexers, 194 reach a partition pin, 20 are clock nets and 8 reach a die port. So the centre is crowded less by the banks' channels than by the shared file and its multiplexers.

The top's cells do not spread along the band. In the hold stage's database, the band's cell area over each 25 um of its length is 1 to 12% of the band from x = 0 to 200 um, 23 to 43% from 200 to 400 um, where 12,800 to 16,900 cell pins stand in each 25 um, and 7% or less east of 400 um. So the routes of the western banks cross a 200 um stretch that the top's own logic already fills to the placement density.

A scratch run with the placement density at 0.6 instead of 0.4, on the 200-row band with the committed route settings, packed the top's logic towards the centre and made it worse: 1,060 routes on M2, 785 on M4 and 596 on M6 at the most crowded point, against 959, 694 and 509, and five extra iterations of global routing. Another, with a 250-row band (67.5 um) and a 90 um east column (die 534.5 by 248.1 um, 2.15 to 1), left the counts about the same, 1,089 on M2, 752 on M4 and 453 on M6, since the logic spread over the taller band too; against the tracks clear of rails and straps that is 73%, 53% and 49%, against 80%, 62% and 69% on the 200-row band.

A third, with the density at 0.25, spread the cells over x = 175 to 475 um at 15 to 29% of the band, with at most 11,500 pins in 25 um against 16,900, and thinned the crossing a little (845 on M2, 652 on M4, 489 on M6). It cost wire and timing: 720,369 um of global route against 665,790, six extra iterations, and -12.8 ps setup and -24.1 ps hold after the clock tree against -7.8 ps and +4.5 ps at 0.4. Whether the lower pin density shortens the detailed route was not run.

Two ways to move routes onto M6 over the partitions were tried in scratch global routes, and neither finished:

- keeping half of M2 and 40% of M4, and 20% of M6, in the band alone (``set_global_routing_region_adjustment``): still in extra iterations after ten of them, about a minute each, on the 150-row band and on the 200-row band;
- the same with M3 and M5 reduced too (40% and 30%, or 50% and 40%): still in extra iterations after 17 and after 29.

The committed flow takes the 200-row band and 8 um channels (die 504.5 by 234.6 um, 2.15 to 1), and keeps 30% of M2, a quarter of M3, a fifth of M4 and a tenth of M5 to M7. Against a quarter and 15% on the same band, that moved about 80 of the centre's routes from M2 to M6, and the route converged after two extra iterations (GRT-0018: 665,790 um).

Hold on the global routes
-------------------------

The global route stage repairs setup only. On the 200-row band it ended at +13.1 ps setup and -107.7 ps hold at FF. The worst path runs from ``u_bank0/bist_idle`` into ``u_bist_controller.idle_sampled[0]``:

::

     0.0    0.0   clock clk (rise edge)
   166.8  202.8 ^ clkbuf_partitions_west/Y (BUFx12_ASAP7_75t_L)
    24.0  226.7 ^ u_bank0/clk (mshr_bank)
   167.5  394.2 v u_bank0/bist_idle (mshr_bank)
    ...
    45.5  388.9 ^ wire9256/Y (BUFx16f_ASAP7_75t_SL)
    82.2  471.0 ^ clkbuf_leaf_133_clk_regs/Y (BUFx8_ASAP7_75t_L)
                            -101.7   slack (VIOLATED)

The top's register tree is eleven buffers deep. The leaf buffer ``clkbuf_leaf_133_clk_regs`` stands at x = 37 um, the west end of the band, and its branch comes from x = 255 um over two wire buffers that the clock stage's ``repair_design`` put in, so the top's registers at the west end are clocked about 60 ps after the partitions' registers at FF. A new top stage, ``6_1_hold`` (``flow/lib/hold.tcl``), routes the clock-tree database's successor globally again, repairs hold at FF with the clock stage's 10 ps margin on the global-route parasitics, legalizes and routes the new buffers' nets incrementally:

::

    6_1_hold_before_repair: WNS -7.9 ps, TNS -7.9 ps, hold WNS -101.7 ps, 28512 cells, SLVT 14.4%, utilization 61.1%
    6_1_hold: WNS -7.9 ps, TNS -7.9 ps, hold WNS 5.9 ps, 29210 cells, SLVT 14.0%, utilization 61.1%

It added 698 buffers. The setup figure of -7.9 ps is one endpoint, against +13.1 ps in the global route stage's own report, since this stage routes again.

Detailed route
--------------

The detailed route (``flow/lib/droute.tcl``) reads the hold stage's database and runs on 12 threads. A first run, capped at ten passes, ended its first pass after 72 minutes:

::

    [INFO DRT-0199]   Number of violations = 17822.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    359      0    352      0    124      0     24      0
    EOL                  0    517      0    248      0    228      0     44      0     11      0      4
    Metal Spacing      233    413      0   1755      0   1188      0    300      0    194      0     12
    Recheck              7   1325      0    847      0    415      0    172      0     82      0      3
    Short                0   1470     91    688     13    868     49    225     28    361      7      9
    eolKeepOut           0   2733      0    878      0   1269      0    219      0     45      0     12
    [INFO DRT-0267] cpu time = 09:15:51, elapsed time = 01:12:32, memory = 14681.85 (MB), peak = 17059.14 (MB)
    Total wire length = 603843 um.

That is 30% fewer markers than the 150-row band's 25,622 and 14% less processor time (9 h 16 min against 10 h 47 min). The pass ran fast over the partitions and slowly over the band's centre: 30% of the tiles in 5.6 minutes, the next 40% in 32 minutes. Going by the partition, whose next two passes each took about as long as its first, the route would have needed about three more hours before its short last passes, and that run was stopped in its second pass. The route was then run again with ``-droute_end_iter 1``, meant as the first pass only, so that the top would reach its GDS and every sign-off check with these markers. Its first pass repeated the first run's exactly (17,822 markers, the same counts at every tenth of the tiles), since the thread count is fixed. The option counts from pass 0 and runs the pass that it names, so the run went on into a second pass, and the route script's comment was corrected. The second pass went slower than the first over the band's centre: 30% of the tiles in 32 minutes, with 14,065 markers left at that point. At that pace it would have ended after the time left in the run, so it was stopped, and the route was run a third time with ``-droute_end_iter 0``, the first pass alone. Since ``flow/crumhorn_mshr/route.tcl`` had changed in its comments only, this route and the stages after it were called with the flow's own scripts directly rather than through ``make``, which would have run the global route and hold stages again to the same result.


Final database and GDS
----------------------

The first-pass route (17,822 markers, identical to the first run's first pass) went through the final stage (fill, database, DEF, netlist, extraction) and the GDS merge with the partition's routed layout, both called directly with the flow's scripts:

::

    6_final: WNS -79.5 ps, TNS -1400.0 ps, hold WNS -11.7 ps, 1174243 cells, SLVT 4.0%, utilization 61.1%
    gds: build/crumhorn_mshr/6_final.gds, 189 cells

The cell count of this line takes in the fillers. The setup miss of 79.5 ps at SS, against -7.9 ps on the hold stage's global routes, is read on wires that still carry the first pass's shorts and detours, from ``u_bank_arbiter.u_round_robin.above_last[7]`` to ``message_addr[25]``; it is not a figure of a clean route. The GDS holds the partition cell at 48.006 by 174.96 um with its routed shapes, in a die of 504.468 by 234.63 um. The routed picture is ``runs/crumhorn_mshr_route.png``: the band's wires pile up between the middle and the east of the band, a few M6 routes run over the partitions' north edges, and the east column is filled with the L2 channels' vertical M3.

The top's ``signoff run`` in every mode was started on this database and GDS on 12 cores. When it was stopped with the session, after about ten minutes, lock, size, structure, design, equiv, crossings and placement had passed, and no check had failed; the lines are in ``runs/signoff/crumhorn_mshr_partial.txt``. The timing, routing, DRC, LVS, power, IR and simulation checks had not reported, so the top has no verdict and no pending rows. The own scan check traced all 36 chains of the top and its partitions (46,801 scan flops, 1,604 or 1,605 a top chain) on this database, and its shift simulation had not ended.
