DESIGN := pspg
THREADS ?= 4
LANES ?= 4
BUILD ?= build/$(DESIGN)
RTL ?= $(shell jq -r '.files[]' design.json)
FLOW := flow/$(DESIGN)
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
SETTINGS := $(FLOW)/setup.tcl $(FLOW)/rc_layers.tcl $(FLOW_LIB)
SDC ?= constraints/$(DESIGN)_func.sdc

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
export BUILD_DIR := $(BUILD)
export RTL_FILES := $(RTL)
export LANES THREADS
export FUNC_SDC := $(SDC)
PYTHON_EXE ?= $(shell command -v python3)
export QT_QPA_PLATFORM := offscreen

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn global-place place cts global-route route eco final gds hold hold-gds views signoff check-floorplan check-floorplan-fault early clean FORCE

all: place

# the database that the floorplan check and the early sign-off read; CI stops at global placement
CHECKED_STAGE ?= 4_place
export CHECKED_STAGE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
global-place: $(BUILD)/4_1_global.odb
place: $(BUILD)/4_place.odb $(BUILD)/4_place.png
cts: $(BUILD)/5_cts.odb
global-route: $(BUILD)/5_1_global_route.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final.png
gds: $(BUILD)/6_final.gds
hold: $(BUILD)/7_hold.odb $(BUILD)/7_hold.png $(BUILD)/7_hold_changes.png
hold-gds: $(BUILD)/7_hold.gds
views: $(BUILD)/views/MANIFEST.txt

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
	$(call input_sums,$< $(FLOW)/pdn.tcl $(FLOW)/pdn_grid.tcl $(SETTINGS))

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
	STAGE=4_place $(OPENROAD) -gui -log $(BUILD)/logs/4_place_image.log flow/layout_image.tcl

$(BUILD)/tree.sums: $(BUILD)/4_place.odb FORCE
	$(call input_sums,$< $(FLOW)/cts_tree.tcl $(SDC) $(SETTINGS))

$(BUILD)/5_1_tree.odb: $(BUILD)/tree.sums
	$(OPENROAD) -log $(BUILD)/logs/5_1_tree.log $(FLOW)/cts_tree.tcl

$(BUILD)/cts.sums: $(BUILD)/5_1_tree.odb FORCE
	$(call input_sums,$< $(BUILD)/5_1_tree.macro_clocks $(FLOW)/cts.tcl $(SDC) $(SETTINGS))

$(BUILD)/5_cts.odb: $(BUILD)/cts.sums
	$(OPENROAD) -log $(BUILD)/logs/5_cts.log $(FLOW)/cts.tcl

$(BUILD)/global_route.sums: $(BUILD)/5_cts.odb FORCE
	$(call input_sums,$< $(FLOW)/route_global.tcl $(SDC) $(SETTINGS))

$(BUILD)/5_1_global_route.odb: $(BUILD)/global_route.sums
	$(OPENROAD) -log $(BUILD)/logs/5_1_global_route.log $(FLOW)/route_global.tcl

$(BUILD)/route.sums: $(BUILD)/5_1_global_route.odb FORCE
	$(call input_sums,$< $(FLOW)/route.tcl $(SETTINGS))

# the detailed router runs under jemalloc. with the C library's allocator
# the memory that each batch of routing clips frees stays with the process,
# and the first iteration grew to 46.5 GB in run I; with jemalloc it is
# returned after each batch (run L)
JEMALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTER := LD_PRELOAD=$(JEMALLOC) $(OPENROAD)

.PHONY: jemalloc
jemalloc:
	@test -r $(JEMALLOC) || { echo "$(JEMALLOC) is missing: install the libjemalloc2 package"; exit 1; }

$(BUILD)/5_route.odb: $(BUILD)/route.sums | jemalloc
	$(ROUTER) -log $(BUILD)/logs/5_route.log $(FLOW)/route.tcl

# the ECO stage on the routed database, in three parts. first the clock
# edits (route_eco_clock.tcl) from the routed database's extraction, whose
# nets are routed with every other wire held (5_clock); then, from the
# extraction of that database, hold in scan shift by threshold swaps, and
# the functional repair, whose changed nets are routed in the same way
# (5_eco); the final stage reads it. each routing pass runs on at most 8
# threads, and a pass with nothing to route saves its database unchanged.
# after each pass the router's checker reads the saved database afresh
# (check_eco_route.py); a marker between a routed net and another net sends
# the pass round again with both routed, up to four attempts, the last of
# which only reports
ECO_ROUTE = rm -f $(BUILD)/logs/$(2)_route.log $(BUILD)/logs/$(2)_check.log; \
	for attempt in 1 2 3 4; do \
	    ROUTE_ATTEMPT=$$attempt SOURCE_STAGE=$(1) TARGET_STAGE=$(2) NOTHING_TO_ROUTE_OK=1 ANTENNA_REPORT=$(BUILD)/reports/$(2)_antennas.rpt \
	        THREADS=$$(( $(THREADS) < 8 ? $(THREADS) : 8 )) ROUTER_OUT=$(BUILD)/logs/$(2)_route.log LD_PRELOAD=$(JEMALLOC) \
	        openroad -python -no_init -no_splash -exit $(FLOW)/route_eco_hold.py >> $(BUILD)/logs/$(2)_route.log 2>&1 || { tail -20 $(BUILD)/logs/$(2)_route.log; exit 1; }; \
	    TARGET_STAGE=$(2) LAST_CHECK=$$(( attempt == 4 )) THREADS=$$(( $(THREADS) < 8 ? $(THREADS) : 8 )) \
	        openroad -python -no_init -no_splash -exit $(FLOW)/check_eco_route.py >> $(BUILD)/logs/$(2)_check.log 2>&1; status=$$?; \
	    grep -E "^eco (hold )?route( check)?: " $(BUILD)/logs/$(2)_check.log | tail -1; \
	    if [ $$status -eq 0 ]; then break; elif [ $$status -ne 3 ]; then tail -20 $(BUILD)/logs/$(2)_check.log; exit 1; fi; \
	done; \
	grep -E "^eco hold route: |Number of violations" $(BUILD)/logs/$(2)_route.log

$(BUILD)/clock_eco.sums: $(BUILD)/5_route.odb FORCE
	$(call input_sums,$< $(FLOW)/extract.tcl $(FLOW)/eco_procs.tcl $(FLOW)/eco_clock.tcl $(FLOW)/route_eco_clock.tcl $(FLOW)/route_eco_hold.py $(FLOW)/check_eco_route.py $(SDC) $(SETTINGS))

# two rounds: the second reads the first's edits from their extracted wires
# (in run S's first try of one round, the moved branch buffer's siblings
# came out up to 12 ps later than estimated, over the insertion delay)
$(BUILD)/5_clock.odb: $(BUILD)/clock_eco.sums | jemalloc
	STAGE=5_route $(OPENROAD) -log $(BUILD)/logs/5_route_extract.log $(FLOW)/extract.tcl
	ECO_SOURCE=5_route $(OPENROAD) -log $(BUILD)/logs/5_clock_1.log $(FLOW)/route_eco_clock.tcl
	$(call ECO_ROUTE,5_clock_edit,5_clock_1)
	STAGE=5_clock_1 $(OPENROAD) -log $(BUILD)/logs/5_clock_1_extract.log $(FLOW)/extract.tcl
	ECO_SOURCE=5_clock_1 $(OPENROAD) -log $(BUILD)/logs/5_clock.log $(FLOW)/route_eco_clock.tcl
	$(call ECO_ROUTE,5_clock_edit,5_clock)

$(BUILD)/eco.sums: $(BUILD)/5_clock.odb FORCE
	$(call input_sums,$< $(FLOW)/extract.tcl $(FLOW)/eco_procs.tcl $(FLOW)/eco_clock.tcl $(FLOW)/route_eco_shift.tcl $(FLOW)/route_eco.tcl $(FLOW)/route_eco_hold.py $(FLOW)/check_eco_route.py $(SDC) constraints/$(DESIGN)_scan_shift.sdc $(SETTINGS))

# two rounds of the timing sessions, the second on the first's extracted
# wires: in run S's first round, hold that the session had read at +1.1 ps
# on its estimates read -2.3 ps at bank 6's write data on the final extraction
$(BUILD)/5_eco.odb: $(BUILD)/eco.sums | jemalloc
	STAGE=5_clock $(OPENROAD) -log $(BUILD)/logs/5_clock_extract.log $(FLOW)/extract.tcl
	ECO_SOURCE=5_clock $(OPENROAD) -log $(BUILD)/logs/5_eco_1_shift.log $(FLOW)/route_eco_shift.tcl
	ECO_SOURCE=5_clock $(OPENROAD) -log $(BUILD)/logs/5_eco_1.log $(FLOW)/route_eco.tcl
	$(call ECO_ROUTE,5_eco_edit,5_eco_1)
	STAGE=5_eco_1 $(OPENROAD) -log $(BUILD)/logs/5_eco_1_extract.log $(FLOW)/extract.tcl
	ECO_SOURCE=5_eco_1 $(OPENROAD) -log $(BUILD)/logs/5_eco_shift.log $(FLOW)/route_eco_shift.tcl
	ECO_SOURCE=5_eco_1 $(OPENROAD) -log $(BUILD)/logs/5_eco.log $(FLOW)/route_eco.tcl
	$(call ECO_ROUTE,5_eco_edit,5_eco)

$(BUILD)/final.sums: $(BUILD)/5_eco.odb FORCE
	$(call input_sums,$< $(FLOW)/final.tcl $(SDC) $(SETTINGS))

$(BUILD)/6_final.odb: $(BUILD)/final.sums
	$(OPENROAD) -log $(BUILD)/logs/6_final.log $(FLOW)/final.tcl

$(BUILD)/6_final.png: $(BUILD)/6_final.odb flow/layout_image.tcl
	STAGE=6_final $(OPENROAD) -gui -log $(BUILD)/logs/6_final_image.log flow/layout_image.tcl

# the stream: cell layouts from the kit; the fakeram macros have no layout,
# so their cells stay empty. the technology file's LEF paths count from the
# DEF's folder as KLayout resolves it, through any link, so both are given
# by their real paths: in run Q a technology file written for another build
# folder gave a stream without its cells' vias, which only sign-off's lvs saw
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(foreach master,fakeram7_64x256 fakeregfile_128x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(master).lef)
CELL_GDS = $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(KLAYOUT_LEFS) --reference-dir $(realpath $(BUILD)) --map-files

$(BUILD)/6_final.gds $(BUILD)/7_hold.gds: $(BUILD)/%.gds: $(BUILD)/%.odb $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(realpath $(BUILD))/$*.def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(BUILD)/$*.tmp.gds -rd tech_file=$(BUILD)/klayout.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/$*_gds.log 2>&1
	mv $(BUILD)/$*.tmp.gds $@

# the hold-margin ECO on the final database: threshold swaps and hold buffers in scan shift,
# then in the functional mode, one session each at SS, TT and FF on the
# final database's extraction; the routing of the nets that the buffers changed,
# with every other wire held; fill, the netlists and the extraction
ECO_HOLD_SCRIPTS := $(FLOW)/eco_hold.tcl $(FLOW)/eco_hold_procs.tcl $(FLOW)/eco_procs.tcl
$(BUILD)/hold.sums: $(BUILD)/6_final.odb $(BUILD)/6_final.spef FORCE
	$(call input_sums,$(BUILD)/6_final.odb $(BUILD)/6_final.spef $(ECO_HOLD_SCRIPTS) $(SDC) constraints/$(DESIGN)_scan_shift.sdc $(SETTINGS))

$(BUILD)/7_hold_edit.odb: $(BUILD)/hold.sums
	ECO_MODE=scan_shift $(OPENROAD) -log $(BUILD)/logs/7_hold_shift.log $(FLOW)/eco_hold.tcl
	ECO_MODE=func $(OPENROAD) -log $(BUILD)/logs/7_hold_edit.log $(FLOW)/eco_hold.tcl

# the router's memory grows with its threads (run P's whole routing peaked
# at 39.7 GB on 12, this pass at 27.5 GB on 8), so the pass has its own
# thread count, which leaves room for the sign-off run beside it
ECO_ROUTE_THREADS ?= 4
$(BUILD)/hold_route.sums: $(BUILD)/7_hold_edit.odb FORCE
	$(call input_sums,$< $(FLOW)/route_eco_hold.py $(SETTINGS))

$(BUILD)/7_hold_route.odb: $(BUILD)/hold_route.sums | jemalloc
	THREADS=$(ECO_ROUTE_THREADS) ROUTER_OUT=$(BUILD)/logs/7_hold_route.log LD_PRELOAD=$(JEMALLOC) openroad -python -no_init -no_splash -exit \
	    $(FLOW)/route_eco_hold.py > $(BUILD)/logs/7_hold_route.log 2>&1 || { tail -20 $(BUILD)/logs/7_hold_route.log; exit 1; }
	@grep -E "^eco hold route: |Number of violations" $(BUILD)/logs/7_hold_route.log

$(BUILD)/hold_final.sums: $(BUILD)/7_hold_route.odb FORCE
	$(call input_sums,$< $(FLOW)/eco_hold_final.tcl $(FLOW)/eco_hold_procs.tcl $(SETTINGS))

$(BUILD)/7_hold.odb: $(BUILD)/hold_final.sums
	$(OPENROAD) -log $(BUILD)/logs/7_hold.log $(FLOW)/eco_hold_final.tcl
	@for mode in func scan_shift; do \
	    REPORT_STAGE=7_hold REPORT_MODE=$$mode $(OPENROAD) -log $(BUILD)/logs/7_hold_report_$$mode.log $(FLOW)/hold_report.tcl > /dev/null || exit 1; \
	    head -5 $(BUILD)/reports/7_hold_hold_$$mode.txt; \
	done

$(BUILD)/7_hold.spef: $(BUILD)/7_hold.odb
	@test -s $@ || { echo "$@ is missing; the ECO's final session writes it"; exit 1; }

$(BUILD)/7_hold.png: $(BUILD)/7_hold.odb flow/layout_image.tcl
	STAGE=7_hold $(OPENROAD) -gui -log $(BUILD)/logs/7_hold_image.log flow/layout_image.tcl

$(BUILD)/7_hold_changes.png: $(BUILD)/7_hold.odb flow/eco_hold_image.tcl
	$(OPENROAD) -gui -log $(BUILD)/logs/7_hold_changes_image.log flow/eco_hold_image.tcl

# hand-off views: GDS, abstract, netlists, parasitics, constraints and timing
# models by mode and corner, from the routed database and its extraction.
# the hand-off is the hold-margin ECO's database (HANDOFF=6_final gives the
# views of the final database before it)
HANDOFF ?= 7_hold
export HANDOFF_STAGE := $(HANDOFF)
VIEWS := $(BUILD)/views
VIEW_MODES := func scan_shift
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,$(VIEWS)/$(DESIGN)_$(mode)_$(corner).lib))
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v _pg.v .spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) $(VIEW_LIBS) $(VIEWS)/slack.txt $(VIEWS)/clock_report.txt
ROUTED := $(BUILD)/$(HANDOFF).odb $(BUILD)/$(HANDOFF).spef

$(BUILD)/6_final.spef: $(BUILD)/6_final.odb
	@test -s $@ || { echo "$@ is missing; the final stage writes it"; exit 1; }

$(VIEWS)/$(DESIGN).gds: $(BUILD)/$(HANDOFF).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).spef: $(BUILD)/$(HANDOFF).spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v &: $(BUILD)/$(HANDOFF).odb $(FLOW)/views_abstract.tcl $(FLOW)/setup.tcl
	$(OPENROAD) -log $(BUILD)/logs/views_abstract.log $(FLOW)/views_abstract.tcl

$(VIEWS)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(ROUTED) $(FLOW)/views_sdc.tcl $(SETTINGS)
	VIEW_MODE=$* $(OPENROAD) -log $(BUILD)/logs/views_$*_sdc.log $(FLOW)/views_sdc.tcl

$(VIEWS)/$(DESIGN)_%_slow.lib: constraints/$(DESIGN)_%.sdc $(ROUTED) $(FLOW)/views.tcl $(SETTINGS)
	VIEW_MODE=$* VIEW_CORNER=slow $(OPENROAD) -log $(BUILD)/logs/views_$*_slow.log $(FLOW)/views.tcl

$(VIEWS)/$(DESIGN)_%_fast.lib: constraints/$(DESIGN)_%.sdc $(ROUTED) $(FLOW)/views.tcl $(SETTINGS)
	VIEW_MODE=$* VIEW_CORNER=fast $(OPENROAD) -log $(BUILD)/logs/views_$*_fast.log $(FLOW)/views.tcl

$(VIEWS)/slack.txt: $(VIEW_LIBS)
	cat $(VIEW_LIBS:$(VIEWS)/$(DESIGN)_%.lib=$(BUILD)/reports/views_%_slack.txt) > $@

# the clock report of the hand-off: insertion delay at every SRAM and the
# skew between each macro and its neighboring flops, at SS and FF. a corner
# with misses still gives its report, which must end in its verdict.
$(VIEWS)/clock_report.txt: $(ROUTED) flow/check/clock_report.tcl $(SDC) $(SETTINGS)
	@mkdir -p $(@D) $(BUILD)/views_clock/reports
	@for corner in slow fast; do \
	    CHECK_DB=$(BUILD)/$(HANDOFF).odb CHECK_SPEF=$(BUILD)/$(HANDOFF).spef CHECK_CORNER=$$corner BUILD_DIR=$(BUILD)/views_clock \
	        $(OPENROAD) -log $(BUILD)/logs/views_clock_$$corner.log flow/check/clock_report.tcl > /dev/null; \
	    tail -1 $(BUILD)/views_clock/reports/clock_report_$$corner.txt | grep -Eq "^clock report, $$corner corner: (passed|[0-9]+ misses)$$" \
	        || { echo "the clock report at the $$corner corner did not finish"; exit 1; }; \
	done
	{ echo "Pegmatite-SPG clock report, made by flow/check/clock_report.tcl from $(BUILD)/$(HANDOFF).odb and its SPEF at commit $$(git rev-parse --short HEAD)"; \
	  echo; cat $(BUILD)/views_clock/reports/clock_report_slow.txt; echo; cat $(BUILD)/views_clock/reports/clock_report_fast.txt; } > $@

$(VIEWS)/MANIFEST.txt: $(VIEW_FILES) $(FLOW)/views_manifest.py
	$(PYTHON_EXE) $(FLOW)/views_manifest.py --design $(DESIGN) --build $(BUILD) --stage $(HANDOFF) $(VIEW_FILES) > $@

check-floorplan: $(BUILD)/$(CHECKED_STAGE).odb
	CHECK_DB=$< $(OPENROAD) -log $(BUILD)/logs/check_floorplan.log flow/check_floorplan.tcl

# the check must reject a copy of the checked database with one macro turned
# by 90 degrees, one with two pins swapped and one with a signal wire on M8,
# each with its own miss in the log; the target fails if it passes any.
FLOORPLAN_FAULTS := rotate_macro:placed.R90 swap_pins:committed.order wire_above:routed.above
check-floorplan-fault: $(BUILD)/$(CHECKED_STAGE).odb
	@mkdir -p $(BUILD)/fault
	@for entry in $(FLOORPLAN_FAULTS); do \
	    fault=$${entry%%:*}; text=$${entry#*:}; \
	    FAULT=$$fault $(OPENROAD) -log $(BUILD)/logs/fault_$$fault.log flow/floorplan_fault.tcl || exit 1; \
	    if CHECK_DB=$(BUILD)/fault/$$fault.odb $(OPENROAD) -log $(BUILD)/logs/check_floorplan_$$fault.log flow/check_floorplan.tcl; then \
	        echo "check-floorplan passed a database with the fault $$fault"; exit 1; \
	    elif ! grep -q "MISS: .*$$text" $(BUILD)/logs/check_floorplan_$$fault.log; then \
	        echo "check-floorplan failed on the fault $$fault, but its log lacks a miss with '$$text'"; exit 1; \
	    else \
	        echo "check-floorplan rejected the fault $$fault, as it must"; \
	    fi; \
	done

early: $(BUILD)/$(CHECKED_STAGE).odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $< --out build/signoff/$(DESIGN).early

# the whole level from a clean checkout: the layout and its sign-off, the
# hold-margin ECO on its final database and that database's sign-off,
# the hand-off views and the project's own checks of what sign-off does not
# measure. sign-off reads a final database and stream only, so other work
# runs beside each sign-off run: the ECO and the final database's own checks
# beside the first, the views and the ECO's own checks beside the second. the two
# sign-off runs and the ECO's routing each take much of the machine's memory,
# so no two of them overlap. every step runs even when an earlier one fails,
# and the target fails if any did.
SIGNOFF_SCRIPTS ?= check-floorplan check-floorplan-fault own-checks own-checks-fault xprop xprop-fault scan-shift scan-shift-fault
own_checks_of = for check in $(SIGNOFF_SCRIPTS); do \
	    $(MAKE) $$check CHECKED_STAGE=$(1) CHECK_DB=$(BUILD)/$(1).odb CHECK_SPEF=$(BUILD)/$(1).spef \
	        XPROP_NETLIST=$(BUILD)/$(1).v SCAN_NETLIST=$(BUILD)/$(1).v || side=1; \
	done
# SIGNOFF_FLAGS=--record writes both runs' figures to runs/signoff.csv, as a
# new layout's first sign-off must, since the record check compares the
# figures with those of the layout that the file holds
SIGNOFF_FLAGS ?=
signoff: gds
	@mkdir -p $(BUILD)/logs
	@failed=0; date "+signoff: sign-off of the final database and the ECO start at %T"; \
	( side=0; $(MAKE) hold hold-gds || side=1; date "+signoff: the ECO ended at %T"; \
	  $(call own_checks_of,6_final); exit $$side ) > $(BUILD)/logs/signoff_final_side.log 2>&1 & side_pid=$$!; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN) || failed=1; \
	wait $$side_pid || { failed=1; echo "the ECO or the final database's own checks failed (their log follows)"; }; \
	cat $(BUILD)/logs/signoff_final_side.log; \
	date "+signoff: the ECO's sign-off starts at %T"; \
	( side=0; $(MAKE) views || side=1; \
	  $(call own_checks_of,7_hold); exit $$side ) > $(BUILD)/logs/signoff_hold_side.log 2>&1 & side_pid=$$!; \
	signoff run signoff/$(DESIGN)_hold_margin.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_hold_margin || failed=1; \
	wait $$side_pid || { failed=1; echo "views or the ECO's own checks failed (their log follows)"; }; \
	cat $(BUILD)/logs/signoff_hold_side.log; \
	date "+signoff: ended at %T"; \
	exit $$failed

clean:
	rm -rf $(BUILD)

# the test command that CI runs: model self-test, generated cases, the
# function checks of signoff, the flow through global placement with its
# floorplan check, and signoff's early checks on the placed database
SIGNOFF_FUNCTION ?= lock,design,bench,mutants,coverage

.PHONY: check cases
cases:
	python3 model/gen_cases.py

# each step runs even when an earlier one fails, and the last line counts
# the steps that ran and passed
TEST_STEPS := model cases rc-fit function floorplan floorplan-fault early
CHECK_STEPS ?= $(TEST_STEPS)
.PHONY: $(addprefix test-,$(TEST_STEPS))
check:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	    echo "check: $$step"; \
	    if ! echo " $(TEST_STEPS) " | grep -q " $$step "; then failed=$$((failed + 1)); echo "check: $$step is no step of the test command"; \
	    elif $(MAKE) --no-print-directory test-$$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "check: $$step failed"; fi; \
	done; \
	echo "check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

test-model:
	python3 model/test_model.py

test-cases:
	python3 model/gen_cases.py --check

test-rc-fit:
	python3 tests/rc_fit_test.py

test-function:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only $(SIGNOFF_FUNCTION) --out build/signoff/$(DESIGN).function

test-floorplan test-floorplan-fault test-early: test-%:
	$(MAKE) --no-print-directory $(subst floorplan,check-floorplan,$*) CHECKED_STAGE=4_1_global

include tb/sim.mk
include flow/check/checks.mk
