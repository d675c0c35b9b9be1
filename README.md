# Crumhorn-MSHR

Crumhorn-MSHR is the miss-status holding unit of the eight-bank L1 data cache of one server core. Each L1 bank has its own partition (`mshr_bank`, instances `u_bank0` to `u_bank7`) with a dedicated file of outstanding lines, a counting Bloom filter over the lines it has displaced, and a 16-line fill-and-merge buffer in two 64x64 SRAM macros. The top (`crumhorn_mshr`) holds the 32-entry shared file, the bank arbiter, the L2 request and response channels, the configuration decoder and the BIST controller. It is built hierarchically in ASAP7 for 800 MHz at the SS corner.

![routed partition](runs/mshr_bank_route.png)

![routed top](runs/crumhorn_mshr_route.png)

**Status: the partition is signed off; the top is not.** The RTL is frozen (specification, section RTL freeze). The partition has been routed to GDS, and a full `signoff run signoff/mshr_bank.toml` in every mode ends in SIGNOFF PASS (27 checks passed, runs/signoff/mshr_bank.txt). The top's detailed route now runs all its passes and ends with no markers (five passes in 67 minutes), and a full `signoff run signoff/crumhorn_mshr.toml` in every mode on it (the build of commit 36d8eb2) ends in SIGNOFF OPEN: 25 checks pass, routing, DRC and LVS among them, and every failing item of slack (-35.9 ps setup at SS, -1.4 ps hold at FF), clocks (clock slew at TT), electrical (slew and capacitance) and drop (the tool's two rows) has its row in `signoff/pending` (runs/signoff/crumhorn_mshr.txt, runs/10_top_full_route_and_routed_round.rst). The project's own drop check passes. A timing round on the routed top that mends the clock slew in part is kept off the way to the GDS, since it left setup and hold worse. Open items are listed below.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Misses accepted per bank per cycle in bursts | at least 1.0 | 1.000 | bench `+test=workload` |
| Bank request to shared-file answer | at most 7 cycles | 7 | bench `+test=shared` |
| BIST run of all 16 macros, start packet to last read-back | at most 20,000 cycles | 3,058 | bench `+test=bist` |
| BIST failures reported per macro | each macro alone | a stuck bit, a stuck byte enable and a row alias each flag only their macro | bench `+test=bist` |
| Dedicated match and allocate-or-displace in one cycle | next-cycle miss joins | decided in the second cycle, a miss in the next cycle joins | bench `+test=ordering` |
| Cells, partition (limit twice the plan) | 42,000 | 30,809 routed | runs/06_partition_routed.rst |
| Cells, top's own logic | 34,000 | 30,019 after hold repair on the global routes, placement density 0.25 | runs/09_top_signoff_and_sparser_band.rst |
| Cells, all levels | plan 185,000 | 276,491 (8 partitions of 30,809 routed, top's 30,019 after hold repair) | runs/06_partition_routed.rst, runs/09_top_signoff_and_sparser_band.rst |
| Partition utilization | 54% | 54.4% at placement, 59.2% routed, at 48 by 175 um | runs/02_placement.rst, runs/06_partition_routed.rst |
| Die | about 2.2 to 1 | 504.5 by 234.6 um, 2.15 to 1 | runs/08_top_band_layers_and_route.rst |
| SLVT share, each level | at most 28% | 11.5% partition routed, 13.6% top after hold repair | runs/06_partition_routed.rst, runs/09_top_signoff_and_sparser_band.rst |
| Setup and hold in every mode, partition, extracted | met | +52.1 ps setup at SS, +2.0 ps hold at FF | full `signoff run signoff/mshr_bank.toml` at commit 8516659, runs/signoff/mshr_bank.txt |
| Setup and hold in every mode, top, extracted | met | -35.9 ps setup at SS, -1.4 ps hold at FF, on the whole detailed route | full `signoff run signoff/crumhorn_mshr.toml` on the build of commit 36d8eb2, runs/signoff/crumhorn_mshr.txt, runs/10_top_full_route_and_routed_round.rst |
| Setup and hold in every mode, flat, extracted | met | setup -35.9 ps at SS, hold -42.7 ps at FF across a boundary, on the top's whole detailed route | `scripts/flat_timing.sh` sessions, runs/10_top_full_route_and_routed_round.rst |
| Scan chains balanced within 10% | 10% | 4 chains of 1,262 flops in each partition; 1,604 to 1,605 at the top; all 36 shifted flat on the top's whole detailed route | `scripts/scan_shift.sh`, runs/10_top_full_route_and_routed_round.rst |
| No BIST cell between macro read data and its first register | none | read data drives only register D pins, routed partition | `scripts/check_macro_read.tcl` |
| Static IR drop | 3% (2% top, 1% partition) | partition 0.66%; top 1.01% on VDD and 1.22% on VSS by `scripts/top_ir.py` on the whole route (the sign-off check reads 4.24% and 5.31%, see Use) | runs/06_partition_routed.rst, runs/10_top_full_route_and_routed_round.rst |
| Lines and branches reached | 90% each | 100% and 100% at both levels | `signoff run --only coverage` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 20 of 20 at the top, 29 of 30 and 15 of 20 on the partition's own draw | `signoff run --only mutants` at the top, the full partition run at commit 8516659, doc/verification.rst |

Figures from the bench come from `signoff run` at the top. Layout figures come from the flow's own reports at SS with 5% derates, 10% on the typical-only buffer macros, and 40 ps of setup uncertainty, or from `signoff run` where the run says so. The buffer macros have a typical timing view only, so every timing figure is an estimate on that account too.

## Open

- The top's detailed route is clean: with the clock tree's spacing rule taken off it ran through five passes (9,576, 813, 332, 1 and 0 markers) in 67 minutes on 6 threads, and routing, DRC in the windows drawn and the trace of the GDS pass at sign-off (runs/10_top_full_route_and_routed_round.rst). Setup (-35.9 ps at SS, seven endpoints from `message_bank[2]` into shared-file clock-gate enables) and hold (-1.4 ps at FF, `u_bank2/sh_req_valid` into the arbiter) are open, with their rows in `signoff/pending`.
- The sign-off command's drop check at the top: its solver takes each partition's current in at the middle of each full-height supply pin, which no layout of the partition does, and its settings have no key for it. Tried again with the command at version 1.6d, it read the same figures (runs/10_top_full_route_and_routed_round.rst). Its two items stay open as 'tool:' rows; `scripts/top_ir.py` stands in (see Use).
- Hold across the partition boundary in flat timing: -42.7 ps at FF on the whole route (-42.8 ps on the first pass's wires, -67.4 ps on the old placement's), from the top's `sh_rsv_grant[7]` into bank 7, behind the top's east branch buffer, which drives four partitions' clock pins over about 200 um on the signal layers (63.5 ps), and the partition's first buffer; the top's own sign-off, which times the partition by its timing view, does not see it. A buffer for each partition's clock pin was tried at the clock stage only, with the leaf cuts that were dropped (runs/10_top_full_route_and_routed_round.rst).
- Port budgets: on the whole route at SS each partition's worst port uses 644 to 806 ps outside it, against 540 ps for the bank request inputs (644 to 687 ps) and 600 ps for the L2 ports (`l2rd_valid` into bank 0, 806 ps; `l2fill_data` into banks 1 and 2, 784 and 757 ps). On the first pass's wires the request inputs' overrun came from the hold repair, which strings up to six buffers behind each port to meet a minimum input delay of 0 ps at the registers' mean clock arrival, and the paths meet setup by 376 ps or more; the L2 ports' overrun was not read (runs/flat_timing/func.SS.txt).
- Clock slew at the top: 58 clock pins exceed the 60 ps limit at TT (249 ps at `sh_rsp_addr[31]`). The global router keeps the clock's layers for the tree's inner nets only, so the leaves, whose loads are clock pins, route on the signal layers, much of them on M2 and M3, several times as resistive as the M5 and M6 on which the tree stage estimated them; the worst are leaves of the shared file's answer clock and the fill beat clock spread over 90 to 106 um, and the two partition branches. Electrical: 286 pins exceed the 320 ps slew limit at SS (523 ps at `place6372/Y`) and one its capacitance limit; nets that the global-route stage's repair changes are timed on placement estimates and come out on M2 and M3 (runs/10_top_full_route_and_routed_round.rst).
- Hold at the top's global route: the top's register tree is eleven buffers deep and clocks its west-end registers about 60 ps after the partitions' registers at FF, so hundreds of hold buffers are needed there.
- The routed timing round (`make crumhorn_mshr-route-eco`) is kept off the way to the GDS. It copies the drivers of the clock nets over 50 ps at SS (132 such pins fell to 45) and repairs slew and capacitance on the extracted wires, then routes the whole level again with setup and hold repaired on its global routes; a version that kept the untouched nets' wires left over a million markers in its first detailed-route pass. On the whole route it ended clean but with setup at -44.2 ps and hold at -41.5 ps (scan inputs into the partitions at FF), against -35.9 and -1.4 ps without it; why was not read (runs/10_top_full_route_and_routed_round.rst).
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

- Test command: `bash .ci/run`. It runs `signoff run --only lock,design,bench,coverage,mutants` at the top and `--only lock,design,bench,coverage` at the partition, the four-state reset check and its bad case, the partition's flow through placement with its floorplan and constraint checks, the top's synthesis, and `signoff run --early` at both levels. Mutants run at the top only, where the draw covers the partition's modules too.
- `make signoff`: both levels from the RTL to GDS (partition first, then its routed views, then the top), `signoff run` at each level, the four-state check, the own checks and the flat timing. `make mshr_bank-gds`, `make mshr_bank-views` and `make crumhorn_mshr-gds` stop at each level's GDS, and `make mshr_bank-place` or `make crumhorn_mshr-place` at placement. A stage reruns when the content of its scripts and settings changes or the database before it is newer, and its stamp holds the thread count (6 unless `THREADS` is given; the top's detailed route takes `TOP_ROUTE_THREADS`, 6, whatever `THREADS` says).
- `make own-checks`, `make test-own-checks`: the scan shift, macro read and size checks on the current databases, the top's drop check on the top's sign-off output, and their bad cases.
- The top's static drop is judged by `scripts/top_ir.py` (`make own-check-ir`) in place of the sign-off command's drop check, whose two items stay open as 'tool:' rows in `signoff/pending`: the command's solver takes each partition's current in at the middle of its full-height supply pins, and so reads 4.24% and 5.31% where the same layout, powers and bumps with the pins cut into 5.4 um pieces read 1.01% and 1.21% on the first-pass layout (1.01% and 1.22% on the whole route); with the pins left whole, the own check reads the command's figures to the digit (runs/09_top_signoff_and_sparser_band.rst, runs/10_top_full_route_and_routed_round.rst).
- `make model`: the protocol model checks, outside CI.
