# Bench on the IHP netlist with the kit's own cell models

GATESIM_IHP := build/gatesim_ihp
IHP_NETLIST := build/fhb_ihp/synth.v
IHP_CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
IHP_SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
IHP_KIT_MODELS := $(IHP_CELL_VERILOG)/sg13g2_udp.v $(IHP_CELL_VERILOG)/sg13g2_stdcell.v \
  $(IHP_SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(IHP_SRAM_VERILOG)/RM_IHPSG13_1P_512x32_c2_bm_bist.v
IHP_MODELS := $(subst $(IHP_CELL_VERILOG)/sg13g2_stdcell.v,$(GATESIM_IHP)/sg13g2_stdcell.v,$(IHP_KIT_MODELS))
IHP_BENCH_TOP := $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(IHP_JSON))
IHP_BENCH_FILES := $(filter %_pkg.sv,$(FILES_fhb_ihp)) \
  $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(IHP_JSON))
IHP_FAULT_MODULE := fhb_read_xbar
IHP_FAULT_NET := selected_data[14]

# Verilator, because Icarus does not elaborate the bench (arrays of queues, among others).
# The SRAM model takes its functional view (FUNCTIONAL), which has no timing checks.
# C++ at -O1 builds in less than half the time of the default -Os and runs as fast.
GATESIM_VERILATOR := verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module $(IHP_BENCH_TOP) -o $(IHP_BENCH_TOP) -MAKEFLAGS 'OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1'

.PHONY: check-gatesim-ihp check-gatesim-ihp-test

# The build takes minutes, so a stamp of the inputs' hashes decides when it is redone
$(GATESIM_IHP)/bench.inputs: $(IHP_NETLIST) FORCE
	@mkdir -p $(@D)
	@{ verilator --version; echo "$(PDK_ROOT) $(GATESIM_VERILATOR)"; \
	  sha256sum $(IHP_NETLIST) $(IHP_KIT_MODELS) $(IHP_BENCH_FILES) scripts/gatesim_ihp.mk; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The kit's cell functions read delayed_ copies of their pins, which only the timing
# checks of the specify blocks drive, and Verilator ignores those blocks. The run-time
# copy drops the blocks and reads the pins themselves.
# Verilator updates a flip-flop UDP at once, so a flop behind another on the same edge
# would take the new value. The copy passes each flop's state on through a
# nonblocking assignment.
$(GATESIM_IHP)/sg13g2_stdcell.v: $(GATESIM_IHP)/bench.inputs
	awk '/^[ \t]*specify[ \t]*$$/ { skip = 1 } \
	  /^[ \t]*endspecify[ \t]*$$/ { skip = 0; next } \
	  skip { next } \
	  { gsub(/delayed_/, "") } \
	  /^[ \t]*ihp_dff/ && sub(/\(int_fwire_IQ,/, "(flop_udp,") { \
	    print "\twire flop_udp;"; print "\treg flop_nba;"; print; \
	    print "\talways @(flop_udp) flop_nba <= flop_udp;"; print "\tassign int_fwire_IQ = flop_nba;"; next } \
	  { print }' $(IHP_CELL_VERILOG)/sg13g2_stdcell.v > $@
	! grep -q 'specify\|delayed_' $@
	test $$(grep -c 'flop_nba <=' $@) -eq $$(grep -c '^[[:space:]]*ihp_dff' $(IHP_CELL_VERILOG)/sg13g2_stdcell.v)

$(GATESIM_IHP)/netlist/$(IHP_BENCH_TOP): $(GATESIM_IHP)/bench.inputs $(GATESIM_IHP)/sg13g2_stdcell.v
	rm -rf $(@D)
	$(GATESIM_VERILATOR) -Mdir $(@D) $(IHP_MODELS) $(IHP_NETLIST) $(IHP_BENCH_FILES) > $(GATESIM_IHP)/netlist_build.log 2>&1

check-gatesim-ihp: $(GATESIM_IHP)/netlist/$(IHP_BENCH_TOP)
	timeout 3600 $(PYTHON) scripts/gatesim_runs.py $(IHP_JSON) $< $(GATESIM_IHP)/runs --jobs $(THREADS) | tee $(GATESIM_IHP)/runs.txt
	grep -q '^GATESIM PASS' $(GATESIM_IHP)/runs.txt

# The workload run on a copy of the netlist in which bit 14 of stream 0's read data is inverted
$(GATESIM_IHP)/fault.inputs: $(GATESIM_IHP)/bench.inputs FORCE
	@{ cat $<; echo "$(IHP_FAULT_MODULE) $(IHP_FAULT_NET)"; sha256sum scripts/gatesim_fault.py; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GATESIM_IHP)/fault/$(IHP_BENCH_TOP): $(GATESIM_IHP)/fault.inputs $(GATESIM_IHP)/sg13g2_stdcell.v
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PYTHON) scripts/gatesim_fault.py $(IHP_NETLIST) $(IHP_FAULT_MODULE) '$(IHP_FAULT_NET)' $(@D)/synth.v \
	  | tee $(GATESIM_IHP)/fault.txt
	$(GATESIM_VERILATOR) -Mdir $(@D) $(IHP_MODELS) $(@D)/synth.v $(IHP_BENCH_FILES) > $(GATESIM_IHP)/fault_build.log 2>&1

check-gatesim-ihp-test: $(GATESIM_IHP)/fault/$(IHP_BENCH_TOP)
	cat $(GATESIM_IHP)/fault.txt
	@if timeout 1200 $(PYTHON) scripts/gatesim_runs.py $(IHP_JSON) $< $(GATESIM_IHP)/fault_runs \
	  --only +test=workload > $(GATESIM_IHP)/fault_runs.txt; then \
	  echo "netlist bench passed a netlist with $(IHP_FAULT_NET) inverted"; exit 1; fi
	cat $(GATESIM_IHP)/fault_runs.txt
	grep -m 3 'ERROR at .*: tick [0-9]* stream 0: valid 1 data' $(GATESIM_IHP)/fault_runs/test=workload.log
	! grep 'ERROR at' $(GATESIM_IHP)/fault_runs/test=workload.log | grep -v -m 3 'stream 0: valid 1 data'
