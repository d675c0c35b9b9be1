Clock balance on the global routes, from an empty build folder
==============================================================

This record covers a build of both levels from an empty build folder at commit bbdc900 and later, the partition's sign-off on it, the partition's hand-off views, and a new step in the top's hold stage that balances the clock taps and the partitions on the global routes.

The partition from an empty folder
----------------------------------

``make mshr_bank-gds mshr_bank-views mshr_bank-final`` on 6 threads rebuilt the partition from its RTL in about 20 minutes. Its final stage repeated the figures of the layout signed off before (commit 8516659) to the digit: setup +52.1 ps, hold +1.5 ps at SS in the flow's report, 149,806 cells with fill, 59.2% utilization; the sign-off figures below equal those of the earlier run in setup slack, cell area and wire length.

``signoff run signoff/mshr_bank.toml -j 6`` on it ended in SIGNOFF PASS with 29 checks passed (runs/signoff/mshr_bank.txt): setup +52.1 ps at SS, hold +2.0 ps at FF, 32,431 timed endpoints.

The GDS of each level followed the date of ``flow/lib/gds.py`` as well as the database, so a new checkout, which dates every file anew, made make write the partition's GDS again after its sign-off, and the top's ``levels`` check then failed (run record 12). The script now enters through a stamp of its content (commit bbdc900).

One slip in this build folder: a ``make`` of the partition's hand-off views with ``THREADS=4`` started the partition's stages again from synthesis, since every stamp holds the thread count. It was stopped in the detailed route, before the final stage, so the final database, GDS and views from the 6-thread run stand; the stamps were written again at 6 threads and the earlier stages' databases dated before the detailed route's, so that make keeps the signed-off results. The databases of the stages before the detailed route in this folder are those of the 4-thread run. The hand-off views were then made at 6 threads, the default.

Hand-off views of the partition
-------------------------------

``make build/handoff/mshr_bank/times.txt`` wrote the partition's GDS, abstract LEF, netlist, SPEF, Liberty at SS, TT and FF (one corner a session) and an SDC for each mode, each SDC read back on the netlist (func and bist: setup +52.08 ps, hold +2.10 ps; shift: setup 8,802.08 ps, hold +8.33 ps). The rising clock-to-output of ``sh_req_valid`` at the smallest load and slew reads 505.8 ps at SS, 366.5 ps at TT and 286.6 ps at FF in the hand-off views and in the views that the top reads, so the fast view carries the fast corner's delays.

Why the balance moved to the global routes
------------------------------------------

On the extracted wires of the build of commit e20f92e the top's registers arrived at 585.5 ps at SS on average, about 100 ps later than the clock stage's placement estimates with M6 and M7 wires, since their leaves route on M2 to M4. The partitions lay 23 to 94 ps before that mean, and the L2 channel's east tap 121 ps before the register that the port delays take as reference; that left the setup miss from ``l2_req_ready``, the hold buffers on the L2 response ports and the flat hold misses at FF (run record 12).

The hold stage's global route reads the same mean as the extraction did: on this build its first measurement gave the top's registers a mean of 587.4 ps at SS. ``flow/crumhorn_mshr/rebalance.tcl``, sourced by ``flow/lib/hold.tcl`` after that global route, measures each tap's mean register arrival and each partition's pin arrival plus the mean insertion delay of its Liberty view at SS, puts BUFx4 delay buffers in front of every tap and every partition more than 15 ps before the latest, legalises them and routes their nets globally again, in up to four rounds.

Its first run stopped at the first buffer (signal 8 in ``dpl::Opendp::pointOffMacro``, from ``insert_buffer`` with one load), since no detailed placement had run in that session to set up the placer's grid. The step now runs ``detailed_placement`` before it inserts.

Its second run put the partitions' delays in front of their pin drivers. Each pin driver also feeds the top's taps nearest to it, so those taps were delayed twice: the west taps went from about 500 ps to 698 to 711 ps against a target of 598.9 ps, the step stopped since no group lay 15 ps before the target, and the hold stage's repair ended at -26.9 ps with 30,115 cells from -222.3 ps after the step. That database was not taken. A partition's delay now goes in front of its own clock pin.

Its third run (the committed step):

.. list-table:: Mean clock arrivals at SS on the global routes, hold stage of the top
   :header-rows: 1

   * - Round
     - Taps and partitions (ps)
     - Top registers' mean (ps)
   * - 0, before
     - 489.0 to 598.9 (partitions 489.0 to 585.8, east tap 571.0, centre tap 598.9 with 5,143 registers)
     - 587.4
   * - 1
     - 577.4 to 625.1
     - 593.7
   * - 2, after
     - 585.8 to 625.1 (taps 587.5 to 604.0, partitions 585.8 to 625.1; partition 3 went 26 ps past the target)
     - 594.2

56 delay buffers went in. The hold stage's figures, against the build of commit 4b79214 with the same flow up to that stage (run record 12):

.. list-table:: Top hold stage (flow report at SS, slow and fast corners loaded)
   :header-rows: 1

   * - Build
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Cells added in the stage
   * - commit 4b79214, before the step
     - -39.2
     - -506
     - +6.2
     - 30,720
     - 1,389
   * - this build, after the step, before repair
     - -115.2
     - -3,443
     - -36.5
     - 29,387
     -
   * - this build, repaired
     - -15.7
     - -59
     - +9.9
     - 30,323
     - 992 since the global route: 56 delay buffers, then 936 in repair, 449 of them hold buffers (RSZ-0032)

Route, ECO and sign-off of the top
----------------------------------

``make crumhorn_mshr-gds crumhorn_mshr-final`` then ran the detailed route (clean after five passes: 10,171, 1,306, 758, 17 and 0 markers, 33 minutes on 6 threads), the routed ECO and the final stage. On the route's extracted wires the flow's report read setup -124.1 ps and hold -28.8 ps; the ECO repaired 332 slew violations, took setup to +5.0 ps on its estimates and inserted 1,226 hold buffers for 682 endpoints (1,521 cells new or resized, 54 moved, wires of 1,734 nets and of 835 neighbouring nets removed) and routed clean again after five passes (10,496, 398, 163, 3, 0) in 26 minutes. The final stage read setup -116.4 ps and hold +0.5 ps, 31,666 cells.

The clock report on the final database with its SPEF (``scripts/clock_report.sh``) puts the top's registers at a mean of 589.7 ps at SS and 333.5 ps at FF; the partitions lie -27.3 to +39.2 ps from that mean at SS (-94.3 to -23.0 ps on the build of commit e20f92e) and +10.1 to +43.3 ps at FF (-32.0 to +13.6 ps). Registers under ``u_l2_request`` have a mean of 592.2 ps at SS; the register ``l2_req_addr[24]`` on the east tap is clocked at 485.9 ps on the sign-off's early capture path below, so the east tap is not yet balanced on the extracted wires as it was on the global routes (594.0 ps); that was not looked into further in this session.

``signoff run signoff/crumhorn_mshr.toml -j 14 --record`` on that final database (runs/signoff/crumhorn_mshr.txt, 1,335 s to its last check): SIGNOFF FAIL with 25 checks passed, DRC, LVS, routing, gatesim, bench, coverage, mutants and the clocks among them.

- Hold passes in every mode at every corner (+0.5 ps at FF; -1.3 ps before). The six hold rows are removed.
- ``levels`` passes on the partition, signed off on this build's GDS; only the stale pending row failed, and it is removed.
- Slew: 14 pins over at SS (worst 345.5 ps against 320), none at TT or FF (26, 5 and 3 before).
- Setup: -116.4 ps at SS in func and bist, 42 endpoints. The worst path runs from ``u_l2_request.read_held[1]``, clocked at 590.4 ps on bank 1's tap at the west end, to ``l2_req_addr[24]`` in the east column, clocked at 485.9 ps past the period's edge: 1.13 ns of data over about 400 um, through four BUFx6f repeaters and two levels of selection. The register stands in bank 1's placement region by the floorplan's grouping, and the selection into the request address has no register between the two ends. The clock skew on that path is 104.5 ps against it. This is the next cause to fix: the read-hold registers belong with the L2 channel in the east column, or the selection needs a stage.
- Drop: the command reads 4.23% on VDD and 5.29% on VSS with the partitions' power counted (141.2 mW), as on the route of the build of commit 4b79214; the two 'tool:' rows stay.

Not run on this build in this session: flat timing, the top's hand-off views and pin order, and ``signoff run --release``. ``make own-checks`` on it after the sign-off passed: scan shift of all 36 chains at both levels (4 chains of 1,262 flops in each partition, 1,704 to 1,705 at the top), the macro read check, size, and ``scripts/top_ir.py`` at 0.83% on VDD and 1.05% on VSS at 141.0 mW.

CI on a clean clone of commit 8ba52d8 with an empty HOME (``bash .ci/run``): 9 of 9 steps passed in 621 s.
