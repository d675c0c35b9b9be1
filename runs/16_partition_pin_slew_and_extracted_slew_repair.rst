Slew limit on the partitions' pins, slew repair on the extracted wires, and make signoff from a clean checkout
================================================================================================================

This record covers commits 9aac0be and f5422e4, the probes on the layout of the working build of commit bec3d7d
(run record 15) that led to them, and ``make signoff`` from a clean checkout of commit f5422e4. All runs used 6
threads.

Slew into the partitions
------------------------

The partition's timing views give its input pins no max_transition, and the top's constraints set none on the
design, so no repair at the top saw the slew at those pins: the sign-off command checks the kit's cells only. On the
extracted wires of the bec3d7d build's final database (sign-off SPEF, SS, a probe script in a scratch session, not
committed), 127 nets into the partitions reached more than 320 ps at a partition pin, up to 1.53 ns: the shared
file's broadcast responses (``sh_rsp_sub``, ``sh_rsp_addr``, ``sh_rsp_line``, ``sh_rsp_sub_valid``), the BIST
settings (``bist_*``) and ``test_mode``, nets of up to 293 um with no buffer on them. The kit's cell pins on the
same database were within 38 ps of the limit.

Commit 9aac0be sets the kit's 320 ps limit on the whole design in the top's constraints, for every mode. The
sign-off command reads the same constraints, so it now checks the partitions' pins as well.

Test on the global placement of that build (``5_1_gplace``), the placement stage's repair run in a scratch
session with and without the limit:

.. list-table:: Placement repair on the bec3d7d build's global placement (SS, placement estimates)
   :header-rows: 1

   * - Constraints
     - Nets buffered for slew
     - Buffers
     - Slew misses left
     - Setup WNS after placement (ps)
   * - without the design limit
     - (not counted)
     - (not counted)
     - 23 on the kit's cells
     - -198.3
   * - with ``set_max_transition 320``
     - 152
     - 319
     - 0
     - -158.0

Estimates against extracted wires
---------------------------------

The resizer judges a net's slew on its placement estimate. On the bec3d7d build's routed database (``6_2_drt``,
its own extracted SPEF, SS), a probe in a scratch session compared the estimate at each load pin with the extracted
slew (not committed): the estimate is optimistic. At ``place8565/A`` it read 152 ps against 346 ps extracted, at
``_30483_/A1`` 125 against 342, at bank 7's ``slot1_data[39]`` D pin 124 against 358. Over the 3,826 pins whose
extracted slew exceeded 100 ps, the ratio of estimate to extracted slew had a median of 0.88 and a tenth percentile
of 0.63; with the estimate's resistance scaled by 1.5 these became 0.93 and 0.72. Scaling the estimate was left
aside: it would shift every stage's timing, and the flow's global-route and hold stages already repair on
global-route parasitics. The routed ECO gets its own slew repair on the extracted wires as the backstop.

Slew repair on the extracted wires
----------------------------------

``flow/crumhorn_mshr/slew_repair.tcl`` (commit f5422e4), called in each ECO round after the clock repairs and
before ``repair_design``: it lowers the design limit to 85% of 320 ps, reads the violators of
``report_check_types -max_slew`` on the extracted wires, and mends each signal net by place. The net's loads are
split at the driver along the net's longer side; on each side whose farthest load lies more than 60 um from the
driver, a chain of BUFx6f goes out towards it, one every 60 um, each taking the loads beyond half a step before it;
a net whose loads all lie within 60 um gets one buffer beside its driver. New nets are timed on the placement
estimate, and later passes (up to 4) look at those nets only. A line of the report that it cannot read, or a pin
that it cannot find, stops the round with an error; ports over the limit are reported and left alone.

Run by itself on the bec3d7d build's ``6_2_drt`` with its extracted SPEF (scratch session, before the limit of
commit 9aac0be was in the layout): pass 1 found 347 nets with a load over 272 ps, the partition pins among them, and
inserted 804 buffers; pass 2 found none on the estimates. That database was not routed again.

make signoff from a clean checkout
----------------------------------

``make THREADS=6 mshr_bank-gds mshr_bank-views`` and the top's synthesis started at 05:37 in a clean clone of
commit f5422e4 with an empty build folder; the partition's stages equal those of every build since commit 8516659
to the digit (``6_final``: setup +52.1 ps, hold +1.5 ps, 149,806 cells; 6 threads, 82 minutes to its views, 68 of
them in the detailed route). The clone was then brought forward to commit 24a7b96, which makes the partition's
sign-off a target of its own so that ``make -j2 THREADS=6 signoff`` runs it beside the top's stages. The
partition's sign-off there passed: SIGNOFF PASS, 29 checks, setup +52.1 ps and hold +2.0 ps, in 26 minutes
(runs/signoff/mshr_bank.txt).

Hold stage: a congested incremental global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's stages ran to the hold stage (``5_place``: -123.1 ps; ``6_cts``: -38.9 ps; ``6_1_grt``: +1.0 ps, hold
-46.3 ps, 30,290 cells). There the incremental global route after the setup repair stopped the stage with GRT-0116:

::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: hold.tcl, 33 GRT-0116

The stage's first, whole global route of the same placement had ended with no overflow after its extra
iterations; its congestion report named one horizontal gcell at (282.7, 214.9) um over the shared file, capacity
23 and usage 24, among the shared file's gated clock trees and request address nets. An incremental route runs few
extra iterations. ``flow/lib/hold.tcl`` (commit 8ac6244) now routes the level globally again as a whole when an
incremental route ends congested, and stops only if that fails too. Its first run did so, and the hold repair that
followed read -153.2 ps on 2,051 endpoints (``u_bank0/req_addr[1]`` the worst), with no new estimate of the
parasitics on the new routes. That run was stopped. Since commit f46ee46 the parasitics are estimated again on the
new routes after the whole route, and the hold repair then read -55.0 ps on 683 endpoints, with setup -49.8 ps on
the new routes (``6_1_hold_congestion_setup_rerouted``), against -36.2 and -43.2 ps on the stage's first routes
after the clock balance.

Detailed route and routed ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold stage ended at -49.8 ps with hold +6.6 ps and 31,760 cells (1,404 more). The detailed route
(``6_2_route``) ended clean after 6 passes in 40 minutes (11,600 markers after the first pass, 1,582 after the
second); on its extracted wires it read -49.4 ps and hold -8.4 ps. The three ECO rounds, each ending in its own
detailed route:

.. list-table:: Routed ECO rounds, flow reports at SS (hold at FF) on each round's extracted wires
   :header-rows: 1

   * - Round
     - Changes
     - Repairs read (ps)
     - WNS (ps)
     - Hold WNS (ps)
     - Cells
   * - 1
     - 25 delay buffers in front of 11 taps, 1 leaf delay chain moved, 4 delay buffers in front of the ``rst_n``
       register (479.6 ps against a mean of 586.0 ps); slew repair: 221 nets over 272 ps, 297 buffers, none left on
       the estimates; 27 setup and 117 hold endpoints repaired
     - +7.6, hold +5.0
     - -18.8
     - +2.5
     - 32,215
   * - 2
     - slew repair: 37 nets, 36 buffers; 6 setup and 22 hold endpoints. The detailed route stopped once with
       DRT-1231 (``u_shared_file.entry_sub[1166]``'s SE pin without an access point); the round removed the wires
       of that net (``net2798``, the shared file's scan enable) and routed again, the retry's first run. The second
       attempt stopped at 110 markers, which it could not clear in its passes
     - +12.7, hold +5.0
     - -34.9
     - +3.8
     - 32,279
   * - 3
     - slew repair: 7 nets, 7 buffers; 2 setup and 8 hold endpoints; its route ended with no marker
     - +14.1, hold +5.0
     - +13.9
     - +4.9
     - 32,297

Round 2's loss (-34.9 ps after +12.7 in its repairs) came with the scan enable net's new route; round 3 mended it.
The slew repair's count of nets over 85% of the limit fell from 221 to 37 to 7.

Sign-off
~~~~~~~~

- Partition: SIGNOFF PASS, 29 checks (runs/signoff/mshr_bank.txt).
- Top: ``signoff run -j 12`` after the handoff views, 30 minutes (runs/signoff/crumhorn_mshr.txt): SIGNOFF FAIL
  with 26 checks passed. Setup is met in every mode and corner (+13.9 ps at SS), hold too (+4.9 ps), and no pin
  is over the slew limit in any mode or corner, the partitions' pins included; ``slack`` and ``electrical``
  failed only because the 18 pending rows of the hold and slew misses of the build of commit bec3d7d had nothing
  left under them ("remove the row"), and were removed. Routing, DRC, LVS, levels, port skew (``clocks``) and the
  function checks pass. Open: clock pin slew at TT, 94.2 ps on 3 pins (``u_shared_file.entry_sub[1275]``), and the
  drop check's two 'tool:' rows (4.23% and 5.29%, 141.26 mW).
- ``scripts/four_state.sh`` passed; ``make own-checks``: all 36 chains shift flat, the macro read and size checks
  pass, and ``scripts/top_ir.py`` reads 0.83% on VDD and 1.05% on VSS at 141.0 mW.
- Flat timing (``scripts/flat_timing.sh``; func and bist at SS): setup +13.9 ps, +94.6 ps across a partition
  boundary (+18.4 ps on the build of commit bec3d7d); hold -5.3 ps across a boundary at SS, and at FF -21.1 ps in func and bist and -17.4 ps in shift (setup +214.7 ps). ``make signoff`` ended with 'failed: crumhorn_mshr flat_timing'. The partition budgets are
  still overrun: ``l2rd_valid`` uses up to 842.4 ps of 600 (bank 0; 919.5 before), the BIST write mask up to 799.2
  ps (bank 1; 763.5 before), the shared file's broadcast responses up to 760.2 ps (bank 2; 805.4 before), scan
  inputs up to 723.0 ps, request tags 612.8 ps of 540 (bank 5). The slew limit on the partitions' pins shortened
  the responses' paths but not the others'.

``runs/crumhorn_mshr_route.png`` is the final database of this build.

CI on a clean clone of commit bf18ae8 with an empty HOME (``bash .ci/run``): 9 of 9 steps passed in 626 s.
