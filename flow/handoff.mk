HANDOFF_DIR = $(BUILD_ROOT)/handoff

# Views of each level for chip integration, from its final database: GDS, abstract LEF, Liberty at SS, TT and FF,
# netlist, SPEF, and an SDC for each mode that stands alone. The top's Liberty is written with the partition's
# views loaded, as a hardened block.
handoff_finals_mshr_bank = $(foreach suffix,odb v spef gds,$(BUILD_ROOT)/mshr_bank/6_final.$(suffix))
handoff_finals_crumhorn_mshr = $(foreach suffix,odb v spef gds,$(BUILD_ROOT)/crumhorn_mshr/6_final.$(suffix)) $(PARTITION_VIEWS)
handoff_scripts = scripts/handoff.sh $(wildcard flow/lib/handoff_*.tcl) $(FLOW_COMMON) flow/$(1)/setup.tcl constraints/$(1).sdc

# The final stage writes the SPEF beside its database.
$(BUILD_ROOT)/mshr_bank/6_final.spef: $(BUILD_ROOT)/mshr_bank/6_final.odb
$(BUILD_ROOT)/crumhorn_mshr/6_final.spef: $(BUILD_ROOT)/crumhorn_mshr/6_final.odb

# A stamp hashes a missing file without a word, so every input is looked for first.
define need_inputs
	@for file in $(1); do test -s $$file || { echo "handoff: FAIL $@ needs $$file, which is missing"; exit 1; }; done
endef

$(HANDOFF_DIR)/mshr_bank/handoff.stamp: $(handoff_finals_mshr_bank)
$(HANDOFF_DIR)/crumhorn_mshr/handoff.stamp: $(handoff_finals_crumhorn_mshr)
$(HANDOFF_DIR)/%/handoff.stamp: FORCE
	$(call need_inputs,$(handoff_finals_$*) $(call handoff_scripts,$*))
	$(call content_stamp,$(handoff_finals_$*) $(call handoff_scripts,$*))

# Each view's time in seconds goes to times.txt, which is written last.
$(HANDOFF_DIR)/mshr_bank/times.txt: $(HANDOFF_DIR)/mshr_bank/handoff.stamp $(handoff_finals_mshr_bank)
$(HANDOFF_DIR)/crumhorn_mshr/times.txt: $(HANDOFF_DIR)/crumhorn_mshr/handoff.stamp $(handoff_finals_crumhorn_mshr)
$(HANDOFF_DIR)/%/times.txt:
	THREADS=$(THREADS) OPENROAD=$(OPENROAD) scripts/handoff.sh $* $(BUILD_ROOT)/$* $(@D)

# The pin order is generated again from the top's database and must equal the committed table.
pin_order_inputs = $(BUILD_ROOT)/crumhorn_mshr/6_final.odb scripts/pin_order.tcl flow/crumhorn_mshr/setup.tcl doc/pin_order.csv

$(HANDOFF_DIR)/crumhorn_mshr/pin_order.stamp: $(BUILD_ROOT)/crumhorn_mshr/6_final.odb FORCE
	$(call need_inputs,$(pin_order_inputs))
	$(call content_stamp,$(pin_order_inputs))

$(HANDOFF_DIR)/crumhorn_mshr/pin_order.csv: $(HANDOFF_DIR)/crumhorn_mshr/pin_order.stamp $(BUILD_ROOT)/crumhorn_mshr/6_final.odb
	@rm -f $@
	DB=$(BUILD_ROOT)/crumhorn_mshr/6_final.odb TABLE=$@.new REFERENCE=doc/pin_order.csv \
		$(OPENROAD) -exit -no_init -threads 1 scripts/pin_order.tcl > $(@D)/logs/pin_order.log 2>&1 \
		|| { tail -5 $(@D)/logs/pin_order.log; exit 1; }
	@mv $@.new $@

.PHONY: handoff
handoff: $(HANDOFF_DIR)/mshr_bank/times.txt $(HANDOFF_DIR)/crumhorn_mshr/times.txt $(HANDOFF_DIR)/crumhorn_mshr/pin_order.csv
