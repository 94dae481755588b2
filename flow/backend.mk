# Physical flow after placement: clock tree, routing, fill and the final views
#
# The stamps and the stage runner are those of flow/pnr.mk, which is
# included first. Each stage reruns when the hashes of its inputs change.

BACKEND_SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(PNR_SRAM)_TT_1p8V_25C.lib
BACKEND_SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(PNR_SRAM).gds
BACKEND_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
BACKEND_CELL_GDS := $(BACKEND_PLATFORM)/gds/sky130_fd_sc_hd.gds
BACKEND_TIMING_LIB := $(PNR_BUILD)/kit/$(PNR_SRAM)_TT_1p8V_25C.lib
KLAYOUT ?= klayout

.PHONY: cts grt route eco final gds

cts: $(PNR_BUILD)/4_cts.odb $(PNR_BUILD)/reports/4_cts_clock.rpt
grt: $(PNR_BUILD)/5_1_grt.odb
route: $(PNR_BUILD)/5_route.odb
eco: $(PNR_BUILD)/5_3_eco.odb
final: $(PNR_BUILD)/final.odb $(PNR_BUILD)/final.def $(PNR_BUILD)/reports/6_final_clock.rpt
gds: $(PNR_BUILD)/final.gds

# Run-time copy of the SRAM timing view without its 0.04 ns max_transition,
# which stops repair at the slow corner. The SDC and the sign-off limits
# keep the real limit.
BACKEND_LIB_EDIT := /max_transition *: *0\.04 *;/d

$(PNR_STAMPS)/sram_lib: pnr-force
	$(call pnr_stamp,$(BACKEND_SRAM_LIB),$(BACKEND_LIB_EDIT))

$(BACKEND_TIMING_LIB): $(PNR_STAMPS)/sram_lib
	@mkdir -p $(@D)
	sed '$(BACKEND_LIB_EDIT)' $(BACKEND_SRAM_LIB) > $@
	@if cmp -s $@ $(BACKEND_SRAM_LIB); then echo "no 0.04 ns max_transition found in $(BACKEND_SRAM_LIB)"; rm $@; exit 1; fi

# Clock tree, macro clocks and repair after the tree
BACKEND_CTS_INPUTS = $(PNR_STAMPS)/place $(PNR_STAMPS)/sram_lib $(PNR_SDC) flow/lib/cts.tcl \
  flow/lib/corners.tcl $(BACKEND_PLATFORM)/setRC.tcl $(PNR_BLOCK)/setup.tcl $(PNR_BLOCK)/clock.tcl

$(PNR_STAMPS)/cts: pnr-force $(PNR_STAMPS)/place $(PNR_STAMPS)/sram_lib
	$(call pnr_stamp,$(BACKEND_CTS_INPUTS),$(PNR_TOOLS))

$(PNR_BUILD)/4_cts.odb: $(PNR_STAMPS)/cts $(PNR_BUILD)/3_place.odb $(BACKEND_TIMING_LIB)
	$(call pnr_stage,flow/lib/cts.tcl,4_cts)

# Clock arrivals, and each bank's read-data registers against its clk0.
# A failed report is kept beside the target for reading.
$(PNR_STAMPS)/clock_report: pnr-force
	$(call pnr_stamp,scripts/clock_report.tcl $(PNR_BLOCK)/clock.tcl,$(PNR_TOOLS))

define clock_report
	@echo "clock report on $(1) -> $@"
	@if $(PNR_ENV) CLOCK_DB=$(1) CLOCK_SPEF=$(2) $(OPENROAD) -threads $(THREADS) -no_init -exit \
	    scripts/clock_report.tcl > $@.new 2>&1; then \
	  mv $@.new $@; \
	else \
	  mv $@.new $@.failed; grep -E '^(FAIL|Error)' $@.failed; exit 1; \
	fi
endef

$(PNR_BUILD)/reports/4_cts_clock.rpt: $(PNR_STAMPS)/clock_report $(PNR_BUILD)/4_cts.odb
	$(call clock_report,$(PNR_BUILD)/4_cts.odb,)

# Global route, judged before the long detailed route starts
$(PNR_STAMPS)/grt: pnr-force $(PNR_STAMPS)/cts
	$(call pnr_stamp,$(PNR_STAMPS)/cts flow/lib/global_route.tcl flow/lib/corners.tcl flow/lib/reroute.tcl \
	  $(PNR_BLOCK)/setup.tcl $(PNR_BLOCK)/clock.tcl,$(PNR_TOOLS))

$(PNR_BUILD)/5_1_grt_repair.odb: $(PNR_STAMPS)/grt $(PNR_BUILD)/4_cts.odb
	$(call pnr_stage,flow/lib/global_route.tcl,5_1_grt)

# Its second part, a route from scratch in a session of its own, with the
# antenna and hold repair on it
$(PNR_STAMPS)/grt_last: pnr-force $(PNR_STAMPS)/grt
	$(call pnr_stamp,$(PNR_STAMPS)/grt flow/lib/global_route_last.tcl flow/lib/corners.tcl flow/lib/reroute.tcl \
	  $(PNR_BLOCK)/setup.tcl $(PNR_BLOCK)/clock.tcl,$(PNR_TOOLS))

$(PNR_BUILD)/5_1_grt.odb: $(PNR_STAMPS)/grt_last $(PNR_BUILD)/5_1_grt_repair.odb
	$(call pnr_stage,flow/lib/global_route_last.tcl,5_1_grt_last)

# Detailed route. The routed result depends on the router's thread count,
# so that is part of the stamp, and routing has a thread count of its own.
# It overrides a THREADS given on make's command line, which would
# otherwise win over these targets' own: run repeaters, made with
# THREADS=7 ROUTE_THREADS=8, routed at 7 threads.
ROUTE_THREADS ?= 12
$(PNR_STAMPS)/route $(PNR_BUILD)/5_2_route_before_antennas.odb $(PNR_STAMPS)/antennas $(PNR_BUILD)/5_route.odb: private override THREADS = $(ROUTE_THREADS)

$(PNR_STAMPS)/route: pnr-force $(PNR_STAMPS)/grt_last
	$(call pnr_stamp,$(PNR_STAMPS)/grt_last flow/lib/route.tcl $(PNR_BLOCK)/setup.tcl,$(THREADS) $(PNR_TOOLS))

$(PNR_BUILD)/5_2_route_before_antennas.odb: $(PNR_STAMPS)/route $(PNR_BUILD)/5_1_grt.odb
	$(call pnr_stage,flow/lib/route.tcl,5_route)

# Antennas and the routing summary
$(PNR_STAMPS)/antennas: pnr-force $(PNR_STAMPS)/route
	$(call pnr_stamp,$(PNR_STAMPS)/route flow/lib/antennas.tcl flow/lib/reroute.tcl flow/lib/guides.tcl $(PNR_BLOCK)/setup.tcl,$(THREADS) $(PNR_TOOLS))

$(PNR_BUILD)/5_route.odb: $(PNR_STAMPS)/antennas $(PNR_BUILD)/5_2_route_before_antennas.odb
	$(call pnr_stage,flow/lib/antennas.tcl,5_2_antennas)

# Parasitics of the routed database, in a session of their own, since
# extraction drops the router's patches from the database it runs on
$(PNR_STAMPS)/extract: pnr-force $(PNR_STAMPS)/antennas
	$(call pnr_stamp,$(PNR_STAMPS)/antennas flow/lib/extract.tcl flow/lib/corners.tcl $(PNR_BLOCK)/setup.tcl,$(PNR_TOOLS))

$(PNR_BUILD)/5_route_slow.spef: private PNR_ENV += EXTRACT_DB=$(PNR_BUILD)/5_route.odb EXTRACT_PREFIX=$(PNR_BUILD)/5_route
$(PNR_BUILD)/5_route_slow.spef: $(PNR_STAMPS)/extract $(PNR_BUILD)/5_route.odb
	$(call pnr_stage,flow/lib/extract.tcl,5_2_extract)

# ECO on the routed database: repair on those parasitics and incremental
# routing of the changed nets. Like routing, it depends on the thread count.
$(PNR_STAMPS)/eco $(PNR_BUILD)/5_3_eco.odb: private override THREADS = $(ROUTE_THREADS)

$(PNR_STAMPS)/eco: pnr-force $(PNR_STAMPS)/extract
	$(call pnr_stamp,$(PNR_STAMPS)/extract flow/lib/eco.tcl flow/lib/corners.tcl flow/lib/reroute.tcl flow/lib/guides.tcl $(PNR_BLOCK)/setup.tcl \
	  $(PNR_BLOCK)/clock.tcl $(PNR_BLOCK)/eco.tcl,$(THREADS) $(PNR_TOOLS))

$(PNR_BUILD)/5_3_eco.odb: private PNR_ENV += ECO_IN=$(PNR_BUILD)/5_route.odb ECO_SPEF=$(PNR_BUILD)/5_route
$(PNR_BUILD)/5_3_eco.odb: $(PNR_STAMPS)/eco $(PNR_BUILD)/5_route_slow.spef
	$(call pnr_stage,flow/lib/eco.tcl,5_3_eco)

# Fill, final database and DEF, extracted timing
$(PNR_STAMPS)/final: pnr-force $(PNR_STAMPS)/eco
	$(call pnr_stamp,$(PNR_STAMPS)/eco flow/lib/finish.tcl flow/lib/corners.tcl $(PNR_BLOCK)/setup.tcl,$(PNR_TOOLS))

$(PNR_BUILD)/final.odb: private PNR_ENV += FINISH_IN=$(PNR_BUILD)/5_3_eco.odb
$(PNR_BUILD)/final.odb: $(PNR_STAMPS)/final $(PNR_BUILD)/5_3_eco.odb
	$(call pnr_stage,flow/lib/finish.tcl,6_final)

$(PNR_BUILD)/final.def $(PNR_BUILD)/final_slow.spef $(PNR_BUILD)/final_fast.spef: $(PNR_BUILD)/final.odb
	@test -f $@

$(PNR_BUILD)/reports/6_final_clock.rpt: $(PNR_STAMPS)/clock_report $(PNR_BUILD)/final.odb $(PNR_BUILD)/final_slow.spef
	$(call clock_report,$(PNR_BUILD)/final.odb,$(PNR_BUILD)/final_CORNER.spef)

# GDS. KLayout finds the LEFs that its technology file names relative to
# the DEF's folder, and a DEF streamed with wrong paths loses its vias with
# warnings only, so the run-time technology file names them from there.
# The technology file also maps the metal fill that a DEF may carry to the
# kit's fill layers (met1 36/28 to met5 59/28).
$(PNR_STAMPS)/gds: pnr-force $(PNR_STAMPS)/final
	$(call pnr_stamp,$(PNR_STAMPS)/final $(BACKEND_PLATFORM)/sky130hd.lyt $(BACKEND_CELL_GDS) \
	  $(BACKEND_SRAM_GDS) $(PNR_SRAM_LEF) flow/backend.mk,$(shell $(KLAYOUT) -v))

BACKEND_FILL_MAP := 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';

$(PNR_BUILD)/kit/klayout.lyt: $(PNR_STAMPS)/gds
	@mkdir -p $(@D)
	lefs=""; for lef in $(BACKEND_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(BACKEND_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	    $(PNR_BUILD)/kit/$(PNR_SRAM).lef; do \
	  lefs="$$lefs<lef-files>$$(realpath --relative-to=$(PNR_BUILD) $$lef)</lef-files>"; \
	done; \
	sed -e "s|<lef-files>.*</lef-files>|$$lefs|" -e "s|layer_map('areaid|layer_map($(BACKEND_FILL_MAP)'areaid|" \
	  $(BACKEND_PLATFORM)/sky130hd.lyt > $@
	@grep -q "met5.FILL : 59/28" $@ || { echo "fill layers not mapped in $@"; exit 1; }

$(PNR_BUILD)/final.gds: $(PNR_STAMPS)/gds $(PNR_BUILD)/final.def $(PNR_BUILD)/kit/klayout.lyt
	@mkdir -p $(PNR_LOGS)
	@echo "klayout final.def -> $@"
	@start=$$(date +%s); \
	if $(KLAYOUT) -zz -rd design_name=$(PNR_DESIGN) -rd in_def=$(PNR_BUILD)/final.def \
	    -rd in_files="$(BACKEND_CELL_GDS) $(BACKEND_SRAM_GDS)" -rd seal_file="" -rd layer_map="" \
	    -rd out_file=$(@:.gds=.new.gds) -rd tech_file=$(PNR_BUILD)/kit/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py > $(PNR_LOGS)/6_gds.log 2>&1 \
	  && ! grep -iE 'warning|error' $(PNR_LOGS)/6_gds.log; then \
	  mv $(@:.gds=.new.gds) $@; echo "6_gds $$(( $$(date +%s) - start )) s" > $(PNR_LOGS)/6_gds.time; \
	else \
	  tail -n 20 $(PNR_LOGS)/6_gds.log; rm -f $(@:.gds=.new.gds); exit 1; \
	fi
