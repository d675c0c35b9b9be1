# Crumhorn-MSHR

Crumhorn-MSHR is the miss-status holding unit of the eight-bank L1 data cache of one server core. Each L1 bank has its own partition (`mshr_bank`, instances `u_bank0` to `u_bank7`) with a dedicated file of outstanding lines, a counting Bloom filter over the lines it has displaced, and a 16-line fill-and-merge buffer in two 64x64 SRAM macros. The top (`crumhorn_mshr`) holds the 32-entry shared file, the bank arbiter, the L2 request and response channels, the configuration decoder and the BIST controller. It is built hierarchically in ASAP7 for 800 MHz at the SS corner.

![routed partition](runs/mshr_bank_route.png)

![routed top](runs/crumhorn_mshr_route.png)

**Status: both levels are signed off (SIGNOFF PASS at the partition and at the top), and flat timing meets setup and hold in every mode; the partitions' port budgets are overrun (worst 762.3 ps of 600, bank 0's `scan_en` in shift). No release is named.** The RTL is frozen (specification, section RTL freeze). The partition is the layout that `make -j2 THREADS=6` built from an empty build folder at commit c875c3a: SIGNOFF PASS with 29 checks passed, shift included (setup +52.1 ps at SS, +6.68 ns in shift; hold +2.0 ps at FF; runs/signoff/mshr_bank.txt, run records 20 to 23). The top is that build's layout through the routed ECO's three rounds (run record 21) with the closing round of commit 8a617cb, whose feed nets carry the names that commit 88b7ff6 gives them (run record 23), signed off in `make -j2 THREADS=6 signoff` in the clone of commit 88b7ff6 on that build folder: SIGNOFF PASS with 30 checks passed (setup +10.5 ps at SS, +6.25 ns in shift; hold +21.1 ps at SS and +5.0 ps at FF; slew, DRC, LVS, drop 1.29% and 1.77%, and the record pass; runs/signoff/crumhorn_mshr.txt). Flat timing on the same layout (runs/flat_timing/) meets setup (+10.5 ps at SS, +6.26 ns in shift) and hold (+9.6 ps at SS, +3.7 ps at FF) in every mode. `signoff/pending` lists the budgets. Open items are listed below; figures that name older builds are from those builds.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Misses accepted per bank per cycle in bursts | at least 1.0 | 1.000 | bench `+test=workload`, full `signoff run` at the top on the final database of `make -j2 THREADS=6 signoff` in the clone of commit 88b7ff6 on the build folder of run records 21 and 22 (runs/signoff/crumhorn_mshr.txt, runs/23_closing_round_feed_and_flat_hold.rst), and `bash .ci/run` on a clean clone at commit 4c5e7ec |
| Bank request to shared-file answer | at most 7 cycles | 7 | bench `+test=shared`, full `signoff run` at the top on the final database of `make -j2 THREADS=6 signoff` in the clone of commit 88b7ff6 on the build folder of run records 21 and 22 (runs/signoff/crumhorn_mshr.txt, runs/23_closing_round_feed_and_flat_hold.rst), and `bash .ci/run` on a clean clone at commit 4c5e7ec |
| BIST run of all 16 macros, start packet to last read-back | at most 20,000 cycles | 3,058 (the bench's `bist_cycles`: from the start packet to the answer of the `BIST_FAIL` read after its first run, which starts with a load outstanding in each bank) | bench `+test=bist`, full `signoff run` at the top on the final database of `make -j2 THREADS=6 signoff` in the clone of commit 88b7ff6 on the build folder of run records 21 and 22 (runs/signoff/crumhorn_mshr.txt, runs/23_closing_round_feed_and_flat_hold.rst), and `bash .ci/run` on a clean clone at commit 4c5e7ec |
| BIST failures reported per macro | each macro alone | a stuck bit, a stuck byte enable and a row alias each flag only their macro | bench `+test=bist`, full `signoff run` at the top on the final database of `make -j2 THREADS=6 signoff` in the clone of commit 88b7ff6 on the build folder of run records 21 and 22 (runs/signoff/crumhorn_mshr.txt, runs/23_closing_round_feed_and_flat_hold.rst), and `bash .ci/run` on a clean clone at commit 4c5e7ec |
| Dedicated match and allocate-or-displace in one cycle | next-cycle miss joins | decided in the second cycle, a miss in the next cycle joins | bench `+test=ordering`, full `signoff run` at the top on the final database of `make -j2 THREADS=6 signoff` in the clone of commit 88b7ff6 on the build folder of run records 21 and 22 (runs/signoff/crumhorn_mshr.txt, runs/23_closing_round_feed_and_flat_hold.rst), and `bash .ci/run` on a clean clone at commit 4c5e7ec |
| Cells, partition (limit twice the plan) | 42,000 | 30,809 routed | the partition's routed build, signed off at commit 8516659, runs/06_partition_routed.rst |
| Cells, top's own logic | 34,000 | 33,188 after the routed ECO's closing round (32,678 after its three rounds, 31,062 before them), flow reports and `make own-check-size` | `make -j2 THREADS=6 signoff` in the clone of commit 88b7ff6 on the build folder of run records 21 and 22; runs/23_closing_round_feed_and_flat_hold.rst |
| Cells, all levels | plan 185,000 | 279,660 (8 partitions of 30,809 routed, top's 33,188 after the routed ECO) | `make -j2 THREADS=6 signoff` in the clone of commit 88b7ff6 on the build folder of run records 21 and 22; runs/23_closing_round_feed_and_flat_hold.rst |
| Partition utilization | 54% | 54.4% at placement, 59.2% routed, at 48 by 175 um | routed build signed off at commit 8516659; runs/02_placement.rst, runs/06_partition_routed.rst |
| Die | about 2.2 to 1 | 504.5 by 234.6 um, 2.15 to 1 (die_area_um2 1.1836e+05 in the run's figures, against the outline goal of 118,400; size and goals pass) | full `signoff run` at the top on the final database of `make -j2 THREADS=6 signoff` in the clone of commit 88b7ff6 on the build folder of run records 21 and 22 (runs/signoff/crumhorn_mshr.txt, runs/23_closing_round_feed_and_flat_hold.rst) |
| SLVT share, each level | at most 28% | 11.5% partition routed, 17.7% top after the routed ECO (flow reports, fill cells left out) | `make -j2 THREADS=6 signoff` in the clone of commit 88b7ff6 on the build folder of run records 21 and 22; runs/23_closing_round_feed_and_flat_hold.rst |
| Setup and hold in every mode, partition, extracted | met | +52.1 ps setup at SS, +2.0 ps hold (shift: +6.68 ns setup at SS, +2.0 ps hold at FF, every register timed) | full `signoff run signoff/mshr_bank.toml` on the partition that `make -j2 THREADS=6` built in a clean clone of commit c875c3a on an empty build folder, again in `make -j2 THREADS=6 signoff` in the clone of commit 88b7ff6 on that build folder, runs/signoff/mshr_bank.txt, runs/20_shift_mode_timing_every_register.rst, runs/23_closing_round_feed_and_flat_hold.rst |
| Setup and hold in every mode, top, extracted | met | met: setup +10.5 ps at SS (func, bist), +6.25 ns in shift; hold +21.1 ps at SS and +5.0 ps at FF in every mode; slew met in every mode and corner | full `signoff run` at the top in `make -j2 THREADS=6 signoff` in the clone of commit 88b7ff6 on the build folder of run records 21 and 22, runs/signoff/crumhorn_mshr.txt, runs/23_closing_round_feed_and_flat_hold.rst |
| Setup and hold in every mode, flat, extracted | met | met: setup +10.5 ps at SS in func and bist (+124.1 ps across a boundary), +6.26 ns in shift; hold +9.6 ps at SS and +3.7 ps at FF in every mode | make's own `scripts/flat_timing.sh` step on the sign-off outputs of `make -j2 THREADS=6 signoff` in the clone of commit 88b7ff6 on the build folder of run records 21 and 22, runs/flat_timing/, runs/23_closing_round_feed_and_flat_hold.rst |
| Partition port budgets, flat, all eight instances | 540 ps south, 600 ps north | not met: 1,133 port lines over in func at SS, worst 731.5 ps (bank 7's `scan_in[3]`); in shift `scan_en` up to 762.3 ps (bank 0) | the same flat timing step, runs/flat_timing/, runs/23_closing_round_feed_and_flat_hold.rst |
| Scan chains balanced within 10% | 10% | 4 chains of 1,262 flops in each partition; 1,704 to 1,705 at the top; all 36 shifted flat on the final database | `make own-checks` in `make -j2 THREADS=6 signoff` in the clone of commit 88b7ff6 on the build folder of run records 21 and 22; runs/23_closing_round_feed_and_flat_hold.rst |
| No BIST cell between macro read data and its first register | none | 128 read data bits of 2 macros drive 128 register D pins and nothing else | `make own-check-macro-read` on the routed partition of commit 8516659, run at commit 409b88c |
| Static IR drop | 3% (2% top, 1% partition) | partition 0.66% in its sign-off; top 1.29% on VDD and 1.77% on VSS in the sign-off command's drop check at 141.6 mW, on the routed top with the grid of commit c51f78f | full `signoff run` at each level in `make -j2 THREADS=6 signoff` in the clone of commit 88b7ff6 on the build folder of run records 21 and 22, runs/signoff/, runs/23_closing_round_feed_and_flat_hold.rst |
| Lines and branches reached | 90% each | 100% and 100% at both levels (911 and 393 points at the top, 551 and 253 in the partition) | full `signoff run` at each level in `make -j2 THREADS=6 signoff` in the clone of commit 88b7ff6 on the build folder of run records 21 and 22 (runs/signoff/, runs/23_closing_round_feed_and_flat_hold.rst) |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 20 of 20 at the top, 29 of 30 and 15 of 20 on the partition's own draw | full `signoff run` at each level in `make -j2 THREADS=6 signoff` in the clone of commit 88b7ff6 on the build folder of run records 21 and 22 (runs/signoff/, runs/23_closing_round_feed_and_flat_hold.rst); doc/verification.rst |

Figures from the bench come from `signoff run` at the top. Layout figures come from the flow's own reports at SS with 5% derates, 10% on the typical-only buffer macros, and 40 ps of setup uncertainty, or from `signoff run` where the run says so. The buffer macros have a typical timing view only, so every timing figure is an estimate on that account too.

## Open

- Port budgets in flat timing (runs/flat_timing/, run record 23: `make -j2 THREADS=6 signoff` in the clone of commit 88b7ff6 on the build folder of run records 21 and 22): 1,133 port lines over at SS in func, worst `scan_in[3]` of bank 7 at 731.5 ps of 600, `bist_addr[0]` of bank 0 at 731.2 ps, shared-file responses 729.4 ps, `req_tag[6]` of bank 3 at 704.6 ps of 540 (762.8 ps in run record 22 and 760.3 ps in run record 19). In shift, `scan_en` uses up to 762.3 ps of 600 (bank 0; 756.7 ps at bank 7), 2.0 ps over that figure of run record 19, where it had used up to 2,853.0 ps in run record 22. The closing round feeds the partitions' `scan_en` from the port by a chain of its own, and its trunk buffer drives both branches (36 fF); bank 0's share read 669.6 ps on the placement estimates of the trial that chose the feed's buffer and 762.3 ps in flat timing on the extracted wires. The request inputs carry the top's input buffer and hold buffers and their partitions' clock offsets, and the north ports' 500 ps port delays leave 100 ps to cross the die. Attempts: top regions by data flow and retimed fill beats (run records 11, 12), the east column and ECO rounds (14), the design slew limit on the partitions' inputs (16), the partitions brought to the top's registers (18), the budget view in the top's stages (19), and the closing round's feed and budget swaps (23). The scan ports' budgets lie out of reach of the top's 500 ps port delays with the ports where they are.
- The routed ECO's three rounds still time the nets they change on placement estimates, clock nets among them; on the build of run record 21 (commit c875c3a, continued at 2a9ac6b) they read setup met on their estimates (+5.9, +5.1, +12.1 ps) and missed it on their own extraction (-60.7, -42.9, -56.9 ps). The closing round (run records 22 and 23) repairs what they leave, timing its swaps on the extracted wires. The rounds themselves are unchanged, since the layout was kept.
- `signoff run --release`: the partition passed on the build of run record 18 (runs/signoff/mshr_bank_release.txt); at the top it was not run on this layout, whose port budgets are open in `signoff/pending`.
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

- Test command: `bash .ci/run` (10 of 10 steps passing in 911 s on a clean clone with an empty HOME at commit d269983, after which only the README and runs/ changed; 843 s at 4c5e7ec, 833 s at d8acdcc). It runs three chains side by side on at most 14 threads: `signoff run --only lock,design,bench,coverage,mutants` at the top; `--only lock,design,bench,coverage` at the partition, the four-state reset check and its bad case, the bench's bad case (a fill beat one cycle late, `tb/bench_bad_case.sh`), the top's synthesis and `signoff run --early` at the top; and the partition's flow through placement with its floorplan and constraint checks, `signoff run --early` at the partition, and `make test-checks` on that placement (each own check on its bad case from `tests/cases/`, the constraint check's in shift among them, and the routed ECO's partition balance choice, `tests/balance_choose_test.tcl`, with its bad case). Mutants run at the top only, where the draw covers the partition's modules too.
- `make signoff`: both levels from the RTL to GDS (partition first, then its routed views, then the top), the hand-off views, `signoff run` at each level, the four-state check, the own checks and the flat timing. `make mshr_bank-gds`, `make mshr_bank-views` and `make crumhorn_mshr-gds` stop at each level's GDS, and `make mshr_bank-place` or `make crumhorn_mshr-place` at placement. A stage reruns when the content of its scripts and settings changes or the database before it is newer, and its stamp holds the thread count (6 unless `THREADS` is given; the top's detailed route takes `TOP_ROUTE_THREADS`, 6, whatever `THREADS` says). With `make -j2` the partition's sign-off (`make mshr_bank-signoff`) runs beside the top's stages; the top's sign-off takes `SIGNOFF_JOBS` jobs (12). In the run of record 16 the partition took 82 minutes to its views, the top's detailed route 40 and its three ECO rounds 1 h 58 min, on 6 threads; in that of record 17 the three ECO rounds took 1 h 58 min and the top's sign-off 41 minutes; in that of record 18 the rounds took 2 h 13 min and the top's sign-off 36 minutes; in that of record 19, from an empty build folder, the partition took 59 minutes to its views, the top 31 minutes from there to its hold stage, 44 to its detailed route and 2 h 24 min for the three ECO rounds (1 h 18 min for the first, which routed twice after DRT-1231). In that of records 20 and 21, on a slower machine, the partition took 116 minutes to its views, the top's detailed route 86, the three ECO rounds 4 h 14 min (1 h 33 min, 1 h 24 min and 1 h 17 min), the top's sign-off 57 minutes, and the six flat timing sessions 17 minutes side by side, three at a time, beside the top's sign-off. In that of record 23 the routed ECO's closing round took 85 minutes, the partition's sign-off 29 and the top's 61.
- `make handoff`: for each level from its final database, GDS, abstract LEF, Liberty at SS, TT and FF (one corner a session, undriven ports, the final SPEF), the netlist, SPEF and a stand-alone SDC for each mode, under `build/handoff/`; the die's pin order is generated again by `scripts/pin_order.tcl` and compared with `doc/pin_order.csv`. The integration notes are in `doc/integration.rst`.
- `make crumhorn_mshr-routed-eco`: the routed ECO of the top, on the way to its GDS (`flow/lib/routed_eco.tcl` with the repairs in `flow/crumhorn_mshr/eco.tcl` and the clock repairs in `flow/crumhorn_mshr/clock_repair.tcl`), in three rounds (`6_2_eco1`, `6_2_eco2`, `6_2_drt`), each reading the database and extracted parasitics of the stage before, and the constraints after them. A round first delays any clock tap more than 30 ps before the top registers' mean on the extracted wires, brings each partition to the top's registers at SS and FF by a mix of BUFx4_ASAP7_75t_L and BUFx2_ASAP7_75t_R in front of its clock pin (with delay buffers taken out there first where that comes nearer, in the same round as cells are added), at most 10 ps late at FF, moves leaf delays stacked on an inner clock buffer in front of its own registers, gives a long register leaf or a leaf whose clock pin slew is over 62 ps at SS copies of its driver, and delays a port register clocked more than 30 ps before the registers' mean; then it repairs slew (on the extracted wires), capacitance, setup and hold (the partitions' clock-to-output arcs at 0.92 early derate, and 15 ps of hold uncertainty at their clock pins against the constraints' 8 ps, in the hold repair; the latter from commit 3216e2f, first through make in run record 19), timing the nets it changes on placement estimates, moves only the cells it adds or changes, removes the wires of only the nets whose pins change or move and routes them again incrementally (run records 12, 14 to 18). The last round leaves the clock as it is and repairs setup with 12 ps of margin and slew from 80% of the limit with a 15% design margin (commit b045a83). A closing round (`6_3_close`, `flow/crumhorn_mshr/closing_eco.tcl`), whose database the final stage fills and extracts, then changes only what it can time without long estimated wires, or what no setup path of the flow's mode times: a tap whose registers end failing paths gets a chain of BUFx4 in front of its own buffer, as many as balance the worst setup slack of the paths into its registers against that of the paths out of them; a partition clocked more than 15 ps after the partitions' mean at SS loses one delay buffer from inside the chain in front of its pin; the partitions' `scan_en` pins are fed from the port by a chain of BUFx12f_ASAP7_75t_SL of their own, one above each partition; hold is repaired as in the rounds, but with 27 ps of hold uncertainty at the partitions' clock pins, since flat timing reads hold at their inputs 17.6 to 20.8 ps worse than the views (run record 23); and the partitions' input budgets over 740 ps and setup are repaired by cell swaps alone, each timed on the extracted wires, which a swap keeps (no buffer for setup or slew).
- Port budgets in the top's flow: the top's placement, clock, global-route and hold stages read a budget view of the partition (`scripts/budget_view.py`, built by make as `build/mshr_bank/views/budget_SS.lib`), its SS view with each input's setup and each output's clock-to-output delay held to the specification's port budgets, scan ports left out, so that their repairs time the top's share of each boundary path; the routed ECO, the final stage, sign-off, flat timing and the hand-off read the partition's own views (run record 18). Commit a27ef5d added it; run record 19 is its first run through make.
- `make mshr_bank-check`: the partition's floorplan check and the constraint check (`scripts/check_constraints.sh`) in func, bist, shift and flow on its placement; the latter fails on an unconstrained endpoint, a register whose data pins no clock edge times, or a constraint that matches nothing.
- `make own-checks`, `make test-own-checks`: the scan shift, macro read and size checks on the current databases, the top's drop check on the top's sign-off output, and their bad cases.
- The top's static drop is judged by `scripts/top_ir.py` (`make own-check-ir`). Up to the layout of run record 19 it stood in for the sign-off command's drop check, whose two items were open as 'tool:' rows in `signoff/pending`; commit c51f78f removed those rows with the stronger grid, and on the routed top of run records 21 and 22 the command's own check reads 1.29% on VDD and 1.77% on VSS and passes. The command's solver takes each partition's current in at the middle of its full-height supply pins, and so reads 4.24% and 5.31% where the same layout, powers and bumps with the pins cut into 5.4 um pieces read 1.01% and 1.21% on the first-pass layout (1.01% and 1.22% on the whole route); with the pins left whole, the own check reads the command's figures to the digit (runs/09_top_signoff_and_sparser_band.rst, runs/10_top_full_route_and_routed_round.rst).
- `make model`: the protocol model checks, outside CI.
