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
     - 881 of about 1,040 tracks
     - 696 of 843
     - 460 of 632
     - x = 250 um, the centre
   * - 200 rows, M2 and M3 0.25, M4 to M7 0.15
     - 1,033 of about 1,385
     - 736 of 1,125
     - 421 of 843
     - x = 270 um
   * - 200 rows, M2 0.3, M3 0.25, M4 0.2, M5 to M7 0.1
     - 959
     - 694
     - 509
     - x = 260 to 270 um

About 2,000 routes cross the band at its centre: the eight banks' channels to the arbiter and the shared file, the shared file's answers back to every bank, and the L2 fill data to every bank from the east column. On the 150-row band they took 90% of M2's tracks there, where the cells' pins also need M2, and over the partitions M6 carried almost nothing (1,013 um of guides). The over-all figures of the congestion report (M2 at 20.8%) do not show this.

The nets behind those routes were named from the guides of the 200-row band's probe (the last row above): 1,526 nets cross x = 265 um in the band on M2, M4 or M6. Of the 1,204 found again by name in its clock-tree database, 313 reach a register of the shared file, 669 join only other cells of the top's flat logic, mostly answer multiplexers (OAI22, OA222, OA211 and OR4 cells), 194 reach a partition pin, 20 are clock nets and 8 reach a die port. So the centre is crowded less by the banks' channels than by the shared file and its multiplexers, which the placement density of 0.4 spreads along the band.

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

The detailed route (``flow/lib/droute.tcl``) reads the hold stage's database and runs on 12 threads, capped at ten passes by the top's route settings.
