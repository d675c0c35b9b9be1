BUILD_ROOT ?= build
OPENROAD ?= openroad
YOSYS ?= yosys
FLOW_TOOLS := $(shell $(OPENROAD) -version 2>/dev/null; $(YOSYS) -V 2>/dev/null)

# sources of each level, from its design description when it has one
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)
RTL_mshr_bank ?= $(or $(call design_files,mshr_bank),$(filter-out rtl/crumhorn_mshr.v,$(wildcard rtl/*.v)))
RTL_crumhorn_mshr ?= $(or $(call design_files,crumhorn_mshr),$(wildcard rtl/*.v))

FLOW_COMMON = flow/lib/platform.tcl flow/lib/flow.tcl
# the back end's own settings of a level are inputs of its stages only (flow/backend.mk, flow/top.mk)
backend_files_mshr_bank = flow/mshr_bank/clock.tcl flow/mshr_bank/route.tcl flow/mshr_bank/eco.tcl
backend_files_crumhorn_mshr = flow/crumhorn_mshr/clock.tcl flow/crumhorn_mshr/route.tcl flow/crumhorn_mshr/eco.tcl \
	flow/crumhorn_mshr/rebalance.tcl flow/crumhorn_mshr/clock_balance.tcl flow/crumhorn_mshr/clock_repair.tcl \
	flow/crumhorn_mshr/slew_repair.tcl flow/crumhorn_mshr/closing_eco.tcl
level_files = $(FLOW_COMMON) $(filter-out $(backend_files_$(1)),$(wildcard flow/$(1)/*.tcl)) $(wildcard constraints/$(1)*.sdc)

# A stage reruns when the content of its inputs changes, never on their dates alone. Each stamp holds a hash of its
# inputs and the tools' versions, and is rewritten only when that hash differs.
define content_stamp
	@mkdir -p $(@D)/logs
	@{ sha256sum $(sort $(1)); echo '$(FLOW_TOOLS) $(THREADS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

stage_env = DESIGN=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) THREADS=$(THREADS)
run_openroad = $(call stage_env,$(1)) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/lib/$(2).tcl \
	> $(BUILD_ROOT)/$(1)/logs/$(2).log 2>&1 || { tail -40 $(BUILD_ROOT)/$(1)/logs/$(2).log; exit 1; }

.PHONY: FORCE
FORCE:

# stages of one level
define level_rules
$(BUILD_ROOT)/$(1)/1_synth.stamp: FORCE
	$$(call content_stamp,$$(RTL_$(1)) flow/lib/synth.tcl flow/lib/platform.tcl flow/$(1)/setup.tcl)

$(BUILD_ROOT)/$(1)/1_synth.v: $(BUILD_ROOT)/$(1)/1_synth.stamp
	$(call stage_env,$(1)) RTL_FILES="$$(RTL_$(1))" $(YOSYS) -c flow/lib/synth.tcl \
		> $(BUILD_ROOT)/$(1)/logs/synth.log 2>&1 || { tail -40 $(BUILD_ROOT)/$(1)/logs/synth.log; exit 1; }
	scripts/check_slvt.tcl $$@

$(BUILD_ROOT)/$(1)/%.stamp: FORCE
	$$(call content_stamp,flow/lib/$$(lastword $$(subst _, ,$$*)).tcl $(call level_files,$(1)) $(2))

$(BUILD_ROOT)/$(1)/2_floorplan.odb: $(BUILD_ROOT)/$(1)/1_synth.v $(BUILD_ROOT)/$(1)/2_floorplan.stamp
	$(call run_openroad,$(1),floorplan)

$(BUILD_ROOT)/$(1)/3_pdn.odb: $(BUILD_ROOT)/$(1)/2_floorplan.odb $(BUILD_ROOT)/$(1)/3_pdn.stamp
	$(call run_openroad,$(1),pdn)

$(BUILD_ROOT)/$(1)/4_scan.odb: $(BUILD_ROOT)/$(1)/3_pdn.odb $(BUILD_ROOT)/$(1)/4_scan.stamp
	$(call run_openroad,$(1),scan)

$(BUILD_ROOT)/$(1)/5_1_gplace.odb: $(BUILD_ROOT)/$(1)/4_scan.odb $(BUILD_ROOT)/$(1)/5_1_gplace.stamp
	$(call run_openroad,$(1),gplace)

$(BUILD_ROOT)/$(1)/5_place.odb: $(BUILD_ROOT)/$(1)/5_1_gplace.odb $(BUILD_ROOT)/$(1)/5_place.stamp
	$(call run_openroad,$(1),place)

$(BUILD_ROOT)/$(1)/6_cts.odb: $(BUILD_ROOT)/$(1)/5_place.odb $(BUILD_ROOT)/$(1)/6_cts.stamp
	$(call run_openroad,$(1),cts)

# a timing round on a database, as in 'make mshr_bank-eco ECO_FROM=6_cts ECO_TO=6_1_eco'
$(1)-eco: $(BUILD_ROOT)/$(1)/$$(ECO_FROM).odb
	ECO_FROM=$$(ECO_FROM) ECO_TO=$$(ECO_TO) $(call run_openroad,$(1),eco)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-eco
$(1)-synth: $(BUILD_ROOT)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD_ROOT)/$(1)/3_pdn.odb
$(1)-place: $(BUILD_ROOT)/$(1)/5_place.odb
$(1)-cts: $(BUILD_ROOT)/$(1)/6_cts.odb
endef

$(eval $(call level_rules,mshr_bank,))

# timing views and abstract of the partition for the top, one corner a session, from the routed partition
# unless another stage is named; each corner's session has its own log, so that make -j runs them side by side
VIEW_SOURCE_mshr_bank ?= 6_final
$(BUILD_ROOT)/mshr_bank/views/mshr_bank_%.lib: $(BUILD_ROOT)/mshr_bank/$(VIEW_SOURCE_mshr_bank).odb $(BUILD_ROOT)/mshr_bank/5_views.stamp
	@mkdir -p $(@D)
	VIEW_SOURCE=$(VIEW_SOURCE_mshr_bank) CORNER=$* $(call stage_env,mshr_bank) $(OPENROAD) -exit -no_init \
		-threads $(THREADS) flow/lib/views.tcl > $(BUILD_ROOT)/mshr_bank/logs/views_$*.log 2>&1 \
		|| { tail -40 $(BUILD_ROOT)/mshr_bank/logs/views_$*.log; exit 1; }

$(BUILD_ROOT)/mshr_bank/views/mshr_bank.lef: $(BUILD_ROOT)/mshr_bank/views/mshr_bank_SS.lib

# The partition's slow view with its port arcs held to the port budgets, scan ports left out, for the top's placement,
# clock, global-route and hold stages (scripts/budget_view.py, flow/top.mk), at the period and setup uncertainty of
# the top's constraints.
$(BUILD_ROOT)/mshr_bank/views/budget_SS.stamp: FORCE
	$(call content_stamp,scripts/budget_view.py)

$(BUILD_ROOT)/mshr_bank/views/budget_SS.lib: $(BUILD_ROOT)/mshr_bank/views/mshr_bank_SS.lib $(BUILD_ROOT)/mshr_bank/views/budget_SS.stamp
	python3 scripts/budget_view.py $< $@ 1250 40 'scan_(in|out)'

.PHONY: mshr_bank-views
mshr_bank-views: $(foreach corner,SS TT FF,$(BUILD_ROOT)/mshr_bank/views/mshr_bank_$(corner).lib) $(BUILD_ROOT)/mshr_bank/views/mshr_bank.lef

# layout picture of a placed level
$(BUILD_ROOT)/%/5_place.png: $(BUILD_ROOT)/%/5_place.odb scripts/layout_image.tcl
	DB=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui scripts/layout_image.tcl \
		> $(BUILD_ROOT)/$*/logs/image.log 2>&1 || { tail -20 $(BUILD_ROOT)/$*/logs/image.log; exit 1; }

.PHONY: mshr_bank-image
mshr_bank-image: $(BUILD_ROOT)/mshr_bank/5_place.png

# checks of a placed level
.PHONY: mshr_bank-check test-checks ci-flow
mshr_bank-check: $(BUILD_ROOT)/mshr_bank/5_place.odb
	DESIGN=mshr_bank DB=$< LEGAL=1 $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	scripts/check_constraints.sh mshr_bank $<

test-checks: $(BUILD_ROOT)/mshr_bank/5_place.odb $(BUILD_ROOT)/mshr_bank/1_synth.v
	scripts/test_checks.sh $^

# The partition from a clean build through placement, then its floorplan and constraint checks. The checks' own
# bad cases run apart, in test-checks.
ci-flow:
	rm -rf build/ci/mshr_bank
	$(MAKE) BUILD_ROOT=build/ci mshr_bank-check

# the top, with the partition's views as a hardened block
PARTITION_VIEWS = $(foreach corner,SS TT FF,$(BUILD_ROOT)/mshr_bank/views/mshr_bank_$(corner).lib) $(BUILD_ROOT)/mshr_bank/views/mshr_bank.lef \
	$(BUILD_ROOT)/mshr_bank/views/budget_SS.lib
$(eval $(call level_rules,crumhorn_mshr,))
$(BUILD_ROOT)/crumhorn_mshr/2_floorplan.odb: $(PARTITION_VIEWS)

.PHONY: crumhorn_mshr-image
crumhorn_mshr-image: $(BUILD_ROOT)/crumhorn_mshr/5_place.png
