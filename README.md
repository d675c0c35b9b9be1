# Crumhorn-MSHR

Crumhorn-MSHR is the miss-status holding unit of the eight-bank L1 data cache of one server core. Each L1 bank has its own partition (`mshr_bank`, instances `u_bank0` to `u_bank7`) with a dedicated file of outstanding lines, a counting Bloom filter over the lines it has displaced, and a 16-line fill-and-merge buffer in two 64x64 SRAM macros. The top (`crumhorn_mshr`) holds the 32-entry shared file, the bank arbiter, the L2 request and response channels, the configuration decoder and the BIST controller. It is built hierarchically in ASAP7 for 800 MHz at the SS corner.

![routed partition](runs/mshr_bank_route.png)

![routed top](runs/crumhorn_mshr_route.png)

**Status: the partition is signed off; the top is not (setup -4.46 ps and slew on 6 pins at SS); flat timing is not met (setup -16.1 ps at SS, hold -4.3 ps at FF, the partitions' port budgets). The top's layout and flat timing have not been timed with the shift mode of commit c875c3a. No release is named.** The RTL is frozen (specification, section RTL freeze). The shift mode's constraints leave `scan_en` free, timed as an input against the 10 ns clock, since held at 1 they left every register behind a clock gate unclocked (commit c875c3a); the shift figures of run record 19 and before timed only the registers outside the gates. The partition that `make -j2 THREADS=6` built from an empty build folder at that commit ends in SIGNOFF PASS with 29 checks passed, shift included (setup +6.68 ns at SS, hold +2.0 ps at FF; runs/signoff/mshr_bank.txt, run record 20). The latest top layout through sign-off is `make -j2 THREADS=6 signoff` in a clean checkout of commit cf6cc16 on an empty build folder (run record 19), with the earlier shift constraints. The top's sign-off in that run met hold in every mode and corner and passed routing, DRC, LVS, levels, port skew, the clock pin slew at TT (54.9 ps, limit 60) and the function checks; it missed setup at SS by 4.46 ps on 5 endpoints (func and bist) and the 320 ps slew limit on 6 pins by up to 4.7 ps, after the routed ECO's last round read +5.5 ps on its estimates and -4.5 ps on its own extraction, and it ended in SIGNOFF FAIL with 26 checks passed, failing slack, electrical and the record of the cell area (5423.5 um2 against 5130.2 recorded; recorded again after the run), with the drop check open on its two 'tool:' rows at 4.2337% and 5.294% (runs/signoff/crumhorn_mshr.txt). Flat timing on the same layout: setup -16.1 ps at SS, hold +0.9 ps at SS and -4.3 ps at FF into bank 0's request inputs (-8.4 ps before), hold met in shift with only the registers outside clock gates timed, and the port budgets overrun (`l2rd_valid` down to 639.1 ps of 600 from 871.0; scan ports up to 760.3 ps). Commit c51f78f, after that run, strengthens the top's grid (M8 and M9 mesh at 6.25 um, M7 straps over the partitions' supply pins): on the placed top of that run the sign-off command's drop check read 1.29% and 1.77% against 4.23% and 5.29% with the old grid, so `signoff/pending` no longer lists the drop; the top of run record 20 was routed on it with no detailed-route markers, but has not been through the sign-off's DRC or drop check. `signoff/pending` lists the misses of the cf6cc16 run other than the drop. Open items are listed below; figures that name older builds are from those builds.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Misses accepted per bank per cycle in bursts | at least 1.0 | 1.000 | bench `+test=workload`, full `signoff run` at the top in `make -j2 THREADS=6 signoff` in a clean checkout of commit cf6cc16 (runs/signoff/crumhorn_mshr.txt), and `bash .ci/run` on a clean clone at commit 732f01b |
| Bank request to shared-file answer | at most 7 cycles | 7 | bench `+test=shared`, full `signoff run` at the top in `make -j2 THREADS=6 signoff` in a clean checkout of commit cf6cc16 (runs/signoff/crumhorn_mshr.txt), and `bash .ci/run` on a clean clone at commit 732f01b |
| BIST run of all 16 macros, start packet to last read-back | at most 20,000 cycles | 3,058 (the bench's `bist_cycles`: from the start packet to the answer of the `BIST_FAIL` read after its first run, which starts with a load outstanding in each bank) | bench `+test=bist`, full `signoff run` at the top in `make -j2 THREADS=6 signoff` in a clean checkout of commit cf6cc16 (runs/signoff/crumhorn_mshr.txt), and `bash .ci/run` on a clean clone at commit 732f01b |
| BIST failures reported per macro | each macro alone | a stuck bit, a stuck byte enable and a row alias each flag only their macro | bench `+test=bist`, full `signoff run` at the top in `make -j2 THREADS=6 signoff` in a clean checkout of commit cf6cc16 (runs/signoff/crumhorn_mshr.txt), and `bash .ci/run` on a clean clone at commit 732f01b |
| Dedicated match and allocate-or-displace in one cycle | next-cycle miss joins | decided in the second cycle, a miss in the next cycle joins | bench `+test=ordering`, full `signoff run` at the top in `make -j2 THREADS=6 signoff` in a clean checkout of commit cf6cc16 (runs/signoff/crumhorn_mshr.txt), and `bash .ci/run` on a clean clone at commit 732f01b |
| Cells, partition (limit twice the plan) | 42,000 | 30,809 routed | the partition's routed build, signed off at commit 8516659, runs/06_partition_routed.rst |
| Cells, top's own logic | 34,000 | 32,866 after the routed ECO (31,158 before it), flow reports | `make -j2 THREADS=6 signoff` in a clean checkout of commit cf6cc16 on an empty build folder; runs/19_balance_swaps_hold_margin_and_top_grid.rst |
| Cells, all levels | plan 185,000 | 279,338 (8 partitions of 30,809 routed, top's 32,866 after the routed ECO) | `make -j2 THREADS=6 signoff` in a clean checkout of commit cf6cc16 on an empty build folder; runs/19_balance_swaps_hold_margin_and_top_grid.rst |
| Partition utilization | 54% | 54.4% at placement, 59.2% routed, at 48 by 175 um | routed build signed off at commit 8516659; runs/02_placement.rst, runs/06_partition_routed.rst |
| Die | about 2.2 to 1 | 504.5 by 234.6 um, 2.15 to 1 (die_area_um2 1.1836e+05 in the run's figures, against the outline goal of 118,400; size and goals pass) | full `signoff run` at the top in `make -j2 THREADS=6 signoff` in a clean checkout of commit cf6cc16 on an empty build folder, runs/signoff/crumhorn_mshr.txt |
| SLVT share, each level | at most 28% | 11.5% partition routed, 18.1% top after the routed ECO (flow reports, fill cells left out; 10.7% at the top in run record 18, before the budget view) | `make -j2 THREADS=6 signoff` in a clean checkout of commit cf6cc16 on an empty build folder; runs/19_balance_swaps_hold_margin_and_top_grid.rst |
| Setup and hold in every mode, partition, extracted | met | +52.1 ps setup at SS, +2.0 ps hold (shift: +6.68 ns setup at SS, +2.0 ps hold at FF, every register timed) | full `signoff run signoff/mshr_bank.toml` on the partition that `make -j2 THREADS=6` built in a clean clone of commit c875c3a on an empty build folder, runs/signoff/mshr_bank.txt, runs/20_shift_mode_timing_every_register.rst |
| Setup and hold in every mode, top, extracted | met | not met: setup -4.46 ps at SS on 5 endpoints (func, bist); hold met in every mode and corner, shift timing only the registers outside clock gates under the constraints of that run; 6 pins up to 4.7 ps over the 320 ps slew limit at SS, 2 at FF; clock pin slew 54.9 ps at TT (limit 60) | full `signoff run` at the top in `make -j2 THREADS=6 signoff` in a clean checkout of commit cf6cc16 on an empty build folder, runs/signoff/crumhorn_mshr.txt |
| Setup and hold in every mode, flat, extracted | met | not met: setup -16.1 ps at SS (func, bist; +214.5 ps across a boundary); hold +0.9 ps at SS, -4.3 ps at FF across the boundary into bank 0's request inputs (func, bist); shift met (+12.0 ps at SS, +0.7 ps at FF) under the constraints of that run, which timed only the registers outside clock gates | `scripts/flat_timing.tcl` sessions on the sign-off outputs of `make -j2 THREADS=6 signoff` in a clean checkout of commit cf6cc16 on an empty build folder, runs/flat_timing/, runs/19_balance_swaps_hold_margin_and_top_grid.rst |
| Scan chains balanced within 10% | 10% | 4 chains of 1,262 flops in each partition; 1,704 to 1,705 at the top; all 36 shifted flat on the final database | `make own-checks` in `make -j2 THREADS=6 signoff` in a clean checkout of commit cf6cc16 on an empty build folder, runs/19_balance_swaps_hold_margin_and_top_grid.rst |
| No BIST cell between macro read data and its first register | none | 128 read data bits of 2 macros drive 128 register D pins and nothing else | `make own-check-macro-read` on the routed partition of commit 8516659, run at commit 409b88c |
| Static IR drop | 3% (2% top, 1% partition) | partition 0.66% in its sign-off; top 0.83% on VDD and 1.05% on VSS by `scripts/top_ir.py` at 142.0 mW (the sign-off check reads 4.2337% and 5.294% with this grid, see Use; on the placed top with the grid of commit c51f78f it read 1.29% and 1.77%) | `make -j2 THREADS=6 signoff` in a clean checkout of commit cf6cc16 on an empty build folder, runs/signoff/mshr_bank.txt, runs/19_balance_swaps_hold_margin_and_top_grid.rst |
| Lines and branches reached | 90% each | 100% and 100% at both levels (911 and 393 points at the top, 551 and 253 in the partition) | full `signoff run` at the top in `make signoff` from a clean checkout of commit 0a4222f (runs/signoff/crumhorn_mshr.txt) and at the partition in the same run (runs/signoff/mshr_bank.txt), and `bash .ci/run` on a clean clone at commit 21b4ba1; both checks passed again in the full `signoff run` at each level in `make -j2 THREADS=6 signoff` in a clean checkout of commit cf6cc16 on an empty build folder (runs/signoff/), which the counts above were not read from |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 20 of 20 at the top, 29 of 30 and 15 of 20 on the partition's own draw | full `signoff run` at the top in `make signoff` from a clean checkout of commit 0a4222f and `bash .ci/run` on a clean clone at commit 21b4ba1; the full partition run at commit bbdc900, doc/verification.rst; both checks passed again in the full `signoff run` at each level in `make -j2 THREADS=6 signoff` in a clean checkout of commit cf6cc16 on an empty build folder (runs/signoff/), which the counts above were not read from |

Figures from the bench come from `signoff run` at the top. Layout figures come from the flow's own reports at SS with 5% derates, 10% on the typical-only buffer macros, and 40 ps of setup uncertainty, or from `signoff run` where the run says so. The buffer macros have a typical timing view only, so every timing figure is an estimate on that account too.

## Open

- Setup and slew at the top (run record 19): -4.46 ps at SS on 5 endpoints in func and bist, worst from `u_bank_arbiter.gen_input[7].u_buffer.read_slot` to `message_sub[2]`, and 6 pins up to 4.7 ps over the 320 ps slew limit. The routed ECO's last round met both on its estimates (+5.5 ps) and read -4.5 ps on its own extraction; no round follows it. Its partition balance changed the clocks in that round too, by up to 21 ps more than it expected, since it counts a buffer taken out of a chain at the delay of one buffer alone (run record 19).
- Shift at the top and in flat timing: not yet timed with the constraints of commit c875c3a, which clock the registers behind clock gates and time `scan_en`; the layout of that commit reached the top's detailed route with no markers, on the grid of commit c51f78f, and the routed ECO's first round was stopped in its incremental route (run record 20).
- Flat timing (run record 19): setup -16.1 ps at SS; hold -4.3 ps at FF from `b0_req_data[17]` into `u_bank0/u_request.decision_data[17]` (func, bist; -8.4 ps in run record 18), met in shift with only the registers outside clock gates timed. The 7 ps hold margin on the partitions' pins in the ECO's hold repair halved the miss; partition 0 ends 6.7 ps after the top's registers at FF, within the 10 ps that the balance allows. Attempts: the balance on the global routes (run record 13), the ECO's tap and port register balance (15), the late partition's delay buffers with a hold derate on the partitions' outputs (17), the partitions brought to the top's registers (18), the hold margin on their pins (19).
- Port budgets in flat timing (runs/flat_timing/func.SS.txt, run record 19): scan inputs up to 760.3 ps of 600, `bist_addr[0]` 699.3 ps, scan outputs 696.7 ps, shared-file responses 681.0 ps, `l2rd_valid` 639.1 ps (871.0 before the budget view), request addresses up to 619.3 ps of 540. Attempts: top regions by data flow and retimed fill beats (run records 11, 12), the east column and ECO rounds (14), the design slew limit on the partitions' inputs (16), the partitions brought to the top's registers (18), and the budget view in the top's stages (19). The scan ports' budgets lie out of reach of the top's 500 ps port delays with the ports where they are.
- The top's grid of commit c51f78f meets the sign-off command's drop limit on the placed top of run record 19 (1.29% on VDD, 1.77% on VSS) and the top of run record 20 was routed on it with no detailed-route markers, but it has not been checked by the sign-off's DRC; its M8 and M9 straps are at those layers' greatest width and least spacing. On the cf6cc16 layout the command's drop check reads 4.2337% and 5.294% with the old grid, and `scripts/top_ir.py` stands in (see Use).
- `signoff run --release`: the partition passed on the build of run record 18 (runs/signoff/mshr_bank_release.txt); at the top it was not run on this layout, which fails setup.
- The clock stage's structure: the centre tap holds a copy of its tap buffer (`clone_1_clkbuf_tap_centre`) in the east column that drives the reset pipeline's registers, which stand in no region, and its leaf delays were stacked on one inner buffer; the ECO mends the second on the extracted wires, the first is left as it is (run record 15).
- The Bloom filter's two indices are not independent within one bank. The bank's own address bits are fixed in both folds, so only 1,024 of the 16,384 index pairs can occur in a bank, and two lines of a bank that share one index share the other with a probability of 1/8, against the specification's claim that they seldom do. This raises the rate of false searches, not the function. A change would touch the specification and the RTL after freeze.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | the top-level bench, its reference model and the macro model |
| `model/` | Murphi models of the bank protocol |
| `constraints/` | one SDC per level, the mode chosen by `MODE` |
| `flow/` | the Tcl flow library and each level's setup, floorplan, grid, clock, route and ECO settings |
| `signoff/` | the sign-off configurations with the locked limits, and `pending` |
| `scripts/`, `tests/` | the project's own checks, their benches and their bad cases |
| `doc/` | specification, interface, review, model checks and verification |
| `runs/` | the run table, run records and layout pictures |

## Use

Required tools: the `signoff` command (the project's sign-off), OpenROAD and its `sta`, Yosys, Verilator, Icarus Verilog, the ASAP7 platform under `$FLOW_HOME`, and Rumur for `make model`.

- Test command: `bash .ci/run` (10 of 10 steps passing in 837 s on a clean clone with an empty HOME at commit 42470fc, with the machine to itself; 983 s at ed8f16f beside the partition's flow on 6 threads). It runs three chains side by side on at most 14 threads: `signoff run --only lock,design,bench,coverage,mutants` at the top; `--only lock,design,bench,coverage` at the partition, the four-state reset check and its bad case, the bench's bad case (a fill beat one cycle late, `tb/bench_bad_case.sh`), the top's synthesis and `signoff run --early` at the top; and the partition's flow through placement with its floorplan and constraint checks, `signoff run --early` at the partition, and `make test-checks` on that placement (each own check on its bad case from `tests/cases/`, the constraint check's in shift among them, and the routed ECO's partition balance choice, `tests/balance_choose_test.tcl`, with its bad case). Mutants run at the top only, where the draw covers the partition's modules too.
- `make signoff`: both levels from the RTL to GDS (partition first, then its routed views, then the top), the hand-off views, `signoff run` at each level, the four-state check, the own checks and the flat timing. `make mshr_bank-gds`, `make mshr_bank-views` and `make crumhorn_mshr-gds` stop at each level's GDS, and `make mshr_bank-place` or `make crumhorn_mshr-place` at placement. A stage reruns when the content of its scripts and settings changes or the database before it is newer, and its stamp holds the thread count (6 unless `THREADS` is given; the top's detailed route takes `TOP_ROUTE_THREADS`, 6, whatever `THREADS` says). With `make -j2` the partition's sign-off (`make mshr_bank-signoff`) runs beside the top's stages; the top's sign-off takes `SIGNOFF_JOBS` jobs (12). In the run of record 16 the partition took 82 minutes to its views, the top's detailed route 40 and its three ECO rounds 1 h 58 min, on 6 threads; in that of record 17 the three ECO rounds took 1 h 58 min and the top's sign-off 41 minutes; in that of record 18 the rounds took 2 h 13 min and the top's sign-off 36 minutes; in that of record 19, from an empty build folder, the partition took 59 minutes to its views, the top 31 minutes from there to its hold stage, 44 to its detailed route and 2 h 24 min for the three ECO rounds (1 h 18 min for the first, which routed twice after DRT-1231).
- `make handoff`: for each level from its final database, GDS, abstract LEF, Liberty at SS, TT and FF (one corner a session, undriven ports, the final SPEF), the netlist, SPEF and a stand-alone SDC for each mode, under `build/handoff/`; the die's pin order is generated again by `scripts/pin_order.tcl` and compared with `doc/pin_order.csv`. The integration notes are in `doc/integration.rst`.
- `make crumhorn_mshr-routed-eco`: the routed ECO of the top, on the way to its GDS (`flow/lib/routed_eco.tcl` with the repairs in `flow/crumhorn_mshr/eco.tcl` and the clock repairs in `flow/crumhorn_mshr/clock_repair.tcl`), in three rounds (`6_2_eco1`, `6_2_eco2`, `6_2_drt`), each reading the database and extracted parasitics of the stage before, and the constraints after them. A round first delays any clock tap more than 30 ps before the top registers' mean on the extracted wires, brings each partition to the top's registers at SS and FF by a mix of BUFx4_ASAP7_75t_L and BUFx2_ASAP7_75t_R in front of its clock pin (with delay buffers taken out there first where that comes nearer, in the same round as cells are added), at most 10 ps late at FF, moves leaf delays stacked on an inner clock buffer in front of its own registers, gives a long register leaf or a leaf whose clock pin slew is over 62 ps at SS copies of its driver, and delays a port register clocked more than 30 ps before the registers' mean; then it repairs slew (on the extracted wires), capacitance, setup and hold (the partitions' clock-to-output arcs at 0.92 early derate, and 15 ps of hold uncertainty at their clock pins against the constraints' 8 ps, in the hold repair; the latter from commit 3216e2f, first through make in run record 19), timing the nets it changes on placement estimates, moves only the cells it adds or changes, removes the wires of only the nets whose pins change or move and routes them again incrementally; the final stage fills and extracts `6_2_drt.odb` (run records 12, 14 to 18). The last round leaves the clock as it is and repairs setup with 12 ps of margin and slew from 80% of the limit with a 15% design margin (commit b045a83, not yet run through make).
- Port budgets in the top's flow: the top's placement, clock, global-route and hold stages read a budget view of the partition (`scripts/budget_view.py`, built by make as `build/mshr_bank/views/budget_SS.lib`), its SS view with each input's setup and each output's clock-to-output delay held to the specification's port budgets, scan ports left out, so that their repairs time the top's share of each boundary path; the routed ECO, the final stage, sign-off, flat timing and the hand-off read the partition's own views (run record 18). Commit a27ef5d added it; run record 19 is its first run through make.
- `make mshr_bank-check`: the partition's floorplan check and the constraint check (`scripts/check_constraints.sh`) in func, bist, shift and flow on its placement; the latter fails on an unconstrained endpoint, a register whose data pins no clock edge times, or a constraint that matches nothing.
- `make own-checks`, `make test-own-checks`: the scan shift, macro read and size checks on the current databases, the top's drop check on the top's sign-off output, and their bad cases.
- The top's static drop is judged by `scripts/top_ir.py` (`make own-check-ir`). Up to the layout of run record 19 it stood in for the sign-off command's drop check, whose two items were open as 'tool:' rows in `signoff/pending`; commit c51f78f removed those rows with the stronger grid, which meets the command's limit on the placed top, and a routed run must confirm it. The command's solver takes each partition's current in at the middle of its full-height supply pins, and so reads 4.24% and 5.31% where the same layout, powers and bumps with the pins cut into 5.4 um pieces read 1.01% and 1.21% on the first-pass layout (1.01% and 1.22% on the whole route); with the pins left whole, the own check reads the command's figures to the digit (runs/09_top_signoff_and_sparser_band.rst, runs/10_top_full_route_and_routed_round.rst).
- `make model`: the protocol model checks, outside CI.
