.PHONY: own-checks own-checks-fault

CHECK_DB ?= $(BUILD)/6_final.odb
CHECK_SPEF ?= $(BUILD)/6_final.spef
OWN_CHECKS := hold_buffers vt_share

# every check runs, and the target fails after them if any failed
own-checks:
	@mkdir -p $(BUILD)/logs
	@failed=""; \
	for corner in slow fast; do \
	    CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=$$corner \
	        $(OPENROAD) -log $(BUILD)/logs/clock_report_$$corner.log flow/check/clock_report.tcl || failed="$$failed clock_report_$$corner"; \
	done; \
	for check in $(OWN_CHECKS); do \
	    CHECK_DB=$(CHECK_DB) $(OPENROAD) -log $(BUILD)/logs/$$check.log flow/check/$$check.tcl || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: passed"

# a check fed a faulty input must fail, and its report must name the
# fault: script, database, SPEF, corner, label, expected text
FAULT_BUILD := $(BUILD)/fault
define reject
	@rm -f $(FAULT_BUILD)/reports/$(1)*.txt
	@if CHECK_DB=$(2) CHECK_SPEF=$(3) CHECK_CORNER=$(4) BUILD_DIR=$(FAULT_BUILD) \
	    $(OPENROAD) -log $(BUILD)/logs/fault_$(1)_$(5).log flow/check/$(1).tcl > /dev/null; then \
	    echo "$(1) passed the fault $(5)"; exit 1; \
	elif ! grep -q "$(6)" $(FAULT_BUILD)/reports/$(1)*.txt; then \
	    echo "$(1) failed on the fault $(5), but its report lacks '$(6)'"; exit 1; \
	else \
	    echo "$(1) rejected the fault $(5), as it must"; \
	fi
endef

# the SPEF fault drops the clock nets, which CTS names clknet_*, also where
# the SPEF maps names to numbers
own-checks-fault:
	@mkdir -p $(BUILD)/logs $(FAULT_BUILD)/reports
	@test -f $(CHECK_DB) || { echo "no database at $(CHECK_DB) to make faults from"; exit 1; }
	@for fault in no_clock_tree slow_sram_clock extra_hold_buffers slvt_cells; do \
	    CHECK_DB=$(CHECK_DB) FAULT=$$fault $(OPENROAD) -log $(BUILD)/logs/fault_$$fault.log flow/check/fault.tcl > /dev/null || exit 1; \
	done
	$(call reject,clock_report,$(FAULT_BUILD)/no_clock_tree.odb,,slow,no_clock_tree,no clock tree)
	$(call reject,clock_report,$(FAULT_BUILD)/slow_sram_clock.odb,,fast,slow_sram_clock,MISS: clk skew)
	$(call reject,hold_buffers,$(FAULT_BUILD)/extra_hold_buffers.odb,,,extra_hold_buffers,MISS: hold buffers)
	$(call reject,vt_share,$(FAULT_BUILD)/slvt_cells.odb,,,slvt_cells,MISS: SLVT share)
	$(call reject,clock_report,$(FAULT_BUILD)/missing.odb,,slow,missing_database,no database at)
	$(call reject,hold_buffers,$(FAULT_BUILD)/missing.odb,,,missing_database,no database at)
	$(call reject,vt_share,$(FAULT_BUILD)/missing.odb,,,missing_database,no database at)
ifeq ($(CHECK_SPEF),)
	@echo "no SPEF given, so the clock report is not fed one without clock nets"
else
	@test -f $(CHECK_SPEF) || { echo "no SPEF at $(CHECK_SPEF) to make faults from"; exit 1; }
	@awk '$$1 ~ /^\*[0-9]+$$/ && $$2 ~ /^clknet/ { clock[$$1] = 1 } \
	    /^\*D_NET/ { skip = ($$2 in clock) || ($$2 ~ /^clknet/) } \
	    !skip { print } \
	    /^\*END/ { skip = 0 }' $(CHECK_SPEF) > $(FAULT_BUILD)/no_clock_nets.spef
	$(call reject,clock_report,$(CHECK_DB),$(FAULT_BUILD)/no_clock_nets.spef,slow,no_clock_nets,clock drivers have no parasitics)
endif
