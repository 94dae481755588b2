# Four-state reset check and scan shift simulation

OWNCHECK := build/owncheck
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
CELL_MODELS := $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(OWNCHECK)/sram_model.v
SCAN_DB ?= build/fhb/3_place.odb
SCAN_CUT_CHAIN ?= 1

.PHONY: check-x check-x-test check-scan check-scan-test

# The macro model uses its memory before declaring it, which Icarus rejects,
# so a run-time copy declares it first and silences the access messages.
$(OWNCHECK)/sram_model.v: FORCE
	@mkdir -p $(@D)
	sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
	  -e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
	  -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $(SRAM_VERILOG) > $@
	grep -q '^reg \[DATA_WIDTH-1:0\] mem' $@

# Four-state reset check on the RTL
check-x: $(OWNCHECK)/sram_model.v
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s fhb_x_check -o $(OWNCHECK)/x_check.vvp \
	  $(CELL_MODELS) $(FILES_fhb) scripts/x_check.sv
	timeout 600 vvp -n $(OWNCHECK)/x_check.vvp | tee $(OWNCHECK)/x_check.txt
	grep -qx 'X-CHECK PASS' $(OWNCHECK)/x_check.txt

# The same check on a copy of the top whose scan_out tie-off is removed
check-x-test: $(OWNCHECK)/sram_model.v
	@mkdir -p $(OWNCHECK)/broken
	sed '/assign scan_out = /d' rtl/fhb.sv > $(OWNCHECK)/broken/fhb.sv
	! cmp -s rtl/fhb.sv $(OWNCHECK)/broken/fhb.sv
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s fhb_x_check -o $(OWNCHECK)/x_check_broken.vvp \
	  $(CELL_MODELS) $(filter-out rtl/fhb.sv,$(FILES_fhb)) $(OWNCHECK)/broken/fhb.sv scripts/x_check.sv
	@if timeout 600 vvp -n $(OWNCHECK)/x_check_broken.vvp > $(OWNCHECK)/x_check_test.txt 2>&1; then \
	  echo "x check passed a top with scan_out undriven"; exit 1; fi
	grep -m 3 'X-CHECK FAIL scan_out' $(OWNCHECK)/x_check_test.txt

# Scan shift through every chain of the placed database
$(OWNCHECK)/fhb_scan.v: FORCE
	@mkdir -p $(@D)
	rm -f $@ $(OWNCHECK)/scan_lengths.txt $(OWNCHECK)/scan_cuts.txt
	SCAN_CHECK_DB=$(SCAN_DB) SCAN_CHECK_DIR=$(OWNCHECK) \
	  openroad -threads 4 -no_init -exit scripts/scan_check.tcl | tee $(OWNCHECK)/scan_trace.txt
	test -s $@ && test -s $(OWNCHECK)/scan_lengths.txt

check-scan: $(OWNCHECK)/fhb_scan.v $(OWNCHECK)/sram_model.v
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s fhb_scan_check -o $(OWNCHECK)/scan_check.vvp \
	  $(CELL_MODELS) $(OWNCHECK)/fhb_scan.v scripts/scan_check.sv
	timeout 1200 vvp -n $(OWNCHECK)/scan_check.vvp $$(cat $(OWNCHECK)/scan_lengths.txt) | tee $(OWNCHECK)/scan_check.txt
	grep -qx 'SCAN-CHECK PASS' $(OWNCHECK)/scan_check.txt

# The same shift on a copy of the netlist with one scan input tied low
check-scan-test: $(OWNCHECK)/fhb_scan.v $(OWNCHECK)/sram_model.v
	$(PYTHON) -c 'import sys; \
	  chain, flop, net = next(line.split() for line in open(sys.argv[1]) if line.split()[0] == sys.argv[2]); \
	  text = open(sys.argv[3]).read(); pin = ".SCD(%s)" % net; \
	  assert text.count(pin) == 1, pin; \
	  open(sys.argv[4], "w").write(text.replace(pin, ".SCD(1'"'"'b0)")); \
	  print("chain", chain, "cut at", flop, net)' \
	  $(OWNCHECK)/scan_cuts.txt $(SCAN_CUT_CHAIN) $(OWNCHECK)/fhb_scan.v $(OWNCHECK)/fhb_scan_cut.v
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s fhb_scan_check -o $(OWNCHECK)/scan_check_cut.vvp \
	  $(CELL_MODELS) $(OWNCHECK)/fhb_scan_cut.v scripts/scan_check.sv
	@if timeout 1200 vvp -n $(OWNCHECK)/scan_check_cut.vvp $$(cat $(OWNCHECK)/scan_lengths.txt) \
	  > $(OWNCHECK)/scan_check_test.txt 2>&1; then echo "scan check passed a cut chain"; exit 1; fi
	grep 'SCAN-CHECK FAIL chain $(SCAN_CUT_CHAIN) ' $(OWNCHECK)/scan_check_test.txt

# Floorplan check on a copy of the placed database with bank 0 turned round
.PHONY: check-floorplan-test check-clock-test
check-floorplan-test: $(PNR_BUILD)/3_place.odb
	@mkdir -p $(OWNCHECK)
	BREAK_IN=$< BREAK_OUT=$(OWNCHECK)/floorplan_broken.odb BREAK_WHAT=orientation \
	  $(OPENROAD) -no_init -exit scripts/break_layout.tcl > $(OWNCHECK)/floorplan_break.log 2>&1
	@if $(PNR_ENV) PLACED_DB=$(OWNCHECK)/floorplan_broken.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(OWNCHECK)/floorplan_test.txt 2>&1; then echo "floorplan check passed a turned bank"; exit 1; fi
	grep -m 2 'FAIL: g_bank\\\[0\\\].u_bank/u_macro faces' $(OWNCHECK)/floorplan_test.txt

# Clock report on a copy of the clock-tree database with bank 0's clk0 on the port buffer
check-clock-test: $(PNR_BUILD)/4_cts.odb
	@mkdir -p $(OWNCHECK)
	BREAK_IN=$< BREAK_OUT=$(OWNCHECK)/clock_broken.odb BREAK_WHAT=macro_clock \
	  $(OPENROAD) -no_init -exit scripts/break_layout.tcl > $(OWNCHECK)/clock_break.log 2>&1
	@if $(PNR_ENV) CLOCK_DB=$(OWNCHECK)/clock_broken.odb CLOCK_SPEF= $(OPENROAD) -threads 4 -no_init -exit \
	  scripts/clock_report.tcl > $(OWNCHECK)/clock_test.txt 2>&1; then echo "clock report passed an early clk0"; exit 1; fi
	grep -m 2 '^FAIL.*bank 0' $(OWNCHECK)/clock_test.txt
