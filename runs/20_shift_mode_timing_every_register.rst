Shift mode timing every register, and a last ECO round without clock moves
=========================================================================

This record covers commits c875c3a, ed8f16f and b045a83, ``make -j2 THREADS=6`` in a clean clone of commit
c875c3a on an empty build folder, and the partition's sign-off on that build. The flow's stages ran on 6 threads.

Changes since run record 19
---------------------------

Up to run record 19 the shift mode of both levels' constraints held ``scan_en`` at 1 by case analysis. OpenSTA passes
no clock edge through a clock gate whose test enable is a constant 1, so in shift every register behind a clock gate
was unclocked, and the shift figures of the sign-off and of flat timing timed only the registers outside the gates.
Commit c875c3a leaves ``scan_en`` free in shift, timed as an input by the levels' port delays against the 10 ns clock,
and keeps ``test_mode`` at 1, which only holds the buffer macros' write enables off. Both legs of every scan
multiplexer are then timed at the shift period, and ``scan_en`` itself is timed to every SE pin and clock-gate test
enable.

The constraint check (``scripts/check_constraints.sh``) now runs in shift too. Commit ed8f16f names the registers whose
data pins no clock edge times under a heading of their own, since ``check_setup -no_clock`` does not list a register
whose gate a case analysis holds: a clock reaches its clock pin, but no edge passes the gate. On the partition's
placement of this build, the old shift constraint (``tests/cases/sdc_shift_scan_en_held.sdc``, the partition's
constraints with ``scan_en`` held at 1 in shift) fails with 2,695 of 5,050 registers unclocked, and
``make test-checks`` expects that failure. On the top's placement of this build, the same change to the top's
constraints (a scratch SDC, not kept) fails with 5,737 of 6,827 registers, the partitions' timing views counted as
registers. The current constraints pass in func, bist, shift and flow at both levels.

Commit b045a83 makes the routed ECO's last round (``6_2_drt``) leave the clock as it is and repair setup with 12 ps of
margin (5 ps in the other rounds), slew from 80% of the limit on the extracted wires (85%) and with a 15% design
margin (10%). In run record 19 the last round moved three leaf delay chains, met setup by 5.5 ps on its estimates and
read -4.5 ps on its own extraction, on a path through those leaves and two of its slew buffers, with six pins up to
4.7 ps over the slew limit.

make in a clean clone of commit c875c3a
---------------------------------------

``make -j2 THREADS=6 mshr_bank-signoff crumhorn_mshr-route`` in a clean clone of commit c875c3a, on an empty build
folder, started at 19:07. The clone was brought to commit b5da37b at 19:21, while the partition was at its clock
stage; that changed only the ECO script and documents, which no stage had read yet. CI ran beside it from 19:23 to
19:40.

The partition's stages gave run record 19's figures to the digit: setup +52.1 ps and hold +1.5 ps in the flow
report, 30,809 cells before fill. Its detailed route took 96 minutes (19:24 to 21:00) and its views were written at
21:03. The make's sign-off of the partition (``signoff run signoff/mshr_bank.toml -j 6``) passed every check but
the record, 28 passed: the shift mode's new paths changed two recorded figures, exceptions from 4 to 3 (the removed
case analysis) and timed endpoints from 32,431 to 37,532. ``signoff run signoff/mshr_bank.toml --only
exceptions,constrained --record`` renewed them, and the full run again (``-j 6``, 28 minutes) ended in SIGNOFF PASS
with 29 checks passed (runs/signoff/mshr_bank.txt).

.. list-table:: The partition's sign-off in shift, worst slack
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - +6.68 ns, ``scan_en`` to ``u_drain.drain_data[0][109]``'s SE pin
     - +7.7 ps, ``scan_in[1]`` to ``u_store_queue.data[2][33]``'s SI pin
   * - TT
     - +7.30 ns, the same path
     - +6.9 ps, ``req_addr[6]`` to ``lookup_addr[0]``
   * - FF
     - +7.66 ns, the same path
     - +2.0 ps, ``req_addr[6]`` to ``lookup_addr[0]``

Shift now times the functional paths as well, at the shift period, so its hold figures equal func's at every
corner. Func and bist read as in run record 19 (setup +52.1 ps at SS, hold +2.0 ps at FF). The crossing check searched
the shift mode too (6 items, 4 before).

The top's stages on the budget view (flow reports):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cells
     - SLVT
   * - placement
     - -105.6
     - -11,280.9
     - +11.7
     - 27,065
     - 11.9%
   * - clock tree
     - -50.4
     - -73,045.8
     - -16.8
     - 29,935
     - 16.3%
   * - global route, repaired (-222.0 before)
     - -152.8
     - -133,814.3
     - -69.9
     - 30,021
     - 17.6%
   * - hold stage
     - -38.8
     - -78,465.3
     - -24.3
     - 31,062
     - 18.6%

Placement and the clock tree equal run record 19's. The global route differs from there on (-222.0 ps before repair
against -225.2), since the grid of commit c51f78f, first through make here, puts M7 straps over the partitions'
supply pins and M8 and M9 straps of 2.0 um at 6.25 um. The global route had no overflow and used 0.91% of the M7 tracks (0.98% in run
record 19). The detailed route (21:58 to 23:24, 86 minutes against 44 in run record 19) left 10,873, 1,480, 846, 17,
1, 1 and 0 markers after its passes; ``runs/crumhorn_mshr_detailed_route_20.png`` is that database
(``flow/lib/route_image.tcl``), with the M7 straps over the partitions.

``make -j2 THREADS=6 signoff`` continued in the same clone, brought to commit d1d05c7, at 23:44. The routed ECO's
first round read -108.7 ps of setup at SS and -33.4 ps of hold at FF on the detailed route's extracted wires, with
31,062 cells. It put 1 delay buffer in front of ``tap_l2``, added 10 and took out 20 delay buffers in front of the
partitions, moved 1 leaf delay chain, made 11 leaf driver copies, put 4 delay buffers in front of port registers and
255 slew buffers, and its repairs read +5.9 ps of setup and -19.5 ps of hold on their estimates, with 32,411 cells,
before its incremental route. The make's second sign-off of the partition ran beside it. Both were stopped at 23:55,
to free the machine for CI on the last commit: the round's detailed route was in its first pass at 10% with 0
violations, and the partition's sign-off had passed lock, placement, grid, size, structure, design, equiv, macros,
lvs and crossings and was in its routing and DRC checks. No figure of the round after its route exists.

Bench run for the BIST figure
-----------------------------

The top-level bench (``+test=bist``, Verilator with the options of ``tb/bench_bad_case.sh`` and no patch, on the RTL
of commit c875c3a, which later commits do not change) printed a fault-free first run of 3,047 cycles by
``BIST_STATUS`` and 3,058 from the start packet to the read-back (``bist_cycles``); that run starts with a load
outstanding in each bank from the reset probe. Its third run, with faults planted and no misses outstanding at the
start, read 2,980 cycles by ``BIST_STATUS`` and 2,988 to the read-back. The interface document's run length from an
idle unit is that 2,980.

Not run
-------

The top's routed ECO past its first round's repairs, its final stage, sign-off and flat timing did not run on this
build in this record, so the top and flat timing have not been signed off with the new shift constraints, and the new
grid has not been through DRC or the drop check on a routed top. The top's shift figures in run record 19 and before, and the flat timing's, timed only
the registers outside clock gates.

Follow-up
---------

- The top's routed ECO with the last round of commit b045a83, its sign-off and flat timing in all three modes with
  the new constraints, and the grid of commit c51f78f through DRC and the drop check.
- The other follow-ups of run record 19 stand: the balance's chain-buffer delays, flat hold at FF into bank 0, flat
  setup on the port paths, and the port budgets.
