# Crumhorn-MSHR

Crumhorn-MSHR is the miss-status holding unit of the eight-bank L1 data cache of one server core. Each L1 bank has its own partition (`mshr_bank`, instances `u_bank0` to `u_bank7`) with a dedicated file of outstanding lines, a counting Bloom filter over the lines it has displaced, and a 16-line fill-and-merge buffer in two 64x64 SRAM macros. The top (`crumhorn_mshr`) holds the 32-entry shared file, the bank arbiter, the L2 request and response channels, the configuration decoder and the BIST controller. It is built hierarchically in ASAP7 for 800 MHz at the SS corner.

![routed partition](runs/mshr_bank_route.png)

![routed top](runs/crumhorn_mshr_route.png)

**Status: the partition is signed off; the top is not.** The RTL is frozen (specification, section RTL freeze); after freeze the top's second fill stage was copied once for each pair of partitions, with the same cycles at every port, for the fill ports' budget (run record 11). The partition has been routed to GDS, and a full `signoff run signoff/mshr_bank.toml` in every mode ends in SIGNOFF PASS (27 checks passed, runs/signoff/mshr_bank.txt). The top has been rebuilt by data flow, with its bank, fill, L2 and control registers in placement regions and a clock trunk with a driver at each partition's clock pin, on partition views that now carry the wires' parasitics (run record 11). Its route, the build of commit 024ba47, ends clean after eight passes with 2,916 hold buffers against 9,030 before, and `signoff run` on it with the timing, clock and electrical checks reads setup -162.6 ps at SS on the arbiter's path into the granted message and hold -7.9 ps at FF. DRC, LVS, the drop check and the function checks were not run on it; the last full sign-off of the top in every mode, SIGNOFF OPEN with 25 checks passed, is of the older layout (runs/signoff/crumhorn_mshr.txt, run record 10). Changes judged at the hold stage that take the arbiter's path from -156.7 to -39.2 ps are committed for the next build. Open items are listed below.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Misses accepted per bank per cycle in bursts | at least 1.0 | 1.000 | bench `+test=workload`, `bash .ci/run` on a clean clone at commit 409b88c |
| Bank request to shared-file answer | at most 7 cycles | 7 | bench `+test=shared`, `bash .ci/run` on a clean clone at commit 409b88c |
| BIST run of all 16 macros, start packet to last read-back | at most 20,000 cycles | 3,058 | bench `+test=bist`, `bash .ci/run` on a clean clone at commit 409b88c |
| BIST failures reported per macro | each macro alone | a stuck bit, a stuck byte enable and a row alias each flag only their macro | bench `+test=bist`, `bash .ci/run` on a clean clone at commit 409b88c |
| Dedicated match and allocate-or-displace in one cycle | next-cycle miss joins | decided in the second cycle, a miss in the next cycle joins | bench `+test=ordering`, `bash .ci/run` on a clean clone at commit 409b88c |
| Cells, partition (limit twice the plan) | 42,000 | 30,809 routed | the partition's routed build, signed off at commit 8516659, runs/06_partition_routed.rst |
| Cells, top's own logic | 34,000 | 31,330 after hold repair on the global routes, regions and clock trunk, build of commit 024ba47 | runs/11_top_by_data_flow.rst |
| Cells, all levels | plan 185,000 | 277,802 (8 partitions of 30,809 routed, top's 31,330 after hold repair) | partition at commit 8516659, top build of commit 024ba47; runs/06_partition_routed.rst, runs/11_top_by_data_flow.rst |
| Partition utilization | 54% | 54.4% at placement, 59.2% routed, at 48 by 175 um | routed build signed off at commit 8516659; runs/02_placement.rst, runs/06_partition_routed.rst |
| Die | about 2.2 to 1 | 504.5 by 234.6 um, 2.15 to 1 (118,363 um2 against the outline goal of 118,400) | `signoff run --only ... size,goals` on the build of commit 024ba47, runs/signoff/crumhorn_mshr_024ba47.txt, runs/08_top_band_layers_and_route.rst |
| SLVT share, each level | at most 28% | 11.5% partition routed, 11.2% top after hold repair | partition at commit 8516659, top build of commit 024ba47; runs/06_partition_routed.rst, runs/11_top_by_data_flow.rst |
| Setup and hold in every mode, partition, extracted | met | +52.1 ps setup at SS, +2.0 ps hold at FF | full `signoff run signoff/mshr_bank.toml` at commit 8516659, runs/signoff/mshr_bank.txt |
| Setup and hold in every mode, top, extracted | met | -162.6 ps setup at SS (285 endpoints), -7.9 ps hold at FF (16 endpoints), on the whole detailed route of the build of commit 024ba47; -35.9 and -1.4 ps on the older layout | `signoff run --only` with the timing, clock and electrical checks on that build, runs/11_top_by_data_flow.rst; full run on the build of commit 36d8eb2, runs/signoff/crumhorn_mshr.txt |
| Setup and hold in every mode, flat, extracted | met | build of commit 024ba47: setup -162.6 ps at SS (-79.9 ps across a boundary), hold +12.4 ps at SS and -9.4 ps at FF across a boundary (die request port into bank 3; -42.7 ps on the older layout), -3.5 ps in shift at FF | `scripts/flat_timing.sh`, runs/flat_timing/, runs/11_top_by_data_flow.rst |
| Scan chains balanced within 10% | 10% | 4 chains of 1,262 flops in each partition; 1,704 to 1,705 at the top; all 36 shifted flat on the whole route of the build of commit 024ba47 | `make own-check-scan-top`, runs/11_top_by_data_flow.rst |
| No BIST cell between macro read data and its first register | none | 128 read data bits of 2 macros drive 128 register D pins and nothing else | `make own-check-macro-read` on the routed partition of commit 8516659, run at commit 409b88c |
| Static IR drop | 3% (2% top, 1% partition) | partition 0.66%; top 1.01% on VDD and 1.22% on VSS by `scripts/top_ir.py` on the whole route of the build of commit 36d8eb2 (the sign-off check reads 4.24% and 5.31%, see Use); not run on the build of commit 024ba47 | partition sign-off at commit 8516659, runs/06_partition_routed.rst, runs/10_top_full_route_and_routed_round.rst |
| Lines and branches reached | 90% each | 100% and 100% at both levels (911 and 393 points at the top, 551 and 253 in the partition) | `signoff run --only coverage`, `bash .ci/run` on a clean clone at commit 409b88c |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 20 of 20 at the top, 29 of 30 and 15 of 20 on the partition's own draw | `signoff run --only mutants` at the top, `bash .ci/run` on a clean clone at commit 409b88c; the full partition run at commit 8516659, doc/verification.rst |

Figures from the bench come from `signoff run` at the top. Layout figures come from the flow's own reports at SS with 5% derates, 10% on the typical-only buffer macros, and 40 ps of setup uncertainty, or from `signoff run` where the run says so. The buffer macros have a typical timing view only, so every timing figure is an estimate on that account too.

## Open

- Top setup and hold on the build of commit 024ba47: -162.6 ps at SS on 285 endpoints, the worst on the arbiter's path from its round robin into the granted message, and -7.9 ps at FF on 16 endpoints into the same registers. With the message input buffers held over their partitions, the grant goes out to every bank and the chosen message comes back across the band in one cycle, and the round robin was clocked about 150 ps after the message registers behind their shallow gate. The committed flow leaves the buffers to the placer, delays clock gates to their tap's ungated registers, and repairs setup again on the hold stage's own global routes: -39.2 ps at the hold stage, not yet routed (run record 11). Its worst paths then run from the `l2_req_ready` port, whose 680 ps input delay counts from a reference register clocked at 611.6 ps against a mean of about 480 ps; that choice of reference was not read further.
- The routed ECO (`make crumhorn_mshr-routed-eco`) repaired the routed top on its extracted wires to +5.9 ps setup and +5.0 ps hold, with 508 slew violations repaired, but its incremental detailed route with the other nets' wires kept reported 882,909 markers at 30% of its first pass and was stopped. An incremental global route started from the routed database, without a whole global route first, is the next thing to try (run record 11). It stays off the way to the GDS.
- Electrical, build of commit 024ba47: 343 pins over the 320 ps slew limit at SS (597 ps at worst) and 5 over their capacitance limit (115.6 fF against 92.16).
- Port budgets in flat timing (func at SS, build of commit 024ba47): the L2 read and fill ports now meet their 600 ps (757 to 806 ps before the pair fill stages and the read holders over the partitions). The shared file's broadcast responses use up to 887.5 ps into banks 0 to 2, the BIST controller's outputs in the east column up to 856 ps into bank 0, the bank request inputs 570 to 632 ps against 540, and the scan ports 638 to 744 ps against 600 (runs/flat_timing/func.SS.txt).
- Clock balance: the taps and partitions are balanced at SS (-25 to +10 ps at the clock stage); at FF the partitions' own trees, all buffers, shrink more than the top's trunk and sit 16 to 26 ps after the top's registers, and flat hold at FF misses by 9.4 ps from the die's request port `b3_req_addr[24]` into bank 3. A balance point between the corners was not tried.
- The partition's sign-off report names the top's RTL among its inputs, so after the fill stage's copies the top's `levels` check fails until the partition is signed off again; its layout did not change, and that run was not made.
- Not run on the build of commit 024ba47: DRC, LVS, routing, the grid and drop checks, the function checks, and the own drop check. Their last results are those of the older layout. The scan shift (all 36 chains) and size checks passed on it. `make signoff` from a clean checkout has not been run end to end.
- The sign-off command's drop check at the top: its solver takes each partition's current in at the middle of each full-height supply pin, which no layout of the partition does, and its settings have no key for it. Tried again with the command at version 1.6d, it read the same figures on the older layout (runs/10_top_full_route_and_routed_round.rst). Its two items stay open as 'tool:' rows; `scripts/top_ir.py` stands in (see Use).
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

- Test command: `bash .ci/run` (785 s, 9 of 9 steps passing, on a clean clone with an empty HOME at commit 409b88c). It runs three chains side by side on at most 14 threads: `signoff run --only lock,design,bench,coverage,mutants` at the top; `--only lock,design,bench,coverage` at the partition, the four-state reset check and its bad case, the bench's bad case (a fill beat one cycle late, `tb/bench_bad_case.sh`), the top's synthesis and `signoff run --early` at the top; and the partition's flow through placement with its floorplan and constraint checks and `signoff run --early` at the partition. Mutants run at the top only, where the draw covers the partition's modules too.
- `make signoff`: both levels from the RTL to GDS (partition first, then its routed views, then the top), the hand-off views, `signoff run` at each level, the four-state check, the own checks and the flat timing. `make mshr_bank-gds`, `make mshr_bank-views` and `make crumhorn_mshr-gds` stop at each level's GDS, and `make mshr_bank-place` or `make crumhorn_mshr-place` at placement. A stage reruns when the content of its scripts and settings changes or the database before it is newer, and its stamp holds the thread count (6 unless `THREADS` is given; the top's detailed route takes `TOP_ROUTE_THREADS`, 6, whatever `THREADS` says).
- `make handoff`: for each level from its final database, GDS, abstract LEF, Liberty at SS, TT and FF (one corner a session, undriven ports, the final SPEF), the netlist, SPEF and a stand-alone SDC for each mode, under `build/handoff/`; the die's pin order is generated again by `scripts/pin_order.tcl` and compared with `doc/pin_order.csv`. The integration notes are in `doc/integration.rst`.
- `make crumhorn_mshr-routed-eco`: a timing ECO on the routed top (`flow/lib/routed_eco.tcl` with the repairs in `flow/crumhorn_mshr/eco.tcl`), which moves only the cells it adds or changes and routes again only the nets whose pins change. It is not yet on the way to the GDS.
- `make own-checks`, `make test-own-checks`: the scan shift, macro read and size checks on the current databases, the top's drop check on the top's sign-off output, and their bad cases.
- The top's static drop is judged by `scripts/top_ir.py` (`make own-check-ir`) in place of the sign-off command's drop check, whose two items stay open as 'tool:' rows in `signoff/pending`: the command's solver takes each partition's current in at the middle of its full-height supply pins, and so reads 4.24% and 5.31% where the same layout, powers and bumps with the pins cut into 5.4 um pieces read 1.01% and 1.21% on the first-pass layout (1.01% and 1.22% on the whole route); with the pins left whole, the own check reads the command's figures to the digit (runs/09_top_signoff_and_sparser_band.rst, runs/10_top_full_route_and_routed_round.rst).
- `make model`: the protocol model checks, outside CI.
