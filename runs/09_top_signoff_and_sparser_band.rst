Top: sign-off in every mode, its drop, flat timing, and a sparser band
======================================================================

Sign-off of the first-pass layout
---------------------------------

``signoff run signoff/crumhorn_mshr.toml -j 10 --record`` ran in every mode on the top's first-pass database and GDS (run record 08, the build of commit cc976c0) and ended after 71 minutes:

::

    SIGNOFF FAIL crumhorn_mshr (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record

The lines are in ``runs/signoff/crumhorn_mshr.txt``. Lock, size, structure, design, equivalence, RTL, bench, coverage, mutants, gate simulation, crossings, placement, macros, grid, power (141.4 mW), parasitics, corners, constraints, exceptions, SDC, levels and goals passed. Each of the 86 failing items has its row in ``signoff/pending``:

- routing, 36 items: the router's checker found the first pass's markers again (2,706 end-of-line keep-outs on M2, 1,452 shorts on M2, 912 spacing markers on M3 and the rest), and the trace found 2,659 shorts;
- drc, 18 rules, in the 245 of 1,224 windows that the deck ran on: 632 bends on M4, 560 and 436 M4 spacings, 211 V4 spacings and smaller counts on M2 to M7 and V3 to V6, the examples all in the band between x = 227 and 423 um;
- lvs: 679 shorts in the GDS, from the same markers;
- slack, 11 items: setup -79.5 ps at SS in func and bist (68 endpoints, from ``u_bank_arbiter.u_round_robin.above_last[7]`` to ``message_addr[25]``); hold -27.2 ps at FF from ``scan_in[9]`` to ``u_bank2/scan_in[1]`` (473 endpoints), -13.2 ps at TT (6) and -2.3 ps at SS (1, ``l2_rsp_data[1]`` to ``east_fill_data[1]``), in every mode;
- clocks, 9 items: the registers at the ports are clocked up to 82 ps from their mean, against 62.5 ps (179 of 234 at SS; the worst, ``east_fill_data[101]``, at 516 ps against a mean of 434 ps), and 24 clock pins have a slew over 60 ps at TT (174 ps at ``l2fill_valid[1]``);
- electrical, 9 items: 276 pins over the 320 ps slew limit at SS (448 ps at ``_19813_/Y``), 78 and 80 at TT and FF;
- ir, 2 items: 4.24% on VDD and 5.31% on VSS against the top's 2%, both at the middle of a partition. These two rows are the tool's, as the next section shows.

The slack, clock and electrical misses are read on wires that still carry the first pass's shorts and detours; none of them was diagnosed further on this layout.

The drop at the top
-------------------

The drop check's solver reports its worst nodes at the centres of the partitions (``u_bank1`` at 79.3, 92.7 um, 0.6703 V). Its current file (``ir/VDD.current.csv`` of the run) shows where the partitions' current enters the top's grid. Over ``u_bank1`` (x = 55 to 103 um), the current through the M5 to M6 vias, summed in 10 um rows of y:

::

    y (um)    0     10    20    30    40    50    60    70    80     90     100   110   120   130   140   150   160   170
    mA      0.003 0.014 0.029 0.220 0.040 0.015 0.284 0.251 4.498 14.300 1.190 0.108 0.034 0.505 0.053 0.059 0.015 0.072

87% of the partition's current crosses the vias between y = 80 and 100 um, the middle of its 175 um M5 straps: the solver takes a macro's current in at the middle of each of its supply pin shapes, and the partition's pins are those straps, the partition's full height. The partition draws its current along the whole strap, through the 32 M6 straps that cross it. The drop figure therefore measures the top's M6 and M7 straps carrying a whole partition's current into one row, which no layout of the partition does.

``scripts/top_ir.py`` stands in for the check. It takes the sign-off run's layout (``layout/final.def``), its instance powers (``power/instances.tsv``), the partition's power from the partition's run (17.08 mW), and the bumps of the top's configuration, cuts each supply pin of the partition's abstract into 5.4 um pieces (the top's M6 strap pitch), and solves both nets with the kit's sheet resistances (``setRC.tcl`` per um, times each layer's minimum width; M8 and M9, which the kit leaves out, at M7's 0.401 ohm a square). With the pins left whole it reproduces the check's figures to the digit; that is its bad case, now in ``make test-own-checks``, and was seen to fail when run directly with the harness's arguments (the harness as a whole was not run again):

::

    top_ir: mshr_bank supply pins cut into 2734 pieces of about 5.4 um, 17.08 mW a partition, limit 2.0%
    top_ir: ok   VDD 0.86% (6.0 mV) at 141.0 mW, limit 2.0%
    top_ir: ok   VSS 1.26% (8.8 mV) at 141.0 mW, limit 2.0%

    top_ir: mshr_bank supply pins cut into 0 pieces of about 0.0 um, 17.08 mW a partition, limit 2.0%
    top_ir: FAIL VDD 4.24% (29.7 mV) at 141.0 mW, limit 2.0%
    top_ir: FAIL VSS 5.31% (37.1 mV) at 141.0 mW, limit 2.0%

With the pieces, the worst VDD node is a top cell at the band's south edge (``clkbuf_partitions_east``, 336.7, 180.9 um). The two ir rows stay in ``signoff/pending`` as 'tool:' rows. With the partition's own worst drop of 0.66% added, that is 1.52% on VDD and 1.92% on VSS, against the unit's 3%.

Flat timing on the extracted layouts
------------------------------------

``scripts/flat_timing.sh`` ran on the sign-off run's netlist and SPEF of the top and the partition's, in all six sessions (summaries in ``runs/flat_timing/``):

.. list-table:: Flat timing, first-pass top and routed partition
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Setup across a boundary (ps)
     - Hold across a boundary (ps)
   * - func and bist, SS
     - -79.5
     - -14.6
     - +75.0
     - -14.6
   * - shift, SS
     - +8,678.4
     - +14.0
     - +8,825.0
     - +34.9
   * - func and bist, FF
     - +187.8
     - -67.4
     - +374.1
     - -67.4
   * - shift, FF
     - +8,921.6
     - -25.9
     - +9,140.4
     - -25.9

The worst hold path crosses into the east end's partition, from the top's L2 fill register into the bank's line buffer:

::

    Startpoint: l2fill_data[103]$_DFF_P_
    Endpoint: u_bank7/u_line_buffer.fill_data[103]$_DFFE_PP_
      16.0  157.9 ^ u_fill_centre.u_beat_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
       0.7  210.1 ^ l2fill_data[103]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
            321.5   data arrival time
      85.9  127.7 ^ clkbuf_partitions_east/Y (BUFx12_ASAP7_75t_L)
      82.7  210.4 ^ u_bank7/delaybuf_14_clk/Y (BUFx12_ASAP7_75t_L)
       0.7  375.6 ^ u_bank7/u_line_buffer.fill_data[103]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
            -67.4   slack (VIOLATED)

The east partitions' clock takes 86 ps in the top's ``clkbuf_partitions_east``, whose net reaches the clock pins of the four eastern partitions, and 83 ps more in the partition's first buffer behind that net, so bank 7's registers are clocked 165 ps after the top's fill register at FF. The top's own sign-off, which times the partition by its timing view, reports at most -27.2 ps of hold at FF, on another path; flat timing sees this one 40 ps worse. Why the partition's first buffer is that slow here (the transition that the top's net brings to the partition's clock pin is the first suspect) was not read further on this layout. The bank request inputs use 576 to 704 ps outside their partitions against the 540 ps budget, 500 ps of it the input delay. A scratch session of the same flat timing at SS shows where the rest goes, on ``b3_req_addr[8]``: six hold buffers of the top's hold repair and the port buffer, about 30 ps each, before the partition's pin:

::

     500.0 1065.6 v input external delay
      30.8 1098.2 v hold11486/Y (BUFx2_ASAP7_75t_R)
      ...
      29.1 1268.0 v hold11489/Y (BUFx2_ASAP7_75t_R)
      34.0 1302.0 v u_bank3/input2331/Y (BUFx2_ASAP7_75t_L)
             376.0   slack (MET)

The constraints give these inputs a minimum delay of 0 ps at the registers' mean clock arrival; the hold repair met that with these buffers, and the path still meets setup by 376 ps, so the overrun is the budget's, not a timing miss. Whether the minimum input delay or the partitions' clock arrival should change was not decided.

A sparser band with more room on M2
-----------------------------------

Run record 08 left two ways to thin the band's centre for the detailed route: a placement density of 0.25, which spread the top's logic over x = 175 to 475 um with at most 11,500 cell pins in 25 um against 16,900, and more of M2 kept free at global routing, where the cells' pins need it. Scratch global routes of the committed clock-tree database (density 0.4) with the route guides written and counted as in run record 08:

.. list-table:: Routes crossing the band at its most crowded point, density 0.4
   :header-rows: 1

   * - Kept free at global routing
     - Extra iterations
     - Wire (um)
     - M2
     - M4
     - M6
   * - committed: M2 30%, M3 25%, M4 20%, M5 to M7 10%
     - 2
     - 665,790
     - 959
     - 694
     - 509
   * - M2 50%, M3 30%, M4 20%, M5 to M7 10%
     - 4
     - 685,052
     - 803
     - 766
     - 569
   * - M2 50%, M3 40%, M4 40%, M5 20%, M6 30%, M7 10%
     - unfinished after 15
     -
     -
     -
     -

Keeping half of M2 moved about 160 of the centre's routes onto M4 and M6; keeping more of M4 and M6 as well left the band too few horizontal tracks, and the route spent a minute an iteration without converging. Two scratch runs took the second setting through the global route and hold stages of the flow, one on the committed placement and one on the placement at 0.25 (both on 4 and 3 threads):

::

    density 0.4:  6_1_grt: WNS 5.9 ps, TNS 0.0 ps, hold WNS -88.3 ps, 28532 cells
                  6_1_hold: WNS -22.5 ps, TNS -331.4 ps, hold WNS -21.0 ps, 29657 cells
    density 0.25: 6_1_grt: WNS 9.1 ps, TNS 0.0 ps, hold WNS -54.4 ps, 29203 cells
                  6_1_hold: WNS -0.6 ps, TNS -0.6 ps, hold WNS 10.0 ps, 30019 cells

On the committed placement the longer routes cost 22.5 ps of setup after hold repair, and hold stayed 21 ps short. At 0.25 both stages closed (729,405 um of global route, four extra iterations), so the flow took both changes: ``place_density`` 0.25 in ``flow/crumhorn_mshr/setup.tcl`` and M2 0.5, M3 0.3 in ``flow/crumhorn_mshr/route.tcl``. ``make crumhorn_mshr-gds`` then ran from synthesis on 6 threads and repeated the scratch figures to the digit (5_place +90.0 ps, 24,454 cells; 6_1_grt +9.1 ps; 6_1_hold -0.6 ps, hold +10.0 ps, 30,019 cells).

Scan shift through every chain
------------------------------

``scripts/scan_shift.sh`` ran on the first-pass top's database with the routed partition's, flat, from the top's pins: 36 chains hold all 46,801 scan flops (32 of 1,262 in the partitions, 1,604 to 1,605 at the top), and every chain shifts its pattern through (1,957 bits compared on a partition chain, 1,614 on the top's last; about 10 minutes to build in Verilator and 41 s to simulate):

::

    scan_shift: chain 35: 1605 flops, 1605 inversions, 1614 bits compared, ok
    scan_shift: all 36 chains shift
    scan_shift: /var/cache/crumhorn/build/crumhorn_mshr_pass0/6_final.odb passes

The detailed route of the sparser band
--------------------------------------

The first pass on the new placement (``make crumhorn_mshr-gds``) ran on 6 threads, not the 12 that ``TOP_ROUTE_THREADS`` named: a ``THREADS`` given on make's command line overrides a target's own value, so the stage took the 6 of the command line. It took 67 minutes of wall time, 5 minutes less than the 12-thread pass on the old placement, and 6 h 23 min of processor time against 9 h 16 min, and left 23% fewer markers:

::

    [INFO DRT-0199]   Number of violations = 13721.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    415      0    267      0    121      0     38      0
    EOL                  0    319      0     90      0    168      0     24      0     18      0      3
    Metal Spacing      188    287      0    887      0   1221      0    189      0    211      0      9
    Recheck              9   1310      0    910      0    619      0    185      0     89      0      5
    Short                0    846     42    242      2    768     38    144     30    374     12     16
    eolKeepOut           0   2079      0    345      0    988      0    132      0     72      0      9
    [INFO DRT-0267] cpu time = 06:23:15, elapsed time = 01:07:08, memory = 13049.21 (MB), peak = 14433.26 (MB)
    Total wire length = 666117 um.

.. list-table:: First detailed-route pass, progress
   :header-rows: 1

   * - Tiles done
     - Density 0.4, M2 30% (12 threads)
     - Density 0.25, M2 50% (6 threads)
   * - 30%
     - 5 min 9 s, 5,757 markers
     - 7 min 8 s, 4,317
   * - 60%
     - 21 min 7 s, 10,752
     - 24 min 26 s, 8,377
   * - 80%
     - 43 min 19 s, 13,182
     - 42 min 39 s, 9,534
   * - 100%
     - 69 min 54 s, 14,971 (17,822 after the pass)
     - 67 min 5 s, 13,721 after the pass

M2 shorts fell from 1,470 to 846 and M2 end-of-line keep-outs from 2,733 to 2,079. The markers now spread over x = 125 to 450 um of the band, with at most 2,298 in 25 um of its length against 3,618. The pass still spends most of its time in a few tenths of its tiles: 60 to 70% took 15 minutes and 80 to 90% 16, against about 3 minutes for 70 to 80%. The spread did not shorten it.

Make's rule for the top's GDS depended on the DEF, which the final stage writes beside its database without a recipe of its own, so make took the DEF's date from before that stage and left the old GDS in place. The first sign-off run started on it was stopped at once. Both levels' GDS rules now follow the database, and the route's thread count is set with ``override``, at 6, the count this route ran on; its stamp was unchanged by that.

The final stage, with the extracted parasitics of this route:

::

    6_final: WNS -32.5 ps, TNS -86.4 ps, hold WNS -1.6 ps, 1175304 cells, SLVT 6.9%, utilization 61.1%

against -79.5 ps and -11.7 ps on the old placement's first pass.

The clock tree's non-default rules
----------------------------------

Of the old placement's 17,822 first-pass markers, 5,557 touched a clock net, though clock nets are about 1,300 of the top's 33,000. Most of those were the shared file's gated trees: 1,651 markers on the root nets of its ``gen_sub`` clocks and 1,308 on their leaf nets, 1,034 and 669 on its ``address_clk`` trees. The clock tree stage gives its roots and trunks a non-default rule of double spacing, and in the hold stage's database 393 nets carry one, among them the roots of all 161 gated trees of the shared file, which sit in the band's centre.

A scratch run took the committed hold-stage database of the new placement, took the rule off those 393 nets and ran the same first pass, on 4 threads while the sign-off run used 10:

::

    e3: non-default rules taken off 393 nets
    [INFO DRT-0199]   Number of violations = 9576.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0     98      0     43      0     95      0     19      0
    EOL                  0    303      0     55      0     73      0      8      0      4      0      2
    Metal Spacing      180    238      0    449      0    281      0     28      0     85      0      7
    Recheck              8   1325      0    905      0    567      0    163      0     85      0      6
    Short                0    802     37    197      1    333     12     52     26    287     10     12
    eolKeepOut           0   2004      0    192      0    527      0     36      0     15      0      6
    [INFO DRT-0267] cpu time = 02:17:29, elapsed time = 00:40:23, memory = 12578.00 (MB), peak = 13678.02 (MB)
    Total wire length = 664918 um.

30% fewer markers (9,576 against 13,721) for 36% of the processor time and 60% of the wall time on fewer threads. Spacing, cut-spacing and short markers on M3 to M5 fell most (M4 spacing 1,221 to 281, V3 cut spacing 415 to 98); the M2 end-of-line keep-outs and rechecks, which the rules did not touch, stayed. ``flow/lib/droute.tcl`` now takes the rules off before the detailed route; the global routes keep the room that they reserved. Through make, on its 6 threads, the first pass repeated the scratch run's markers exactly and took 24 minutes:

::

    droute: non-default rules taken off 393 nets
    [INFO DRT-0199]   Number of violations = 9576.
    [INFO DRT-0267] cpu time = 02:14:57, elapsed time = 00:24:23, memory = 12576.89 (MB), peak = 14142.13 (MB)

against 67 minutes with the rules, and 72 minutes on 12 threads for the old placement. Markers that touch a clock net fell from 4,304 to 1,767, the others from 9,417 to 7,809, and the most in 25 um of the band's length from 2,298 to 1,114.

Sign-off of the sparser band's layout
-------------------------------------

The same ``signoff run`` in every mode on the first-pass layout of the sparser band, with the clock rules still on (the build of commit 8e35d33), ended after 65 minutes:

::

    SIGNOFF FAIL crumhorn_mshr (not signed off): 22 passed; failed: routing, drc, slack, clocks, electrical;
    open: ir, lvs; not applicable: frozen, antenna, rebuilt, faults, record

The run read ``signoff/pending`` as written for the old layout, so every row that no longer matched failed as 'remove the row', and the items that did match showed as open. The rows were then written again from this run's report, one for each of its 85 failing items. Against the old layout:

- setup -32.5 ps at SS (4 endpoints, ``message_bank[2]`` into a clock gate's enable in the shared file) against -79.5 ps; hold -1.6 ps at FF (2 endpoints, ``u_bank2/sh_req_valid`` into the arbiter) against -27.2 ps;
- the port registers' clock arrival now passes; clock slew fails at TT only (265 ps at ``sh_rsp_addr[31]``, 60 pins over 60 ps);
- electrical: 293 pins over the slew limit at SS (503 ps at ``place6372/Y``) and one pin over its capacitance limit (101 fF against 92 fF) in every mode;
- routing: 1,568 shorts in the trace against 2,659; lvs: 565 shorts against 679;
- drop: the same 4.24% and 5.31% at the partitions' middles; ``scripts/top_ir.py`` reads 1.01% on VDD and 1.21% on VSS.

Sign-off of the last layout
---------------------------

``signoff run signoff/crumhorn_mshr.toml -j 12 --record`` in every mode on the layout with the clock rules taken off (the build of commit fba946c) ended after 73 minutes:

::

    SIGNOFF FAIL crumhorn_mshr (not signed off): 22 passed; failed: routing; open: ir, drc, lvs, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every failing item of drop, DRC, LVS, slack, clocks and electrical had its row from the run before; routing failed on rows of rules that this route no longer breaks and on rules it newly breaks. ``signoff/pending`` was written again from this run's report, one row for each of its 84 failing items (lines in ``runs/signoff/crumhorn_mshr.txt``):

- setup -36.9 ps at SS (7 endpoints, ``message_bank[2]`` into a shared-file clock gate's enable), hold -2.2 ps at FF (1 endpoint, ``u_bank2/sh_req_valid`` into the arbiter);
- clock slew at TT: 256 ps at ``sh_rsp_addr[31]``, 59 pins over 60 ps; electrical: 290 pins over the slew limit at SS (520 ps at ``place6372/Y``), one over its capacitance limit;
- routing: 6,318 markers of the router's checker in 36 rules, 1,142 shorts in the trace; lvs: 517 shorts; drc: 18 rules, the most 436 M4 bends and 398 M4 spacings in the windows drawn;
- drop: 4.24% and 5.31% again, and ``scripts/top_ir.py`` 1.01% on VDD and 1.21% on VSS;
- the scan shift (``scripts/scan_shift.sh``) passes through all 36 chains on this layout too.

Flat timing on the last layout
------------------------------

``scripts/flat_timing.tcl`` ran in its six sessions at once, each as ``scripts/flat_timing.sh`` runs it, on the sign-off run's netlist and SPEF of the layout with the clock rules taken off (summaries in ``runs/flat_timing/``):

.. list-table:: Flat timing, last top layout and routed partition
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Setup across a boundary (ps)
     - Hold across a boundary (ps)
   * - func and bist, SS
     - -36.9
     - -17.6
     - +55.1
     - -17.6
   * - shift, SS
     - +8,716.2
     - -17.6
     - +8,880.5
     - -17.6
   * - func, bist and shift, FF
     - +192.1 (shift +8,930.6)
     - -42.8
     - +415.4 (shift +9,176.9)
     - -42.8

The worst hold path again ends in bank 7, from the top's ``sh_rsv_grant[7]`` register into ``u_bank7/u_request.grant_q``, and again the east partitions' clock spends 64 ps in ``clkbuf_partitions_east`` and 91 ps in the partition's first buffer, ``u_bank7/delaybuf_14_clk``.
