The closing round with a scan enable feed and the partitions' inputs held for flat timing
=========================================================================================

This record covers ``make -j2 THREADS=6 signoff`` in a clean clone of commit 8a617cb on the build folder of run
records 21 and 22, started at 14:28. Only the closing round (``6_3_close``) and the stages after it ran again; the
partition's layout and the top's layout up to the routed ECO's three rounds are run record 21's. The flow's stages
ran on 6 threads.

What run record 22 left
-----------------------

Three misses of flat timing on run record 22's layout were read again, in scratch ``sta`` sessions on its sign-off
outputs (the top with the partition's views, as the top's sign-off reads it, and flat, as
``scripts/flat_timing.tcl`` reads it), and in a session on the partition alone in shift at FF.

``scan_en`` in shift. The share of the partitions' ``scan_en`` reached 2,853.0 ps of 600 at SS. The path to bank 7
leaves the port at 1,068.0 ps, runs through the port's 8 hold buffers and input buffer, and then along 30 slew and
wire buffers (``load_slew*``, ``wire*``, BUFx16f_ASAP7_75t_R, each driving 14 to 37 of the top's SE pins and clock
gate enables) to ``u_bank7/hold3926`` at 3,382.0 ps. The slew repair had strung the top's whole ``scan_en`` load
into one chain, and each partition's pin hung on it where it passed. No repair shortened the chain, since the
flow's mode gives ``scan_en`` 8 cycles. The partition's budget cannot move without changing its constraints, and so
its layout.

Hold at FF into the partitions' request inputs. Flat timing read hold below zero at 35 request inputs (``b1_req_*``
for the most part, also ``b4``, ``b5`` and ``b7``); the worst, -2.7 ps from ``b1_req_data[48]``, read +16.3 ps at
the same pin with the views. Over the 668 request inputs that flat timing read within 12 ps of a hold miss at FF,
the views read 17.6 to 20.8 ps more (mean 19.1 ps). The worst path splits so:

- 7.2 ps: flat timing's port delays count from ``u_shared_file.entry_sub[1642]``, the register nearest the mean of
  every register, the partitions' included, clocked at 310.5 ps at FF; the top's count from
  ``u_shared_file.entry_addr[652]``, clocked at 317.7 ps.
- 8.4 ps: the late derate on bank 1's own clock path, 176.7 ps from its pin to the capturing register, which the
  view's hold arc carries without a derate.
- 3.0 ps: the early derate on the partition's own data path from its pin, 56.9 ps.
- 0.4 ps: the rest, not split further.

The routed ECO's hold repair held the partitions' inputs with 15 ps of hold uncertainty at their clock pins, which
replaces the constraints' 8 ps there, so the views were held 12 ps above a miss (7 ps and the repair's 5 ps margin)
and flat timing 7 to 9 ps below one.

Bank 0's ``scan_in[3]`` (762.8 ps of 600 at SS, 2.5 ps over the 760.3 ps of run record 19). From the port it runs
through ``wire2765`` (BUFx12f_ASAP7_75t_R, 51.5 ps) and ``place10394`` (BUFx3_ASAP7_75t_L, 55.3 ps, driving 18.5 fF
with an 86.0 ps slew) into ``u_bank0/hold3822``, whose own delay the slow slew raises to 55.3 ps. The view's share
read 758.6 ps, 4.2 ps less, since its port delays count from another register and it leaves out the partition's
wire from its pin to its first cell.

The partition alone, in shift at FF on its sign-off outputs, holds ``scan_en`` by +14.1 ps with the port at its
registers' mean (``reset_n``'s SE pin, behind its own ``hold3926`` and ``hold3924``), so a feed that reaches each
partition at or after the top's reference register keeps that hold.

The closing round's changes
---------------------------

Commit 8a617cb changes only ``flow/crumhorn_mshr/closing_eco.tcl``, so make ran the closing round again on the last
round's database and SPEF, and the stages after it.

- ``scan_en`` feed. Each partition's ``scan_en`` pin is taken off the chain. A buffer beside the port drives one
  above the partition nearest the port (bank 4), and from there one buffer above each partition in turn to the west
  and to the east drives its own partition's pin and the next buffer, 9 BUFx12f_ASAP7_75t_SL in all, on 56 um steps.
  Of six buffers tried on placement estimates of the round's database (one session, the feed only), BUFx12f
  SLVT gave the lowest shares at SS:

  .. list-table::
     :header-rows: 1

     * - Feed buffer
       - Share at SS, banks 0 to 7 (ps)
     * - BUFx8_ASAP7_75t_L
       - 765.3, 721.7, 686.1, 659.8, 597.1, 656.1, 683.0, 752.6
     * - BUFx8_ASAP7_75t_SL
       - 720.4, 683.3, 655.3, 636.7, 582.5, 633.1, 652.4, 715.4
     * - BUFx12f_ASAP7_75t_L
       - 699.8, 665.3, 641.0, 626.1, 576.1, 622.2, 637.5, 697.7
     * - BUFx12f_ASAP7_75t_SL
       - 669.6, 639.6, 620.6, 610.9, 566.5, 607.1, 617.2, 672.8
     * - BUFx16f_ASAP7_75t_SL
       - 686.6, 652.9, 630.9, 618.4, 571.2, 614.4, 627.3, 686.5
     * - BUFx24_ASAP7_75t_SL
       - 719.9, 679.9, 652.1, 633.7, 580.8, 629.5, 648.0, 713.2

  These are shares up to the feed buffer's output, on estimates; the partitions' budget of 600 ps stays out of
  reach, since the port's 500 ps and the way down from the north edge take about 570 ps before the nearest
  partition on these estimates.
- Hold repair: the partitions' clock pins take 27 ps of hold uncertainty during the repair, which holds the views'
  inputs 24 ps above a miss with the 5 ps margin, 3.2 ps more than the largest gap measured. The uncertainty and
  the partitions' early derate of 0.92 stay in place through the swaps after it, so that no swap takes an input
  below that mark.
- Budget swaps: for each partition input whose share at SS reads over 740 ps at the top, worst first, the cells of
  its latest path with stages of 10 ps and more are tried against the same function at the same or the next two
  drives, in the same or a faster flavour; a swap stays if it lowers the share without lowering the worst setup
  slack or the pin's hold slack below the repair's margin.
- The tap balance, the buffer out in front of partition 6 and the setup swaps are those of run record 22.

A trial without routing on the last round's database (a scratch copy of the round's first part, 14:13 to 14:23)
put the same 3 buffers in front of ``tap_l2``, took out the same buffer in front of partition 6, added the feed's 9
buffers and 499 hold buffers (41 in run record 22), swapped ``place10394`` (BUFx3_ASAP7_75t_L to
BUFx4f_ASAP7_75t_SL, 758.6 to 744.2 ps) and ``wire2765`` (BUFx12f_ASAP7_75t_R to BUFx12f_ASAP7_75t_SL, to 723.5 ps)
for bank 0's ``scan_in[3]``, and made the same 12 setup swaps. It read setup +13.4 ps and hold
+5.0 ps after the repairs, with 33,188 cells. ``test_mode`` of every partition reads a share over 740 ps in the
flow's mode, where it is free, but no timed path ends at it, since every sign-off mode holds it.

The closing round in make
-------------------------

``6_3_close`` ran from 14:28 to 15:53 on 6 threads, beside the partition's sign-off (SIGNOFF PASS, 29 checks
passed, as in run records 20 to 22). Its log made the same repairs as the trial, line for line: 3 delay buffers in
front of ``tap_l2``, ``clkbuf_eco_delay_partition6_916338`` taken out, the feed's 9 buffers, 499 hold buffers (none
on the feed), the 2 budget swaps and the 12 setup swaps (382 tried in 161 s). The repairs read setup +13.4 ps and
hold +5.0 ps; the round's own extraction after its route read setup +10.5 ps and hold +5.0 ps, with 33,188 cells and
SLVT 17.7%. The route took 525 cells new or resized and 1 moved, and removed the wires of 556 nets and of 339 nets
of 725 cells beside them; markers after each pass 2,842, 94, 46, 7, 1, 0. The final stage read setup +10.5 ps and
hold +4.3 ps on its own extraction.

Flat timing of the final stage's SPEF (a scratch copy of the top's sign-off folder holding ``6_final.v`` and
``6_final.spef``, with the partition's sign-off outputs) warned 5,206 times that a SPEF node of the feed's nets was
not found (OpenSTA warning 1652, ``pin scan_en_feed_u_bank4:180 not found``). Each feed net carried the name of the
buffer that drives it, and the reader takes ``NAME:NODE`` as a pin of instance ``NAME`` when such an instance
exists, so those nets lost their inner nodes. The make was stopped at 16:09, in the hand-off, before the top's
sign-off began. Commit 88b7ff6 names the feed's nets ``NAME_net``. A session on the round's database
(``read_db``, ``$net rename`` on the 9 nets whose name is an instance's, ``write_db``, and the round's extraction
again) gave the database the names that the script now gives; the wiring and every other name stayed. The closing
round's stamp was written anew by its own recipe, ``make -t`` marked its database up to date, and ``make -j2
THREADS=6 signoff`` ran again from 16:10: the final stage, the GDS, the hand-off and the sign-offs.

Commit 3aac342 had meanwhile given both swap steps one procedure for a path's cells (the pair that ``duplicates``
found), printed each budget swap and corrected the reference register's gap in a comment to 7.2 ps. Two trials
without routing on the last round's database made the same repairs as the round, every ``closing:`` line equal.

Sign-off
--------

In the same make, ``signoff run signoff/mshr_bank.toml -j 6`` (16:11 to 16:40) ended in SIGNOFF PASS with 29
checks passed (``runs/signoff/mshr_bank.txt``), and ``signoff run signoff/crumhorn_mshr.toml -j 12`` (16:40 to
17:41) in SIGNOFF PASS with 30 checks passed (``runs/signoff/crumhorn_mshr.txt``). Worst slack at the top by the
command's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func, bist
     - +10.5 ps, ``u_bank_arbiter.gen_input[5].u_buffer.slot_valid[0]`` to ``message_sub_valid[2]``
     - +296.2 ps
     - +21.1 ps, ``u_bank3`` into the arbiter's input buffer
     - +5.0 ps, ``u_shared_file.entry_sub[335]`` to ``sh_rsp_sub[35]``
   * - shift
     - +6.25 ns, ``scan_en`` to ``east_fill_data[127]``
     - +7.49 ns
     - +21.1 ps
     - +5.0 ps

The drop check read 1.29% on VDD and 1.77% on VSS at 141.57 mW, and the record passed (exceptions 3, timed endpoints
64,114). Cell area 5,440.8 um2 (5,405 in run record 22), 742,890 um of wire.

The clock report on the same database and the command's SPEF (``runs/clock/route.txt``, picture
``runs/clock/route_clock.png``; run record 22's as ``prev_``) puts the top's registers at a mean of 576.4 ps at SS
and 318.4 ps at FF, and the partitions -64.5 to -22.6 ps from it at SS and -10.4 to +3.8 ps at FF, within 0.4 ps of
run record 22. Picture: ``runs/crumhorn_mshr_route.png`` is the final database (``flow/lib/route_image.tcl``).

Own checks and flat timing
--------------------------

The make's four-state check and ``make own-checks`` passed: all 36 chains shift flat on the final databases (and the
partition's 4 alone), the macro read data drive only register D pins, the sizes pass (30,809 partition cells, 33,188
top cells of a limit of 34,000, 279,660 in all), and ``scripts/top_ir.py`` reads 0.34% on VDD and 0.41% on VSS at
142.0 mW.

The make's own flat timing step (``scripts/flat_timing.sh``, six sessions side by side, 17:53 to 18:01) on the
sign-off outputs of both levels; summary lines in ``runs/flat_timing/``. No SPEF warning 1652 was printed.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Port budget lines over
   * - func, bist at SS
     - +10.5 ps (+124.1 ps across a boundary)
     - +9.6 ps
     - 1,133, worst bank 7's ``scan_in[3]`` at 731.5 ps of 600
   * - shift at SS
     - +6.26 ns
     - +9.6 ps
     - 1,141, ``scan_en`` 601.3 to 762.3 ps (bank 4 to bank 0)
   * - func, bist at FF
     - +305.7 ps
     - +3.7 ps (+6.2 ps across a boundary)
     - 748
   * - shift at FF
     - +7.50 ns
     - +3.7 ps
     - 755

Flat setup and hold are met in every mode and corner, against hold -2.7 ps at FF in run record 22. The worst budget
line in func is 731.5 ps, against 762.8 ps in run record 22 and 760.3 ps in run record 19; bank 0's ``scan_in[3]``
reads 725.4 ps after the two swaps. In shift, ``scan_en`` uses up to 762.3 ps (bank 0), against 2,853.0 ps in run
record 22, and so stays 2.0 ps over the 760.3 ps figure. The trial's placement estimates had read 669.6 ps for bank 0
at the feed buffer's output. On the extracted wires the trunk buffer above bank 4 drives both branches (36 fF), and
each stage from it to bank 0 takes 36 to 51 ps at SS with its wire (the top with the views, on the final stage's
SPEF). ``make signoff`` ended failed on ``flat_timing`` only, on the budget lines.

Not run
-------

No further round ran after this one: a closing round with its route took 85 minutes here, and the sign-offs and flat
timing after it another 80. ``signoff run --release`` was not run at the top, since the port budgets are open in
``signoff/pending``.

Follow-up
---------

- ``scan_en`` in shift: give the trunk's two branches a driver each, and keep the feed's nets on the upper layers,
  so that bank 0's share comes under the 760.3 ps figure; the partitions' 600 ps stays out of reach with the port
  where it is.
- The port budgets of the scan and channel ports lie out of reach of the top's 500 ps port delays; the request
  inputs carry the top's input and hold buffers.
- The views read the partitions' input hold 17.6 to 20.8 ps better than flat timing; the closing round holds them
  with 27 ps of hold uncertainty. A view that carries the partition's derates would let the rounds before it hold
  them too.
- ``closing_eco.tcl`` still repeats two pieces of the rounds' scripts, as in run record 22.
