The closing round of the routed ECO
===================================

This record covers ``make -j2 THREADS=6 signoff`` in a clean clone of commit feb31ad (brought to 3083735, which adds
only an interface document change), on the build folder of run record 21 (built from an empty build folder at commit
c875c3a, its routed ECO and sign-off continued at commit 2a9ac6b). The make started at 08:42; the flow's stages ran
on 6 threads.

Why a closing round
-------------------

Run record 21 ended with setup -56.9 ps at SS at the top, all at the registers of the L2 channel's tap
(``tap_l2``), after the three rounds of the routed ECO each read setup met on their estimates and missed it by 43 to
67 ps on their own extraction. The paths were read on that build's final database, with its extracted wires:

- The worst paths run from ``gen_fill_pair[0].u_fill_retime.reset_n`` through the synchronous reset's buffer tree,
  1.17 ns of ten buffers across the die, into ``u_l2_response``. The last round had put three slew buffers on that
  tree (``slew_repair17854``, ``slew_repair17855``, ``slew_repair17954``), new nets timed on placement estimates,
  and the path went from -34.9 ps before the round to -56.9 ps after it, where its repairs had read +12.1 ps. The
  tree's trunk is driven by BUFx2 and BUFx3 cells over long wires (``place10167``, ``place10166``, ``place8069``,
  ``place8067``, 98 to 112 ps each at SS).
- ``tap_l2``'s registers are clocked before the top registers' mean (29.9 ps on the first round's extracted wires,
  as the second round read them, and 28.9 ps on the last round's, read afterwards with the ECO's own measure), and 87.7 ps before the fill retime register that launches into them at SS,
  counting the derates (launch 558.1 ps late, capture 470.4 ps early). The second round read the tap
  29.9 ps early, inside the tap balance's 30 ps, with the net that feeds the tap's delay chain on an estimate 49 ps
  slower than its route.

What-if timing on that final database
-------------------------------------

Scratch sessions of ``sta`` on the sign-off outputs of run record 21 (the top with the partition's views, as the
top's sign-off reads it, and flat, as ``scripts/flat_timing.tcl`` reads it) took assigned delays on chosen clock
buffers before reading the constraints, so that the port delays' reference followed. The baseline read the
sign-off's figures (setup -56.9 ps at SS; flat hold -14.7 ps at SS).

.. list-table::
   :header-rows: 1

   * - Change (cell delay at SS / FF)
     - Top setup SS
     - Flat setup SS
     - Flat hold SS / FF
     - Worst func budget line
   * - ``clkbuf_tap_l2`` +48 / +24 ps
     - -11.3 ps (reset tree)
     - not run
     - not run
     - not run
   * - ``clkbuf_tap_l2`` +72 / +36 ps
     - -13.1 ps (from ``east_fill_line[0]`` into pair 1's beat gate enable)
     - not run
     - not run
     - not run
   * - ``clkbuf_tap_l2`` +70 / +36 ps
     - -11.0 ps
     - -11.8 ps
     - -15.0 / -2.9 ps
     - 765.3 ps
   * - the same and partition 6's ``clkbuf_eco_delay_partition6_916338`` at 0 ps
     - -11.0 ps
     - -11.8 ps
     - +3.1 / -2.2 ps
     - 760.8 ps
   * - ``clkbuf_tap_l2`` +60 / +31 ps and that buffer at 0 ps
     - -7.7 ps
     - -7.7 ps
     - +3.7 / -2.5 ps
     - 759.9 ps

With ``tap_l2`` about 60 ps later, three endpoints that no clock change reaches remain: the shared file's sub-entry
gate enable of entry 4 (-7.7 ps), ``message_addr[10]`` (-2.5 ps) and the beat gate enable of fill pair 1 (-0.5 ps).
Their paths have slow cells on extracted wires: ``OR5x1`` driving 20.8 fF (168.7 ps), ``OR5x2_L`` driving 21.3 fF
(114.6 ps). Partition 6 is the latest partition at SS (564.6 ps against the partitions' 540.0 ps), and flat timing
takes its port delays from the mean of every register, most of them the partitions'; one buffer less in its chain
brings flat hold at SS from -14.7 to +3.1 ps.

The closing round
-----------------

Commit feb31ad adds ``6_3_close``: ``flow/lib/routed_eco.tcl`` with ``ECO_SCRIPT=closing_eco.tcl`` on the last
round's database and SPEF, whose result the final stage now reads (``FINAL_FROM``). ``closing_eco.tcl``:

- measures, for each tap, the worst setup slack of the paths into its registers and out of them, counting only
  paths that start or end outside the tap, and puts the count of BUFx4_ASAP7_75t_L in front of the tap's own
  buffer that maximizes the smaller of the two (21.4 and 23.6 ps a buffer, early and late);
- takes one delay buffer out from inside the chain of a partition clocked more than 15 ps after the partitions'
  mean at SS, when it stays within 15 ps before the top's registers at FF, choosing the buffer whose neighbours lie
  nearest each other;
- repairs hold as the rounds do;
- repairs setup by cell swaps alone: for each endpoint below 12 ps, its worst path's cells with stages of 20 ps and
  more, slowest first, against the same function at the same or the next two drives, in the same or a faster
  flavour; a swap stays if it lowers the total shortfall below 12 ps without lowering the worst setup slack or the
  worst hold slack. A swap through odb keeps the cell's nets and their extracted parasitics, which a session on the
  last round's database confirmed: swapping ``place8069`` from BUFx2 to BUFx3 left its net's reduced model (C2 2.02
  fF, R 1.16, C1 11.08 fF) and the count of nets without parasitics (430, all of them so before) as they were.

A trial without routing on the last round's database (a scratch copy of the round's first part) read setup +13.4 ps
and hold +5.0 ps after the repairs, where the round's database read -56.9 and +4.0.

The three rounds' databases were kept. Commit feb31ad changes ``flow/lib/routed_eco.tcl`` (the repair script by
``ECO_SCRIPT``, ``eco.tcl`` unless named, and its header), a comment of ``flow/crumhorn_mshr/eco.tcl`` and
``flow/lib/final.tcl`` (the database by ``FINAL_FROM``, ``6_2_drt`` unless named), which are inputs of the three
rounds and of the partition's final stage; what those stages run is the same. Their stamps were written anew by
their own recipes, and ``make -t`` marked their databases and the stages before them up to date instead of running
them again (08:36 and 08:41). Commit 55bc657 later corrected a figure in a comment of ``closing_eco.tcl``; the
closing round's stamp was written anew in the same way and its database and the stages after it marked up to date
with ``make -t`` (11:50), so the layout signed off below is the one that ran.

The closing round in make
-------------------------

``6_3_close`` ran from 08:42 to 10:08 on 6 threads, beside the partition's sign-off and hand-off (figures from its
log and its own reports, ``6_3_close*.summary``):

- ``tap_l2``: worst setup slack -56.9 ps into its registers and +62.5 ps out of them, 3 delay buffers.
- Partition 6 lay 24.7 ps after the partitions' mean at SS and +0.5 ps from the top's registers at FF;
  ``clkbuf_eco_delay_partition6_916338`` (BUFx2_ASAP7_75t_R) was taken out. No other partition was more than 15 ps
  after that mean.
- The hold repair added 41 buffers.
- 12 swaps of 382 tried (158 s), all to a faster flavour or the next drive: on the beat gate enable of fill pair 1
  (``_32915_`` AND2x4 R to SL, ``_31019_`` OA211x2 R to L, ``place7362`` BUFx6f L to BUFx8 SL), on the shared
  file's sub-entry gate enable of entry 4 (``_22808_`` OR5x2 L to SL), into ``message_addr[10]`` (``_28119_`` OR5x1
  to OR5x2 SL), and ``place7007``, ``_32959_``, ``_30359_``, ``wire15037``, ``_33040_``, ``_21471_`` and ``place8069``
  (BUFx2 to BUFx3 L, on the reset tree's trunk), on paths that the delay in front of ``tap_l2`` had brought below the
  margin or that lay below it before.
- Setup and hold: -56.9 / +4.0 ps before, +13.4 / +5.0 ps after the repairs, +12.2 / +4.9 ps on the round's own
  extraction after its route; 32,721 cells (32,678 before), SLVT 17.9%.
- Route: 56 cells new or resized and 1 moved, the wires of 86 nets removed and of 178 nets of 141 cells beside
  them; markers after each pass 2,516, 60, 30, 8, 2, 0.

The final stage read setup +12.2 ps and hold +4.4 ps on its own extraction (``6_final.summary``).

The partition's sign-off and record
-----------------------------------

The make's sign-off of the partition (``signoff run signoff/mshr_bank.toml -j 6``) ran beside the closing round and
ended in SIGNOFF PASS with 29 checks passed, as in run records 20 and 21. The partition's GDS and hand-off were made
again, since ``make -t`` had dated its final database anew.

Before the make reached the top's sign-off, ``signoff run signoff/crumhorn_mshr.toml --only exceptions,constrained
--record -j 3`` (08:43 to 09:45, on run record 21's final database) renewed the two figures that the shift mode
changed: exceptions 3 and timed endpoints 64,114 (commit 8da1c18). The closing round adds no register and no port.

The top's sign-off
------------------

``signoff run signoff/crumhorn_mshr.toml -j 12`` in the same make, from 10:29, on the final database of the closing
round. Worst slack by the command's figures (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func, bist
     - +12.2 ps, ``u_bank_arbiter.gen_input[5].u_buffer.slot_valid[0]`` to ``message_sub_valid[2]``
     - +295.9 ps
     - +21.6 ps, ``u_bank3/sh_req_sub[25]`` into the arbiter's input buffer
     - +4.9 ps, ``u_shared_file.entry_sub[335]`` to ``sh_rsp_sub[35]``
   * - shift
     - +6.26 ns, ``scan_en`` to ``east_fill_data[127]``
     - +7.50 ns
     - +21.6 ps
     - +4.9 ps

It ended in SIGNOFF FAIL with 29 checks passed: the slack check failed only on the two setup rows of
``signoff/pending`` (func and bist at SS), which had nothing left under them and are removed. Every other check
passed: electrical (slew 42.1 ps inside the limit at SS), DRC, LVS, routing, clocks, crossings, the drop check (1.29%
on VDD and 1.77% on VSS at 141.55 mW), exceptions and constrained (3 and 64,114, as recorded) and the record.

Clock report on the same database and the command's extracted SPEF (``runs/clock/route.txt``, picture
``runs/clock/route_clock.png``): the top's registers have a mean of 576.0 ps at SS and 318.2 ps at FF (568.0 and
314.0 in run record 21, the difference being ``tap_l2``'s 688 registers); the partitions lie -64.1 to -22.7 ps from
it at SS and -10.3 to +4.0 ps at FF, partition 6 at -35.5 and -10.3 ps (-3.4 and +4.5 before).

Own checks and flat timing
--------------------------

The make's four-state check and ``make own-checks`` passed after the top's sign-off: 36 chains shift on the final
databases, the macro read data drive only register D pins, the sizes pass (30,809 partition cells, 32,721 top cells
of a limit of 34,000, 279,193 in all), and ``scripts/top_ir.py`` reads 0.34% on VDD and 0.41% on VSS at 142.0 mW.

The make's own flat timing step (``scripts/flat_timing.sh``, six sessions side by side, 11:37 to 11:45) on the
sign-off outputs of both levels; summary lines in ``runs/flat_timing/``:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Port budget lines over
   * - func, bist at SS
     - +12.2 ps (+124.8 ps across a boundary)
     - +1.4 ps, ``b5_req_addr[8]`` into ``u_bank5/lookup_addr[2]``
     - 1,131, worst bank 0's ``scan_in[3]`` at 762.8 ps of 600
   * - shift at SS
     - +4.43 ns
     - +1.4 ps, the same path
     - 1,139, 8 of them ``scan_en`` (up to 2,853.0 ps)
   * - func, bist at FF
     - +305.7 ps
     - -2.7 ps, ``b1_req_data[48]`` into ``u_bank1/u_request.decision_data[48]``
     - 311
   * - shift at FF
     - +6.34 ns
     - -2.7 ps, the same path
     - 319

Flat setup and flat hold at SS are met, against -56.9 and -14.7 ps in run record 21. Flat hold at FF reads -2.7 ps
(-3.6 ps in run record 21, -4.3 ps in run record 19). The worst budget line is 762.8 ps, 2.5 ps over the 760.3 ps of
run record 19 (763.0 in run record 21); the what-if timing had read 759.9 ps for tap_l2 60 ps later. Taking the
buffer out in front of partition 6 put more of bank 6's lines over (1,131 lines against 1,009). ``make signoff``
ended failed on ``crumhorn_mshr`` (the two pending rows) and ``flat_timing``.

Picture: ``runs/crumhorn_mshr_route_22.png`` is the final database (``flow/lib/route_image.tcl``); run record 21's is
``runs/crumhorn_mshr_route_21.png``.

The top's sign-off again
------------------------

``signoff run signoff/crumhorn_mshr.toml -j 12`` on the same final database, from 11:45 to 12:48, after the two
setup rows were removed from ``signoff/pending`` (commit e269011): SIGNOFF PASS with 30 checks passed
(``runs/signoff/crumhorn_mshr.txt``), with the same figures (setup +12.2 ps at SS, hold +4.9 ps at FF, 141.55 mW, cell
area 5,405 um2, 741,733 um of wire).

Not run
-------

No further ECO round ran after the closing round: a round with its route takes about 86 minutes here, and its
sign-off and flat timing another hour. ``signoff run --release`` was not run at the top, since flat timing's misses
are open in ``signoff/pending``.

Follow-up
---------

- Flat hold at FF into bank 1's request inputs (-2.7 ps) and the budget of bank 0's ``scan_in[3]`` (2.5 ps over
  the figure of run record 19): a hold repair that reads flat timing's reference, or a swap on that scan path, in a
  closing round.
- ``scan_en`` in shift uses up to 2,853.0 ps of the partition's 600 ps: a shift budget that fits the top's tree
  changes the partition's constraints and so its layout.
- The rounds before the closing round: time the nets that a round changes, clock nets among them, on their routes
  or leave clock changes to rounds whose repairs follow on the extracted wires; the closing round's swaps show that
  repairs timed on the extracted wires land within about 1 ps (+13.4 ps read, +12.2 ps after the route).
- ``closing_eco.tcl`` repeats two pieces of the rounds' scripts (the ``duplicates`` tool finds them): the taking out
  of a delay buffer in front of a partition (``clock_repair.tcl``, ``balance_partitions``) and the hold repair with
  its derate and uncertainty on the partitions (``eco.tcl``). Shared procedures would change the rounds' inputs,
  and were left for a build that runs the rounds again.
