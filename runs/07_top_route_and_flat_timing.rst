Top detailed route and flat timing at global route
==================================================

Detailed route
--------------

The top's detailed route started from its global route on the partition's routed views (run record 05), on 6 threads. Its first pass took 2 hours 3 minutes and ended with 25,622 markers, against 10,501 after 25 minutes for the partition's first pass.

::

    [INFO DRT-0199]   Number of violations = 25622.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    567      0    460      0     82      0     24      0
    EOL                  0    795      0    388      0    366      0     65      0     31      0      4
    Metal Spacing      194    710      0   2309      0   2112      0    321      0    218      0      8
    Recheck              3   1472      0    984      0    466      0    134      0     77      0      6
    Short                0   2461    181   1038     13   1787     54    192     24    377     11      3
    eolKeepOut           0   3699      0   1376      0   2130      0    336      0    129      0     15
    [INFO DRT-0267] cpu time = 10:46:54, elapsed time = 02:03:27, memory = 11720.00 (MB), peak = 12851.47 (MB)

Going by the partition, whose next three passes took about three times its first, the top's route would have needed about six more hours, and it was stopped after its first pass. The markers lie on every layer from M2 to M6. The wire is 591,014 um long, of which M2 holds 127,000 um, M3 177,000, M4 153,000, M6 98,000 and M7 only 1,630. The banks' channels run east and west along the band on M2, M4 and M6, and the vertical M7 over the partitions is nearly unused. The global route kept only a fifth of M2 and M3 and a twentieth of M4 to M7 spare to converge (run record 05), so the detailed route starts from a band that is full on its horizontal layers. The next run has to give the band more horizontal room or move the long buses onto M6 over the partitions, and judge that at global route by the layers' use in the band, not only by overflow.

A scratch run judged a taller band before the next full run. With 200 rows (54 um), 8 um channels (die 504.5 by 234.6 um, 2.15 to 1) and a quarter of M2 and M3 and 15% of M4 to M7 kept spare, the global route converged after four extra iterations with M2 to M4 at 17% and M6 at 10.5%, setup +7.0 ps and hold -114.6 ps. Its first detailed-route pass, on 8 threads, had 11,303 markers at 60% after 33 minutes, against 15,634 at 60% after about 50 minutes on 6 threads for the 150-row band. That is about a quarter fewer markers at a similar pace for each thread, not enough alone, and the run was stopped there. Hold at global route also needs its own repair before the detailed route.

Flat timing
-----------

``scripts/flat_timing.sh`` timed both levels flat, one session for each mode and corner. The partition's netlist and extracted parasitics came from its sign-off run. The top's netlist and parasitics came from its global route database, with parasitics estimated from the global routes (``estimate_parasitics -global_routing -spef_file``), and the same estimate served SS and FF. These are estimates, not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Worst setup across a boundary
     - Worst hold across a boundary
     - Budget lines over
   * - func and bist, SS
     - -34.1 ps
     - -15.9 ps
     - +189.8 ps
     - +39.0 ps
     - 1,071
   * - shift, SS
     - +8,703 ps
     - +21.3 ps
     - +8,953 ps
     - +50.8 ps
     - 1,029
   * - func and bist, FF
     - +174.1 ps
     - -28.4 ps
     - +370.5 ps
     - -13.2 ps
     - 408
   * - shift, FF
     - +8,910 ps
     - -1.6 ps
     - +9,135 ps
     - +2.6 ps
     - 830

The summary lines of each session, with each partition's register arrival and worst port, are kept in ``runs/flat_timing/``. The worst hold across a boundary at FF runs from the top's ``sh_rsp_addr[15]`` into ``u_bank7/filter_release_addr[15]``. The budget lines count partition ports whose paths use more time outside the partition than the partition's constraints allow. Every bank's request inputs use 650 to 690 ps at SS against 540 ps, since the top's hold buffers on the bank inputs add to the port buffer and strip, and the scan ports of ``u_bank0`` use up to 747 ps against 600 ps. The partitions' own paths from these ports still meet setup by 189.8 ps or more.

Not run: the top's final database, GDS, views and ``signoff`` run, and flat timing on the top's extracted layout.
