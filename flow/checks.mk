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

.PHONY: own-checks own-check-scan-partition own-check-scan-top own-check-macro-read own-check-size test-own-checks
own-checks: own-check-scan-partition own-check-scan-top own-check-macro-read own-check-size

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

# every bad case of those checks, each expected to fail
test-own-checks:
	$(need_databases)
	OWN_CHECKS_DIR=$(OWN_CHECKS_DIR) scripts/test_own_checks.sh $(OWN_CHECK_PARTITION) $(OWN_CHECK_TOP)
