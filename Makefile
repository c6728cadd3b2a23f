DESIGN := pspg
THREADS ?= 4
LANES ?= 4
BUILD ?= build/$(DESIGN)
RTL ?= $(shell jq -r '.files[]' design.json)
FLOW := flow/$(DESIGN)
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
SETTINGS := $(FLOW)/setup.tcl $(FLOW_LIB)
SDC ?= constraints/$(DESIGN)_func.sdc

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
export BUILD_DIR := $(BUILD)
export RTL_FILES := $(RTL)
export LANES THREADS
export FUNC_SDC := $(SDC)
export QT_QPA_PLATFORM := offscreen

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn global-place place check-floorplan check-floorplan-fault early clean FORCE

all: place

# the database that the floorplan check and the early sign-off read; CI stops at global placement
CHECKED_STAGE ?= 4_place
export CHECKED_STAGE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
global-place: $(BUILD)/4_1_global.odb
place: $(BUILD)/4_place.odb $(BUILD)/4_place.png

# a stage reruns only when the content of its inputs changes. each stage
# depends on a list of sha256 sums that is rewritten only when a sum differs,
# so a rebuilt but identical upstream result stops the chain there.
define input_sums
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@{ sha256sum $(1); echo "LANES=$(LANES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(notdir $@)) changed"; fi
endef

$(BUILD)/synth.sums: FORCE
	$(call input_sums,$(RTL) $(FLOW)/synth.tcl $(FLOW)/setup.tcl)

$(BUILD)/1_synth.v: $(BUILD)/synth.sums
	yosys -q -l $(BUILD)/logs/1_synth.log -c $(FLOW)/synth.tcl
	mv $@.tmp $@

$(BUILD)/floorplan.sums: $(BUILD)/1_synth.v FORCE
	$(call input_sums,$< $(FLOW)/floorplan.tcl $(FLOW)/pins.tcl $(SETTINGS))

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.sums
	$(OPENROAD) -log $(BUILD)/logs/2_floorplan.log $(FLOW)/floorplan.tcl

$(BUILD)/pdn.sums: $(BUILD)/2_floorplan.odb FORCE
	$(call input_sums,$< $(FLOW)/pdn.tcl $(SETTINGS))

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.sums
	$(OPENROAD) -log $(BUILD)/logs/3_pdn.log $(FLOW)/pdn.tcl

$(BUILD)/global_place.sums: $(BUILD)/3_pdn.odb FORCE
	$(call input_sums,$< $(FLOW)/global_place.tcl $(SDC) $(SETTINGS))

$(BUILD)/4_1_global.odb: $(BUILD)/global_place.sums
	$(OPENROAD) -log $(BUILD)/logs/4_1_global.log $(FLOW)/global_place.tcl

$(BUILD)/place.sums: $(BUILD)/4_1_global.odb FORCE
	$(call input_sums,$< $(FLOW)/place.tcl $(SDC) $(SETTINGS))

$(BUILD)/4_place.odb: $(BUILD)/place.sums
	$(OPENROAD) -log $(BUILD)/logs/4_place.log $(FLOW)/place.tcl

$(BUILD)/4_place.png: $(BUILD)/4_place.odb flow/layout_image.tcl
	STAGE=4_place $(OPENROAD) -log $(BUILD)/logs/4_place_image.log flow/layout_image.tcl

check-floorplan: $(BUILD)/$(CHECKED_STAGE).odb
	CHECK_DB=$< $(OPENROAD) -log $(BUILD)/logs/check_floorplan.log flow/check_floorplan.tcl

# the check must reject a copy of the placed database with one macro turned
# by 90 degrees, and one with two pins swapped; the target fails if it
# passes either.
check-floorplan-fault: $(BUILD)/$(CHECKED_STAGE).odb
	@mkdir -p $(BUILD)/fault
	@for fault in rotate_macro swap_pins; do \
	    FAULT=$$fault $(OPENROAD) -log $(BUILD)/logs/fault_$$fault.log flow/floorplan_fault.tcl || exit 1; \
	    if CHECK_DB=$(BUILD)/fault/$$fault.odb $(OPENROAD) -log $(BUILD)/logs/check_floorplan_$$fault.log flow/check_floorplan.tcl; then \
	        echo "check-floorplan passed a database with the fault $$fault"; exit 1; \
	    else \
	        echo "check-floorplan rejected the fault $$fault, as it must"; \
	    fi; \
	done

early: $(BUILD)/$(CHECKED_STAGE).odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $< --out build/signoff/$(DESIGN).early

clean:
	rm -rf $(BUILD)

# the test command that CI runs: model self-test, generated cases, the
# function checks of signoff, the flow through global placement with its
# floorplan check, and signoff's early checks on the placed database
SIGNOFF_FUNCTION ?= lock,design,bench,mutants

.PHONY: check cases
cases:
	python3 model/gen_cases.py

check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only $(SIGNOFF_FUNCTION) --out build/signoff/$(DESIGN).function
	$(MAKE) check-floorplan check-floorplan-fault early CHECKED_STAGE=4_1_global
	@echo "check: 6 passed, 0 failed"

include flow/check/checks.mk
