Partitions balanced at both corners, and the top timed against the port budgets
=================================================================================

This record covers commits 04019e7, b5f75d3 and a27ef5d, the trials that led to them, and ``make -j2 THREADS=6
signoff`` in a clean clone of commit b5f75d3. The trials are scratch sessions of ``openroad`` on the build folder of
run record 17 (``make signoff`` of commit e59c3db) with the project's constraints and views, and are not committed;
the flow's stages ran on 6 threads, the trials on 2 to 8.

The partitions against the top's registers
------------------------------------------

Run record 17 left the partitions' registers 40.3 to 65.6 ps before the top's at SS and 5.0 to 23.4 ps before them
at FF (runs/clock/route.txt of that run). Flat timing takes the port delays from the register nearest the mean of
every register, the partitions' for the most part, while the top's sign-off takes it among the top's own registers:
the paths from the ports into the top's registers missed hold in flat timing by 2.3 ps at SS and 9.1 ps at FF where
the sign-off met them. The same offsets set the partitions' port budgets of the bank ports, as the second section
shows.

A partition's registers are taken at its clock pin's arrival plus the mean of the rising ``min_clock_tree_path`` and
``max_clock_tree_path`` of pin ``clk`` in its view for that corner (256.5 ps at SS, 154.9 ps at FF), as
``scripts/clock_report.tcl`` takes them; the top's registers at their mean, late at SS and early at FF. The hold
stage's own measure (``clock_balance.tcl``) averages the rising and falling values, 12.1 ps more at SS.

Trials on the detailed route of that build (``6_2_route`` and its SPEF), without routing:

- Delay cells in front of one partition's pin each, measured at both corners:

  .. list-table:: Delay of one cell in front of a partition's clock pin (ps)
     :header-rows: 1

     * - Cell
       - SS
       - FF
       - SS to FF
     * - BUFx4_ASAP7_75t_L
       - 25.6
       - 13.1
       - 1.96
     * - BUFx2_ASAP7_75t_L
       - 27.6
       - 12.9
       - 2.14
     * - BUFx4_ASAP7_75t_R
       - 35.3
       - 15.9
       - 2.22
     * - BUFx2_ASAP7_75t_R
       - 37.9
       - 15.8
       - 2.39
     * - HB1xp67_ASAP7_75t_SL
       - 52.5
       - 25.2
       - 2.09
     * - HB1xp67_ASAP7_75t_L
       - 64.5
       - 28.4
       - 2.27
     * - HB1xp67_ASAP7_75t_R
       - 84.9
       - 33.8
       - 2.51

  The partitions lay 2.3 to 2.9 times as far before the top's registers at SS as at FF, so no one cell brings them
  there at both corners. The HB cells are barred from the repairs by the platform's list.
- One or two BUFx4_ASAP7_75t_L in front of every partition's pin, then the ECO's hold repair: 224 hold buffers
  with none, 226 with one and 397 with two.
- Commit 04019e7: the count follows FF alone, as many BUFx4 as leave a partition at most 3 ps after the top's
  registers at FF, or delay buffers taken out. On this route it added one in front of six partitions and took one
  out in front of partition 4: -17.4 to -31.0 ps at SS and -7.7 to +1.4 ps at FF, with 65 hold buffers.
- Commit b5f75d3: each partition takes the mix of up to three BUFx4_ASAP7_75t_L and three BUFx2_ASAP7_75t_R, or the
  delay buffers taken out, whose expected offsets (the cells' delays above) come nearest the top's registers at
  both corners, at most ``late_ff`` after them at FF. Run through all of the ECO's repairs (the taps' delay buffers
  first, which moved the top's mean to 625.9 ps at SS and 358.5 ps at FF), at a ``late_ff`` of 8 ps it took the
  partitions from -65.7 to -18.6 ps at SS and -28.3 to +8.0 ps at FF to -2.6 to +5.7 and +0.6 to +6.9 ps, but
  partition 4 (-18.6/+8.0) lost a buffer and read -45.4/-6.0; the repairs then read setup +7.6 ps and hold +5.0
  ps, with 83 hold buffers. The committed ``late_ff`` is 10 ps: the request inputs' hold arcs are at most 126.0 ps
  at FF against the view's 154.9 ps of insertion and 8 ps of uncertainty, so a partition 10 ps late still leaves an
  input from a port 10.9 ps of hold besides its wire.

``make signoff`` was first started at commit 04019e7 and stopped in its first ECO round's detailed route, once the
trial of the two cells had been read: that round had left the partitions at -45.4 to -11.6 ps at SS and -9.3 to
+2.4 ps at FF.

The top's repairs against the port budgets
------------------------------------------

Run record 17 found that the paths behind the worst budgets meet setup by 94.6 to 428.8 ps, so no repair of the
flow shortens them. Commit a27ef5d gives the top's placement, clock, global-route and hold stages a budget view of
the partition (``scripts/budget_view.py``): its SS view with each input's setup constraint raised to at least
T - U - I - B (period T, 1,250 ps; setup uncertainty U, 40 ps; insertion I; budget B) and each output's
clock-to-output delay to at least I + T - U - B, so that the top's repairs see a violation wherever the top's share of
a boundary path is over its budget. The routed ECO, the final stage, sign-off, flat timing and the hand-off read the
partition's own views.

The trials ran the top's stages from the scan netlist of the e59c3db build (``4_scan.odb``) with the budget view in
a scratch folder, on 6 threads. Each stage's database was read with the partition's own views, placement
estimates, ``func`` constraints at SS, by a scratch script that measures each partition pin's budget as the flat
timing script does (an input's latest arrival less the partition's registers' mean; an output's period plus that
mean less uncertainty and its required time), on the view's pins.

.. list-table:: Budget use at SS on placement estimates, partitions from their own views (ps over budget, worst)
   :header-rows: 1

   * - Stage and view
     - Setup WNS (ps)
     - L2 read, BIST, shared-file response
     - Bank request, load and fill
     - Scan
   * - global route, own view (run record 17's database)
     - -39.5
     - ``l2rd_valid`` +390.9 (bank 1), ``bist_wmask`` +149.5, ``bist_inv`` +71.0, ``sh_rsp_sub`` +33.9
     - up to +68.4 (``req_tag``, bank 5)
     - ``scan_out`` +150.4, ``scan_in`` +107.5
   * - global route, budget view with scan ports
     - -58.3
     - none over
     - +14.2 to +53.0, 123 to 131 pins of each bank over
     - ``scan_in`` +107.8, ``scan_out`` +83.3
   * - hold stage, own view (run record 17's database)
     - +24.3
     - ``l2rd_valid`` +315.3, ``bist_wmask`` +90.1, ``bist_inv`` +11.6
     - up to +75.8 (outputs of banks 0 to 3)
     - ``scan_out`` +235.4, ``scan_in`` +80.1
   * - hold stage, budget view with scan ports
     - -43.5
     - none over
     - up to +99.3 (outputs of banks 0 to 3)
     - ``scan_out`` +223.0, ``scan_in`` +30.0
   * - hold stage, budget view without scan ports (committed)
     - -17.0
     - none over (``sh_req_valid`` +9.2)
     - up to +100.9 (outputs of banks 0 to 3)
     - ``scan_out`` +269.7, ``scan_in`` +55.7

What the figures show:

- The budget view clears the L2 read, BIST and shared-file response ports, whose paths cross the band through small
  placement buffers.
- The bank ports follow the clocks. Into bank 6 at global route, ``b6_req_addr[6]`` arrives 500 ps (its port delay)
  and 20.6 ps (its input buffer) after the port delays' reference register (596.0 ps at SS), while bank 6's
  registers lie at 525.4 ps: 70.6 ps of the budget go to the clock offset. After the hold stage's balance, banks 0
  to 3 lie 75 to 100 ps after the top's registers, and their outputs to the top's ports are over by as much. The
  balance of the previous section sets these figures on the routed database.
- Scan ports: bank 0's ``scan_out[3]`` leaves the partition 452.4 ps after its clock pin and crosses the die to its
  port (217.5 ps of the top's wires) against the port's 500 ps output delay; with the budget on them, the repairs
  spent themselves on such endpoints (2,986 violating endpoints at the clock stage, 4,600 iterations, 983 threshold
  swaps) and left the top's own paths worse (real setup -43.5 against -17.0 ps at the hold stage, worst
  ``east_fill_line[0]`` to a fill pair's beat gate enable). The committed view keeps the scan ports' own arcs.
- Cost: the real setup at the end of the hold stage read -17.0 ps against +24.3, SLVT 19.5% against 10.9%, and the
  hold stage's own hold -16.0 ps (the hold repair keeps setup margin against the budgets), for the routed ECO to
  mend. The committed flow has not been routed.

make signoff in a clean checkout of commit b5f75d3
--------------------------------------------------

``make -j2 THREADS=6 signoff`` in a clean clone of commit b5f75d3, whose build folder began as a copy of the one of
run record 17: the stages whose inputs were unchanged kept their databases by their content stamps (the partition,
and the top up to its detailed route), and the routed ECO and every stage after it ran again (19:26 to 21:39 for the
three rounds). Commit b5f75d3 changes only the ECO's scripts; the budget view of commit a27ef5d came later and is
not in this build.

.. list-table:: Routed ECO rounds, flow reports at SS (hold at FF) on each round's extracted wires
   :header-rows: 1

   * - Round
     - Changes
     - Repairs read (ps)
     - WNS (ps)
     - Hold WNS (ps)
     - Cells
   * - 1
     - 25 delay buffers in front of 11 taps; the partitions from -65.7 to -18.6 ps at SS and -28.3 to +8.0 ps at FF
       to -2.6 to +5.7 and +0.6 to +8.0 ps (a BUFx4_ASAP7_75t_L and a BUFx2_ASAP7_75t_R in front of partitions 0 to
       3, 6 and 7, a BUFx2_ASAP7_75t_R in front of partition 5, partition 4 left at -18.6/+8.0); 1 leaf delay chain
       moved, 3 slow leaves cut, 4 delay buffers in front of the ``rst_n`` register; 297 slew buffers; 27 setup
       endpoints (7 buffers), 75 hold endpoints (88 buffers). The detailed route stopped once with DRT-1231 on the
       scan enable pin of ``u_shared_file.entry_sub[1166]``, was run again by the retry, and ended at 439 markers
     - +7.6, hold +5.0
     - -9.1
     - -6.3
     - 32,197
   * - 2
     - on the extracted wires the partitions read -19.7 to +9.2 ps at SS and +4.2 to +10.0 ps at FF: none changed; 3
       slow leaves cut; 30 slew buffers; 1 setup endpoint, 12 hold endpoints (17 buffers); 0 markers
     - +5.0, hold +5.2
     - -29.7
     - +5.1
     - 32,249
   * - 3
     - partition 0 read +10.6/+11.0 ps, 1 ps past the 10 ps allowed at FF, and lost its BUFx2_ASAP7_75t_R
       (-29.6/-6.3 ps on the estimates afterwards); 5 slew buffers; 7 setup endpoints (2 threshold swaps); 0
       markers
     - +5.4, hold +5.1
     - +5.1
     - +5.1
     - 32,253

Against run record 17 the first round put 88 hold buffers in place of 258 and left 439 markers in place of 568, and
the rounds ended at +5.1 ps of setup (+14.0 there) and +5.1 ps of hold. The last round's removal in front of
partition 0 shows that the rule acts on a step of 38 ps at SS for 1 ps over its FF bound.

Sign-off and own checks of that run:

- Partition: SIGNOFF PASS with 29 checks (runs/signoff/mshr_bank.txt).
- Top: SIGNOFF FAIL with 28 checks passed (runs/signoff/crumhorn_mshr.txt). Setup is met by 5.1 ps at SS and hold
  by 5.1 ps, in every mode and corner; routing, DRC, LVS, levels, port skew and the function checks pass. The
  ``clocks`` check failed only on the three pending rows of the clock slew at TT: nothing failed under them any
  more, the worst register clock pin reading 53.7 ps at TT (the ``clock_slew_ps`` figure; limit 60; 62.1 ps on 2
  pins in run record 17). The two slow leaves that run record 17 left whole were cut at half their span (3 copies
  in the first round, 3 in the second). The drop check's two 'tool:' rows read 4.2336% and 5.2936% at 141.27 mW.
- Commit a9317e7 removed the three rows. ``signoff run`` at the top on the same databases, in a clean clone of that
  commit, then ended in SIGNOFF OPEN with 29 checks passed, open only the drop check's two 'tool:' rows
  (runs/signoff/crumhorn_mshr_pending.txt).
- ``signoff run --release`` at the partition on this build: SIGNOFF PASS with 29 checks
  (runs/signoff/mshr_bank_release.txt). At the top, the release run and a second sign-off with the pending rows
  removed were started side by side with the partition's release run and flat timing sessions; the out-of-memory
  killer stopped both top runs within four minutes. The sign-off without the rows was started again alone; the
  release run at the top was not.
- Four-state check: passes. Own checks: pass; all 36 scan chains shift flat on the final databases, the macro read check and the size check pass (32,253 top
  cells, 278,725 in all); ``scripts/top_ir.py`` reads 0.83% on VDD and 1.05% on VSS at 141.0 mW.

Clock balance on the final database (runs/clock/route.txt, ``scripts/clock_report.sh`` on the sign-off's SPEF):

.. list-table:: Partitions' registers against the top's registers' mean (ps)
   :header-rows: 1

   * - Build
     - SS
     - SS, all eight
     - FF
     - FF, all eight
   * - run record 17 (commit e59c3db)
     - -65.6 to -40.3
     - -54.0
     - -23.4 to -5.0
     - -17.5
   * - this run (commit b5f75d3)
     - -28.2 (partition 0) to +8.8
     - -2.9
     - -5.2 to +9.5
     - +5.9

Flat timing (``scripts/flat_timing.tcl`` on the sign-off's netlists and SPEF of this run, as make signoff ran it;
runs/flat_timing/):

.. list-table:: Flat timing, worst slack (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Hold across a boundary
     - Budget violations
   * - func SS
     - +5.1
     - +2.9 (-2.3 in run record 17)
     - +2.9 (+20.4)
     - 1,207 (1,347)
   * - func FF
     - +191.7
     - -8.4 (-9.1)
     - -8.4 (-6.0)
     - 448
   * - shift SS
     - +8,755.5
     - +11.9
     - +11.9
     - 1,084
   * - shift FF
     - +8,936.4
     - -1.6 (-5.8)
     - -1.6 (-3.4)
     - 433

bist reads as func at both corners. Hold at SS is met now: the paths from the ports into the top's own registers
that missed by 2.3 ps read on the partitions' registers, which now sit by the top's. At FF the worst hold is across
a boundary: ``b2_req_addr[32]`` into ``u_bank2/lookup_addr[26]`` misses by 8.4 ps. The port delays' reference
register is a partition's at 353.0 ps; on the capture path partition 2's clock pin is reached at 231.8 ps (the
partition 9.0 ps after the top's registers by the clock report), and flat timing needs the data 132.6 ps past the
pin there (183.7 ps of clock inside the partition, 55.9 ps of data through two of the partition's own hold buffers,
4.8 ps of hold), where the view's hold constraints on the request inputs are at most 126.0 ps: the view reads such
inputs better than flat timing does (run record 17), and with the partitions now up to 9.5 ps after the top's
registers at FF, these inputs lose that much more. The
port-to-top-register misses of run record 17 are gone.

Budgets at SS stay over: ``l2rd_valid`` 871.0 ps of 600 (bank 0) and 858.3 (bank 1), ``sh_rsp_addr[2]`` 702.1
(bank 2), ``scan_in[2]`` 700.7 (bank 7), ``scan_out[1]`` 682.0 (bank 6), ``req_addr[6]`` 638.7 of 540 (bank 4) and
``req_tag[6]`` 615.6 (bank 5). A probe with the flat timing script's setup read two of them out at SS (func):
``b4_req_addr[6]`` into ``u_bank4/lookup_addr[0]`` counts its 500 ps port delay from the reference register
``u_bank4/ld_data[6]`` at 643.8 ps, 55.2 ps after bank 4's registers' mean (588.6 ps; partition 4 stays 19 ps
before the top's registers, and partition 0 28 ps), and the top adds two hold buffers and its input buffer (83.3
ps): 638.5 ps in all. ``u_bank0/l2rd_valid`` still crosses the band through an AND2, three placement buffers (BUFx2,
BUFx3, BUFx3; 75.5 to 120.5 ps each), a NOR2, an AND2 and two more BUFx3 to ``l2rd_ready[0]``. This build has no budget view: its
top was placed, clocked and routed before commit a27ef5d.

Follow-up
---------

- Run commit a27ef5d through ``make signoff``: the top from its synthesis (its setup changed), with the budget
  view at the top's placement, clock, global-route and hold stages, and judge the budgets in flat timing. The
  budget-view trial left the real setup at -17.0 ps at the hold stage, for the ECO to mend.
- Partition balance: the rule's step is a whole cell (38 ps at SS for a BUFx2_ASAP7_75t_R), so a partition 1 ps over
  its FF bound in the last round lost one (partition 0, -28.2 ps at SS at the end). A last round that only takes
  a cell out when the gain at FF outweighs the loss at SS, or a finer cell, would keep it. At FF the partitions'
  lead over flat timing on the inputs (the views read them better) argues for a bound below 10 ps.
- Flat hold at FF into the partitions' request inputs: a hold margin on those inputs in the routed ECO of the size
  of the views' difference from flat timing, or the balance nearer the top's registers at FF.
