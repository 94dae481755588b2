# Hand-off views from the final database, one openroad session each

# Another database, such as the placed one, can stand in for the final one,
# with VIEWS_PARASITICS = placement where it is not routed; the GDS view is
# then left out. The routing stamp holds ROUTE_THREADS, so leave that at the
# flow's own count, or the final database is routed again.
VIEWS_DB ?= $(PNR_BUILD)/final.odb
VIEWS_DIR ?= build/views
VIEWS_PARASITICS ?= extracted
STA ?= sta

# Largest difference between a timing model and flat timing at the ports
VIEWS_TIME_TOLERANCE := 0.010
VIEWS_CAPACITANCE_TOLERANCE := 0.0005

VIEWS_STAMPS := $(VIEWS_DIR)/stamps
VIEWS_CORNERS := slow fast typical
VIEWS_LEF := $(VIEWS_DIR)/$(PNR_DESIGN).lef
VIEWS_NETLIST := $(VIEWS_DIR)/$(PNR_DESIGN).v
VIEWS_POWER_NETLIST := $(VIEWS_DIR)/$(PNR_DESIGN)_power.v
VIEWS_LAYOUT_FACTS := $(VIEWS_DIR)/check/$(PNR_DESIGN)_layout.txt
VIEWS_PINS := $(VIEWS_DIR)/check/$(PNR_DESIGN)_pins.txt
VIEWS_GDS := $(VIEWS_DIR)/$(PNR_DESIGN).gds
VIEWS_LIBS := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(PNR_DESIGN)_%.lib)
VIEWS_SPEFS := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(PNR_DESIGN)_%.spef)
VIEWS_CHECKS := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/logs/check_%.log)
VIEWS_FLAT := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/flat/$(PNR_DESIGN)_%.csv)
VIEWS_COMPARISONS := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/logs/compare_%.log)
VIEWS_SDC_COPIES := $(VIEWS_DIR)/$(PNR_DESIGN)_func.sdc $(VIEWS_DIR)/$(PNR_DESIGN)_shift.sdc

# Corners: cell Liberty and extraction rules
VIEWS_CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEWS_CELL_LIBERTY_slow := $(VIEWS_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
VIEWS_CELL_LIBERTY_fast := $(VIEWS_CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
VIEWS_CELL_LIBERTY_typical := $(VIEWS_CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib
VIEWS_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
VIEWS_RULES_slow := $(VIEWS_RULES).max.calibre
VIEWS_RULES_fast := $(VIEWS_RULES).min.calibre
VIEWS_RULES_typical := $(VIEWS_RULES).nom.calibre

.PHONY: views views-test views-lef-test views-check-test views-compare-test views-gds-test

views: $(VIEWS_LEF) $(VIEWS_DIR)/logs/check_lef.log $(VIEWS_NETLIST) $(VIEWS_POWER_NETLIST) $(VIEWS_LIBS) $(VIEWS_SPEFS) \
  $(VIEWS_CHECKS) $(VIEWS_COMPARISONS) $(VIEWS_SDC_COPIES)
ifeq ($(VIEWS_DB),$(PNR_BUILD)/final.odb)
views: $(VIEWS_GDS) $(VIEWS_DIR)/logs/check_gds.log
endif

# Each check of the views on a broken input
views-test: views-lef-test views-check-test views-compare-test views-gds-test

# $(call views_update,command): the command's output becomes the target
# only where it differs, so that an unchanged copy keeps its date
define views_update
	@mkdir -p $(@D)
	@$(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Constraints by mode, as handed over
$(VIEWS_SDC_COPIES): pnr-force
	$(call views_update,cat constraints/$(@F))

# Run-time copy of the functional SDC without set_driving_cell, whose cell
# write_timing_model would count into every arc from an input, and without
# set_load. write_timing_model builds the SDC's load into the clock-to-output
# of every output and then adds the table's own load axis on top, which put
# the slow model 94 ps late on average (runs/views.rst).
VIEWS_SDC := $(VIEWS_DIR)/model/$(notdir $(PNR_SDC))

$(VIEWS_SDC): pnr-force
	$(call views_update,sed -E '/^[[:space:]]*(set_driving_cell|set_load)\b/d' $(PNR_SDC))
	@if grep -v '^[[:space:]]*#' $@ | grep -qE 'set_driving_cell|set_load'; then echo "set_driving_cell or set_load left in $@"; rm $@; exit 1; fi

# Run-time copy for flat timing at the ports: no drivers, port delays or
# derates, as the model is written, and the SDC's own load on the outputs
VIEWS_FLAT_SDC := $(VIEWS_DIR)/flat/$(notdir $(PNR_SDC))
VIEWS_FLAT_DROPPED := set_driving_cell|set_input_delay|set_output_delay|set_timing_derate

$(VIEWS_FLAT_SDC): pnr-force
	$(call views_update,sed -E '/^[[:space:]]*($(VIEWS_FLAT_DROPPED))\b/d' $(PNR_SDC))
	@if grep -v '^[[:space:]]*#' $@ | grep -qE '$(VIEWS_FLAT_DROPPED)'; then echo "port settings left in $@"; rm $@; exit 1; fi

# The stage runner with the views' own logs and settings
VIEWS_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=$(VIEWS_SDC) VIEWS_PARASITICS=$(VIEWS_PARASITICS)
$(VIEWS_LEF) $(VIEWS_LIBS): private PNR_LOGS = $(VIEWS_DIR)/logs
$(VIEWS_LEF): private PNR_ENV += VIEW=abstract $(VIEWS_ENV)
$(VIEWS_LIBS): private PNR_ENV += VIEW=$* VIEWS_CELL_LIBERTY=$(VIEWS_CELL_LIBERTY_$*) VIEWS_RULES=$(VIEWS_RULES_$*) $(VIEWS_ENV)

# Abstract and netlist
$(VIEWS_STAMPS)/abstract: pnr-force $(VIEWS_DB)
	$(call pnr_stamp,$(VIEWS_DB) flow/lib/views.tcl $(PNR_BLOCK)/setup.tcl,$(PNR_TOOLS))

$(VIEWS_LEF): $(VIEWS_STAMPS)/abstract
	$(call pnr_stage,flow/lib/views.tcl,views_abstract)

$(VIEWS_NETLIST) $(VIEWS_POWER_NETLIST) $(VIEWS_LAYOUT_FACTS) $(VIEWS_PINS): $(VIEWS_LEF)
	@test -f $@

# The abstract against the placed pins: names, directions, shapes, sides,
# and the obstructions
views_lef_check = $(PYTHON) scripts/check_lef.py $(1) $(VIEWS_PINS) --cell $(PNR_DESIGN)

$(VIEWS_DIR)/logs/check_lef.log: $(VIEWS_LEF) $(VIEWS_PINS) scripts/check_lef.py
	@echo "pins of $< -> $@"
	@if $(call views_lef_check,$<) > $@.new 2>&1; then mv $@.new $@; else cat $@.new; mv $@.new $@.failed; exit 1; fi

# The same check on a copy of the abstract with fh_sop moved to met1
views-lef-test: $(VIEWS_LEF) $(VIEWS_PINS)
	@mkdir -p $(VIEWS_DIR)/test
	awk '/^  PIN fh_sop$$/ { pin = 1 } pin && /LAYER met/ { sub(/met[0-9]/, "met1") } /^  END fh_sop$$/ { pin = 0 } { print }' \
	  $< > $(VIEWS_DIR)/test/moved_pin.lef
	! cmp -s $< $(VIEWS_DIR)/test/moved_pin.lef
	@if $(call views_lef_check,$(VIEWS_DIR)/test/moved_pin.lef) > $(VIEWS_DIR)/test/check_lef.log 2>&1; then \
	  echo "the abstract check passed a pin on the wrong layer"; exit 1; fi
	grep "FAIL: pin fh_sop: shapes" $(VIEWS_DIR)/test/check_lef.log

# Timing model and parasitics of each corner
$(VIEWS_CORNERS:%=$(VIEWS_STAMPS)/%): $(VIEWS_STAMPS)/%: pnr-force $(VIEWS_DB) $(VIEWS_SDC)
	$(call pnr_stamp,$(VIEWS_DB) $(VIEWS_SDC) flow/lib/views.tcl $(PNR_BLOCK)/setup.tcl $(VIEWS_CELL_LIBERTY_$*) \
	  $(BACKEND_SRAM_LIB) $(VIEWS_RULES_$*) $(BACKEND_PLATFORM)/setRC.tcl,$* $(VIEWS_PARASITICS) $(PNR_TOOLS))

$(VIEWS_LIBS): $(VIEWS_DIR)/$(PNR_DESIGN)_%.lib: $(VIEWS_STAMPS)/%
	$(call pnr_stage,flow/lib/views.tcl,views_$*)

$(VIEWS_SPEFS): $(VIEWS_DIR)/$(PNR_DESIGN)_%.spef: $(VIEWS_DIR)/$(PNR_DESIGN)_%.lib
	@test -f $@

# Flat timing at the ports of each corner, from the database and the SPEF
# of that corner
$(VIEWS_FLAT): private PNR_LOGS = $(VIEWS_DIR)/logs
$(VIEWS_FLAT): private PNR_ENV += VIEWS_CELL_LIBERTY=$(VIEWS_CELL_LIBERTY_$*) VIEWS_DB=$(VIEWS_DB) \
  VIEWS_SPEF=$(VIEWS_DIR)/$(PNR_DESIGN)_$*.spef VIEWS_FLAT_SDC=$(VIEWS_FLAT_SDC) VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
  PORT_TIMING_TABLE=$@

$(VIEWS_CORNERS:%=$(VIEWS_STAMPS)/flat_%): $(VIEWS_STAMPS)/flat_%: pnr-force $(VIEWS_FLAT_SDC)
	$(call pnr_stamp,$(VIEWS_FLAT_SDC) scripts/port_timing.tcl $(PNR_BLOCK)/setup.tcl $(VIEWS_CELL_LIBERTY_$*) \
	  $(BACKEND_SRAM_LIB) $(BACKEND_PLATFORM)/setRC.tcl,$* $(VIEWS_PARASITICS) $(PNR_TOOLS))

$(VIEWS_FLAT): $(VIEWS_DIR)/flat/$(PNR_DESIGN)_%.csv: $(VIEWS_STAMPS)/flat_% $(VIEWS_DIR)/$(PNR_DESIGN)_%.spef
	$(call pnr_stage,scripts/port_timing.tcl,flat_$*)

# Each model against flat timing: setup and hold at the inputs,
# clock-to-output and the clock pins' capacitance
views_compare = $(PYTHON) scripts/compare_views.py $(1) $(2) --cell $(PNR_DESIGN) \
  --time-tolerance $(VIEWS_TIME_TOLERANCE) --capacitance-tolerance $(VIEWS_CAPACITANCE_TOLERANCE)

$(VIEWS_COMPARISONS): $(VIEWS_DIR)/logs/compare_%.log: $(VIEWS_DIR)/$(PNR_DESIGN)_%.lib $(VIEWS_DIR)/flat/$(PNR_DESIGN)_%.csv \
  scripts/compare_views.py
	@echo "$* model against flat timing -> $@"
	@if $(call views_compare,$<,$(word 2,$^)) --details $(VIEWS_DIR)/flat/$(PNR_DESIGN)_$*_differences.csv > $@.new 2>&1; then \
	  mv $@.new $@; sed -n '/^figure/,/^$$/p' $@; \
	else \
	  cat $@.new; mv $@.new $@.failed; exit 1; \
	fi

# The comparison on a copy of the slow model whose hold at fh_sop is 30 ps
# longer
views-compare-test: $(VIEWS_DIR)/$(PNR_DESIGN)_slow.lib $(VIEWS_DIR)/flat/$(PNR_DESIGN)_slow.csv
	@mkdir -p $(VIEWS_DIR)/test
	awk '/pin\("fh_sop"\)/ { pin = 1 } pin && /timing_type : hold_rising;/ { hold = 1 } \
	  hold && /values\("/ { match($$0, /"[-0-9.]+"/); value = substr($$0, RSTART + 1, RLENGTH - 2); \
	    sub(/"[-0-9.]+"/, "\"" sprintf("%.5f", value + 0.030) "\""); pin = 0; hold = 0 } { print }' \
	  $< > $(VIEWS_DIR)/test/late_hold.lib
	! cmp -s $< $(VIEWS_DIR)/test/late_hold.lib
	@if $(call views_compare,$(VIEWS_DIR)/test/late_hold.lib,$(word 2,$^)) > $(VIEWS_DIR)/test/compare.log 2>&1; then \
	  echo "the comparison passed a model with a hold 30 ps off"; exit 1; fi
	grep "FAIL: hold of fh_sop (rise) at clk rise" $(VIEWS_DIR)/test/compare.log

# GDS: the final stage's own, checked for the database's vias and macros
views_gds_check = $(KLAYOUT) -b -r scripts/check_gds.py -rd gds=$(1) -rd top=$(PNR_DESIGN) -rd expected=$(VIEWS_LAYOUT_FACTS)

$(VIEWS_GDS): $(PNR_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/logs/check_gds.log: $(VIEWS_GDS) $(VIEWS_LAYOUT_FACTS) scripts/check_gds.py
	@echo "klayout check of $< -> $@"
	@if $(call views_gds_check,$<) > $@.new 2>&1; then mv $@.new $@; else cat $@.new; mv $@.new $@.failed; exit 1; fi

# The same check on the final DEF streamed with the kit's technology file
# as it stands, whose LEF paths don't resolve from the build folder
views-gds-test: $(VIEWS_LAYOUT_FACTS) $(PNR_BUILD)/final.def
	@mkdir -p $(VIEWS_DIR)/test
	$(KLAYOUT) -zz -rd design_name=$(PNR_DESIGN) -rd in_def=$(PNR_BUILD)/final.def \
	  -rd in_files="$(BACKEND_CELL_GDS) $(BACKEND_SRAM_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$(VIEWS_DIR)/test/lost_vias.gds -rd tech_file=$(BACKEND_PLATFORM)/sky130hd.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(VIEWS_DIR)/test/stream.log 2>&1
	@if $(call views_gds_check,$(VIEWS_DIR)/test/lost_vias.gds) > $(VIEWS_DIR)/test/check_gds.log 2>&1; then \
	  echo "the GDS check passed a GDS streamed without the technology LEF"; exit 1; fi
	grep "FAIL: via" $(VIEWS_DIR)/test/check_gds.log

# Each model read back in sta, with the pins of the abstract
views_check = VIEW=check VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODEL=$(1) VIEWS_LEF=$(VIEWS_LEF) VIEWS_CELL=$(PNR_DESIGN) \
  timeout 600 $(STA) -no_init -no_splash -exit flow/lib/views.tcl

$(VIEWS_CHECKS): $(VIEWS_DIR)/logs/check_%.log: $(VIEWS_DIR)/$(PNR_DESIGN)_%.lib $(VIEWS_LEF)
	@echo "sta read-back of $< -> $@"
	@if $(call views_check,$<) > $@.new 2>&1; then mv $@.new $@; else cat $@.new; mv $@.new $@.failed; exit 1; fi

# The same check on a copy of the typical model without apb_pready
views-check-test: $(VIEWS_DIR)/$(PNR_DESIGN)_typical.lib $(VIEWS_LEF)
	@mkdir -p $(VIEWS_DIR)/test
	sed '/^ *pin("apb_pready") {/,/^    }/d' $< > $(VIEWS_DIR)/test/no_pready.lib
	! cmp -s $< $(VIEWS_DIR)/test/no_pready.lib
	@if $(call views_check,$(VIEWS_DIR)/test/no_pready.lib) > $(VIEWS_DIR)/test/check.log 2>&1; then \
	  echo "the read-back check passed a model without apb_pready"; exit 1; fi
	grep "FAIL: pins of the abstract missing from the model: {apb_pready output}" $(VIEWS_DIR)/test/check.log
