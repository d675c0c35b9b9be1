Routed ECO on the way to the GDS, and the bench's start from all ones
====================================================================

This record covers the partition's sign-off again after the top's RTL change of run record 11, a bench fix that the sign-off command's start from all ones asked for, the cause of the routed ECO's marker explosion, and the top built from commit 4b79214 with that ECO on the way to its GDS.

The partition's sign-off from all ones
--------------------------------------

The top's ``levels`` check failed because the partition's sign-off report predates the top's RTL change of commit b1f62e7, so the partition was signed off again on its unchanged layout. At signoff 1.6d its ``gatesim`` check runs every bench run on both netlists from three random starts and from all ones, and it failed 0 of 22, every run at the same place::

    FAIL  gatesim      0 of 22 items passed, 1912 s
            fail synth/test=workload: fails from ones: BENCH FAIL cycle 4 bank 0: decision, load return or fill beat in reset or in the quiet period, ...

A trace of the rebuilt netlist bench (``+trace_from=0 +trace_to=7``) showed load returns and ``l2_req_valid`` high up to cycle 4 and low from cycle 5, one cycle later than the reference model's reset takes effect. The bench counts a cycle at each falling edge of ``clk``. Its clock starts low at time 0, and from all ones it was high before that, so the bench saw a fall at time 0 and counted a cycle before the first rising edge; every later cycle number was one too high, and the model judged the outputs of edge 2, which the interface leaves free, as those of reset. The RTL's reset stages are as the interface says (three stages, registers at their reset values from edge 3).

The bench now ignores a fall at time 0 (commit 744bf14). The netlist bench rebuilt from the sign-off run's flattened netlist with that change passed ``+test=workload`` and ``+test=reset`` from all ones and from a random start, and the full sign-off of the partition then ended in SIGNOFF PASS with 29 checks passed, gatesim 22 of 22 (runs/signoff/mshr_bank.txt; its last check ended 2,002 s after the start, on 4 cores). The four-state reset check (``scripts/four_state.sh``), which has its own bench, passed unchanged.

Why the routed ECO's detailed route exploded
--------------------------------------------

The routed ECO of run record 11 extracted parasitics in its own session, repaired, and routed the touched nets incrementally; its first detailed-route pass read 882,909 markers at 30% and used 21 GB. That was put down to the whole global route it ran before the incremental one. Run again on the same database (the build of commit 024ba47) without the whole global route, it gave the same figures to the marker::

    Completing 10% with 0 violations.
    Completing 20% with 342839 violations.
    Completing 30% with 882909 violations.

The final stage's script already says why: extraction drops the router's patches. The ECO's own extraction ran in the session whose database the detailed route then took, so the router met every patch-less wire again. The detailed route stage now extracts only after writing its database (``6_2_route.odb`` and ``6_2_route.spef``), and the ECO reads that SPEF and extracts only after writing its own database. On the same database and the same repairs (619 cells new or resized, 116 moved, wires of 1,051 nets removed), the first pass then read::

    Completing 10% with 0 violations.
    Completing 20% with 1862 violations.
    Completing 30% with 4475 violations.

That run was stopped at 30% to leave memory for the top's route beside it (18 GB at that point). The router keeps the wires of untouched nets in its first passes (it routes only nets without wires while any net has its initial routing), so the ECO's first pass costs about as long as a whole first pass.

The ECO is now on the way to the GDS (commit 4b79214): ``make`` runs the detailed route to ``6_2_route.odb``, the ECO to ``6_2_drt.odb``, and the final stage from there. The earlier timing round that re-routed the whole level (``route_eco.tcl``, run record 10) is removed.

The top of commit 4b79214
-------------------------

The top was built again from its floorplan with the committed flow of commit 90c3779 (the arbiter's input buffers left to the placer, clock gates delayed to their tap's ungated registers, setup repaired again on the hold stage's global routes) and the routed ECO of commit 4b79214. The stages up to the hold stage gave the figures that the same flow gave in a scratch copy before, to the tenth of a picosecond.

.. list-table:: Top stages, build of commit 4b79214 (flow reports at SS, hold at SS; slow and fast corners loaded)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cells
   * - placement
     - -115.9
     - -2,282
     - +11.6
     - 26,268
   * - clock tree
     - +2.0
     - 0
     - +4.3
     - 29,293
   * - global route, before repair
     - -89.1
     - -2,097
     - -33.2
     - 29,293
   * - global route, repaired
     - -39.2
     - -373
     - -33.2
     - 29,331
   * - hold stage, new global route
     - -46.7
     - -851
     - -64.9
     - 29,331
   * - hold stage, repaired
     - -39.2
     - -506
     - +6.2
     - 30,720
   * - detailed route, extracted
     - -69.3
     - -1,204
     - -13.3
     - 30,720

The detailed route ended clean after seven passes (10,800, 1,364, 804, 9, 2, 2 and 0 markers) in 78 minutes on 6 threads, 14.7 GB. The layout carries 2,748 hold buffers (2,916 on the build of commit 024ba47, 9,030 on that of commit 36d8eb2).

Of those, 1,160 sit on the chains from the die's input ports, on 515 of its 1,164 inputs: one on 359 ports, two to four on 20, and five or six on each of 136 L2 response ports (``l2_rsp_data``, ``l2_rsp_beat``). The L2 channel's registers stand in the east column, whose clock comes over the longest trunk wires; at FF the wires shrink less than the buffers that set the mean arrival, so those registers are clocked after the reference of the ports' 0 ps minimum input delay, and hold repair filled the difference with buffers on the port nets. That is the opposite of what the specification's budgets intend (hold at the ports met by balanced clocks), and it follows from balancing at SS alone.

The worst setup paths on the extracted route start at the ``l2_req_ready`` port, whose 680 ps input delay counts from the register nearest the mean clock arrival. In the flow's two-corner session that register is one of the arbiter's gated message-buffer registers, clocked at 605.7 ps at SS, six buffers and a clock gate below the centre tap, while the L2 channel's registers, behind four delay buffers on the east tap, are clocked at 464.9 ps: the capture is 141 ps early against the port's reference. The gated branches below the shared file's and the arbiter's clock gates are three to four levels deep and make up much of the top's registers, so the mean lies near them; the balance step of the clock stage aimed every tap at the taps' mean on placement estimates, and not at the mean that the constraints take.

Sign-off of the route before the ECO
------------------------------------

The first ECO on this build (commit 4b79214) repaired on the extracted wires and routed its nets clean in its first two passes, then stopped at the third, 58 minutes in::

    [ERROR DRT-1231] Pin u_shared_file.reservations\[11\]$_SDFFE_PN0P_/SE does not have access point

The register's scan enable net was not among the nets that the ECO had touched, as the signoff command's notes on closing describe for ECOs on routed blocks. While the ECO ran again, the detailed route before it (``6_2_route.odb``) was taken through the final stage's fill and GDS in a scratch checkout and signed off in full in every mode (runs/signoff/crumhorn_mshr_4b79214_route.txt, signoff 1.6d on 8 cores, 3,568 s). SIGNOFF FAIL, 23 checks passed:

- passed: size, structure, design, equivalence, bench (14 of 14), placement, coverage, crossings, rtl, grid, gatesim (22 of 22, from three random starts and from all ones, with the bench fix above), macros, mutants, LVS, parasitics, corners, power, routing, DRC (3 of 3), exceptions, constrained, sdc and goals;
- slack: setup -60.5 ps at SS on 33 endpoints, from the arbiter's granted message registers (``message_addr[26]``, clocked at 628.5 ps three levels below the message gate) into the shared file's sub-entry gate enables; hold -13.3 ps at FF on 14 endpoints, the worst a scan connection from an L2 read holder register (``u_l2_request.gen_bank[5].addr[9]``) into the scan input of an arbiter message-buffer register; hold -2.7 ps at SS on one scan path (``scan_in[34]``);
- electrical: 215 pins over the 320 ps slew limit at SS (444 ps at worst), one pin at 93.5 fF against 92.16 fF, 23 slew pins at FF;
- clocks: the clock slew at TT now passes on every pin (127.11 ps on 10 pins on the build of commit 024ba47, 248.98 ps on 58 on that of commit 36d8eb2), so its three pending rows failed as stale; the port skew and the rest pass;
- levels passes now that the partition is signed off again, and its pending row failed as stale;
- record: cell area, synthesis cells, timed endpoints and wire length differ from the figures recorded at the run of record 10;
- ir: 4.23% on VDD and 5.29% on VSS against 2%, the two 'tool:' rows, read the same way as before at version 1.6d.

Flat timing on the same route (``scripts/flat_timing.tcl`` in the sessions that ``scripts/flat_timing.sh`` runs, one at a time): func at SS setup -60.5 ps (+77.1 ps across a boundary, -79.9 ps on the build of commit 024ba47), hold -28.6 ps on a path inside a level that the script does not print (+4.1 ps across a boundary); func at FF hold -16.6 ps across a boundary (-9.4 ps before); shift at FF hold -13.6 ps across a boundary. Port budgets at SS are still over in the same places: the shared file's broadcast responses use up to 863.3 ps of 600 into banks 0 to 2, the request inputs of banks 4 and 5 586.0 and 590.1 ps of 540, and the scan inputs of banks 6 and 7 up to 689.7 ps of 600.

The ECO's second run
--------------------

The ECO now also removes the wires of the signal nets of the cells beside each cell it adds, resizes or moves (in its row, within 0.5 um), and on DRT-1231 removes the named pin's net's wires and routes again, up to three times (commit e20f92e). The second run, from the same routed database:

- ``repair_design`` on the extracted wires found 354 slew violations and resized 132 cells and inserted 132 buffers on 251 nets; ``repair_timing -setup`` took setup from -69.3 to -14.4 ps on its estimates (23 cells resized, one endpoint left: ``u_l2_request.skid_addr[7]`` behind ``l2_req_ready``); ``repair_timing -hold`` inserted 52 hold buffers for 46 endpoints at FF.
- 338 cells new or resized, 54 moved; the wires of 527 nets whose pins changed or moved and of 808 nets of 738 cells beside them were removed.
- The detailed route ended clean after five passes (10,962, 393, 162, 1 and 0 markers) in 60 minutes on 6 threads, 20 GB at its peak, without DRT-1231; the retry was not needed and so was not exercised.
- On the extracted ECO route the flow's own two-corner report reads setup -44.9 ps (TNS -550.5 ps) and hold +1.3 ps, against -69.3 and -13.3 ps before, with 30,904 cells.

The ECO's first pass marked nearly as much as the whole route's first pass (10,962 against 10,800 markers), since every new or moved cell sits among wires of the nets around it, and it took as long. It is still an ECO in the sense that matters here: the wires of every other net stay, and it ended in five passes against seven.

Own checks on the new build
---------------------------

- ``make own-check-scan-top`` on the final database after the ECO: all 36 chains shift (32 partition chains of 1,262 flops, four top chains of 1,704 to 1,705), 47,203 scan flops in all.
- ``make own-check-size``: 277,376 cells (8 x 30,809 + 30,904), 1.50 times the planned 185,000, the partition at 58.6% utilization, seven channels of 8.046 um (limit 12 um); sizes pass.
- ``make own-check-ir`` on the sign-off output of the route before the ECO: the partitions' supply pins cut into 2,734 pieces of about 5.4 um, 17.04 mW a partition, 141.0 mW in all: 0.83% (5.8 mV) on VDD and 1.05% (7.4 mV) on VSS, against 2%. The sign-off command's own drop check read 4.23% and 5.29% on the same route.

Sign-off after the ECO
----------------------

``signoff run signoff/crumhorn_mshr.toml -j 14 --record`` on the final database of the build of commit e20f92e, the make product with the ECO (runs/signoff/crumhorn_mshr.txt):

.. list-table:: Route before the ECO and after it, sign-off figures
   :header-rows: 1

   * - Item
     - Before the ECO
     - After the ECO
   * - setup at SS
     - -60.5 ps, 33 endpoints
     - -22.5 ps, 13 endpoints (``l2_req_ready`` into ``l2_req_addr``)
   * - hold at FF
     - -13.3 ps, 14 endpoints
     - -1.3 ps, 1 endpoint (``scan_in[33]`` into a shared-file register's scan input)
   * - hold at TT
     - met
     - -0.6 ps, the same endpoint
   * - hold at SS
     - -2.7 ps, 1 endpoint
     - met
   * - slew pins at SS, TT, FF
     - 215, 1, 23 (444 ps at worst)
     - 26, 5, 3 (430 ps at worst)
   * - capacitance pins
     - 1 (93.5 fF)
     - 0

The remaining setup misses are the L2 channel's request registers on the east tap, clocked at 464.4 ps at SS, against the reference of the port delays, a shared-file register at 585.6 ps. The clock report on the final database with the sign-off SPEF (``scripts/clock_report.sh``) shows why: the top's registers have a mean arrival of 585.5 ps at SS and 332.0 ps at FF on the extracted wires, against about 480 and 258 ps on placement estimates at the hold stage, so the clock stage's balance, made on estimates, is about 100 ps off at SS; and the partitions lie 23.0 to 94.3 ps before the top's mean at SS and -32.0 to +13.6 ps about it at FF.

.. list-table:: Clock arrivals on the final database, extracted (ps)
   :header-rows: 1

   * - Corner
     - Top registers, min to max
     - p10 to p90
     - Top's clock gates, mean
     - Partition means from the top's
     - Worst clock pin slew of the top's registers
   * - SS
     - 465.2 to 686.4
     - 531.6 to 615.7
     - 486.0
     - -94.3 to -23.0
     - 64.5
   * - FF
     - 279.5 to 386.3
     - 302.5 to 350.1
     - 284.4
     - -32.0 to +13.6
     -

Flat timing after the ECO (``scripts/flat_timing.sh``, runs/flat_timing/): func at SS setup -17.3 ps (+57.4 ps across a boundary), hold -25.3 ps inside a level and +1.3 ps across a boundary; the port budgets are over as before, the shared file's responses up to 864.2 ps of 600 into bank 1, the request tags of banks 5 and 7 up to 611.6 ps of 540, and the scan inputs of bank 6 661.7 ps of 600.

The run ended in SIGNOFF FAIL with 26 checks passed (DRC, LVS, routing, gatesim, bench, coverage, mutants and the clocks among them, the clock slew at TT included); failed: slack and electrical (items as in the table above, the nine capacitance rows now stale), and levels::

    FAIL  levels       0 of 1 items passed, 0 s
            fail mshr_bank: no run of its own has judged this GDS; see 'signoff help levels'

The partition's GDS was written again by make at 07:13, in the same ``make crumhorn_mshr-gds`` that ran the ECO, after the partition's sign-off had judged the earlier file; its rule follows file dates, and the partition's layout did not change. With that link missing the run counted no partition power (``note: the power of mshr_bank is only what Liberty and power.macro_mw state``), so its drop check passed at a fraction of the real current; that pass is not taken, and the two 'tool:' rows stay with the figures of the route before the ECO. The partition's sign-off was not run again on the new file in this session.

Flat timing after the ECO in every mode (runs/flat_timing/): setup -17.3 ps at SS in func and bist (+57.4 ps across a boundary), shift met; hold -25.3 ps at SS inside a level, and across a boundary -19.5 ps at FF in func and bist and -15.9 ps in shift at FF.

What is left, and where it points
---------------------------------

- Clock: balance the taps and partitions on extracted or global-route wires, against the same mean that the port constraints take, at both corners, and shorten the gated branches (drive the clock gates from higher in each tap's tree). This is the cause of the remaining setup misses at the L2 ports, of the hold buffers on port nets, and of the flat hold misses at FF.
- Port budgets: the shared file's broadcast responses (up to 864 ps of 600) need the response registers nearer the far partitions or a buffered route on the upper layers; the request and scan ports follow the clock balance.
- Flow: the partition's GDS rule should follow content, like the stages, so that the top's build does not rewrite it after the partition's sign-off.

CI
--

``bash .ci/run`` on a clean clone of commit 5f5cf98 with an empty HOME passed 9 of 9 steps in 838 s, with the bench fix of this record: top bench 14 of 14, coverage 100% (911 lines, 393 branches at the top; 551 and 253 at the partition), mutants 28 of 30 and 20 of 20 at the top, the four-state check and its bad case, the bench's bad case, the top's synthesis, the partition's flow through placement, and both early sign-offs.
