PYTHON_EXE ?= python3
TOP_DIR = $(BUILD_ROOT)/crumhorn_mshr

# The top's placement, clock, global-route and hold stages read the partition's slow view with its port arcs held to
# the port budgets (scripts/budget_view.py), so that their repairs time the top's share of each boundary path against
# its budget: an input must reach the partition's pin by its registers' mean arrival plus the budget, and an output
# leaves the top the budget from that mean. The scan ports keep their own arcs: the top's 500 ps port delays and the
# route across the die leave their budgets out of reach (bank 0's scan_out 235.4 ps over without the view), and
# held to them they took the repairs' effort, the real setup at the end of the hold stage reading -43.5 ps against
# -17.0 without them. From the scan netlist of commit e59c3db to the end of the hold stage, on placement estimates at
# SS with the partition's own views, this left no pin over budget on the L2 read, BIST and shared-file response
# ports, where the stages without the view had left l2rd_valid 315.3 ps over (bank 1) and the BIST write mask 90.1;
# the real setup read -17.0 ps (+24.3 without the view), and the hold stage's own hold -16.0 ps at its margin. The
# banks' request, load and fill ports stay up to 100.9 ps over (75.8 without), in step with how far each partition's
# registers are clocked from the top's, which the routed ECO balances (run record 18). The routed ECO, the final
# stage, sign-off and the hand-off read the partition's own views.
TOP_BUDGET_STAGES = 5_1_gplace 5_place 6_cts 6_1_grt 6_1_hold
$(foreach stage,$(TOP_BUDGET_STAGES),$(TOP_DIR)/$(stage).odb): export PARTITION_BUDGET_VIEW = $(BUILD_ROOT)/mshr_bank/views/budget_SS.lib

# back-end stages of the top, each stamped with its own settings
$(TOP_DIR)/6_cts.stamp: FORCE
	$(call content_stamp,flow/lib/cts.tcl flow/crumhorn_mshr/clock.tcl $(call level_files,crumhorn_mshr))

$(TOP_DIR)/6_1_grt.stamp: FORCE
	$(call content_stamp,flow/lib/grt.tcl flow/crumhorn_mshr/route.tcl $(call level_files,crumhorn_mshr))

$(TOP_DIR)/6_1_grt.odb: $(TOP_DIR)/6_cts.odb $(TOP_DIR)/6_1_grt.stamp
	$(call run_openroad,crumhorn_mshr,grt)

# Hold is repaired on the global routes before the detailed route, which starts from that database.
$(TOP_DIR)/6_1_hold.stamp: FORCE
	$(call content_stamp,flow/lib/hold.tcl flow/crumhorn_mshr/route.tcl flow/crumhorn_mshr/rebalance.tcl \
		flow/crumhorn_mshr/clock_balance.tcl $(call level_files,crumhorn_mshr))

$(TOP_DIR)/6_1_hold.odb: $(TOP_DIR)/6_1_grt.odb $(TOP_DIR)/6_1_hold.stamp
	$(call run_openroad,crumhorn_mshr,hold)

# The detailed route runs on a thread count of its own, which a THREADS given for the other stages does not change,
# since its result depends on it. On 6 threads its first pass took 67 minutes of wall time and 6 h 23 min of
# processor time, against 72 minutes and 9 h 16 min on 12 threads for the layout before it (run records 08, 09):
# the band's slowest tiles set the time, not the thread count.
TOP_ROUTE_THREADS ?= 6
$(TOP_DIR)/6_2_route.stamp: private override THREADS = $(TOP_ROUTE_THREADS)
$(TOP_DIR)/6_2_route.stamp: FORCE
	$(call content_stamp,flow/lib/droute.tcl flow/crumhorn_mshr/route.tcl $(call level_files,crumhorn_mshr))

$(TOP_DIR)/6_2_route.odb: private override THREADS = $(TOP_ROUTE_THREADS)
$(TOP_DIR)/6_2_route.odb: $(TOP_DIR)/6_1_hold.odb $(TOP_DIR)/6_2_route.stamp
	$(call run_openroad,crumhorn_mshr,droute)

# The routed ECO (flow/lib/routed_eco.tcl with the repairs of flow/crumhorn_mshr/eco.tcl, the clock repairs of
# flow/crumhorn_mshr/clock_repair.tcl and the slew repair of flow/crumhorn_mshr/slew_repair.tcl) mends the last setup,
# hold, slew and capacitance misses on the extracted wires of the detailed route: only the cells that the repairs add
# or change move, and only the nets whose pins change are routed again. It runs in three rounds and a closing round,
# each on the extracted wires of the one before, since a round's new and changed nets are timed on estimates until
# they are routed and extracted. On the build of commit bec3d7d the rounds read -8.2,
# +3.2 and +5.9 ps at SS (run record 15); without the estimates, on commit 0a4222f, the first round ended at -144.6 ps
# where its repairs had read +5.0 ps (run record 14). Its detailed route runs on the route's thread count.
eco_inputs = flow/lib/routed_eco.tcl flow/crumhorn_mshr/eco.tcl flow/crumhorn_mshr/clock_balance.tcl \
	flow/crumhorn_mshr/clock_repair.tcl flow/crumhorn_mshr/slew_repair.tcl \
	flow/crumhorn_mshr/route.tcl $(call level_files,crumhorn_mshr)
$(TOP_DIR)/6_2_eco1.stamp $(TOP_DIR)/6_2_eco2.stamp $(TOP_DIR)/6_2_drt.stamp: private override THREADS = $(TOP_ROUTE_THREADS)
$(TOP_DIR)/6_2_eco1.stamp $(TOP_DIR)/6_2_eco2.stamp $(TOP_DIR)/6_2_drt.stamp: FORCE
	$(call content_stamp,$(eco_inputs))

$(TOP_DIR)/6_2_eco1.odb: private override THREADS = $(TOP_ROUTE_THREADS)
$(TOP_DIR)/6_2_eco1.odb: $(TOP_DIR)/6_2_route.odb $(TOP_DIR)/6_2_eco1.stamp
	ECO_FROM=6_2_route ECO_TO=6_2_eco1 $(call run_openroad,crumhorn_mshr,routed_eco)
	@mv $(TOP_DIR)/logs/routed_eco.log $(TOP_DIR)/logs/routed_eco_1.log

$(TOP_DIR)/6_2_eco2.odb: private override THREADS = $(TOP_ROUTE_THREADS)
$(TOP_DIR)/6_2_eco2.odb: $(TOP_DIR)/6_2_eco1.odb $(TOP_DIR)/6_2_eco2.stamp
	ECO_FROM=6_2_eco1 ECO_TO=6_2_eco2 $(call run_openroad,crumhorn_mshr,routed_eco)
	@mv $(TOP_DIR)/logs/routed_eco.log $(TOP_DIR)/logs/routed_eco_2.log

$(TOP_DIR)/6_2_drt.odb: private override THREADS = $(TOP_ROUTE_THREADS)
$(TOP_DIR)/6_2_drt.odb: $(TOP_DIR)/6_2_eco2.odb $(TOP_DIR)/6_2_drt.stamp
	ECO_FROM=6_2_eco2 ECO_TO=6_2_drt $(call run_openroad,crumhorn_mshr,routed_eco)
	@mv $(TOP_DIR)/logs/routed_eco.log $(TOP_DIR)/logs/routed_eco_3.log

# The closing round (the same flow/lib/routed_eco.tcl with the repairs of flow/crumhorn_mshr/closing_eco.tcl) reads
# the last round's extracted wires and changes only what it can time without long estimated wires, or what no path
# of the flow's mode times: delay buffers in a chain in front of a tap, one delay buffer taken out from inside a
# partition's chain, a scan_en feed to the partitions, the hold repair with the partitions' inputs held for flat
# timing, and cell swaps for the partitions' input budgets and for setup (run records 22 and 23). Its database is the
# one that the final stage reads.
close_inputs = flow/lib/routed_eco.tcl flow/crumhorn_mshr/closing_eco.tcl flow/crumhorn_mshr/clock_balance.tcl \
	flow/crumhorn_mshr/clock_repair.tcl flow/crumhorn_mshr/route.tcl $(call level_files,crumhorn_mshr)
$(TOP_DIR)/6_3_close.stamp: private override THREADS = $(TOP_ROUTE_THREADS)
$(TOP_DIR)/6_3_close.stamp: FORCE
	$(call content_stamp,$(close_inputs))

$(TOP_DIR)/6_3_close.odb: private override THREADS = $(TOP_ROUTE_THREADS)
$(TOP_DIR)/6_3_close.odb: $(TOP_DIR)/6_2_drt.odb $(TOP_DIR)/6_3_close.stamp
	ECO_FROM=6_2_drt ECO_TO=6_3_close ECO_SCRIPT=closing_eco.tcl $(call run_openroad,crumhorn_mshr,routed_eco)
	@mv $(TOP_DIR)/logs/routed_eco.log $(TOP_DIR)/logs/routed_eco_close.log

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_3_close.odb $(TOP_DIR)/6_final.stamp
	FINAL_FROM=6_3_close $(call run_openroad,crumhorn_mshr,final)

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v: $(TOP_DIR)/6_final.odb

# Each partition instance takes the partition's routed layout in place of its abstract. The buffer macros inside
# it have no layout in the kit and stay empty cells.
# The GDS follows the database, since the DEF that the final stage writes beside it has no recipe of its own, and
# make would take its date from before that stage ran.
$(TOP_DIR)/6_gds.stamp: FORCE
	$(call content_stamp,flow/lib/gds.py)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(BUILD_ROOT)/mshr_bank/6_final.gds $(TOP_DIR)/6_gds.stamp
	$(PYTHON_EXE) flow/lib/gds.py $(TOP_DIR)/6_final.def $@ crumhorn_mshr 'fakeregfile_.*' \
		$(BUILD_ROOT)/mshr_bank/views/mshr_bank.lef $(BUILD_ROOT)/mshr_bank/6_final.gds \
		> $(TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }

$(TOP_DIR)/6_final.png: $(TOP_DIR)/6_final.odb flow/lib/route_image.tcl
	DB=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/lib/route_image.tcl \
		> $(TOP_DIR)/logs/route_image.log 2>&1 || { tail -20 $(TOP_DIR)/logs/route_image.log; exit 1; }

.PHONY: crumhorn_mshr-grt crumhorn_mshr-hold crumhorn_mshr-route crumhorn_mshr-routed-eco crumhorn_mshr-final crumhorn_mshr-gds
crumhorn_mshr-grt: $(TOP_DIR)/6_1_grt.odb
crumhorn_mshr-hold: $(TOP_DIR)/6_1_hold.odb
crumhorn_mshr-route: $(TOP_DIR)/6_2_route.odb
crumhorn_mshr-routed-eco: $(TOP_DIR)/6_3_close.odb
crumhorn_mshr-final: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.png
crumhorn_mshr-gds: $(TOP_DIR)/6_final.gds
