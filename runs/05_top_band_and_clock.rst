Top: north band and clock tree
==============================

The first pass left the top at 9,030 hold buffers after the clock tree and a global route that did not converge. Both were traced before the next full run. Each experiment below started from the same placed database, with 6 threads or fewer, and was judged at the clock tree or at global route.

Clock tree
----------

The tree built without insertion delays put the clock gates on the registers' tree, so every register behind a gate arrived a gate and its subtree later than its ungated neighbours. Register arrivals at SS spread from 407 to 736 ps, and scan chains stitched by placement joined neighbours on different branches, so 5,546 endpoints missed hold, most of them scan inputs.

::

    [INFO RSZ-0046] Found 5546 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9030 hold buffers.

With insertion delays the tree builder makes a tree for the 187 clock gates and one for the 1,094 ungated registers (``clk_regs``) and balances them at SS. Two more steps followed in the clock script: every ungated leaf more than 15 ps ahead of the gated registers' median is delayed by buffers in front of its driver, and the top's four scan chains are stitched again one clock leaf after another.

.. list-table:: Hold repair after the top's tree, first placement
   :header-rows: 1

   * - Tree
     - Leaves delayed
     - Chains
     - Endpoints missing hold
     - Hold buffers
     - Cells after the tree
   * - without insertion delays (first pass)
     - none
     - by placement
     - 5,546
     - 9,030
     - 34,721
   * - with insertion delays
     - none
     - by placement
     - 5,191
     - 6,497
     - 35,784
   * - without insertion delays, levels balanced
     - 498 buffers
     - by clock leaf
     - 1,781
     - 5,554
     -
   * - with insertion delays
     - 266 buffers
     - by clock leaf
     - 1,349
     - 4,444
     - 30,409

The last row was kept. Its remaining misses are mostly the east column's port registers, and they are worst at FF. The ``clk_regs`` tree reaches the east column over the longest wires of the die, with leaf buffers of up to 140 ps at FF, while the gates' tree is made of buffers. Wire delay shrinks less than buffer delay from SS to FF, so the two trees that meet at SS are up to 260 ps apart at FF on these paths. Setting ``-obstruction_aware`` or smaller sink clusters (25 um, 20 sinks) changed the hold repair by less than 3%.

North band
----------

A global route with congestion allowed on the tree's database showed where it failed. The overflow was all on the horizontal layers, over x = 150 to 300 um and y = 150 to 200 um, the centre of the 24 um band and the partitions' north edges beneath it, where the channels of all eight banks meet the shared file and the arbiter.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              652995        250346           38.34%             5 /  0 / 8508
    M4              634812        252626           39.80%             9 /  1 / 16458
    M6              881854        248929           28.23%             7 /  0 / 22935

The overflowing gcells held the arbiter's input buffers, placed up to 100 um west of their banks, and the repair buffers of nets that run from the centre to the eastern banks. The placement density had been lowered from 0.6 to 0.4 for this tree, and the 88-row band still overflowed. Three floorplans were placed and routed globally at the placement stage, all at a density of 0.4:

.. list-table:: Global route at placement
   :header-rows: 1

   * - North band
     - East column
     - Die
     - Overflow
     - WNS at placement
   * - 88 rows, 24 um
     - 30 um
     - 446.5 by 204.4 um, 2.18 to 1
     - 9,820
     - +75.1 ps
   * - 150 rows, 40.5 um
     - 60 um
     - 476.5 by 221.1 um, 2.15 to 1
     - 0
     - +40.7 ps
   * - 176 rows, 47.5 um
     - 60 um
     - 476.5 by 228.2 um, 2.09 to 1
     - 0
     - +69.0 ps

The 150-row band and 60 um column were taken. Layer use at placement is 21 to 22% on M2 to M4 and 13% on M6. The package bump feed points of the top's IR drop analysis were printed again for the larger die.

After the tree
--------------

The top was then built again from synthesis with the taller band. The tree needed 8 delay buffers in front of ungated leaves and three in front of the top's tree to meet the partitions, and hold repair added 4,005 buffers for 1,395 endpoints.

::

    cts: gated registers' median arrival 396.9 ps, 8 delay buffers in front of ungated leaves
    cts: registers of the top at 474.9 ps, of the partitions about 479.9 ps
    6_cts: WNS -0.8 ps, TNS -0.8 ps, hold WNS 1.8 ps, 29748 cells, SLVT 13.7%, utilization 68.6%

Its global route with a quarter of every layer kept spare still did not converge (16 extra iterations in 16 minutes). A route with no congestion iterations put the overflow over the partitions' north edges (y = 170 to 190 um) along the whole row, on the subentry answer bus (``sh_rsp_sub``) that runs to every bank, and in one gcell at x = 357 um with 417 wires for 19 tracks. Keeping a tenth of M4 to M7 instead of a quarter routed with no overflow in under two minutes, with or without the clock nets' non-default rules, so the rules stay.

.. list-table:: Global route of the tree's database, 30 congestion iterations
   :header-rows: 1

   * - M4 to M7 kept spare
     - Clock non-default rules
     - Overflow
   * - 25%
     - kept
     - not converged
   * - 10%
     - removed
     - 0, 12.7% of tracks used
   * - 10%
     - kept
     - 0, 13.0% of tracks used

On the partition's routed views
-------------------------------

The runs above used the partition's views from its clock tree database. The views from its routed database give clock tree paths about 72 ps shorter (run record 06), so the partitions' registers had been taken as later than they are, and the top's hold repair had not seen the paths out of them. The top was placed again on the routed views, from the floorplan on, and its tree then needed no delay in front of ungated leaves and 2,207 hold buffers for 1,047 endpoints.

::

    cts: registers of the top at 410.1 ps, of the partitions about 415.0 ps
    [INFO RSZ-0046] Found 1047 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2207 hold buffers.
    6_cts: WNS 3.1 ps, TNS 0.0 ps, hold WNS 3.3 ps, 27795 cells, SLVT 14.7%, utilization 68.5%

The global-route stage with a quarter of M2 and M3 and a tenth of M4 to M7 kept converged after five extra iterations, and then stopped in the incremental route after its timing repair, one track over in one gcell at the band's centre:

::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

    violation type: Horizontal congestion
        comment: capacity:25 usage:26 overflow:1
        bbox = (252.5100, 186.3900) - (253.0800, 186.9600) on Layer -

With a fifth of M2 and M3 and a twentieth of M4 to M7 kept, the stage completed with no overflow:

::

    6_1_grt_before_repair: WNS -8.9 ps, TNS -54.6 ps, hold WNS -31.7 ps, 27795 cells
    6_1_grt: WNS 19.8 ps, TNS 0.0 ps, hold WNS -31.7 ps, 27814 cells, SLVT 14.7%, utilization 68.5%

The hold misses at global route are left to the routed timing round after the final stage, which repairs them on extracted parasitics.

Not run: a second floorplan of the partition.
