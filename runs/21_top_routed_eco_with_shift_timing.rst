The top's routed ECO and sign-off with the shift mode timing every register
=========================================================================

This record covers ``make -j2 THREADS=6 signoff`` continued in the clone of run record 20 (built from an empty build
folder at commit c875c3a), brought to commit dce3415 and, at the first step, to commit 2a9ac6b, which changes only
the flat timing script. The stages before the top's routed ECO kept their databases by their content stamps: the
partition's final database and views, and the top's detailed route (``6_2_route``, 0 markers) of run record 20. The
make started at 00:25; the flow's stages ran on 6 threads.

Changes since run record 20
---------------------------

Commit 2a9ac6b runs the six sessions of ``scripts/flat_timing.sh`` side by side (``FLAT_JOBS``, 6 unless given), so
that the flat timing takes one session's time instead of six. The results are read in the same fixed order; a
session without its closing line or with a non-zero exit still fails the step. It was seen to fail on missing
sign-off outputs (every session reports "no complete report") and on a ``FLAT_JOBS`` that is not a count.

The partition's sign-off again
------------------------------

The make's sign-off of the partition (``signoff run signoff/mshr_bank.toml -j 6``) ran beside the top's routed ECO
from 00:25 and ended in SIGNOFF PASS with 29 checks passed, as in run record 20.

The top's routed ECO
--------------------

The three rounds of ``flow/lib/routed_eco.tcl``, each on the extracted wires of the one before, with the last
round's settings of commit b045a83 (clock left alone, setup margin 12 ps, slew from 80% of the limit, design margin
15%). Figures from the rounds' own reports (``6_2_*.summary``): setup at SS, hold at FF.

.. list-table::
   :header-rows: 1

   * - Round
     - Before (setup / hold, ps)
     - Clock moves
     - Slew buffers
     - Repairs on estimates (setup / hold, ps)
     - Cells
     - Route markers after each pass
     - After its route (setup / hold, ps)
   * - 1 (``6_2_eco1``, 00:25 to 01:58)
     - -108.7 / -33.4
     - 1 buffer in front of ``tap_l2``; 10 added and 20 taken out in front of partitions; 1 leaf delay chain moved;
       11 leaf driver copies; 4 in front of port registers
     - 255
     - +5.9 / -19.5
     - 32,411
     - 14,999, 624, 281, 3, 0
     - -60.7 / -8.6
   * - 2 (``6_2_eco2``, to 03:22)
     - -60.7 / -8.6
     - 2 buffers in front of ``tap_control``; 8 added and 5 taken out in front of partitions; 4 leaf driver copies
     - 30
     - +5.1 / +5.1
     - 32,534
     - 3,799, 142, 62, 0
     - -42.9 / +4.2
   * - 3 (``6_2_drt``, last, to 04:39)
     - -42.9 / +4.2
     - none (last round)
     - 127
     - +12.1 / +5.0
     - 32,678
     - 6,553, 193, 76, 1, 1, 0
     - -56.9 / +4.0

Each round's incremental detailed route took 77 to 90 minutes on this machine, the first pass alone about 35.
Every round ended its route with 0 markers. Hold is met at FF from the second round on. Setup is not: each round's
repairs met it on their estimates and missed it by 43 to 67 ps on their own extraction.

Why the rounds read setup better than their routes give it
----------------------------------------------------------

The reports of the rounds, read path by path, show two causes.

- Clock nets that a round changes are timed on placement estimates. In round 2 the balance took out and added buffers
  in front of the partitions, and the net from ``max_length13598`` (behind ``clkbuf_partition7``) to ``wire13597``,
  on the way to ``tap_l2``, lost its wires. On the placement estimate ``wire13597`` read 88.8 ps; on the round's own
  extraction 39.7 ps. ``tap_l2``'s registers were therefore timed 49 ps later during the repairs than they are
  clocked, and every path into them, from ``l2_req_ready`` to ``l2_req_addr[*]`` among them, read 49 ps better than
  routed: ``l2_req_addr[1]`` read +9.2 ps in the repairs and -42.9 ps after the route.
- ``tap_l2``'s registers are clocked well before the registers that launch into them. On the extracted wires after round 2, the
  capture clock at ``l2_req_addr[1]`` and ``u_l2_request.skid_valid`` arrives at 472.1 and 473.2 ps at SS (the
  early-derated capture path), against 558.1 ps at the fill retime
  register of pair 0 and 567.3 ps at the shared-file register that the port delays take as reference. The ECO's tap
  balance adds delay only to taps more than 30 ps before the top registers' mean, and round 2 read ``tap_l2`` 29.9 ps
  before it (537.2 against 567.1 ps), so it added none. The last round leaves the clock alone.

The last round's worst paths (``6_2_drt.rpt``) all end at ``tap_l2``'s registers: from
``gen_fill_pair[0].u_fill_retime.reset_n`` through the synchronous reset's buffer tree into
``u_l2_response.outstanding[5]`` (-56.9 ps) and ``u_l2_request.skid_valid``, and from ``l2_req_ready`` into
``l2_req_addr[*]``. The reset tree's path went through three slew buffers that the last round put in by place
(``slew_repair17854``, ``slew_repair17855``, ``slew_repair17954``); before the round the same register read -34.9 ps
into ``skid_valid``.

Picture: ``runs/crumhorn_mshr_route_21.png`` is the final database (``flow/lib/route_image.tcl``).

The top's sign-off
------------------

``signoff run signoff/crumhorn_mshr.toml -j 12`` in the same make, from 04:57, on the final database (the last
round's database; ``6_final`` reads -56.9 ps as well). The shift mode now times every register and ``scan_en``.
Worst slack by the command's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func, bist
     - -56.9 ps, 63 of 17,028 endpoints
     - +273.3 ps
     - +14.5 ps, ``b6_req_addr[8]`` into ``u_bank6``
     - +4.0 ps, ``u_shared_file.entry_sub[992]`` to ``sh_rsp_sub[32]``
   * - shift
     - +6.20 ns, ``scan_en`` to ``east_fill_data[127]``
     - +7.46 ns
     - +14.5 ps
     - +4.0 ps

Setup misses at SS in func and bist only. The slew limit is met in every mode and corner, so the six slew rows of
``signoff/pending`` had nothing left under them and the electrical check failed on them alone; they are removed.
The run ended in SIGNOFF FAIL with 27 checks passed (``runs/signoff/crumhorn_mshr.txt``): slack open on setup at SS in
func and bist; electrical failed only on those six rows; the record failed on the setup slack (-56.9 ps against
+5.9 ps recorded) and on two figures that the shift mode's new paths changed, as at the partition in run record 20:
exceptions 4 to 3 (the removed case analysis) and timed endpoints 57,105 to 64,114. DRC passed on the grid of commit
c51f78f, and the command's drop check read 1.29% on VDD and 1.77% on VSS at 141.55 mW and passed (4.2337% and 5.294%
with the earlier grid in run record 19). LVS, routing, levels, port skew, clocks, the crossings (shift searched) and
the function checks passed.

Clock report on the same database and the command's extracted SPEF (``runs/clock/route.txt``): the top's registers
have a mean of 568.0 ps at SS and 314.0 ps at FF; the partitions lie -56.0 to -3.4 ps from it at SS and +0.7 to
+8.2 ps at FF (run record 19: -39.7 to -0.6 and -1.4 to +8.1).

Flat timing
-----------

``FLAT_JOBS=3 scripts/flat_timing.sh`` on the sign-off outputs of both levels, started at 05:02 beside the top's
sign-off, once its extracted SPEF and netlist were written; the six sessions took 17 minutes. Summary lines in
``runs/flat_timing/``.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Port budget lines over
   * - func, bist at SS
     - -56.9 ps (+124.8 ps across a boundary)
     - -14.7 ps, ``b6_req_addr[8]`` into ``u_bank6/lookup_addr[2]``
     - 1,009
   * - shift at SS
     - +4.43 ns
     - -14.7 ps, the same path
     - 1,017, 8 of them ``scan_en``
   * - func, bist at FF
     - +276.8 ps
     - -3.6 ps, ``b6_req_addr[22]`` into ``u_bank6/lookup_addr[16]``
     - 191
   * - shift at FF
     - +6.34 ns
     - -3.6 ps, the same path
     - 199, 8 of them ``scan_en``

The hold miss at SS is new. The top's sign-off reads +14.5 ps on the same pin. Flat timing takes its port delays
from the register nearest the mean clock arrival of all registers, which here is in ``u_bank1`` (496.3 ps, early
arrival); the top's sign-off takes a top register. At SS the partitions are clocked 3.4 to 56.0 ps before the top's
registers, so flat timing's reference is earlier than the top's, and ``u_bank6``, the latest partition at SS, is
clocked 105.6 ps after it. The ECO's balance holds each partition within 10 ps after the top's registers at FF, and the
delay cells in front of the partitions' pins add about twice as much at SS as at FF, so the partitions cannot lie
near the top's registers at both corners at once.

In shift, ``scan_en`` reaches the partitions' pins up to 2,852.8 ps after their registers' mean at SS, against 600 ps
in the partition's shift constraints. The 10 ns period leaves that path +4.43 ns in flat timing. The flow's own
mode times ``scan_en`` with 8 cycles of the func period, so its repairs did not shorten the net.

Own checks
----------

The make's four-state check and ``make own-checks`` passed after the top's sign-off: 36 chains shift on the final
databases (32 of 1,262 flops in the partitions, 1,704 to 1,705 at the top), the macro read data drive only register
D pins, the sizes pass (30,809 partition cells, 32,678 top cells of a limit of 34,000, 279,150 in all), and
``scripts/top_ir.py`` reads 0.34% on VDD and 0.41% on VSS at 142.0 mW.

The make's own flat timing step, ``scripts/flat_timing.sh`` with its six sessions side by side, ran after the own
checks on the same outputs and printed the same summary lines in every mode and corner; ``make signoff`` then ended
failed on ``crumhorn_mshr`` and ``flat_timing``.

Not run
-------

No further ECO round and no new layout ran after the sign-off. ``signoff run --release`` was not run at the top. ``signoff run signoff/crumhorn_mshr.toml --only exceptions,constrained --record`` was started at 05:55 to renew the
two figures that the shift mode changed, and its 25-minute time-out stopped it before it printed a result, so
``runs/signoff.csv`` still holds exceptions 4 and timed endpoints 57,105 for the top.

Follow-up
---------

- The routed ECO: time the clock nets that a round changes on their own routes, not on placement estimates, or
  leave the clock to rounds whose repairs follow on the extracted wires; bring ``tap_l2`` to the top's registers'
  mean instead of within 30 ps of it, with the reset tree from the fill retime registers.
- Flat timing: the port delays' reference register, which flat timing and the top's sign-off choose from different
  registers, and the partition balance at SS.
- The other follow-ups of run record 19 stand: the balance's chain-buffer delays and the port budgets.
