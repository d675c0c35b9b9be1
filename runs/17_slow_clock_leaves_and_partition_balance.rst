Slow clock leaves, a late partition and the views' hold at the top
=====================================================================

This record covers commits b74f190 and e59c3db, the probes on the final database of run record 16 (``make
signoff`` from a clean checkout of commit f5422e4, brought to f46ee46) that led to them, and ``make signoff`` in a
clean checkout of commit e59c3db. The probes are scratch sessions of ``sta`` or ``openroad`` on the sign-off
command's own netlist and SPEF of that run (``build/signoff/*/layout/final.v``, ``parasitics/CORNER.spef``) with
the project's constraints and views, and are not committed. The flow's stages ran on 6 threads.

Clock pin slew at TT
--------------------

The sign-off's open row was 94.2 ps at TT (limit 60) on three registers of the shared file. All three hang on one
leaf, ``clknet_1_1__leaf_u_shared_file.gen_entry[21].gen_sub[1].sub_clk``: a BUFx12 behind the sub-entry clock gate
drives six ``entry_sub`` registers, the sub-entry's valid register and one of the tree's dummy loads
(``clkload281``, a BUFx8), whose pins span 56.6 by 11.3 um. Its route runs on M2 to M6 from x 272 to 329 um and y
204 to 233 um, 30.6 fF in all: at TT the slew is 25.0 ps at the driver and 91.6 ps at the far register, 27.2 ps of
wire delay (``report_checks`` on the sign-off SPEF). The ECO's leaf cut (at least 12 registers and nothing else,
over more than 60 um) did not look at it.

Clock pin slew over all 6,827 register clock pins of that database, from the same probe:

.. list-table:: Register clock pin slew, final database of run record 16
   :header-rows: 1

   * - Corner
     - Worst (ps)
     - Over 60 ps
     - Over 50 ps
     - Over 45 ps
     - Next after the leaf above (ps)
   * - TT
     - 94.2
     - 3
     - 17
     - 46
     - 59.9 (``entry_sub[163]``), 57.6, 56.8, 53.6
   * - SS
     - 100.9
     - 13
     - 121
     - 284
     - 67.6 (``entry_sub[163]``), 64.4, 63.7, 62.9

The shared file's leaves are wire-limited and read nearly the same at SS as at TT; the arbiter input buffers'
leaves, whose slew is their driver's, read 46.8 ps at TT and 60.5 ps at SS. The ECO runs at SS and FF, so commit
b74f190 adds ``split_slow_leaves`` to ``flow/crumhorn_mshr/clock_repair.tcl``: a leaf driven by a buffer that drives
only register clock pins and the tree's dummy loads, whose worst load pin slew at a loaded corner on the extracted
wires is over 62 ps, has its pins cut by place into groups of at most 30 um, each group past the first with a copy
of the driver at its centre, fed from the driver's input; the cut itself is the long-leaf rule's, now a procedure of
its own (``split_leaf``). A first trial in a scratch session on the route of run record 16 (``6_2_route`` and its
SPEF) took every clock net and cut the trunk as well (``clknet_east`` into 4 groups, ``clknet_partition5``, and 40
nets in all); the committed rule takes leaves only, and on the same route cut three leaves of the shared file (99.8,
68.1 and 65.0 ps at SS).

Flat hold across the partition boundaries
-----------------------------------------

The flat timing script reports only the worst path. A probe on the same database took the worst path through each
partition's inputs and through its outputs, flat (the flat timing script's reading, ``func``) and at the top with
the partitions' views (the sign-off's reading):

.. list-table:: Worst hold slack through each partition's pins, final database of run record 16, func (ps)
   :header-rows: 1

   * - Partition
     - Inputs, FF, flat
     - Inputs, FF, views
     - Outputs, FF, flat
     - Outputs, FF, views
     - Inputs, SS, flat
   * - 0
     - 8.5
     - 44.0
     - 33.7
     - 38.9
     - 31.9
   * - 1
     - 12.1
     - 46.9
     - 3.3
     - 8.1
     - 33.1
   * - 2
     - 7.7
     - 42.7
     - 3.2
     - 7.8
     - 28.5
   * - 3
     - 11.0
     - 46.4
     - 4.3
     - 9.6
     - 38.8
   * - 4
     - -21.1
     - 14.5
     - 20.2
     - 25.7
     - -5.3
   * - 5
     - 4.4
     - 40.2
     - 0.7
     - 6.3
     - 22.4
   * - 6
     - 7.9
     - 43.3
     - -0.1
     - 5.4
     - 28.8
   * - 7
     - 16.8
     - 52.6
     - -0.6
     - 5.0
     - 49.1

Two things stand out.

- Partition 4 alone misses on its inputs. Its registers' mean clock arrival in flat timing was 379.8 ps at FF and
  591.0 ps at SS, against 343.6 to 359.8 and 545.7 to 571.3 ps for the others. The hold stage had balanced its clock
  pin on the global routes (575.1 ps at SS with the view's insertion delay), but on the extracted wires of the
  route it read 619.3 ps against 569.4 to 597.9 ps for the others (``rebalance:`` lines of the ECO's first round):
  the pin's driver ``clkbuf_partition4`` takes 101.1 ps at FF from ``clkbuf_east`` against 78.0 ps for partition
  5's, and four delay buffers follow it. The worst path runs from ``b4_req_addr[37]`` to
  ``u_bank4/lookup_addr[31]``, captured at 414.6 ps against the port delays' reference register at 334.2 ps. The
  ECO delays early taps but never took delay out, so commit b74f190 adds ``rebalance_remove_late``: a partition more
  than 15 ps after the partitions' median on the extracted wires loses the delay buffers directly in front of its
  clock pin, nearest first, as long as the delay taken out stays within 15 ps past the gap. In the scratch trial on
  the route above it took one buffer in front of partition 4 (37.7 ps from its input to the pin; 592.6 ps on the
  estimate afterwards) and none in front of partition 5 (20.6 ps after the median, its nearest buffer more than
  35.6 ps).
- On the outputs, the views read 4.6 to 5.6 ps better than flat timing in every partition, and partitions 6 and 7
  miss by 0.1 and 0.6 ps flat where the sign-off reads +5.4 and +5.0 ps. The partition's clock-to-output arcs are
  222 to 287 ps at FF in its view, so commit e59c3db gives the ECO's hold repair 3% more early derate on the
  partitions' cells (0.92 against the constraints' 0.95), 6.7 to 8.6 ps on those paths; the constraints' derate is
  set again after the repair, and the sign-off reads only the constraints.

On the inputs the views read about 35 ps better than flat timing in every partition. Two causes were seen, and
their shares were not measured. The port delays' reference (``at_mean_arrival`` of the sign-off command's SDC
procedures, the register nearest the mean clock arrival) is taken in flat timing among the partitions' registers as
well: it was ``u_bank5/u_line_buffer.g_mask[6].bytes[33]`` at 334.2 ps at FF, while at the top the partitions are
views and not among the registers. And the view itself: on the partition's own netlist and SPEF at FF with the
views' constraints, the hold check at ``lookup_addr[31]`` from ``req_addr[37]`` needs 122.5 ps after the clock pin
(176.5 ps to the register's clock pin, 59.2 ps of data, 5.2 ps of hold), where the view's constraint for that pin
is 110.9 ps.

Port budget paths
-----------------

A probe on the same database read the flat path behind the worst budget of five partitions at SS (func):

- ``u_bank0/l2rd_valid`` (842.4 ps of 600): from the partition's ``output2742`` across the band to the east
  column's ``l2rd_ready[0]`` through an AND2, three placement buffers (BUFx2, BUFx3, BUFx3, each driving about 30
  fF, 76 to 121 ps each), a NOR2, an AND2 and two more BUFx3 (143 and 99 ps). The path meets setup by 94.6 ps.
- ``u_bank1/bist_wmask[0]`` (799.2 ps): the BIST controller's register through an INVx4 and five placement buffers
  (BUFx2 to BUFx16f, 68 to 115 ps each) to the partition's pin; slack 200.9 ps.
- ``u_bank2/sh_rsp_sub[45]`` (760.2 ps): the shared file's response register through an INVx4 and three placement
  buffers (BUFx2, BUFx3, BUFx3; 85, 64 and 106 ps); slack 255.1 ps.
- ``u_bank7/scan_in[2]`` (723.0 ps): the top port ``scan_in[30]`` with its 500 ps input delay, then 71 ps of the
  port's own wire (29.7 fF) and a BUFx16f; slack 313.1 ps.
- ``u_bank5/req_tag[6]`` (612.8 ps of 540): the port ``b5_req_tag[6]`` through two hold buffers of the top
  (``hold14296``, ``hold14297``, 60 ps together) around its input buffer; slack 428.8 ps.

Every one of these paths meets setup with room, so no repair of the flow shortens it: the top's share of a
partition's budget is not a constraint that the flow sees. The long nets are buffered for slew with small cells,
not for delay. A later attempt would constrain the top's share of each boundary path in the flow (a max delay
through the partitions' pins, derived from the budgets) so that the repairs size and buffer for it. The request
inputs have only 40 ps past the ports' 500 ps, which the hold buffers alone use up.

make signoff in a clean checkout of commit e59c3db
--------------------------------------------------

``make -j2 THREADS=6 signoff`` in a clean clone of commit e59c3db, whose build folder began as a copy of the one
of run record 16: the stages whose inputs were unchanged kept their databases by their content stamps (the
partition, and the top up to its detailed route), and the routed ECO and every stage after it ran again. The first
start, at commit b74f190, was stopped in its first ECO round when the hold derate of commit e59c3db was written.

.. list-table:: Routed ECO rounds, flow reports at SS (hold at FF) on each round's extracted wires
   :header-rows: 1

   * - Round
     - Changes
     - Repairs read (ps)
     - WNS (ps)
     - Hold WNS (ps)
     - Cells
   * - 1
     - 25 delay buffers in front of 11 taps; 1 delay buffer taken out in front of partition 4 (619.3 ps at SS
       against a median of 577.3); 3 slow leaves cut (99.8, 68.1 and 65.0 ps at SS); 4 delay buffers in front of
       the ``rst_n`` register; slew repair 221 nets, 297 buffers; 27 setup endpoints (7 buffers) and 250 hold
       endpoints (258 buffers). The detailed route stopped once with DRT-1231 on ``net2798`` (the shared file's
       scan enable, as in run record 16), was run again by the retry, and ended at 568 markers over the shared file
     - +7.6, hold +5.2
     - -42.4
     - -0.7
     - 32,353
   * - 2
     - 1 slow leaf cut (62.7 ps); two leaves cut in round 1 left whole, their driver's group within 30 um (66.1 and
       68.9 ps); slew repair 44 buffers; 6 setup and 18 hold endpoints (20 buffers); its route ended with no marker
     - +13.3, hold +5.1
     - -65.3
     - +4.9
     - 32,423
   * - 3
     - slew repair 10 buffers; 8 setup and 4 hold endpoints (5 buffers); no marker
     - +12.9, hold +5.6
     - +14.0
     - +5.9
     - 32,438

Round 2's loss was the path from the arbiter's ``message_addr[19]`` to ``sh_rsp_sub[9]``, which round 1's slew and
hold buffers lengthened (six hold buffers in a row before the register); round 3 mended it. After round 1 partition
4 read 589.7 ps at SS and partition 5 593.4 ps against a median of 577.7: partition 5's nearest buffer would have
taken out more than 15 ps past its gap, so it kept it.

Sign-off and flat timing
~~~~~~~~~~~~~~~~~~~~~~~~

- Partition: SIGNOFF PASS, 29 checks, setup +52.1 ps and hold +2.0 ps (runs/signoff/mshr_bank.txt). With
  ``--release``, run afterwards in the same checkout: SIGNOFF PASS, 29 checks (runs/signoff/mshr_bank_release.txt).
- Top (``-j 12``): SIGNOFF OPEN with 28 checks passed (runs/signoff/crumhorn_mshr.txt). Setup +14.0 ps at SS and
  hold +5.9 ps, slew, routing, DRC, LVS, levels, port skew and the function checks pass. Open: clock pin slew at
  TT, 62.1 ps on 2 pins (``u_shared_file.entry_sub[163]``, was 94.2 ps on 3), and the drop check's two 'tool:'
  rows, tried again and unchanged (4.23% and 5.29% at 141.26 mW). With ``--release``: SIGNOFF FAIL with 28 passed,
  failing ``ir`` and ``clocks`` on those open rows (runs/signoff/crumhorn_mshr_release.txt).
- ``scripts/four_state.sh`` passed; ``make own-checks``: all 36 chains shift flat, the macro read and size checks
  pass (32,438 cells at the top), and ``scripts/top_ir.py`` reads 0.83% on VDD and 1.05% on VSS at 141.0 mW.
- Flat timing (runs/flat_timing/): setup +14.0 ps at SS, +104.2 ps across a boundary. Hold across a boundary now
  passes at SS (+20.4 ps, was -5.3) and misses by 6.0 ps at FF in func and bist (was -21.1) and 3.4 ps in shift
  at FF (was -17.4), still from ``b4_req_addr[38]`` into ``u_bank4/lookup_addr[32]``: one buffer out took 15.5 ps
  off partition 4 at FF, and its registers' mean is 365.2 ps against 345.8 to 358.7 ps for the others. Whole-design
  hold misses by 2.3 ps at SS and 9.1 ps at FF, on paths that stay in the top: from ``l2_rsp_data[8]`` to
  ``packet_write`` (-2.3 ps at SS, -8.3 at FF), ``scan_in[34]`` to ``u_shared_file.entry_addr[473]`` (-9.1 ps at
  FF) and ``l2_rsp_data[109]`` to ``east_fill_data[109]`` (-6.7 ps at FF), all from a port. The top's own
  sign-off meets those paths; in flat timing the port delays' reference register is chosen among the partitions'
  registers as well, and the partitions arrive 40.3 to 65.6 ps before the top's registers at SS and 5.0 to 23.4
  ps before them at FF (runs/clock/route.txt), so the reference, and with it every port's launch, is earlier.
  ``make signoff`` ended with 'failed: flat_timing'. Budgets: ``l2rd_valid`` 832.6 ps of 600 (bank 0), the BIST
  inversion setting ``bist_inv[1]`` 803.2 ps (bank 1), ``sh_rsp_sub[45]`` 759.6 ps (bank 2), scan inputs 721.4 ps
  (bank 7), request addresses 613.3 ps of 540 (bank 4) and tags 610.5 ps (bank 5).

What limits the flat hold is now the partitions' balance against the top's registers, not among themselves: the
ECO brings the top's taps to the top registers' mean and leaves the partitions 40 to 66 ps before it at SS. The
next step is to bring the partitions to that mean as well, so that the port delays' reference is the same register
flat and at the top; that has not been tried.

``runs/crumhorn_mshr_route.png`` is the final database of this build and ``runs/clock/route_clock.png`` its clock
nets; ``runs/clock/route.txt`` is its clock report (``scripts/clock_report.sh`` on the sign-off SPEF).

CI on a clean clone of commit e59c3db with an empty HOME (``bash .ci/run``): 9 of 9 steps passed in 644 s.

After the run: a slow leaf within 30 um
---------------------------------------

Two leaves cut in the first round kept groups of 6 pins over 22.4 by 28.1 and 24.9 by 27.3 um, which the later
rounds left whole, and the second holds the register that reads 62.1 ps at TT at sign-off. ``split_slow_leaves``
now cuts a slow leaf within 30 um at half that span, and a copy takes a name that no cell or net has yet (a copy
named as one from an earlier round's cut would not have been made). A scratch session on this run's
``6_2_drt`` with its SPEF, with the repairs only and no route, found these two leaves (65.8 and 68.7 ps at SS) and cut
each into 2 groups. It has not been through ``make``; the figures above are from commit e59c3db.

CI on a clean clone of commit 7f84434 with an empty HOME (``bash .ci/run``): 9 of 9 steps passed in 724 s.
