# The project's own checks, on the latest placed or final database of each level. Neither target rebuilds a
# database: a level that has none fails.
OWN_CHECKS_DIR ?= $(BUILD_ROOT)/own_checks
latest_database = $(lastword $(wildcard $(BUILD_ROOT)/$(1)/5_place.odb $(BUILD_ROOT)/$(1)/6_final.odb))
OWN_CHECK_PARTITION ?= $(call latest_database,mshr_bank)
OWN_CHECK_TOP ?= $(call latest_database,crumhorn_mshr)

define need_databases
	@test -n "$(OWN_CHECK_PARTITION)" || { echo "own-checks: FAIL no placed database of mshr_bank"; exit 1; }
	@test -n "$(OWN_CHECK_TOP)" || { echo "own-checks: FAIL no placed database of crumhorn_mshr"; exit 1; }
endef

.PHONY: own-checks own-check-scan-partition own-check-scan-top own-check-macro-read own-check-size own-check-ir test-own-checks
own-checks: own-check-scan-partition own-check-scan-top own-check-macro-read own-check-size own-check-ir

own-check-scan-partition:
	$(need_databases)
	SCAN_SHIFT_DIR=$(OWN_CHECKS_DIR)/scan_mshr_bank scripts/scan_shift.sh $(OWN_CHECK_PARTITION)

# the top flat with its partitions, so that every chain of the unit is shifted from the top's pins
own-check-scan-top:
	$(need_databases)
	SCAN_SHIFT_DIR=$(OWN_CHECKS_DIR)/scan_crumhorn_mshr scripts/scan_shift.sh $(OWN_CHECK_TOP) $(OWN_CHECK_PARTITION)

own-check-macro-read:
	$(need_databases)
	DB=$(OWN_CHECK_PARTITION) $(OPENROAD) -exit -no_init scripts/check_macro_read.tcl

own-check-size:
	$(need_databases)
	PARTITION_DB=$(OWN_CHECK_PARTITION) TOP_DB=$(OWN_CHECK_TOP) $(OPENROAD) -exit -no_init scripts/check_size.tcl

# The top's static drop with each partition's current spread along its supply pins, on the top's sign-off output
# (layout, instance powers) and the partition's power figure. It stands in for the sign-off drop check, which takes
# a partition's current in at the middle of each pin (README, Open).
TOP_SIGNOFF_DIR ?= $(BUILD_ROOT)/signoff/crumhorn_mshr
PARTITION_SIGNOFF_DIR ?= $(BUILD_ROOT)/signoff/mshr_bank
own-check-ir:
	python3 scripts/top_ir.py $(TOP_SIGNOFF_DIR) $(PARTITION_SIGNOFF_DIR) $(BUILD_ROOT)/mshr_bank/views/mshr_bank.lef \
		signoff/crumhorn_mshr.toml $(OWN_CHECKS_DIR)/top_ir

# every bad case of those checks, each expected to fail
test-own-checks:
	$(need_databases)
	@mkdir -p $(OWN_CHECKS_DIR)/cases
	@DB=$(OWN_CHECK_TOP) TABLE=$(OWN_CHECKS_DIR)/cases/pin_order_swapped.csv REFERENCE=tests/cases/pin_order_swapped.csv \
		$(OPENROAD) -exit -no_init -threads 1 scripts/pin_order.tcl > $(OWN_CHECKS_DIR)/cases/pin_order_swapped.log 2>&1; \
		if [ $$? -ne 0 ] && grep -q "differ from" $(OWN_CHECKS_DIR)/cases/pin_order_swapped.log; then \
			echo "test_own_checks: ok   pin_order_swapped fails: $$(grep -m1 FAIL $(OWN_CHECKS_DIR)/cases/pin_order_swapped.log)"; \
		else echo "test_own_checks: FAIL pin_order_swapped should fail with 'differ from'"; exit 1; fi
	OWN_CHECKS_DIR=$(OWN_CHECKS_DIR) TOP_SIGNOFF_DIR=$(TOP_SIGNOFF_DIR) PARTITION_SIGNOFF_DIR=$(PARTITION_SIGNOFF_DIR) \
		scripts/test_own_checks.sh $(OWN_CHECK_PARTITION) $(OWN_CHECK_TOP)
