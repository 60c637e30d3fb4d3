SHELL := /bin/bash

THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python3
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
place_inputs := $(FLOW)/2_scan.odb flow/load.tcl flow/settings.tcl flow/scan_chains.tcl flow/place.tcl constraints/obb_func.sdc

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
FLOORPLAN_CHECK_DB ?= $(FLOW)/3_place.odb
check-floorplan: $(FLOORPLAN_CHECK_DB)
	CHECK_DB=$(FLOORPLAN_CHECK_DB) $(RUN_OPENROAD) scripts/check_floorplan.tcl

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

# stages after placement
cts_inputs := $(FLOW)/3_place.odb flow/load.tcl flow/settings.tcl flow/cts.tcl constraints/obb_func.sdc constraints/obb_shift.sdc
route_inputs := $(FLOW)/4_cts.odb flow/load.tcl flow/settings.tcl flow/route.tcl constraints/obb_func.sdc
finish_inputs := $(FLOW)/5_route.odb flow/load.tcl flow/settings.tcl flow/finish.tcl flow/stream.tcl constraints/obb_func.sdc
views_inputs := $(FLOW)/6_final.odb flow/views.tcl constraints/obb_func.sdc
eco_inputs := $(FLOW)/6_final.odb flow/load.tcl flow/settings.tcl flow/eco.tcl flow/stream.tcl constraints/obb_func.sdc constraints/obb_shift.sdc
hold_inputs := $(FLOW)/7_eco.odb flow/load.tcl flow/settings.tcl flow/hold_vt.tcl flow/stream.tcl constraints/obb_func.sdc constraints/obb_shift.sdc

$(FLOW)/cts.hash: $(FLOW)/3_place.odb
$(FLOW)/route.hash: $(FLOW)/4_cts.odb
$(FLOW)/finish.hash: $(FLOW)/5_route.odb
$(FLOW)/views.hash: $(FLOW)/6_final.odb
$(FLOW)/eco.hash: $(FLOW)/6_final.odb
$(FLOW)/hold.hash: $(FLOW)/7_eco.odb

.PHONY: cts route finish views eco hold
cts: $(FLOW)/4_cts.odb
route: $(FLOW)/5_route.odb
finish: $(FLOW)/6_final.odb

# the tree is built in the functional session, and the shift session repairs hold
# with the other sdc on the same tree
$(FLOW)/4_cts.odb: $(FLOW)/cts.hash
	$(RUN_OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW)/4_cts_func.log; test $${PIPESTATUS[0]} -eq 0
	CTS_MODE=shift $(RUN_OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW)/4_cts_shift.log; test $${PIPESTATUS[0]} -eq 0

# one detailed route takes about 30 GB, so only one runs at a time on this machine
$(FLOW)/5_route.odb: $(FLOW)/route.hash
	$(RUN_OPENROAD) flow/route.tcl 2>&1 | tee $(FLOW)/5_route.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW)/6_final.odb: $(FLOW)/finish.hash
	$(RUN_OPENROAD) flow/finish.tcl 2>&1 | tee $(FLOW)/6_finish.log; test $${PIPESTATUS[0]} -eq 0

# hand-off views, one session a corner, so that no corner's view takes another's delays
VIEWS := build/views
VIEW_CORNERS := slow typical fast
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/obb_$(corner).lib)

$(VIEWS)/obb_%.lib: $(FLOW)/views.hash
	@mkdir -p $(VIEWS)
	VIEW_CORNER=$* $(RUN_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS)/obb_$*.log; test $${PIPESTATUS[0]} -eq 0

# the eco stage reads the slow and fast views' parasitics of the final database
# (order-only, since they follow from 6_final.odb, which the stamp covers)
eco: $(FLOW)/7_eco.odb
$(FLOW)/7_eco.odb: $(FLOW)/eco.hash | $(VIEWS)/obb_slow.lib $(VIEWS)/obb_fast.lib
	$(RUN_OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW)/7_eco_func.log; test $${PIPESTATUS[0]} -eq 0
	ECO_MODE=shift $(RUN_OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW)/7_eco.log; test $${PIPESTATUS[0]} -eq 0

# hold by threshold flavour on the eco stage's routed database, without routing
hold: $(FLOW)/8_hold.odb
$(FLOW)/8_hold.odb: $(FLOW)/hold.hash
	$(RUN_OPENROAD) flow/hold_vt.tcl 2>&1 | tee $(FLOW)/8_hold_func.log; test $${PIPESTATUS[0]} -eq 0
	HOLD_MODE=shift $(RUN_OPENROAD) flow/hold_vt.tcl 2>&1 | tee $(FLOW)/8_hold.log; test $${PIPESTATUS[0]} -eq 0

# port eco on the hold stage's database: every signal port's first cell at its pin,
# the changed nets routed again (functional session, then the shift session)
ports_inputs := $(FLOW)/8_hold.odb $(FLOW)/8_hold.spef flow/load.tcl flow/settings.tcl flow/ports.tcl flow/stream.tcl constraints/obb_func.sdc constraints/obb_shift.sdc
$(FLOW)/ports.hash: $(FLOW)/8_hold.odb
.PHONY: ports
ports: $(FLOW)/9_ports.odb
$(FLOW)/9_ports.odb: $(FLOW)/ports.hash
	$(RUN_OPENROAD) flow/ports.tcl 2>&1 | tee $(FLOW)/9_ports_func.log; test $${PIPESTATUS[0]} -eq 0
	PORTS_MODE=shift $(RUN_OPENROAD) flow/ports.tcl 2>&1 | tee $(FLOW)/9_ports.log; test $${PIPESTATUS[0]} -eq 0

# the base design, released as 1.1 and judged by signoff/obb.toml; the port eco,
# released as 1.2 and judged by signoff/obb_ports.toml; and the design handed over and
# signed off by signoff/obb_func.toml: the functional eco's database and gds
BASE_DB := $(FLOW)/8_hold.odb
PORTS_DB := $(FLOW)/9_ports.odb
FINAL_DB := $(FLOW)/10_func.odb
FINAL_GDS := $(FLOW)/10_func.gds
FINAL_SPEF := $(FLOW)/10_func.spef
FINAL_DEF := $(FLOW)/10_func.def

# hand-off views of the final database: one session a corner, then one a mode
# for its constraints, which reads every corner's parasitics
HANDOFF := build/handoff
HANDOFF_MODES := func shift
HANDOFF_LIBS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/obb_$(corner).lib)
.PHONY: handoff update-views
handoff: $(HANDOFF_LIBS) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/obb_$(mode).sdc) $(HANDOFF)/obb.gds

$(HANDOFF)/obb_%.lib: $(FINAL_DB) flow/views.tcl constraints/obb_func.sdc
	@mkdir -p $(HANDOFF)
	VIEW_CORNER=$* VIEW_DB=$(FINAL_DB) VIEW_DIR=$(HANDOFF) $(RUN_OPENROAD) flow/views.tcl 2>&1 | \
		tee $(HANDOFF)/obb_$*.log; test $${PIPESTATUS[0]} -eq 0

$(HANDOFF)/obb_%.sdc: $(HANDOFF_LIBS) constraints/obb_%.sdc
	VIEW_MODE=$* VIEW_DB=$(FINAL_DB) VIEW_DIR=$(HANDOFF) $(RUN_OPENROAD) flow/views.tcl 2>&1 | \
		tee $(HANDOFF)/obb_$*.log; test $${PIPESTATUS[0]} -eq 0

$(HANDOFF)/obb.gds: $(FINAL_GDS)
	@mkdir -p $(HANDOFF)
	cp $< $@

# the committed abstract and timing models, which sign-off holds equal to the rebuilt ones
update-views: handoff
	mkdir -p views
	cp $(HANDOFF)/obb.lef $(HANDOFF_LIBS) views/

# own sign-off checks
CHECKS := build/checks
CHECK_THREADS ?= 4
CHECK_DB ?= $(FINAL_DB)
CHECK_GDS ?= $(FINAL_GDS)
FLOORPLAN_DB ?= $(FLOW)/2_floorplan.odb
SCAN_CHAINS ?= build/eco/scan_chains.txt
RUN_CHECK = $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit

.PHONY: checks check-m7 check-vt check-util sim-xprop sim-xprop-func sim-scan page-wait-test
.PHONY: check-m7-fault check-vt-fault check-util-fault sim-xprop-fault sim-scan-fault

checks: check-m7 check-vt check-util sim-xprop-func sim-scan page-wait-test

check-m7:
	CHECK_DB=$(CHECK_DB) CHECK_GDS=$(CHECK_GDS) $(RUN_CHECK) scripts/check_m7_reserved.tcl

check-vt:
	CHECK_DB=$(CHECK_DB) $(RUN_CHECK) scripts/check_vt_share.tcl

check-util:
	CHECK_FLOORPLAN_DB=$(FLOORPLAN_DB) CHECK_DB=$(CHECK_DB) $(RUN_CHECK) scripts/check_utilization.tcl

sim-xprop:
	XPROP_DESIGN=$(DESIGN_JSON) XPROP_OUT=$(CHECKS)/xprop tclsh scripts/xprop.tcl

# saturation of the page wait count, from a deposited value near the top: a unit bench of
# the patched control block, since the sign-off bench may not reach inside the design
page-wait-test: eco-source
	tclsh tests/page_wait/run.tcl

# the same on the patched design, with its copy of the bench
sim-xprop-func: eco-source
	XPROP_DESIGN=$(ECO_DESIGN_JSON) XPROP_BENCH=$(ECO)/src/tests/xprop/obb_xprop_tb.v XPROP_OUT=$(CHECKS)/xprop_func \
		tclsh scripts/xprop.tcl

sim-scan:
	SCAN_DB=$(CHECK_DB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_OUT=$(CHECKS)/scan SCAN_JOBS=$(CHECK_THREADS) \
		$(RUN_CHECK) scripts/scan_shift_sim.tcl

# expected to fail: each plants a fault in a copy under build/checks and runs the check on it
check-m7-fault:
	mkdir -p $(CHECKS)
	FAULT_SOURCE=$(CHECK_DB) FAULT_DB=$(CHECKS)/fault_m7.odb FAULT_GDS=$(CHECKS)/fault_m7.gds \
		$(RUN_CHECK) scripts/faults/m7_shapes.tcl
	CHECK_DB=$(CHECKS)/fault_m7.odb CHECK_GDS=$(CHECKS)/fault_m7.gds $(RUN_CHECK) scripts/check_m7_reserved.tcl

check-vt-fault:
	mkdir -p $(CHECKS)
	FAULT_SOURCE=$(CHECK_DB) FAULT_DB=$(CHECKS)/fault_slvt.odb $(RUN_CHECK) scripts/faults/slvt_swap.tcl
	CHECK_DB=$(CHECKS)/fault_slvt.odb $(RUN_CHECK) scripts/check_vt_share.tcl

check-util-fault:
	mkdir -p $(CHECKS)
	FAULT_SOURCE=$(CHECK_DB) FAULT_DB=$(CHECKS)/fault_core.odb $(RUN_CHECK) scripts/faults/core_shrink.tcl
	CHECK_FLOORPLAN_DB=$(FLOORPLAN_DB) CHECK_DB=$(CHECKS)/fault_core.odb $(RUN_CHECK) scripts/check_utilization.tcl

sim-xprop-fault:
	XPROP_DESIGN=$(DESIGN_JSON) XPROP_OUT=$(CHECKS)/xprop_fault XPROP_ARGS=+fault=core_reset tclsh scripts/xprop.tcl

sim-scan-fault:
	mkdir -p $(CHECKS)
	FAULT_SOURCE=$(CHECK_DB) FAULT_DB=$(CHECKS)/fault_scan.odb FAULT_CHAINS=$(SCAN_CHAINS) \
		$(RUN_CHECK) scripts/faults/scan_bypass.tcl
	SCAN_DB=$(CHECKS)/fault_scan.odb SCAN_CHAINS=$(SCAN_CHAINS) SCAN_OUT=$(CHECKS)/scan_fault SCAN_JOBS=$(CHECK_THREADS) \
		$(RUN_CHECK) scripts/scan_shift_sim.tcl

# timing models against the block's own timing, one session a corner and top load:
# the whole model with no load at the top, its clock-to-output tables with 5 fF. the six
# sessions run side by side, each case's output kept together.
LIBERTY_TOP_LOADS := 0 5
LIBERTY_CASES := $(foreach corner,$(VIEW_CORNERS),$(foreach load,$(LIBERTY_TOP_LOADS),$(corner)-$(load)))
.PHONY: check-liberty check-abstract check-liberty-fault check-abstract-fault
check-liberty:
	$(MAKE) --no-print-directory -k -O -j $(words $(LIBERTY_CASES)) $(addprefix liberty-case-,$(LIBERTY_CASES))

.PHONY: $(addprefix liberty-case-,$(LIBERTY_CASES))
$(addprefix liberty-case-,$(LIBERTY_CASES)): liberty-case-%:
	LIBERTY_CORNER=$(word 1,$(subst -, ,$*)) LIBERTY_TOP_LOAD=$(word 2,$(subst -, ,$*)) \
		LIBERTY_MODEL=$(HANDOFF)/obb_$(word 1,$(subst -, ,$*)).lib LIBERTY_DB=$(FINAL_DB) \
		LIBERTY_SPEF=$(HANDOFF)/obb_$(word 1,$(subst -, ,$*)).spef $(RUN_CHECK) scripts/check_liberty.tcl

check-abstract:
	$(PYTHON) scripts/check_abstract.py $(HANDOFF)/obb.lef flow/bumps.csv

# port wires: every signal port's wire from its pin to its first cell within the bound
# (integration notes, "Port wires"), in the final design's extraction
PORT_WIRES_BOUND := 250
PORT_WIRES_ARGS = PORT_WIRES_BOUND=$(PORT_WIRES_BOUND) PORT_WIRES_CLOCKS="clk pclk" PORT_WIRES_UNREAD="apb_prot*"
.PHONY: check-port-wires check-port-wires-fault
# (the stage writes the spef and def before it names its database)
check-port-wires: $(FINAL_DB)
	$(PORT_WIRES_ARGS) PORT_WIRES_SPEF=$(FINAL_SPEF) PORT_WIRES_DEF=$(FINAL_DEF) tclsh scripts/check_port_wires.tcl

# expected to fail on its bound: the base design's extraction, with its port cells where
# placement left them. any other failure of the check passes this target, which the
# faults target then reports.
check-port-wires-fault: $(BASE_DB)
	mkdir -p $(CHECKS)
	$(PORT_WIRES_ARGS) PORT_WIRES_SPEF=$(FLOW)/8_hold.spef PORT_WIRES_DEF=$(FLOW)/8_hold.def \
		tclsh scripts/check_port_wires.tcl > $(CHECKS)/port_wires_fault.txt; \
		status=$$?; cat $(CHECKS)/port_wires_fault.txt; \
		! { test $$status -ne 0 && grep -q '^FAIL [0-9]* signal ports over' $(CHECKS)/port_wires_fault.txt; }

# expected to fail: the typical model stands in for the slow one
check-liberty-fault:
	mkdir -p $(CHECKS)
	cp $(HANDOFF)/obb_typical.lib $(CHECKS)/fault_obb_slow.lib
	LIBERTY_CORNER=slow LIBERTY_MODEL=$(CHECKS)/fault_obb_slow.lib LIBERTY_DB=$(FINAL_DB) \
		LIBERTY_SPEF=$(HANDOFF)/obb_slow.spef $(RUN_CHECK) scripts/check_liberty.tcl

# expected to fail: one m7 strip of the abstract widened over a reserved track
check-abstract-fault:
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/faults/abstract_m7.py $(HANDOFF)/obb.lef $(CHECKS)/fault_abstract.lef
	$(PYTHON) scripts/check_abstract.py $(CHECKS)/fault_abstract.lef flow/bumps.csv

# a fault target passes when its check ran and failed: make must stop, and the log must
# hold the check's own FAIL line, so that a fault script that crashes before the check
# runs is not taken for a check that failed
FAULT_TARGETS ?= check-floorplan-fault check-m7-fault check-vt-fault check-util-fault sim-xprop-fault sim-scan-fault \
	check-liberty-fault check-abstract-fault check-port-wires-fault route-diff-fault check-release-db-fault \
	def-shorts-fault anf-equiv-fault
.PHONY: faults
faults:
	@mkdir -p $(CHECKS)
	@for target in $(FAULT_TARGETS); do \
		if $(MAKE) --no-print-directory $$target > $(CHECKS)/$$target.log 2>&1; then \
			echo "FAIL $$target: the check passed on a bad input"; exit 1; \
		elif ! grep -q '^FAIL ' $(CHECKS)/$$target.log; then \
			echo "FAIL $$target: stopped without a failing check line, see $(CHECKS)/$$target.log"; exit 1; \
		else echo "PASS $$target: $$(grep -m 1 '^FAIL ' $(CHECKS)/$$target.log | cut -c 1-100)"; fi; \
	done

# models, outside ci
.PHONY: model model-test
model:
	$(MAKE) -C model

model-test:
	$(MAKE) -C model test

# sign-off
SIGNOFF_JOBS ?= 8
.PHONY: signoff signoff-run ir-maps ci ci-function ci-flow

SIGNOFF_ARGS ?=
# the final design's sign-off runs beside the own checks, on half the jobs. the base
# design's and the port eco's configurations are run by name (signoff-run-obb,
# signoff-run-obb_ports); make signoff no longer runs them.
signoff-run: signoff-run-obb_func

.PHONY: signoff-run-obb signoff-run-obb_ports signoff-run-obb_func
signoff-run-obb: $(BASE_DB)
signoff-run-obb_ports: $(PORTS_DB)
signoff-run-obb_func: $(FINAL_DB) eco-source
signoff-run-obb signoff-run-obb_ports signoff-run-obb_func: signoff-run-%:
	signoff run signoff/$*.toml -j $$(( $(SIGNOFF_JOBS) > 1 ? $(SIGNOFF_JOBS) / 2 : 1 )) $(SIGNOFF_ARGS)

# maps of the given database, which is not built here, so that a map never
# starts the flow's stages, with the instance power of the final design's sign-off
# run and the macro budget of the shared configuration
IR_DB ?= $(FINAL_DB)
ir-maps:
	IR_ODB=$(IR_DB) IR_DIR=build/ir POWER_TABLE=build/signoff/obb_func/power/instances.tsv \
		SIGNOFF_CONFIG=signoff/obb.design.toml $(RUN_OPENROAD) flow/ir.tcl
	cp build/ir/VDD.png doc/ir_vdd.png
	cp build/ir/VSS.png doc/ir_vss.png

# the rebuilt release 1.2 database against its digests first, then the hand-off
# views, then the final design's sign-off run beside the own checks. the drop maps then
# take the final design's power from its sign-off run.
.PHONY: signoff-checks signoff-final
signoff: $(FINAL_DB)
	$(MAKE) --no-print-directory check-release-db
	$(MAKE) --no-print-directory signoff-final
	$(MAKE) --no-print-directory ir-maps

signoff-final: $(FINAL_DB)
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory -k -O -j 2 signoff-run-obb_func signoff-checks

signoff-checks: $(FINAL_DB)
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory check-liberty check-abstract check-port-wires route-diff anf-equiv
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_CHECK_DB=$(FINAL_DB)

# continuous integration: function checks, then the flow through placement
ci: ci-function ci-flow

ci-function:
	signoff run signoff/obb.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-function
	$(MAKE) --no-print-directory eco-source
	signoff run signoff/obb_func.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci-func
	$(MAKE) --no-print-directory page-wait-test sim-xprop-func
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory sim-xprop

ci-flow: $(FLOW)/3_place.odb
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-vt check-util CHECK_DB=$(FLOW)/3_place.odb
	signoff run signoff/obb.toml --early $(FLOW)/3_place.odb -j $(SIGNOFF_JOBS)

# congestion picture at global route, from the route stage's guides
.PHONY: congestion
congestion: $(FLOW)/5_route.odb
	CONGESTION_DB=$(FLOW)/5_grt.odb CONGESTION_PNG=doc/congestion.png $(RUN_OPENROAD) scripts/congestion_map.tcl

# layout picture: registers coloured by unit on the given database
PICTURE_DB ?= $(FINAL_DB)
.PHONY: picture
picture:
	MAP_DB=$(PICTURE_DB) MAP_OUT=build/map/instances.txt $(RUN_OPENROAD) scripts/unit_map.tcl
	$(PYTHON_EXE) scripts/unit_map.py build/map/instances.txt doc/layout.png

# port picture: each signal port's first cell in the base design and after the port eco
.PHONY: port-picture
port-picture:
	MAP_DB=$(BASE_DB) MAP_OUT=build/map/ports_before.txt $(RUN_OPENROAD) scripts/port_cells.tcl
	MAP_DB=$(FINAL_DB) MAP_OUT=build/map/ports_after.txt $(RUN_OPENROAD) scripts/port_cells.tcl
	$(PYTHON_EXE) scripts/port_map.py build/map/ports_before.txt build/map/ports_after.txt doc/ports.png

# eco picture: the cells that the functional eco added and removed
.PHONY: eco-picture
eco-picture:
	MAP_DB=$(PORTS_DB) MAP_OUT=build/map/eco_before.txt $(RUN_OPENROAD) scripts/unit_map.tcl
	MAP_DB=$(FINAL_DB) MAP_OUT=build/map/eco_after.txt $(RUN_OPENROAD) scripts/unit_map.tcl
	$(PYTHON_EXE) scripts/eco_map.py build/map/eco_before.txt build/map/eco_after.txt doc/eco_func.png

# bump map over the outline and macros of the given database
BUMP_PICTURE_DB ?= $(FINAL_DB)
.PHONY: bump-picture
bump-picture:
	MAP_DB=$(BUMP_PICTURE_DB) MAP_OUT=build/map/bump_instances.txt $(RUN_OPENROAD) scripts/unit_map.tcl
	$(PYTHON_EXE) scripts/bump_map.py flow/bumps.csv build/map/bump_instances.txt doc/bumps.png

# the patched design of release 1.3: release 1.2's rtl and bench with the patches in eco/
# applied to a copy. the copy is laid anew each time and only changed files are replaced,
# so the stamps below see content, not dates.
ECO := build/eco
.PHONY: eco-source
eco-source:
	rm -rf $(ECO)/src.new && mkdir -p $(ECO)/src.new $(ECO)/src
	mkdir -p $(ECO)/src.new/tests
	cp -r rtl tb $(ECO)/src.new/
	cp -r tests/xprop $(ECO)/src.new/tests/
	for patch in eco/*.patch; do patch -s -p1 -d $(ECO)/src.new < $$patch || exit 1; done
	rsync -rc --delete $(ECO)/src.new/ $(ECO)/src/
	rm -rf $(ECO)/src.new

# synthesis of the patched design, with the base flow's settings
ECO_DESIGN_JSON := eco/design.json
ECO_VERILOG_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN_JSON))
ECO_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(ECO)/orfs \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)" \
	OBB_ROOT=$(CURDIR) \
	OBB_VERILOG_FILES="$(abspath $(ECO_VERILOG_FILES))"

.PHONY: eco-synth
eco-synth: $(ECO)/1_synth.v

$(ECO)/synth.hash: eco-source
	@{ sha256sum $(ECO_DESIGN_JSON) $(ECO_VERILOG_FILES) flow/config.mk flow/synth.tcl; echo "$(DONT_USE)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/1_synth.v: $(ECO)/synth.hash
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth
	cp $(ECO)/orfs/results/asap7/obb/base/1_2_yosys.v $@

# functional eco on release 1.2's database: the patch from the patched design's
# synthesis (scripts/eco_patch.py), then the functional and shift sessions
# the patch changes the apb address decode, whose values random patterns seldom meet
ECO_ENUMERATE := --enumerate apb_addr
# route attempts of a round (flow/eco_route_loop.sh): a failed attempt frees the held
# nets that its markers name; after a clean route, the spliced def's shorts and the
# router checker's new markers name the nets that the next attempt routes again. run
# 75's second round was left with 5 markers after three attempts (18, 9, 5), and run
# 82's spliced def had 240 new markers, where the first attempt of this kind starts.
ECO_ROUTE_ATTEMPTS := 1 2 3 4 5 6 7 8
# the scratch route's router reported no marker where a new scan register's M2 input
# pin lay under a held wire (run 81: 70 shorts in its layout check, 76 pairs in
# scripts/def_shorts.py). the held nets over the changed nets' pins are freed before the
# first attempt, and the spliced def is checked after each attempt, a held net in a
# short freed like one in a marker; a clock net in a short stops the stage
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
func_inputs := $(FLOW)/9_ports.odb $(FLOW)/9_ports.spef $(FLOW)/scan_chains.txt $(ECO)/1_synth.v \
	scripts/netlist_dump.tcl scripts/eco_patch.py scripts/eco_verify.py scripts/def_splice.py scripts/def_shorts.py scripts/def_fixed.py flow/load.tcl \
	scripts/drc_markers.py flow/eco_route_loop.sh \
	flow/settings.tcl flow/eco_steps.tcl flow/eco_func.tcl flow/eco_route.tcl flow/stream.tcl \
	constraints/obb_func.sdc constraints/obb_shift.sdc
$(FLOW)/func.hash: $(FLOW)/9_ports.odb $(ECO)/1_synth.v
# two rounds (flow/eco_func.tcl): each repairs in both modes, routes the nets that it
# changed with every other wire held (flow/eco_route.tcl, scripts/def_splice.py) and
# extracts; the second round repairs on the first round's extraction. the patch is
# checked on the first round's functional database and on the final one.
define eco_round
	rm -f $(addprefix $(FLOW)/10_func_r$(1),_func.odb _nets.tcl _keepout.txt _keepout_stage.txt _placed.def _route_nets.txt \
		_routed.def _free_nets.txt _short_nets.txt _none.txt _prev.def _redo.txt _rerouted.txt _fixed.def \
		_routed_nets.txt _clear_pins.txt _splice_freed.txt _near_nets.txt .guide) \
		$(addprefix $(FLOW)/10_func_r$(1)_,route_*.log guides_*.log shorts_*.txt check_*.rpt check_*.log markers_*.txt)
	ECO_FUNC_ROUND=$(1) $(RUN_OPENROAD) flow/eco_func.tcl 2>&1 | tee $(FLOW)/10_func_r$(1)_func.log; \
		test $${PIPESTATUS[0]} -eq 0
	$(if $(filter 1,$(1)),DUMP_DB=$(FLOW)/10_func_r1_func.odb DUMP_OUT=$(ECO)/10_func_r1_func.tsv \
		$(RUN_OPENROAD) scripts/netlist_dump.tcl)
	$(if $(filter 1,$(1)),$(PYTHON) scripts/eco_verify.py --synthesis $(ECO)/1_synth.v \
		--database $(ECO)/10_func_r1_func.tsv --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM $(ECO_ENUMERATE))
	ECO_FUNC_MODE=shift ECO_FUNC_ROUND=$(1) $(RUN_OPENROAD) flow/eco_func.tcl 2>&1 | \
		tee $(FLOW)/10_func_r$(1)_shift.log; test $${PIPESTATUS[0]} -eq 0
	RUN_OPENROAD="$(RUN_OPENROAD)" PYTHON="$(PYTHON)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
		ATTEMPTS="$(ECO_ROUTE_ATTEMPTS)" bash flow/eco_route_loop.sh $(1) $(2) $(4)
	ECO_ROUTE_STEP=load ECO_ROUTE_NAME=$(2) $(3) $(RUN_OPENROAD) flow/eco_route.tcl 2>&1 | \
		tee $(FLOW)/$(2).log; test $${PIPESTATUS[0]} -eq 0
	ECO_ROUTE_STEP=shift ECO_ROUTE_NAME=$(2) $(RUN_OPENROAD) flow/eco_route.tcl 2>&1 | \
		tee $(FLOW)/$(2)_shift.log; test $${PIPESTATUS[0]} -eq 0
endef
.PHONY: eco-func
eco-func: $(FLOW)/10_func.odb
$(FLOW)/10_func.odb: $(FLOW)/func.hash
	rm -f $(FLOW)/10_func.odb $(FLOW)/10_func_r1.odb
	DUMP_DB=$(FLOW)/9_ports.odb DUMP_OUT=$(ECO)/9_ports.tsv $(RUN_OPENROAD) scripts/netlist_dump.tcl
	$(PYTHON) scripts/eco_patch.py --synthesis $(ECO)/1_synth.v --database $(ECO)/9_ports.tsv \
		--chains $(FLOW)/scan_chains.txt --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM \
		--patch $(ECO)/patch.tcl --chains-out $(ECO)/scan_chains.txt --leaves-out $(ECO)/clock_leaves.txt \
		--report $(ECO)/patch.txt $(ECO_ENUMERATE)
	$(call eco_round,1,10_func_r1,,$(FLOW)/9_ports.def)
	$(call eco_round,2,10_func,ECO_ROUTE_GDS=1,$(FLOW)/10_func_r1.def)
	DUMP_DB=$(FLOW)/10_func.odb DUMP_OUT=$(ECO)/10_func.tsv $(RUN_OPENROAD) scripts/netlist_dump.tcl
	$(PYTHON) scripts/eco_verify.py --synthesis $(ECO)/1_synth.v --database $(ECO)/10_func.tsv \
		--liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM $(ECO_ENUMERATE) || { rm -f $@; exit 1; }

# routing that the functional eco changed beyond its own nets: no clock net but the leaf
# nets that gain registers, and the unchanged signal nets counted
ROUTE_DIFF_BEFORE ?= $(FLOW)/9_ports.def
ROUTE_DIFF_AFTER ?= $(FINAL_DEF)
ROUTE_DIFF_ARGS ?= --allow-clock $$(cat $(ECO)/clock_leaves.txt)
.PHONY: route-diff route-diff-fault
route-diff:
	$(PYTHON) scripts/route_diff.py $(ROUTE_DIFF_BEFORE) $(ROUTE_DIFF_AFTER) $(ROUTE_DIFF_ARGS)

# expected to fail: the port eco, whose detailed route re-routed clock nets that it did
# not change, against release 1.1
route-diff-fault:
	$(PYTHON) scripts/route_diff.py $(FLOW)/8_hold.def $(FLOW)/9_ports.def

# expected to fail: one M2 segment of a net copied into the next net of the port eco's
# def, the second net listed
.PHONY: def-shorts-fault
def-shorts-fault: $(PORTS_DB)
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/faults/def_short.py $(FLOW)/9_ports.def $(CHECKS)/fault_short.def $(CHECKS)/fault_short.txt
	$(PYTHON) scripts/def_shorts.py $(TECH_LEF) $(CHECKS)/fault_short.def $(CHECKS)/fault_short.txt

# next states that sign-off's equiv check leaves undecided: the framer's staged_term, the
# crc data term, whose xor trees the patched design's synthesis groups otherwise than
# release 1.2's, from which the layout's come (run 81: 115 of its 128 bits undecided,
# none different). scripts/anf_equiv.py decides them by their algebraic normal form on
# the final database's dump, which make eco-func writes.
ANF_REGISTERS := u_front\.u_framer\.staged_term
ANF_ARGS = --synthesis $(ECO)/1_synth.v --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --pattern '$(ANF_REGISTERS)'
.PHONY: anf-equiv anf-equiv-fault
anf-equiv: $(FINAL_DB)
	$(PYTHON) scripts/anf_equiv.py $(ANF_ARGS) --database $(ECO)/10_func.tsv

# expected to fail: one input of the cell that drives staged_term[0] moved to the net of
# its other input, in a copy of the dump
anf-equiv-fault: $(FINAL_DB)
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/faults/anf_swap.py $(ECO)/10_func.tsv $(CHECKS)/anf_fault.tsv '$(ANF_REGISTERS)'
	$(PYTHON) scripts/anf_equiv.py $(ANF_ARGS) --database $(CHECKS)/anf_fault.tsv

# the rebuilt release 1.2 databases against the digests of release 1.2's run
RELEASE_DIGESTS := eco/release-1.2.sha256
.PHONY: check-release-db check-release-db-fault
check-release-db:
	$(PYTHON) scripts/def_digest.py check $(RELEASE_DIGESTS) $(FLOW)

# expected to fail: one wire coordinate of the port eco's def moved by 1 nm in a copy
DIGEST_FAULT := $(ECO)/digest-fault
check-release-db-fault:
	rm -rf $(DIGEST_FAULT) && mkdir -p $(DIGEST_FAULT)
	for stage in 6_final 7_eco 8_hold; do ln -s $(abspath $(FLOW))/$$stage.def $(DIGEST_FAULT)/; done
	sed '0,/^\( *+ ROUTED M[0-9] ( [0-9]*\)0 /s//\11 /' $(FLOW)/9_ports.def > $(DIGEST_FAULT)/9_ports.def
	$(PYTHON) scripts/def_digest.py check $(RELEASE_DIGESTS) $(DIGEST_FAULT)
