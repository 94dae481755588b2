# Physical flow: floorplan, power grid and placement
#
# Each stage rebuilds when the content of its inputs changes. A stamp holds
# the hashes of a stage's inputs and is rewritten only when they differ, so
# a fresh checkout with new file times rebuilds nothing that is current.

PNR_DESIGN ?= fhb
PNR_BUILD ?= build/$(PNR_DESIGN)
PNR_NETLIST ?= $(PNR_BUILD)/synth.v
PNR_SDC ?= constraints/$(PNR_DESIGN)_func.sdc
THREADS ?= 8
UTILIZATION ?= 0.46
OPENROAD ?= openroad

PNR_SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
PNR_SRAM_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(PNR_SRAM).lef
PNR_BLOCK := flow/$(PNR_DESIGN)
PNR_STAMPS := $(PNR_BUILD)/stamps
PNR_LOGS := $(PNR_BUILD)/logs
PNR_TOOLS = $(shell $(OPENROAD) -version 2>/dev/null) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME)
PNR_ENV = BLOCK_SETUP=$(PNR_BLOCK)/setup.tcl BUILD_DIR=$(PNR_BUILD) NETLIST=$(PNR_NETLIST) \
  FUNC_SDC=$(PNR_SDC) UTILIZATION=$(UTILIZATION)

# $(call pnr_stamp,files,settings)
define pnr_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call pnr_stage,script,log name): runs one stage, keeps a failed database
# aside so that it never counts as built, and records the stage's time
define pnr_stage
	@mkdir -p $(PNR_LOGS) $(PNR_BUILD)/reports
	@echo "openroad $(1) -> $@"
	@start=$$(date +%s); \
	if $(PNR_ENV) $(OPENROAD) -threads $(THREADS) -no_init -exit $(1) > $(PNR_LOGS)/$(2).log 2>&1; then \
	  echo "$(2) $$(( $$(date +%s) - start )) s" > $(PNR_LOGS)/$(2).time; \
	else \
	  tail -n 40 $(PNR_LOGS)/$(2).log; \
	  if [ -f $@ ]; then mv $@ $@.failed; fi; \
	  exit 1; \
	fi
endef

.PHONY: floorplan place check-floorplan layout-picture pnr-force

pnr-force:

floorplan: $(PNR_BUILD)/2_floorplan.odb
place: $(PNR_BUILD)/3_place.odb

# Run-time copy of the SRAM LEF with antenna gate area on its inputs. The
# stamp holds the edit itself, so other changes to this file rebuild nothing.
PNR_LEF_EDIT := { print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }

$(PNR_STAMPS)/kit: pnr-force
	$(call pnr_stamp,$(PNR_SRAM_LEF),$(PNR_LEF_EDIT))

$(PNR_BUILD)/kit/$(PNR_SRAM).lef: $(PNR_STAMPS)/kit
	@mkdir -p $(@D)
	awk '$(PNR_LEF_EDIT)' $(PNR_SRAM_LEF) > $@

# Floorplan: scan flops, core, macros, taps, address drivers and pins
PNR_FLOORPLAN_INPUTS = $(PNR_NETLIST) $(PNR_STAMPS)/kit flow/lib/floorplan.tcl flow/lib/libraries.tcl \
  $(PNR_BLOCK)/setup.tcl $(PNR_BLOCK)/floorplan.tcl $(PNR_BLOCK)/pins.tcl $(PNR_BLOCK)/pin_order.cfg

$(PNR_STAMPS)/floorplan: pnr-force $(PNR_NETLIST) $(PNR_STAMPS)/kit
	$(call pnr_stamp,$(PNR_FLOORPLAN_INPUTS),$(UTILIZATION) $(PNR_TOOLS))

$(PNR_BUILD)/2_1_floorplan.odb: $(PNR_STAMPS)/floorplan $(PNR_BUILD)/kit/$(PNR_SRAM).lef
	$(call pnr_stage,flow/lib/floorplan.tcl,2_1_floorplan)

# Power grid
$(PNR_STAMPS)/pdn: pnr-force $(PNR_STAMPS)/floorplan
	$(call pnr_stamp,$(PNR_STAMPS)/floorplan flow/lib/pdn.tcl $(PNR_BLOCK)/setup.tcl,$(PNR_TOOLS))

$(PNR_BUILD)/2_floorplan.odb: $(PNR_STAMPS)/pdn $(PNR_BUILD)/2_1_floorplan.odb
	$(call pnr_stage,flow/lib/pdn.tcl,2_2_pdn)

# Global placement, scan chains, repair and the placed timing report
PNR_PLACE_INPUTS = $(PNR_STAMPS)/pdn $(PNR_SDC) flow/lib/place.tcl flow/lib/libraries.tcl \
  flow/lib/corners.tcl $(FLOW_HOME)/platforms/sky130hd/setRC.tcl $(PNR_BLOCK)/setup.tcl $(PNR_BLOCK)/pre_place.tcl $(PNR_BLOCK)/place.tcl $(PNR_BLOCK)/report.tcl

$(PNR_STAMPS)/place: pnr-force $(PNR_STAMPS)/pdn $(PNR_SDC)
	$(call pnr_stamp,$(PNR_PLACE_INPUTS),$(PNR_TOOLS))

$(PNR_BUILD)/3_place.odb: $(PNR_STAMPS)/place $(PNR_BUILD)/2_floorplan.odb
	$(call pnr_stage,flow/lib/place.tcl,3_place)

# Floorplan and scan targets on the placed database
check-floorplan: $(PNR_BUILD)/3_place.odb
	$(PNR_ENV) PLACED_DB=$(PNR_BUILD)/3_place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Picture of the layout for the README, from the final database unless
# another is named. The database is read as it stands and never built
# here: the routing stamps hold the thread count, so a call with another
# count would route again (runs/route_light.rst).
LAYOUT_PICTURE_DB ?= $(PNR_BUILD)/final.odb
layout-picture:
	@test -f $(LAYOUT_PICTURE_DB) || { echo "no $(LAYOUT_PICTURE_DB): build it first"; exit 1; }
	QT_QPA_PLATFORM=offscreen LAYOUT_DB=$(LAYOUT_PICTURE_DB) LAYOUT_PICTURE=runs/$(PNR_DESIGN)_layout.png \
	  $(OPENROAD) -no_init -exit runs/layout_picture.tcl
