Routed ECO on estimated wires, clock repairs on the extracted wires, and make signoff from a clean checkout
==========================================================================================================

This record covers the routed ECO of the top as changed in commits 8fae6b1 to bec3d7d, first on the route of the
build of commit d8329f0 (run record 14), whose stages up to the route are the same at those commits, and then in
``make signoff`` from a clean checkout. All runs used 6 threads.

Why the rounds did not converge
-------------------------------

A routed ECO round reads the routed database with the extracted SPEF of the stage before, repairs, and routes
again only the nets whose pins change. Without a parasitics source the resizer annotates no wires on a net that
it changes or adds, so its repairs read such nets as bare pin loads. On the build of commit d8329f0 the second
round's repairs read +5.1 ps at SS and its route ended at -27.4 ps, worse than the -14.3 ps it started from
(run record 14). In that round the slew repair split the load of ``message_bank[2]``'s repeater with a new buffer,
the setup repair upsized that buffer, the hold repair then read a hold miss into ``u_shared_file.reservations[9]``
at FF (-16.1 ps) and put two hold buffers behind ``message_bank[2]``, whose fanout also feeds the shared file's
sub-entry gate enables; the new nets had no wires in the repairs' view, so that setup path appeared to have room.

Experiments on that route, each one round
-----------------------------------------

- Global-route estimates for the changed nets (``est::set_parasitics_src detailed_routing``, with which the
  resizer times a changed net on its incremental global route and keeps the extracted wires of the others): the
  slew repair stopped at its first net with RSZ-0074 (the global route of a routed net reached 1 of its 20 pins).
- Placement estimates for the changed nets (``est::set_parasitics_src placement``): the same second round, from
  the same database, ended at -13.6 ps at SS with hold +6.4 ps, against -27.4 ps without them. Its repairs read
  +5.4 ps. Its worst endpoints were ``l2_req_addr[15]`` from ``l2_req_ready`` (-13.6 ps) and the sub-entry gate
  enables from ``message_bank[2]`` (-8.6 ps).

The routed ECO (``flow/lib/routed_eco.tcl``) now sets the placement source after reading the SPEF, and reports the
repairs' own view as ``6_2_ecoN_repaired`` beside the extracted one.

Clock repairs on the extracted wires
------------------------------------

Arrivals at SS on the extracted wires of that build's first ECO round, by clock gate (a script in a scratch
session, not committed): the top's gated registers lay between 516 and 645 ps, each gate's registers within about
30 ps of each other; the 258 ungated registers of the centre tap spread from 483.7 to 676.7 ps. Every leaf of the
centre tap's register tree carried the clock stage's three BUFx4 leaf delays, and the clock stage had also taken
``clkbuf_1_0__f_clknet_tap_centre_regs``, which drives the ``rst_n`` input's register as well as four leaves, for a
leaf: its chain delayed those four leaves a second time (72 registers at 605 to 677 ps, against about 515 ps for
the tree's other leaves). The centre tap also holds a copy of its tap buffer made at the clock stage,
``clone_1_clkbuf_tap_centre`` at (472, 37) um in the east column, which drives the reset pipeline's registers;
that copy and the reset pipeline's place outside every region are left as they are.

Three repairs now run in each round before the timing repairs (``flow/crumhorn_mshr/clock_repair.tcl``):

- A chain of leaf delays in front of a buffer that drives registers and the delays of other leaves moves in front
  of that buffer's own registers. No cell is added or removed; on this route it moves the one chain above.
- A register leaf of at least 12 registers spanning more than 60 um gets copies of its driver, fed from the
  driver's input, one for each group of at most 30 um along its longer side. On this route
  ``clknet_leaf_5_clknet_tap_centre_regs`` (30 registers over 72.5 by 10.0 um) was cut into three.
- A port register clocked more than 30 ps before the registers' mean, the mean that the port delays take as their
  reference (``mean_clock_arrival`` of the sign-off command's SDC procedures, at SS), gets BUFx4 delay buffers in
  front of its clock pin, one for each 25 ps. On this route the ``rst_n`` register was the only one.

Nets whose pins these repairs change lose their wires at once. Two more changes came from the first attempts:
the first round stopped at the setup repair's first move with GRT-0703 (no segment of the merged global routes
reached a removed buffer's pin), so the setup repair now removes no buffer; and hold buffers keep 20 ps of setup
slack where they go (``repair_timing -hold -setup_margin 20``).

First attempts on the route of commit d8329f0
---------------------------------------------

- With placement estimates, the clock leaf copies and the port register delays (commits 8fae6b1 to 3e53342, no
  chain moved), the first round ended at -12.9 ps at SS and hold +2.0 ps: from
  ``u_bank_arbiter.gen_input[3].u_buffer.read_slot``, clocked at 618.0 ps behind six leaf delays (three in front of
  ``clkbuf_1_0__f_clknet_tap_centre_regs`` and three in front of its leaf), into ``message_addr[7]`` behind the
  arbiter's message gate at 497.9 ps. Its second round was stopped for the chain move below.
- The port register rule first took the mean of the 185 port registers it finds (572.7 ps) as its aim; it now takes
  the registers' mean of the port delays (524.1 to 525.5 ps at SS in these rounds), which the sign-off command's
  port skew check also reads (0.5251 ns on the build of commit 0a4222f).

The build of commit bec3d7d
---------------------------

``make THREADS=6 crumhorn_mshr-routed-eco`` in the working build folder, whose partition and top stages up to the
route had been built from the same files (their content stamps equal those of the commit; ``make signoff`` in a
clean checkout, below, gave the same figures at the clock tree, global route, hold stage and first ECO round),
then ``make crumhorn_mshr-gds``.

.. list-table:: Flow reports at SS (hold at FF), slow and fast corners loaded
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cells
   * - route, extracted (before the first round)
     - -57.8
     - -1,149
     - -3.9
     - 31,255
   * - round 1: 1 leaf delay chain moved, ``clknet_leaf_5_clknet_tap_centre_regs`` cut into 3, 4 delay buffers in front of the ``rst_n`` register (419.8 ps against a mean of 524.6 ps); 352 slew misses (118 resized, 133 buffers), 73 setup endpoints, 9 hold buffers; the repairs read +5.5 and +6.5 ps
     - -8.2
     - -13.4
     - -16.5
     - 31,406
   * - round 2: 135 slew misses (16 resized, 6 buffers), 5 setup endpoints, 3 hold buffers; the repairs read +9.5 and +6.1 ps
     - +3.2
     - 0
     - +6.1
     - 31,415
   * - round 3: 121 slew misses (2 resized), 1 setup endpoint, no hold miss; final database
     - +5.9
     - 0
     - +6.1
     - 31,415

Each round's detailed route was clean after its passes (round 1: 25 minutes). The first round's hold miss
(``u_shared_file.reservations[0]`` to ``sh_rsp_sub[16]`` at FF) followed the chain move, which clocks the four
leaves about 80 ps earlier; the second round mended it. The rounds now converge: each round's repairs read within
about 15 ps of what its route gave, against 30 to 150 ps before.

Sign-off of that build
----------------------

``signoff run`` at each level on the working build folder (6 and 8 threads), since ``make signoff`` in the clean
checkout did not end (below).

- Partition: SIGNOFF PASS, 29 checks (runs/signoff/mshr_bank.txt), as on every build since commit 8516659.
- Top: SIGNOFF FAIL, 25 checks passed (runs/signoff/crumhorn_mshr.txt). Its run came before the partition's own
  run in this folder, so ``levels`` failed and ``power`` counted no partition current (5.07 mW, against 141.23 mW
  recorded); ``signoff run --only power,ir,levels`` after the partition's run passed ``levels`` and ``power``
  (141.39 mW) and read the drop at 4.23% and 5.29%, the two 'tool:' rows as before.

  - Setup passes in every mode and corner: +5.9 ps at SS (-42.7 ps on commit 0a4222f).
  - Hold misses by 11.7 ps at SS and TT (``scan_in[13]`` into ``u_bank3/scan_in[1]``) and 11.1 ps at FF
    (``b3_req_mask[5]`` into ``u_bank3/req_mask[5]``, 140 endpoints), each an input that passes through the top
    into a partition. The sign-off command reads the constraints on the extracted wires in a session a corner, and
    their port delays take as reference the register nearest that corner's mean (``gen_fill_pair[3]``'s
    ``out_data[7]`` at FF). The rounds read the constraints before the SPEF, so they took a register chosen on
    wireless clock nets (``gen_input[7]``'s ``slot0_data[24]``) and read hold +6.1 ps; with the constraints read
    again after the SPEF, the same database read -11.7 ps at FF in the flow too.
  - Port skew passes (the ``rst_n`` register was 80.5 ps before the mean on commit 0a4222f).
  - Clock pin slew at TT: 83.2 ps at ``u_shared_file.request_sampled[7]``, 5 pins over the 60 ps limit (185.9 ps
    and 28 pins on commit 0a4222f). The leaf cut into equal counts left its third group of 10 registers over 57 um.
  - Slew: 16, 7 and 13 pins over 320 ps at SS, TT and FF (23, 9 and 21 on commit 0a4222f), the worst 358.1 ps at
    two of bank 7's input buffer data registers. The last round found 121 slew misses within its 10% margin and
    left them with 2 cells resized and no buffer. A probe on the extracted wires of the same database, with no
    parasitics source set, found 120 and changed none (EST-0027: it falls back on wire load models): the slew
    repair judges these nets on its own estimates, not on their extracted wires.
  - ``record``: setup slack and wire length (752,070 um against 729,500) changed with the layout and were recorded
    again by ``signoff run --only slack,routing,power --record``.

make signoff from a clean checkout
----------------------------------

``make THREADS=6 signoff`` started at 00:22 in a clean clone of commit 8fae6b1 with an empty build folder. The
clone was brought forward (``git pull``) to commits a27c389, 3e53342 and bec3d7d while it built the partition and
the top's stages before the ECO, whose files none of those commits changed, so that its ECO stage ran the files of
commit bec3d7d. Its partition (``6_final``: +52.1 ps, hold +1.5 ps, 149,806 cells) and its top's clock tree, global
route, hold stage and first ECO round equal the working build above to the digit (first round: -8.2 ps, hold
-16.5 ps, 31,406 cells). Its second ECO round was stopped by the kernel's out-of-memory killer at about 02:56, in the
detailed route's first optimization pass: the working build's sign-off run (about 9 GB) had started beside it.
There was no time left in the session to run it again to its end, so ``make signoff`` from a clean checkout has not
ended at this commit.

One more round with the constraints read after the SPEF
-------------------------------------------------------

``flow/lib/routed_eco.tcl`` at commit de75443 reads the constraints after the extracted SPEF, in each round and
again after each round's own extraction. One round of it was run as a command of its own, outside ``make`` (``ECO_FROM=6_2_drt ECO_TO=6_2_eco4``), on the final ECO database of the working build, with the clock repairs of commit bec3d7d, which
found nothing to do. Its first report read setup +5.9 ps and hold -12.5 ps at FF; its hold repair put 437 hold
buffers for 386 endpoints (which endpoints was not read out); on its extracted
wires it read +5.9 ps and hold +3.7 ps. The final stage and the GDS step were run on it in a scratch build folder,
and ``signoff run --only slack,electrical,clocks`` there passed setup and hold in every mode and corner (its only
slack failures were the two setup rows of ``signoff/pending`` left from commit 0a4222f, which it asked to
remove); the slew pins were those of the build above. That database was not judged by the routing, DRC and LVS
checks and is not the one that ``make`` builds. The flow's final stage (``flow/lib/final.tcl``, shared with the
partition) still reads its constraints before the SPEF, and read setup -22.8 ps there against the +5.9 ps of the
round; it was left as it is, since changing it would build the partition's final stage again.

The leaf cut now goes by place, at most 30 um a group (commit de75443). Run by itself on the route's database it
cut ``clknet_leaf_5_clknet_tap_centre_regs`` into groups of 26 registers over 29.5 um, 3 and 1; it has not run
through ``make``.

Clock report
------------

``scripts/clock_report.sh`` on the final database of the working build with the sign-off command's SPEF
(runs/clock/route.txt): the top's registers lie from 485.4 to 647.0 ps at SS (p10 to p90 47.7 ps) and from 285.1 to
364.6 ps at FF; the partitions' mean arrivals lie -19.5 to +41.8 ps from the top registers' mean at SS and +11.6
to +47.0 ps at FF, ``u_bank3`` the latest at both. The worst clock pin transition of a top register is 91.7 ps at
SS, on the leaf that the cut left at 57 um. ``runs/clock/route_clock.png`` shows the top's clock nets on that
database (1,491 clock nets, 1,300 clock buffers, 190 clock gates).

Flat timing and the own checks
------------------------------

On the working build, with the outputs of the two sign-off runs (``scripts/flat_timing.sh``, runs/flat_timing/):

- func and bist at SS: setup +5.9 ps, hold +11.7 ps; across a partition boundary setup +18.4 ps and hold
  +11.7 ps. shift at SS: hold +22.5 ps. func at FF: hold -9.7 ps across a partition boundary, the inputs into the
  partitions above; bist at FF the same; shift at FF: hold -1.1 ps across a boundary. Setup at FF: +220.5 ps.
- The partition budgets are still overrun at SS: ``l2rd_valid`` uses up to 919.5 ps of 600 (bank 0), the shared file's broadcast responses up to 805.4 ps of 600 (bank 0), the BIST
  write mask inputs up to 763.5 ps of 600 (bank 0), the request address inputs up to 674.1 ps of 540 (bank 4).
  No attempt at the budgets was made in this session.

``make own-checks`` on the working build (with the top's power run above as its sign-off output): all 36 chains
shift flat (1,704 to 1,705 flops each at the top, 4 chains of 1,262 in each partition), the macro read and size
checks pass, and ``scripts/top_ir.py`` reads 0.83% on VDD and 1.05% on VSS at 141.0 mW.

Hand-off views
--------------

``scripts/handoff.sh`` for each level on the working build wrote every view from the final databases (``make
handoff`` would first run the routed ECO again, since its scripts changed after this build): each SDC reads back
on its netlist (top: setup +5.86 ps and hold -12.49 ps in func and bist, hold -9.92 ps in shift; partition: setup
+52.08 ps, hold +2.10 ps), and ``scripts/pin_order.tcl`` on the top's database gave a table equal to
``doc/pin_order.csv`` (3,171 pins). The top's views took about 7 minutes on 6 threads.

Next
----

- ``make signoff`` from a clean checkout of the current commit, without a sign-off run beside its ECO rounds (each
  round's detailed route holds about 20 GB).
- Slew: a repair of the extracted misses that sizes or buffers their drivers on the extracted wires.
- Hold into the partitions at FF: the partitions are clocked 12 to 47 ps after the top's registers at FF; balance
  them at FF as well as at SS, so that the hold buffers on these inputs are not needed.
- The partition budgets and the clock stage's structure (the tap buffer's copy for the reset pipeline) remain.

CI on a clean clone of commit c7ef548 with an empty HOME (``bash .ci/run``): 9 of 9 steps passed in 687 s.
CI on a clean clone of commit 8e6b39a with an empty HOME: 9 of 9 steps passed in 656 s.
