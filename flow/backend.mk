PYTHON_EXE ?= python3
BANK_DIR = $(BUILD_ROOT)/mshr_bank

# back-end stages of the partition, each stamped with its own settings
$(BANK_DIR)/6_cts.stamp: FORCE
	$(call content_stamp,flow/lib/cts.tcl flow/mshr_bank/clock.tcl $(call level_files,mshr_bank))

$(BANK_DIR)/6_1_grt.stamp: FORCE
	$(call content_stamp,flow/lib/grt.tcl flow/mshr_bank/route.tcl $(call level_files,mshr_bank))

$(BANK_DIR)/6_2_drt.stamp: FORCE
	$(call content_stamp,flow/lib/drt.tcl flow/mshr_bank/route.tcl $(call level_files,mshr_bank))

$(BANK_DIR)/6_1_grt.odb: $(BANK_DIR)/6_cts.odb $(BANK_DIR)/6_1_grt.stamp
	$(call run_openroad,mshr_bank,grt)

$(BANK_DIR)/6_2_drt.odb: $(BANK_DIR)/6_1_grt.odb $(BANK_DIR)/6_2_drt.stamp
	$(call run_openroad,mshr_bank,drt)

# fill, the final database, DEF and netlist, and timing with extracted parasitics
$(BANK_DIR)/6_final.odb: $(BANK_DIR)/6_2_drt.odb $(BANK_DIR)/6_final.stamp
	$(call run_openroad,mshr_bank,final)

$(BANK_DIR)/6_final.def $(BANK_DIR)/6_final.v: $(BANK_DIR)/6_final.odb

# The buffer macros have no layout in the kit and stay empty cells.
# The GDS follows the database, since the DEF that the final stage writes beside it has no recipe of its own. The
# script enters by its content (a stamp), so that a new checkout, which dates every file anew, leaves a signed-off
# GDS alone.
$(BANK_DIR)/6_gds.stamp: FORCE
	$(call content_stamp,flow/lib/gds.py)

$(BANK_DIR)/6_final.gds: $(BANK_DIR)/6_final.odb $(BANK_DIR)/6_gds.stamp
	$(PYTHON_EXE) flow/lib/gds.py $(BANK_DIR)/6_final.def $@ mshr_bank 'fakeregfile_.*' > $(BANK_DIR)/logs/gds.log 2>&1 \
		|| { tail -20 $(BANK_DIR)/logs/gds.log; exit 1; }

$(BANK_DIR)/6_final.png: $(BANK_DIR)/6_final.odb flow/lib/route_image.tcl
	DB=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/lib/route_image.tcl \
		> $(BANK_DIR)/logs/route_image.log 2>&1 || { tail -20 $(BANK_DIR)/logs/route_image.log; exit 1; }

.PHONY: mshr_bank-grt mshr_bank-route mshr_bank-final mshr_bank-gds
mshr_bank-grt: $(BANK_DIR)/6_1_grt.odb
mshr_bank-route: $(BANK_DIR)/6_2_drt.odb
mshr_bank-final: $(BANK_DIR)/6_final.odb $(BANK_DIR)/6_final.png
mshr_bank-gds: $(BANK_DIR)/6_final.gds
