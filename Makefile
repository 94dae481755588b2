# Secchia-FHB build and checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

THREADS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff
export TMPDIR := /tmp
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# Design descriptions, one per kit; their file lists drive synthesis
DESIGN_JSON ?= designs/fhb.json
IHP_JSON ?= designs/fhb_ihp.json
design = $(shell $(PYTHON) -c 'import glob, json, sys; design = json.load(open(sys.argv[1])); \
  print(design["top"] if sys.argv[2] == "top" else " ".join(name for pattern in design["files"] for name in sorted(glob.glob(pattern)) or [pattern]))' $(1) $(2))

TOP_fhb := $(call design,$(DESIGN_JSON),top)
FILES_fhb := $(call design,$(DESIGN_JSON),files)
KIT_fhb := sky130hd
TOP_fhb_ihp := $(call design,$(IHP_JSON),top)
FILES_fhb_ihp := $(call design,$(IHP_JSON),files)
KIT_fhb_ihp := ihp-sg13g2
SYNTH_SCRIPTS := $(wildcard flow/synth/*)

.PHONY: synth ihp check-port check-port-test ci FORCE
.NOTINTERMEDIATE: build/%/synth.inputs

synth: build/fhb/synth.v
ihp: build/fhb_ihp/synth.v

# Synthesis
# The checkout is laid anew in every session, so file dates mean nothing.
# The stamp holds a hash of the inputs and is rewritten only when it changes.
build/%/synth.inputs: FORCE
	@mkdir -p $(@D)
	@{ yosys -V; echo "$(TOP_$*) $(KIT_$*) $(PDK_ROOT)"; sha256sum $(FILES_$*) $(SYNTH_SCRIPTS) scripts/port_check.py; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/%/synth.v: build/%/synth.inputs
	SYNTH_TOP=$(TOP_$*) SYNTH_KIT=$(KIT_$*) SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) SYNTH_FILES="$(FILES_$*)" \
	  yosys -q -l $(@D)/synth.log -c flow/synth/synth.tcl > /dev/null
	$(PYTHON) scripts/port_check.py --report $(KIT_$*) $@ > $(@D)/synth_flops.txt

# Port checks
check-port: build/fhb/synth.v build/fhb_ihp/synth.v
	$(PYTHON) scripts/port_check.py $^ | tee build/port_check.txt

check-port-test:
	@mkdir -p build
	@if $(PYTHON) scripts/port_check.py tests/cases/port_check_foreign.v tests/cases/port_check_foreign.v > build/port_check_test.txt; then \
	  echo "port check passed a netlist with a foreign cell"; exit 1; fi
	grep "sg13g2_inv_1, a cell of the other kit" build/port_check_test.txt

# Continuous integration
ci:
	$(SIGNOFF) run signoff/fhb.toml -j $(THREADS) --only lock,design,bench,mutants
	$(MAKE) place
	$(SIGNOFF) run signoff/fhb.toml -j $(THREADS) --early build/fhb/3_place.odb
	$(MAKE) ihp
	$(SIGNOFF) run signoff/fhb_ihp.toml -j $(THREADS) --only lock,design,bench,size
	$(SIGNOFF) run signoff/fhb_ihp.toml -j $(THREADS) --early build/fhb_ihp/synth.v
	$(MAKE) check-port check-port-test
	$(MAKE) check-floorplan

FORCE:

# Floorplan, power grid, placement and later stages
ifneq ($(wildcard flow/pnr.mk),)
include flow/pnr.mk
endif

# Clock tree, routing and the final views
ifneq ($(wildcard flow/backend.mk),)
include flow/backend.mk
endif

# Hand-off views: abstract, timing models, netlist, parasitics and constraints
include flow/views.mk

# Murphi models of the buffer-half protocol, outside CI
include model/murphi/model.mk

# Own checks: four-state reset check and scan shift through every chain
include scripts/own_checks.mk

# Bench on the IHP netlist with the kit's own cell models
include scripts/gatesim_ihp.mk
