SIM := $(BUILD)/sim
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LOGIC := $(filter-out %_SEQ_RVT_TT_220101.v,$(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v))
KIT_SEQ := $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_EMPTY := $(KIT_MODELS)/empty.v
MACRO_MODELS := $(sort $(wildcard tb/models/*.v))
IVERILOG := iverilog -g2012 -Wno-timescale

XPROP_NETLIST ?= $(BUILD)/1_synth.v

.PHONY: xprop xprop-fault

# cell models
# the kit gives RVT models only, so the LVT names are made from them. the
# flop outputs get 10 ps, so that a flop behind a deeper clock buffer tree
# never takes the value launched on the same edge in a zero-delay run; the
# clock gates keep zero delay.
$(SIM)/cells.v: $(KIT_LOGIC) $(KIT_SEQ) $(KIT_EMPTY) tb/sim.mk
	@mkdir -p $(SIM)
	@test -n "$(KIT_LOGIC)" || { echo "no ASAP7 cell models under $(KIT_MODELS)"; exit 1; }
	sed -E 's/^(\s*buf) (\(QN?, int_fwire_IQN?\);)/\1 #0.01 \2/' $(KIT_SEQ) > $@.seq
	@test $$(grep -c 'buf #0.01 (Q' $@.seq) -gt 20 || { echo "flop outputs not found in $(KIT_SEQ)"; exit 1; }
	cat $(KIT_LOGIC) $(KIT_EMPTY) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $@.tmp
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $@.seq >> $@.tmp
	cat $@.seq >> $@.tmp
	rm $@.seq
	mv $@.tmp $@

SIM_LIBRARY = $(KIT_LOGIC) $(KIT_EMPTY) $(SIM)/cells.v $(MACRO_MODELS)

# four-state simulation
$(SIM)/xprop.vvp: tb/xprop_tb.sv $(XPROP_NETLIST) $(SIM)/cells.v $(MACRO_MODELS)
	$(IVERILOG) -s xprop_tb -o $@ tb/xprop_tb.sv $(XPROP_NETLIST) $(SIM_LIBRARY) > $(SIM)/xprop_compile.log 2>&1 \
	    || { cat $(SIM)/xprop_compile.log; exit 1; }

xprop: $(SIM)/xprop.vvp
	timeout 600 vvp -n $< > $(SIM)/xprop.log 2>&1; status=$$?; cat $(SIM)/xprop.log; \
	    test $$status -eq 0 && grep -q '^XPROP PASS' $(SIM)/xprop.log

# the four-state run must fail with both resets held unknown, and with a
# copy of the netlist in which the merger never sees the core reset because
# the D input of its reset stage is tied low
$(SIM)/xprop_fault.v: $(XPROP_NETLIST)
	@mkdir -p $(SIM)
	sed -E '/\\u_merge_reset\.u_flop /,/\);/ s/\.D\([^)]*\)/.D(1'"'"'b0)/' $< > $@.tmp
	@test $$(grep -c "D(1'b0)" $@.tmp) -eq $$(($$(grep -c "D(1'b0)" $<) + 1)) \
	    || { echo "merger reset stage not found in $<"; exit 1; }
	mv $@.tmp $@

$(SIM)/xprop_fault.vvp: tb/xprop_tb.sv $(SIM)/xprop_fault.v $(SIM)/cells.v $(MACRO_MODELS)
	$(IVERILOG) -s xprop_tb -o $@ tb/xprop_tb.sv $(SIM)/xprop_fault.v $(SIM_LIBRARY) > $(SIM)/xprop_fault_compile.log 2>&1 \
	    || { cat $(SIM)/xprop_fault_compile.log; exit 1; }

xprop-fault: $(SIM)/xprop.vvp $(SIM)/xprop_fault.vvp
	@for run in reset_unknown merger_reset; do \
	    if [ $$run = reset_unknown ]; then image=$(SIM)/xprop.vvp; args=+reset_unknown; \
	    else image=$(SIM)/xprop_fault.vvp; args=; fi; \
	    timeout 600 vvp -n $$image $$args > $(SIM)/xprop_$$run.log 2>&1; status=$$?; \
	    grep '^ERROR' $(SIM)/xprop_$$run.log | head -3; grep '^XPROP' $(SIM)/xprop_$$run.log; \
	    if [ $$status -eq 0 ] || ! grep -q '^XPROP FAIL' $(SIM)/xprop_$$run.log; then \
	        echo "xprop passed or did not finish with the fault $$run"; exit 1; \
	    fi; \
	    echo "xprop rejected the fault $$run, as it must"; \
	done
