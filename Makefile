SHELL := /bin/bash

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3
DESIGN_JSON ?= design.json
PDN_SCRIPT ?= flow/pdn.tcl

FLOW := build/flow
ORFS_WORK := build/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/obb/base

VERILOG_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# the platform sets its own list, so the whole list is given on the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)" \
	OBB_ROOT=$(CURDIR) \
	OBB_VERILOG_FILES="$(abspath $(VERILOG_FILES))"

RUN_OPENROAD = $(OPENROAD) -no_init -threads $(THREADS) -exit

.PHONY: all synth floorplan pdn scan place check-floorplan check-floorplan-fault FORCE

all: place

synth: $(FLOW)/1_synth.odb
floorplan: $(FLOW)/2_floorplan.odb
pdn: $(FLOW)/2_pdn.odb
scan: $(FLOW)/2_scan.odb
place: $(FLOW)/3_place.odb

# content stamps
synth_inputs := $(DESIGN_JSON) $(VERILOG_FILES) flow/config.mk flow/synth.tcl
floorplan_inputs := $(FLOW)/1_synth.odb flow/load.tcl flow/outline.tcl flow/floorplan.tcl
pdn_inputs := $(FLOW)/2_floorplan.odb flow/load.tcl $(PDN_SCRIPT) $(wildcard flow/bumps*)
scan_inputs := $(FLOW)/2_pdn.odb flow/scan.tcl
place_inputs := $(FLOW)/2_scan.odb flow/load.tcl flow/scan_chains.tcl flow/place.tcl constraints/obb_func.sdc

$(FLOW)/%.hash: FORCE
	@mkdir -p $(FLOW)
	@{ sha256sum $($*_inputs); echo "$(DONT_USE) $(PDN_SCRIPT)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW)/floorplan.hash: $(FLOW)/1_synth.odb
$(FLOW)/pdn.hash: $(FLOW)/2_floorplan.odb
$(FLOW)/scan.hash: $(FLOW)/2_pdn.odb
$(FLOW)/place.hash: $(FLOW)/2_scan.odb

# stages
$(FLOW)/1_synth.odb: $(FLOW)/synth.hash
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

$(FLOW)/2_floorplan.odb: $(FLOW)/floorplan.hash
	$(RUN_OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW)/2_floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW)/2_pdn.odb: $(FLOW)/pdn.hash
	$(RUN_OPENROAD) $(PDN_SCRIPT) 2>&1 | tee $(FLOW)/2_pdn.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW)/2_scan.odb: $(FLOW)/scan.hash
	$(RUN_OPENROAD) flow/scan.tcl 2>&1 | tee $(FLOW)/2_scan.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW)/3_place.odb: $(FLOW)/place.hash
	$(RUN_OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW)/3_place.log; test $${PIPESTATUS[0]} -eq 0

# floorplan and scan check
check-floorplan: $(FLOW)/3_place.odb
	CHECK_DB=$(FLOW)/3_place.odb $(RUN_OPENROAD) scripts/check_floorplan.tcl

# expected to fail: the first R0 macro is turned to MY in place, so its pins face away
# from its channel
define rotate_macro
read_db $(FLOW)/3_place.odb
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$$inst getMaster] isBlock] && [$$inst getOrient] eq "R0"} {
        lassign [$$inst getLocation] x y
        $$inst setPlacementStatus PLACED
        $$inst setOrient MY
        $$inst setLocation $$x $$y
        $$inst setPlacementStatus FIRM
        puts "turned [$$inst getName] to MY"
        break
    }
}
write_db $(FLOW)/fault_rotated.odb
endef

check-floorplan-fault: $(FLOW)/3_place.odb
	$(file >$(FLOW)/fault_rotate.tcl,$(rotate_macro))
	$(RUN_OPENROAD) $(FLOW)/fault_rotate.tcl
	CHECK_DB=$(FLOW)/fault_rotated.odb $(RUN_OPENROAD) scripts/check_floorplan.tcl
