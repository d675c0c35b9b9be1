# Crumhorn-MSHR

Crumhorn-MSHR is the miss-status holding unit of the eight-bank L1 data cache of one server core. Each L1 bank has its own partition (`mshr_bank`, instances `u_bank0` to `u_bank7`) with a dedicated file of outstanding lines, a counting Bloom filter over the lines it has displaced, and a 16-line fill-and-merge buffer in two 64x64 SRAM macros. The top (`crumhorn_mshr`) holds the 32-entry shared file, the bank arbiter, the L2 request and response channels, the configuration decoder and the BIST controller. It is built hierarchically in ASAP7 for 800 MHz at the SS corner.

![routed partition](runs/mshr_bank_route.png)

![routed top](runs/crumhorn_mshr_route.png)

**Status: the partition is signed off; the top ends in SIGNOFF OPEN, with its clock slew row and the drop check's two 'tool:' rows open; flat timing is not met. No release is named.** The RTL is frozen (specification, section RTL freeze). The latest layout is `make -j2 THREADS=6 signoff` in a clean checkout of commit e59c3db (build folder of run record 16, its unchanged stages kept by their content stamps) (run record 17). The partition ends in SIGNOFF PASS with 29 checks passed (runs/signoff/mshr_bank.txt), and with `--release` too (runs/signoff/mshr_bank_release.txt). The top's sign-off ends in SIGNOFF OPEN with 28 checks passed (runs/signoff/crumhorn_mshr.txt): setup (+14.0 ps at SS) and hold (+5.9 ps) are met in every mode and corner, no pin exceeds the slew limit, and routing, DRC, LVS, levels, port skew and the function checks pass; open are the clock pin slew at TT (62.1 ps on 2 pins, limit 60; 94.2 ps on 3 before) and the drop check's two 'tool:' rows. `signoff run --release` at the top ends in SIGNOFF FAIL on those open rows (runs/signoff/crumhorn_mshr_release.txt). The same `make signoff` ends failed on the flat timing: hold misses by 2.3 ps at SS and by 9.1 ps at FF (6.0 ps across a partition boundary), and the partitions' port budgets are overrun (up to 832.6 ps of 600). Open items are listed below; figures that name older builds are from those builds.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Misses accepted per bank per cycle in bursts | at least 1.0 | 1.000 | bench `+test=workload`, full `signoff run` at the top in `make -j2 THREADS=6 signoff` in a clean checkout of commit e59c3db (runs/signoff/crumhorn_mshr.txt), and `bash .ci/run` on a clean clone at commit 7f84434 |
| Bank request to shared-file answer | at most 7 cycles | 7 | bench `+test=shared`, full `signoff run` at the top in `make -j2 THREADS=6 signoff` in a clean checkout of commit e59c3db (runs/signoff/crumhorn_mshr.txt), and `bash .ci/run` on a clean clone at commit 7f84434 |
| BIST run of all 16 macros, start packet to last read-back | at most 20,000 cycles | 3,058 | bench `+test=bist`, full `signoff run` at the top in `make -j2 THREADS=6 signoff` in a clean checkout of commit e59c3db (runs/signoff/crumhorn_mshr.txt), and `bash .ci/run` on a clean clone at commit 7f84434 |
| BIST failures reported per macro | each macro alone | a stuck bit, a stuck byte enable and a row alias each flag only their macro | bench `+test=bist`, full `signoff run` at the top in `make -j2 THREADS=6 signoff` in a clean checkout of commit e59c3db (runs/signoff/crumhorn_mshr.txt), and `bash .ci/run` on a clean clone at commit 7f84434 |
| Dedicated match and allocate-or-displace in one cycle | next-cycle miss joins | decided in the second cycle, a miss in the next cycle joins | bench `+test=ordering`, full `signoff run` at the top in `make -j2 THREADS=6 signoff` in a clean checkout of commit e59c3db (runs/signoff/crumhorn_mshr.txt), and `bash .ci/run` on a clean clone at commit 7f84434 |
| Cells, partition (limit twice the plan) | 42,000 | 30,809 routed | the partition's routed build, signed off at commit 8516659, runs/06_partition_routed.rst |
| Cells, top's own logic | 34,000 | 32,438 after the routed ECO (31,760 before it) | `make -j2 THREADS=6 signoff` in a clean checkout of commit e59c3db (build folder of run record 16, its unchanged stages kept by their content stamps), `make own-checks`; runs/17_slow_clock_leaves_and_partition_balance.rst |
| Cells, all levels | plan 185,000 | 278,910 (8 partitions of 30,809 routed, top's 32,438 after the routed ECO) | `make -j2 THREADS=6 signoff` in a clean checkout of commit e59c3db (build folder of run record 16, its unchanged stages kept by their content stamps), `make own-checks`; runs/17_slow_clock_leaves_and_partition_balance.rst |
| Partition utilization | 54% | 54.4% at placement, 59.2% routed, at 48 by 175 um | routed build signed off at commit 8516659; runs/02_placement.rst, runs/06_partition_routed.rst |
| Die | about 2.2 to 1 | 504.5 by 234.6 um, 2.15 to 1 (die_area_um2 1.1836e+05 in the run's figures, against the outline goal of 118,400; size and goals pass) | full `signoff run` at the top in `make -j2 THREADS=6 signoff` in a clean checkout of commit e59c3db (build folder of run record 16, its unchanged stages kept by their content stamps), runs/signoff/crumhorn_mshr.txt |
| SLVT share, each level | at most 28% | 11.5% partition routed, 10.7% top after the routed ECO (flow reports, fill cells left out) | `make -j2 THREADS=6 signoff` in a clean checkout of commit e59c3db (build folder of run record 16, its unchanged stages kept by their content stamps); runs/17_slow_clock_leaves_and_partition_balance.rst |
| Setup and hold in every mode, partition, extracted | met | +52.1 ps setup at SS, +2.0 ps hold | full `signoff run signoff/mshr_bank.toml` in `make -j2 THREADS=6 signoff` in a clean checkout of commit e59c3db (build folder of run record 16, its unchanged stages kept by their content stamps), runs/signoff/mshr_bank.txt |
| Setup and hold in every mode, top, extracted | met | met in every mode and corner: setup +14.0 ps at SS, hold +5.9 ps; no pin over the slew limit | full `signoff run` at the top in `make -j2 THREADS=6 signoff` in a clean checkout of commit e59c3db (build folder of run record 16, its unchanged stages kept by their content stamps), runs/signoff/crumhorn_mshr.txt |
| Setup and hold in every mode, flat, extracted | met | setup +14.0 ps at SS (+104.2 ps across a boundary); hold -2.3 ps at SS and -9.1 ps at FF on paths from ports within the top, -6.0 ps at FF across a partition boundary (func, bist), -5.8 and -3.4 ps in shift at FF | `scripts/flat_timing.sh` in `make -j2 THREADS=6 signoff` in a clean checkout of commit e59c3db (build folder of run record 16, its unchanged stages kept by their content stamps), runs/flat_timing/, runs/17_slow_clock_leaves_and_partition_balance.rst |
| Scan chains balanced within 10% | 10% | 4 chains of 1,262 flops in each partition; 1,704 to 1,705 at the top; all 36 shifted flat on the final database | `make own-checks` in `make -j2 THREADS=6 signoff` in a clean checkout of commit e59c3db (build folder of run record 16, its unchanged stages kept by their content stamps), runs/17_slow_clock_leaves_and_partition_balance.rst |
| No BIST cell between macro read data and its first register | none | 128 read data bits of 2 macros drive 128 register D pins and nothing else | `make own-check-macro-read` on the routed partition of commit 8516659, run at commit 409b88c |
| Static IR drop | 3% (2% top, 1% partition) | partition passes in its sign-off; top 0.83% on VDD and 1.05% on VSS by `scripts/top_ir.py` at 141.0 mW (the sign-off check reads 4.23% and 5.29%, see Use) | `make -j2 THREADS=6 signoff` in a clean checkout of commit e59c3db (build folder of run record 16, its unchanged stages kept by their content stamps), runs/signoff/mshr_bank.txt, runs/17_slow_clock_leaves_and_partition_balance.rst |
| Lines and branches reached | 90% each | 100% and 100% at both levels (911 and 393 points at the top, 551 and 253 in the partition) | full `signoff run` at the top in `make signoff` from a clean checkout of commit 0a4222f (runs/signoff/crumhorn_mshr.txt) and at the partition in the same run (runs/signoff/mshr_bank.txt), and `bash .ci/run` on a clean clone at commit 21b4ba1; both checks passed again in the full `signoff run` at each level in `make -j2 THREADS=6 signoff` in a clean checkout of commit e59c3db (runs/signoff/), which the counts above were not read from |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 20 of 20 at the top, 29 of 30 and 15 of 20 on the partition's own draw | full `signoff run` at the top in `make signoff` from a clean checkout of commit 0a4222f and `bash .ci/run` on a clean clone at commit 21b4ba1; the full partition run at commit bbdc900, doc/verification.rst; both checks passed again in the full `signoff run` at each level in `make -j2 THREADS=6 signoff` in a clean checkout of commit e59c3db (runs/signoff/), which the counts above were not read from |

Figures from the bench come from `signoff run` at the top. Layout figures come from the flow's own reports at SS with 5% derates, 10% on the typical-only buffer macros, and 40 ps of setup uncertainty, or from `signoff run` where the run says so. The buffer macros have a typical timing view only, so every timing figure is an estimate on that account too.

## Open

- Clock pin slew at TT on the top (run record 17): 62.1 ps against 60 on 2 pins of the shared file's registers behind a sub-entry clock gate (`u_shared_file.entry_sub[163]`). The routed ECO now cuts leaves whose clock pin slew is over 62 ps at SS on the extracted wires (94.2 ps on 3 pins before), but cuts along one side only and keeps the driver's group whole within 30 um; that group still read 68.9 ps at SS at this register. Attempts: cuts by count (run record 14), by place (15) and by extracted slew (17). The flow now cuts such a leaf at half the span; tried on this run's routed database without routing (run record 17), not yet through `make`.
- Flat hold (run record 17): -2.3 ps at SS and -9.1 ps at FF on paths from ports to the top's own registers (`l2_rsp_data[8]` to `packet_write`, `scan_in[34]` to the shared file), which the top's own sign-off meets; -6.0 ps at FF across the boundary into partition 4 (func, bist; -3.4 ps in shift). In flat timing the port delays' reference register is chosen among the partitions' registers too, and the partitions arrive 40 to 66 ps before the top's registers at SS and 5 to 23 ps at FF (runs/clock/route.txt). Attempts: the balance on the global routes (run record 13), the ECO's tap and port register balance (15), and the late partition's delay buffers with a hold derate on the partitions' outputs (17: -21.1 to -6.0 ps at FF across a boundary). Bringing the partitions to the top registers' mean was not tried.
- Port budgets in flat timing (runs/flat_timing/func.SS.txt, run record 17): `l2rd_valid` uses up to 832.6 ps of 600 (bank 0), the BIST settings up to 803.2 ps (bank 1), the shared file's broadcast responses up to 759.6 ps (bank 2), scan inputs up to 721.4 ps (bank 7), request addresses and tags up to 613.3 ps of 540 (banks 4, 5). Three attempts before run record 17: top regions by data flow and retimed fill beats (run records 11, 12), the east column and ECO rounds (14), and the design slew limit that buffers the partitions' inputs (16). The paths, read out in run record 17, meet setup by 94.6 to 428.8 ps and run through small placement buffers (BUFx2, BUFx3) on long nets, and on the request inputs through two hold buffers of the top: no constraint of the flow holds the top's share of a budget, so no repair shortens them.
- `signoff run --release`: the partition passes; the top fails on its open rows (run record 17).
- The sign-off command's drop check at the top: its solver takes each partition's current in at the middle of each full-height supply pin, which no layout of the partition does, and its settings have no key for it. Tried again at version 1.6d on the build of run record 17, it read 4.23% and 5.29% at 141.26 mW. Its two items stay open as 'tool:' rows; `scripts/top_ir.py` stands in (see Use) and reads 0.83% and 1.05% there (141.0 mW).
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

- Test command: `bash .ci/run` (724 s, 9 of 9 steps passing, on a clean clone with an empty HOME at commit 7f84434; 644 s at e59c3db). It runs three chains side by side on at most 14 threads: `signoff run --only lock,design,bench,coverage,mutants` at the top; `--only lock,design,bench,coverage` at the partition, the four-state reset check and its bad case, the bench's bad case (a fill beat one cycle late, `tb/bench_bad_case.sh`), the top's synthesis and `signoff run --early` at the top; and the partition's flow through placement with its floorplan and constraint checks and `signoff run --early` at the partition. Mutants run at the top only, where the draw covers the partition's modules too.
- `make signoff`: both levels from the RTL to GDS (partition first, then its routed views, then the top), the hand-off views, `signoff run` at each level, the four-state check, the own checks and the flat timing. `make mshr_bank-gds`, `make mshr_bank-views` and `make crumhorn_mshr-gds` stop at each level's GDS, and `make mshr_bank-place` or `make crumhorn_mshr-place` at placement. A stage reruns when the content of its scripts and settings changes or the database before it is newer, and its stamp holds the thread count (6 unless `THREADS` is given; the top's detailed route takes `TOP_ROUTE_THREADS`, 6, whatever `THREADS` says). With `make -j2` the partition's sign-off (`make mshr_bank-signoff`) runs beside the top's stages; the top's sign-off takes `SIGNOFF_JOBS` jobs (12). In the run of record 16 the partition took 82 minutes to its views, the top's detailed route 40 and its three ECO rounds 1 h 58 min, on 6 threads; in that of record 17 the three ECO rounds took 1 h 58 min and the top's sign-off 41 minutes.
- `make handoff`: for each level from its final database, GDS, abstract LEF, Liberty at SS, TT and FF (one corner a session, undriven ports, the final SPEF), the netlist, SPEF and a stand-alone SDC for each mode, under `build/handoff/`; the die's pin order is generated again by `scripts/pin_order.tcl` and compared with `doc/pin_order.csv`. The integration notes are in `doc/integration.rst`.
- `make crumhorn_mshr-routed-eco`: the routed ECO of the top, on the way to its GDS (`flow/lib/routed_eco.tcl` with the repairs in `flow/crumhorn_mshr/eco.tcl` and the clock repairs in `flow/crumhorn_mshr/clock_repair.tcl`), in three rounds (`6_2_eco1`, `6_2_eco2`, `6_2_drt`), each reading the database and extracted parasitics of the stage before, and the constraints after them. A round first delays any clock tap more than 30 ps before the top registers' mean on the extracted wires, takes delay buffers out in front of a partition's clock pin that arrives more than 15 ps after the partitions' median, moves leaf delays stacked on an inner clock buffer in front of its own registers, gives a long register leaf or a leaf whose clock pin slew is over 62 ps at SS copies of its driver, and delays a port register clocked more than 30 ps before the registers' mean; then it repairs slew (on the extracted wires), capacitance, setup and hold (the partitions' clock-to-output arcs at 0.92 early derate in the hold repair), timing the nets it changes on placement estimates, moves only the cells it adds or changes, removes the wires of only the nets whose pins change or move and routes them again incrementally; the final stage fills and extracts `6_2_drt.odb` (run records 12, 14 to 17).
- `make own-checks`, `make test-own-checks`: the scan shift, macro read and size checks on the current databases, the top's drop check on the top's sign-off output, and their bad cases.
- The top's static drop is judged by `scripts/top_ir.py` (`make own-check-ir`) in place of the sign-off command's drop check, whose two items stay open as 'tool:' rows in `signoff/pending`: the command's solver takes each partition's current in at the middle of its full-height supply pins, and so reads 4.24% and 5.31% where the same layout, powers and bumps with the pins cut into 5.4 um pieces read 1.01% and 1.21% on the first-pass layout (1.01% and 1.22% on the whole route); with the pins left whole, the own check reads the command's figures to the digit (runs/09_top_signoff_and_sparser_band.rst, runs/10_top_full_route_and_routed_round.rst).
- `make model`: the protocol model checks, outside CI.
