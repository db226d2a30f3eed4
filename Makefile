SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad -exit -no_init -no_splash
OPENROAD_PYTHON ?= openroad -python -exit -no_splash
SIGNOFF ?= signoff
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

DESIGN := acq
BUILD := build
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDE := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json")).get("inc", [])))')
RTL_HEADERS := $(foreach dir,$(RTL_INCLUDE),$(wildcard $(dir)/*.svh))
SETTINGS := flow/settings.tcl
SDC := flow/acq.sdc

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export MODE ?= func
export RTL_FILES RTL_INCLUDE

# A stage runs again when the content of its inputs changes. Its inputs.sha
# holds a digest of its own scripts and of the previous stage's inputs.sha,
# and is rewritten only when that digest changes.
define digest
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define timed
	@mkdir -p $(@D)
	@echo "$(1) started"
	@start=$$(date +%s); \
	$(2) > $(@D)/$(1).log 2>&1 || { tail -20 $(@D)/$(1).log; exit 1; }; \
	echo "$(1) took $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt
endef

.PHONY: all synth floorplan place cts route repair final eco-design eco-synth eco eco2-design eco2 g117-eco2-design g117-eco2 signoff-eco2 signoff-117-eco2 g117-design g117-synth g117-place g117-cts g117-groute g117-route g117 g117-views views check-views signoff signoff-release signoff-acq signoff-eco1 signoff-117 picture check-floorplan early peak-clock-check ci cases model-test clean FORCE
FORCE:

all: place

# SYNTHESIS
$(BUILD)/synth/inputs.sha: FORCE
	$(call digest,design.json $(RTL_FILES) $(RTL_HEADERS) flow/synth.tcl flow/abc.script $(SETTINGS))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	$(call timed,synth,STAGE_DIR=$(@D) $(YOSYS) -c flow/synth.tcl)

synth: $(BUILD)/synth/$(DESIGN).v

# FLOORPLAN, MACROS, PINS, SLICES, POWER GRID
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call digest,$(BUILD)/synth/inputs.sha flow/floorplan.tcl $(SDC) $(SETTINGS))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	$(call timed,floorplan,STAGE_DIR=$(@D) NETLIST=$(BUILD)/synth/$(DESIGN).v $(OPENROAD) flow/floorplan.tcl)

$(BUILD)/macros/inputs.sha: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call digest,$(BUILD)/floorplan/inputs.sha flow/place_macros.py flow/flow_settings.py $(SETTINGS))

$(BUILD)/macros/$(DESIGN).odb: $(BUILD)/macros/inputs.sha
	$(call timed,macros,$(OPENROAD_PYTHON) flow/place_macros.py $(BUILD)/floorplan/$(DESIGN).odb $@)

$(BUILD)/pins/inputs.sha: $(BUILD)/macros/$(DESIGN).odb FORCE
	$(call digest,$(BUILD)/macros/inputs.sha flow/place_pins.py flow/flow_settings.py $(SETTINGS))

$(BUILD)/pins/$(DESIGN).odb: $(BUILD)/pins/inputs.sha
	$(call timed,pins,$(OPENROAD_PYTHON) flow/place_pins.py $(BUILD)/macros/$(DESIGN).odb $@)

$(BUILD)/slices/inputs.sha: $(BUILD)/pins/$(DESIGN).odb FORCE
	$(call digest,$(BUILD)/pins/inputs.sha flow/place_slices.py flow/flow_settings.py $(SETTINGS))

$(BUILD)/slices/$(DESIGN).odb: $(BUILD)/slices/inputs.sha
	$(call timed,slices,$(OPENROAD_PYTHON) flow/place_slices.py $(BUILD)/pins/$(DESIGN).odb $@)

$(BUILD)/grid/inputs.sha: $(BUILD)/slices/$(DESIGN).odb FORCE
	$(call digest,$(BUILD)/slices/inputs.sha flow/grid.tcl $(SETTINGS))

$(BUILD)/grid/$(DESIGN).odb: $(BUILD)/grid/inputs.sha
	$(call timed,grid,STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/slices/$(DESIGN).odb $(OPENROAD) flow/grid.tcl)

floorplan: $(BUILD)/grid/$(DESIGN).odb

# SLICE GATE
# From placement on, a stage's database must keep the SRAM pin registers in
# their slices before the next stage reads it. The check's output stays in
# slices.log, and slices.rpt is written only when it passes.
$(BUILD)/%/slices.rpt: $(BUILD)/%/$(DESIGN).odb scripts/check_slices.py
	@$(OPENROAD_PYTHON) scripts/check_slices.py $< > $(@D)/slices.log 2>&1 || { grep -v '^PASS' $(@D)/slices.log; exit 1; }
	@cp $(@D)/slices.log $@

# PLACEMENT
$(BUILD)/global/inputs.sha: $(BUILD)/grid/$(DESIGN).odb FORCE
	$(call digest,$(BUILD)/grid/inputs.sha flow/global_place.tcl flow/rc.tcl flow/constraints.tcl $(SDC) $(SETTINGS))

$(BUILD)/global/$(DESIGN).odb: $(BUILD)/global/inputs.sha
	$(call timed,global,STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/grid/$(DESIGN).odb $(OPENROAD) flow/global_place.tcl)

$(BUILD)/table/inputs.sha: $(BUILD)/global/$(DESIGN).odb FORCE
	$(call digest,$(BUILD)/global/inputs.sha flow/table_place.tcl $(SETTINGS))

$(BUILD)/table/$(DESIGN).odb: $(BUILD)/table/inputs.sha
	$(call timed,table,STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/global/$(DESIGN).odb $(OPENROAD) flow/table_place.tcl)

$(BUILD)/scan/inputs.sha: $(BUILD)/table/$(DESIGN).odb FORCE
	$(call digest,$(BUILD)/table/inputs.sha flow/stitch_scan.py flow/flow_settings.py $(SETTINGS))

$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/scan/inputs.sha
	$(call timed,scan,$(OPENROAD_PYTHON) flow/stitch_scan.py $(BUILD)/table/$(DESIGN).odb $@)

$(BUILD)/ties/inputs.sha: $(BUILD)/scan/$(DESIGN).odb FORCE
	$(call digest,$(BUILD)/scan/inputs.sha flow/share_ties.py flow/flow_settings.py $(SETTINGS))

$(BUILD)/ties/$(DESIGN).odb: $(BUILD)/ties/inputs.sha
	$(call timed,ties,$(OPENROAD_PYTHON) flow/share_ties.py $(BUILD)/scan/$(DESIGN).odb $@)

$(BUILD)/place/inputs.sha: $(BUILD)/ties/$(DESIGN).odb FORCE
	$(call digest,$(BUILD)/ties/inputs.sha flow/detail_place.tcl flow/keep_slices.tcl flow/rc.tcl flow/constraints.tcl flow/report.tcl $(SDC) $(SETTINGS))

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha
	$(call timed,place,STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/ties/$(DESIGN).odb $(OPENROAD) flow/detail_place.tcl)

$(BUILD)/place/$(DESIGN).png: $(BUILD)/place/$(DESIGN).odb flow/picture.py
	$(OPENROAD_PYTHON) flow/picture.py $< $@

place: $(BUILD)/place/slices.rpt

# CLOCK TREE
$(BUILD)/cts/inputs.sha: $(BUILD)/place/slices.rpt FORCE
	$(call digest,$(BUILD)/place/inputs.sha flow/cts.tcl flow/keep_slices.tcl flow/rc.tcl flow/constraints.tcl flow/report.tcl $(SDC) $(SETTINGS))

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha
	$(call timed,cts,STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/place/$(DESIGN).odb $(OPENROAD) flow/cts.tcl)

cts: $(BUILD)/cts/slices.rpt

# ROUTING
$(BUILD)/groute/inputs.sha: $(BUILD)/cts/slices.rpt FORCE
	$(call digest,$(BUILD)/cts/inputs.sha flow/global_route.tcl flow/keep_slices.tcl flow/rc.tcl flow/constraints.tcl flow/report.tcl $(SDC) $(SETTINGS))

$(BUILD)/groute/$(DESIGN).odb: $(BUILD)/groute/inputs.sha
	$(call timed,groute,STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/cts/$(DESIGN).odb $(OPENROAD) flow/global_route.tcl)

$(BUILD)/shift/inputs.sha: $(BUILD)/groute/slices.rpt FORCE
	$(call digest,$(BUILD)/groute/inputs.sha flow/shift_hold.tcl flow/keep_slices.tcl flow/rc.tcl flow/constraints.tcl flow/report.tcl $(SDC) $(SETTINGS))

$(BUILD)/shift/$(DESIGN).odb: $(BUILD)/shift/inputs.sha
	$(call timed,shift,STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/groute/$(DESIGN).odb $(OPENROAD) flow/shift_hold.tcl)

$(BUILD)/route/inputs.sha: $(BUILD)/shift/slices.rpt FORCE
	$(call digest,$(BUILD)/shift/inputs.sha flow/detail_route.tcl flow/keep_slices.tcl $(SETTINGS))

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha
	$(call timed,route,STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/shift/$(DESIGN).odb $(OPENROAD) flow/detail_route.tcl)

route: $(BUILD)/route/slices.rpt

# ECO ON EXTRACTED PARASITICS
$(BUILD)/eco/inputs.sha: $(BUILD)/route/slices.rpt FORCE
	$(call digest,$(BUILD)/route/inputs.sha flow/eco.tcl flow/keep_slices.tcl flow/rc.tcl flow/constraints.tcl flow/report.tcl $(SDC) $(SETTINGS))

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha
	$(call timed,eco,STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/route/$(DESIGN).odb $(OPENROAD) flow/eco.tcl)

repair: $(BUILD)/eco/slices.rpt

# FINAL VIEWS AND GDS
$(BUILD)/final/inputs.sha: $(BUILD)/eco/slices.rpt FORCE
	$(call digest,$(BUILD)/eco/inputs.sha flow/final.tcl flow/rc.tcl flow/stream.py flow/constraints.tcl flow/report.tcl $(SDC) $(SETTINGS))

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha
	$(call timed,final,STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/eco/$(DESIGN).odb $(OPENROAD) flow/final.tcl)

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb
	$(call timed,stream,$(KLAYOUT_PYTHON) flow/stream.py $(BUILD)/final/$(DESIGN).def $@)

final: $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/slices.rpt

# RELEASE 1.1 ECO
# Release 1.1's patches in eco/ are applied to a copy of rtl/, tb/ and
# design.json under $(ECO_SRC). $(ECO_BUILD)/design.json is that copy with the
# paths of the patched files.
ECO_BUILD := $(BUILD)/eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/ahb_read_register.patch eco/status_lag_bench.patch
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

$(ECO_BUILD)/design.json: design.json $(RTL_FILES) $(RTL_HEADERS) $(wildcard tb/*.sv) $(ECO_PATCHES)
	@rm -rf $(ECO_SRC) $@
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	sed -e 's#"rtl/#"$(ECO_SRC)/rtl/#' -e 's#"rtl"#"$(ECO_SRC)/rtl"#' -e 's#"tb/#"$(ECO_SRC)/tb/#' \
	    $(ECO_SRC)/design.json > $@

eco-design: $(ECO_BUILD)/design.json

$(ECO_BUILD)/synth/inputs.sha: $(ECO_BUILD)/design.json FORCE
	$(call digest,$(ECO_BUILD)/design.json $(ECO_RTL_FILES) $(ECO_SRC)/rtl/*.svh flow/synth.tcl flow/abc.script $(SETTINGS))

$(ECO_BUILD)/synth/$(DESIGN).v: $(ECO_BUILD)/synth/inputs.sha
	$(call timed,synth,STAGE_DIR=$(@D) RTL_FILES="$(ECO_RTL_FILES)" RTL_INCLUDE=$(ECO_SRC)/rtl $(YOSYS) -c flow/synth.tcl)

eco-synth: $(ECO_BUILD)/synth/$(DESIGN).v

# The ECO starts from the released database, final-8, and changes only the
# cells and nets of the read path (flow/eco1.py). Its final stage and GDS are
# the release's own scripts.
$(ECO_BUILD)/route/inputs.sha: $(BUILD)/final/$(DESIGN).odb $(ECO_BUILD)/synth/$(DESIGN).v FORCE
	$(call digest,$(BUILD)/final/inputs.sha $(ECO_BUILD)/synth/inputs.sha flow/eco1.py flow/held_shapes.py flow/extract.tcl flow/rc.tcl flow/constraints.tcl $(SDC) $(SETTINGS))

$(ECO_BUILD)/route/$(DESIGN).odb: $(ECO_BUILD)/route/inputs.sha
	$(call timed,eco,STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/final/$(DESIGN).odb NETLIST=$(ECO_BUILD)/synth/$(DESIGN).v \
	    KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) $(OPENROAD_PYTHON) flow/eco1.py)

$(ECO_BUILD)/final/inputs.sha: $(ECO_BUILD)/route/slices.rpt FORCE
	$(call digest,$(ECO_BUILD)/route/inputs.sha flow/final.tcl flow/rc.tcl flow/stream.py flow/constraints.tcl flow/report.tcl $(SDC) $(SETTINGS))

$(ECO_BUILD)/final/$(DESIGN).odb: $(ECO_BUILD)/final/inputs.sha
	$(call timed,final,STAGE_DIR=$(@D) INPUT_DB=$(ECO_BUILD)/route/$(DESIGN).odb $(OPENROAD) flow/final.tcl)

$(ECO_BUILD)/final/$(DESIGN).gds: $(ECO_BUILD)/final/$(DESIGN).odb
	$(call timed,stream,$(KLAYOUT_PYTHON) flow/stream.py $(ECO_BUILD)/final/$(DESIGN).def $@)

eco: $(ECO_BUILD)/final/$(DESIGN).gds $(ECO_BUILD)/final/slices.rpt

# RELEASE 1.2, THE 117 MHZ GRADE
# The grade is a new implementation of release 1.1's RTL, the copy under
# $(G117_SRC) with the patches of eco/ and then g117/. Its stages run the
# release's scripts under g117/stage.tcl, which reads the grade's settings
# after the release's and its SDC in place of the release's. Its own clock
# tree stage is g117/cts.tcl, its own repair stage g117/repair.tcl and its clock
# slew ECO g117/clock_slew.tcl. The Python stages read only the floorplan and
# scan settings, which the grade keeps.
G117 := $(BUILD)/g117
G117_SRC := $(G117)/src
G117_SETTINGS := g117/settings.tcl
G117_SDC := g117/acq.sdc
G117_PATCHES := $(ECO_PATCHES) $(sort $(wildcard g117/*.patch))
G117_RTL_FILES := $(addprefix $(G117_SRC)/,$(RTL_FILES))
G117_INPUTS := g117/stage.tcl $(G117_SETTINGS) $(G117_SDC) $(SETTINGS)
G117_STAGE := $(OPENROAD) g117/stage.tcl
G117_PERIOD = $(shell echo 'source $(G117_SETTINGS); puts $$acq_period_ns' | tclsh)

$(G117)/design.json: design.json $(RTL_FILES) $(RTL_HEADERS) $(wildcard tb/*.sv) $(G117_PATCHES) $(G117_SETTINGS) g117/design.py
	@rm -rf $(G117_SRC) $@
	@mkdir -p $(G117_SRC)
	cp -r rtl tb design.json $(G117_SRC)/
	for patch in $(G117_PATCHES); do patch -s -p1 -d $(G117_SRC) < $$patch; done
	$(PYTHON) g117/design.py $(G117_SRC) $(G117_PERIOD) > $@

g117-design: $(G117)/design.json

$(G117)/synth/inputs.sha: $(G117)/design.json FORCE
	$(call digest,$(G117)/design.json $(G117_RTL_FILES) $(G117_SRC)/rtl/*.svh flow/synth.tcl flow/abc.script $(G117_INPUTS))

$(G117)/synth/$(DESIGN).v: $(G117)/synth/inputs.sha
	$(call timed,synth,STAGE_DIR=$(@D) RTL_FILES="$(G117_RTL_FILES)" RTL_INCLUDE=$(G117_SRC)/rtl \
	    STAGE_SCRIPT=flow/synth.tcl $(YOSYS) -c g117/stage.tcl)

g117-synth: $(G117)/synth/$(DESIGN).v

# Floorplan, macros, pins, slices and grid as in release 1.0.
$(G117)/floorplan/inputs.sha: $(G117)/synth/$(DESIGN).v FORCE
	$(call digest,$(G117)/synth/inputs.sha flow/floorplan.tcl $(G117_INPUTS))

$(G117)/floorplan/$(DESIGN).odb: $(G117)/floorplan/inputs.sha
	$(call timed,floorplan,STAGE_DIR=$(@D) NETLIST=$(G117)/synth/$(DESIGN).v STAGE_SCRIPT=flow/floorplan.tcl $(G117_STAGE))

$(G117)/macros/inputs.sha: $(G117)/floorplan/$(DESIGN).odb FORCE
	$(call digest,$(G117)/floorplan/inputs.sha flow/place_macros.py flow/flow_settings.py $(SETTINGS))

$(G117)/macros/$(DESIGN).odb: $(G117)/macros/inputs.sha
	$(call timed,macros,$(OPENROAD_PYTHON) flow/place_macros.py $(G117)/floorplan/$(DESIGN).odb $@)

$(G117)/pins/inputs.sha: $(G117)/macros/$(DESIGN).odb FORCE
	$(call digest,$(G117)/macros/inputs.sha flow/place_pins.py flow/flow_settings.py $(SETTINGS))

$(G117)/pins/$(DESIGN).odb: $(G117)/pins/inputs.sha
	$(call timed,pins,$(OPENROAD_PYTHON) flow/place_pins.py $(G117)/macros/$(DESIGN).odb $@)

$(G117)/slices/inputs.sha: $(G117)/pins/$(DESIGN).odb FORCE
	$(call digest,$(G117)/pins/inputs.sha flow/place_slices.py flow/flow_settings.py $(SETTINGS))

$(G117)/slices/$(DESIGN).odb: $(G117)/slices/inputs.sha
	$(call timed,slices,$(OPENROAD_PYTHON) flow/place_slices.py $(G117)/pins/$(DESIGN).odb $@)

$(G117)/grid/inputs.sha: $(G117)/slices/$(DESIGN).odb FORCE
	$(call digest,$(G117)/slices/inputs.sha flow/grid.tcl $(G117_INPUTS))

$(G117)/grid/$(DESIGN).odb: $(G117)/grid/inputs.sha
	$(call timed,grid,STAGE_DIR=$(@D) INPUT_DB=$(G117)/slices/$(DESIGN).odb STAGE_SCRIPT=flow/grid.tcl $(G117_STAGE))

# Placement, scan and ties.
$(G117)/global/inputs.sha: $(G117)/grid/$(DESIGN).odb FORCE
	$(call digest,$(G117)/grid/inputs.sha flow/global_place.tcl flow/rc.tcl flow/constraints.tcl $(G117_INPUTS))

$(G117)/global/$(DESIGN).odb: $(G117)/global/inputs.sha
	$(call timed,global,STAGE_DIR=$(@D) INPUT_DB=$(G117)/grid/$(DESIGN).odb STAGE_SCRIPT=flow/global_place.tcl $(G117_STAGE))

$(G117)/table/inputs.sha: $(G117)/global/$(DESIGN).odb FORCE
	$(call digest,$(G117)/global/inputs.sha flow/table_place.tcl $(G117_INPUTS))

$(G117)/table/$(DESIGN).odb: $(G117)/table/inputs.sha
	$(call timed,table,STAGE_DIR=$(@D) INPUT_DB=$(G117)/global/$(DESIGN).odb STAGE_SCRIPT=flow/table_place.tcl $(G117_STAGE))

$(G117)/scan/inputs.sha: $(G117)/table/$(DESIGN).odb FORCE
	$(call digest,$(G117)/table/inputs.sha flow/stitch_scan.py flow/flow_settings.py $(SETTINGS))

$(G117)/scan/$(DESIGN).odb: $(G117)/scan/inputs.sha
	$(call timed,scan,$(OPENROAD_PYTHON) flow/stitch_scan.py $(G117)/table/$(DESIGN).odb $@)

$(G117)/ties/inputs.sha: $(G117)/scan/$(DESIGN).odb FORCE
	$(call digest,$(G117)/scan/inputs.sha flow/share_ties.py flow/flow_settings.py $(SETTINGS))

$(G117)/ties/$(DESIGN).odb: $(G117)/ties/inputs.sha
	$(call timed,ties,$(OPENROAD_PYTHON) flow/share_ties.py $(G117)/scan/$(DESIGN).odb $@)

$(G117)/place/inputs.sha: $(G117)/ties/$(DESIGN).odb FORCE
	$(call digest,$(G117)/ties/inputs.sha flow/detail_place.tcl flow/keep_slices.tcl flow/rc.tcl flow/constraints.tcl flow/report.tcl $(G117_INPUTS))

$(G117)/place/$(DESIGN).odb: $(G117)/place/inputs.sha
	$(call timed,place,STAGE_DIR=$(@D) INPUT_DB=$(G117)/ties/$(DESIGN).odb STAGE_SCRIPT=flow/detail_place.tcl $(G117_STAGE))

$(G117)/place/$(DESIGN).png: $(G117)/place/$(DESIGN).odb flow/picture.py
	$(OPENROAD_PYTHON) flow/picture.py $< $@

g117-place: $(G117)/place/slices.rpt

# The grade's own clock tree.
$(G117)/cts/inputs.sha: $(G117)/place/slices.rpt FORCE
	$(call digest,$(G117)/place/inputs.sha g117/cts.tcl flow/keep_slices.tcl flow/rc.tcl flow/constraints.tcl flow/report.tcl $(G117_INPUTS))

$(G117)/cts/$(DESIGN).odb: $(G117)/cts/inputs.sha
	$(call timed,cts,STAGE_DIR=$(@D) INPUT_DB=$(G117)/place/$(DESIGN).odb STAGE_SCRIPT=g117/cts.tcl $(G117_STAGE))

g117-cts: $(G117)/cts/slices.rpt

# Routing, repair and the final views, as in release 1.0, with the grade's own
# repair stage and its clock slew ECO.
$(G117)/groute/inputs.sha: $(G117)/cts/slices.rpt FORCE
	$(call digest,$(G117)/cts/inputs.sha flow/global_route.tcl flow/keep_slices.tcl flow/rc.tcl flow/constraints.tcl flow/report.tcl $(G117_INPUTS))

$(G117)/groute/$(DESIGN).odb: $(G117)/groute/inputs.sha
	$(call timed,groute,STAGE_DIR=$(@D) INPUT_DB=$(G117)/cts/$(DESIGN).odb STAGE_SCRIPT=flow/global_route.tcl $(G117_STAGE))

g117-groute: $(G117)/groute/slices.rpt

$(G117)/shift/inputs.sha: $(G117)/groute/slices.rpt FORCE
	$(call digest,$(G117)/groute/inputs.sha flow/shift_hold.tcl flow/keep_slices.tcl flow/rc.tcl flow/constraints.tcl flow/report.tcl $(G117_INPUTS))

$(G117)/shift/$(DESIGN).odb: $(G117)/shift/inputs.sha
	$(call timed,shift,STAGE_DIR=$(@D) INPUT_DB=$(G117)/groute/$(DESIGN).odb STAGE_SCRIPT=flow/shift_hold.tcl $(G117_STAGE))

$(G117)/route/inputs.sha: $(G117)/shift/slices.rpt FORCE
	$(call digest,$(G117)/shift/inputs.sha flow/detail_route.tcl flow/keep_slices.tcl $(G117_INPUTS))

$(G117)/route/$(DESIGN).odb: $(G117)/route/inputs.sha
	$(call timed,route,STAGE_DIR=$(@D) INPUT_DB=$(G117)/shift/$(DESIGN).odb STAGE_SCRIPT=flow/detail_route.tcl $(G117_STAGE))

g117-route: $(G117)/route/slices.rpt

# The grade's own repair stage: release 1.0's, with the last global route's
# signal layers, a repair on that route and a gate on slew, capacitance and
# fanout after the last route.
$(G117)/eco/inputs.sha: $(G117)/route/slices.rpt FORCE
	$(call digest,$(G117)/route/inputs.sha g117/repair.tcl g117/route_gate.tcl flow/keep_slices.tcl flow/rc.tcl flow/constraints.tcl flow/report.tcl $(G117_INPUTS))

$(G117)/eco/$(DESIGN).odb: $(G117)/eco/inputs.sha
	$(call timed,eco,STAGE_DIR=$(@D) INPUT_DB=$(G117)/route/$(DESIGN).odb STAGE_SCRIPT=g117/repair.tcl $(G117_STAGE))

# The grade's ECO on the repaired database for the clock slew at the typical
# corner, which no stage before it times.
$(G117)/clock/inputs.sha: $(G117)/eco/slices.rpt FORCE
	$(call digest,$(G117)/eco/inputs.sha g117/clock_slew.tcl flow/rc.tcl $(G117_INPUTS))

$(G117)/clock/$(DESIGN).odb: $(G117)/clock/inputs.sha
	$(call timed,clock,STAGE_DIR=$(@D) INPUT_DB=$(G117)/eco/$(DESIGN).odb STAGE_SCRIPT=g117/clock_slew.tcl $(G117_STAGE))

$(G117)/final/inputs.sha: $(G117)/clock/slices.rpt FORCE
	$(call digest,$(G117)/clock/inputs.sha flow/final.tcl flow/rc.tcl flow/stream.py flow/constraints.tcl flow/report.tcl $(G117_INPUTS))

$(G117)/final/$(DESIGN).odb: $(G117)/final/inputs.sha
	$(call timed,final,STAGE_DIR=$(@D) INPUT_DB=$(G117)/clock/$(DESIGN).odb STAGE_SCRIPT=flow/final.tcl $(G117_STAGE))

$(G117)/final/$(DESIGN).gds: $(G117)/final/$(DESIGN).odb
	$(call timed,stream,$(KLAYOUT_PYTHON) flow/stream.py $(G117)/final/$(DESIGN).def $@)

g117: $(G117)/final/$(DESIGN).gds $(G117)/final/slices.rpt

# RELEASES 1.1.1 AND 1.2.2, THE STATUS SYNCHRONIZERS
# Both grades take the patches of the status synchronizers on top of their
# own sources, and each is an ECO on its released database: release 1.1's
# for 106 MHz under $(ECO2) and the grade's for 117 MHz under $(G117_ECO2).
# flow/status_sync_eco.py moves the synchronizers' reset pins onto a tie cell.
STATUS_PATCHES := eco/status_sync_reset.patch eco/status_sync_bench.patch
ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_RTL_FILES := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_INPUTS := flow/status_sync_eco.py flow/held_shapes.py $(SETTINGS)

$(ECO2)/design.json: design.json $(RTL_FILES) $(RTL_HEADERS) $(wildcard tb/*.sv) $(ECO_PATCHES) $(STATUS_PATCHES)
	@rm -rf $(ECO2_SRC) $@
	@mkdir -p $(ECO2_SRC)
	cp -r rtl tb design.json $(ECO2_SRC)/
	for patch in $(ECO_PATCHES) $(STATUS_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch; done
	sed -e 's#"rtl/#"$(ECO2_SRC)/rtl/#' -e 's#"rtl"#"$(ECO2_SRC)/rtl"#' -e 's#"tb/#"$(ECO2_SRC)/tb/#' \
	    $(ECO2_SRC)/design.json > $@

eco2-design: $(ECO2)/design.json

$(ECO2)/synth/inputs.sha: $(ECO2)/design.json FORCE
	$(call digest,$(ECO2)/design.json $(ECO2_RTL_FILES) $(ECO2_SRC)/rtl/*.svh flow/synth.tcl flow/abc.script $(SETTINGS))

$(ECO2)/synth/$(DESIGN).v: $(ECO2)/synth/inputs.sha
	$(call timed,synth,STAGE_DIR=$(@D) RTL_FILES="$(ECO2_RTL_FILES)" RTL_INCLUDE=$(ECO2_SRC)/rtl $(YOSYS) -c flow/synth.tcl)

$(ECO2)/route/inputs.sha: $(ECO_BUILD)/final/$(DESIGN).odb $(ECO2)/synth/$(DESIGN).v FORCE
	$(call digest,$(ECO_BUILD)/final/inputs.sha $(ECO2)/synth/inputs.sha $(ECO2_INPUTS))

$(ECO2)/route/$(DESIGN).odb: $(ECO2)/route/inputs.sha
	$(call timed,eco,STAGE_DIR=$(@D) INPUT_DB=$(ECO_BUILD)/final/$(DESIGN).odb NETLIST=$(ECO2)/synth/$(DESIGN).v \
	    KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) $(OPENROAD_PYTHON) flow/status_sync_eco.py)

$(ECO2)/final/inputs.sha: $(ECO2)/route/slices.rpt FORCE
	$(call digest,$(ECO2)/route/inputs.sha flow/final.tcl flow/rc.tcl flow/stream.py flow/constraints.tcl flow/report.tcl $(SDC) $(SETTINGS))

$(ECO2)/final/$(DESIGN).odb: $(ECO2)/final/inputs.sha
	$(call timed,final,STAGE_DIR=$(@D) INPUT_DB=$(ECO2)/route/$(DESIGN).odb $(OPENROAD) flow/final.tcl)

$(ECO2)/final/$(DESIGN).gds: $(ECO2)/final/$(DESIGN).odb
	$(call timed,stream,$(KLAYOUT_PYTHON) flow/stream.py $(ECO2)/final/$(DESIGN).def $@)

eco2: $(ECO2)/final/$(DESIGN).gds $(ECO2)/final/slices.rpt

# The grade's copy takes its bench clock patch last, as the grade does.
G117_ECO2 := $(BUILD)/g117-eco2
G117_ECO2_SRC := $(G117_ECO2)/src
G117_ECO2_RTL_FILES := $(addprefix $(G117_ECO2_SRC)/,$(RTL_FILES))
G117_ECO2_PATCHES := $(ECO_PATCHES) $(STATUS_PATCHES) $(sort $(wildcard g117/*.patch))

$(G117_ECO2)/design.json: design.json $(RTL_FILES) $(RTL_HEADERS) $(wildcard tb/*.sv) $(G117_ECO2_PATCHES) $(G117_SETTINGS) g117/design.py
	@rm -rf $(G117_ECO2_SRC) $@
	@mkdir -p $(G117_ECO2_SRC)
	cp -r rtl tb design.json $(G117_ECO2_SRC)/
	for patch in $(G117_ECO2_PATCHES); do patch -s -p1 -d $(G117_ECO2_SRC) < $$patch; done
	$(PYTHON) g117/design.py $(G117_ECO2_SRC) $(G117_PERIOD) > $@

g117-eco2-design: $(G117_ECO2)/design.json

$(G117_ECO2)/synth/inputs.sha: $(G117_ECO2)/design.json FORCE
	$(call digest,$(G117_ECO2)/design.json $(G117_ECO2_RTL_FILES) $(G117_ECO2_SRC)/rtl/*.svh flow/synth.tcl flow/abc.script $(G117_INPUTS))

$(G117_ECO2)/synth/$(DESIGN).v: $(G117_ECO2)/synth/inputs.sha
	$(call timed,synth,STAGE_DIR=$(@D) RTL_FILES="$(G117_ECO2_RTL_FILES)" RTL_INCLUDE=$(G117_ECO2_SRC)/rtl \
	    STAGE_SCRIPT=flow/synth.tcl $(YOSYS) -c g117/stage.tcl)

$(G117_ECO2)/route/inputs.sha: $(G117)/final/$(DESIGN).odb $(G117_ECO2)/synth/$(DESIGN).v FORCE
	$(call digest,$(G117)/final/inputs.sha $(G117_ECO2)/synth/inputs.sha $(ECO2_INPUTS) $(G117_INPUTS))

$(G117_ECO2)/route/$(DESIGN).odb: $(G117_ECO2)/route/inputs.sha
	$(call timed,eco,STAGE_DIR=$(@D) INPUT_DB=$(G117)/final/$(DESIGN).odb NETLIST=$(G117_ECO2)/synth/$(DESIGN).v \
	    GRADE_SETTINGS=$(G117_SETTINGS) KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) $(OPENROAD_PYTHON) flow/status_sync_eco.py)

$(G117_ECO2)/final/inputs.sha: $(G117_ECO2)/route/slices.rpt FORCE
	$(call digest,$(G117_ECO2)/route/inputs.sha flow/final.tcl flow/rc.tcl flow/stream.py flow/constraints.tcl flow/report.tcl $(G117_INPUTS))

$(G117_ECO2)/final/$(DESIGN).odb: $(G117_ECO2)/final/inputs.sha
	$(call timed,final,STAGE_DIR=$(@D) INPUT_DB=$(G117_ECO2)/route/$(DESIGN).odb STAGE_SCRIPT=flow/final.tcl $(G117_STAGE))

$(G117_ECO2)/final/$(DESIGN).gds: $(G117_ECO2)/final/$(DESIGN).odb
	$(call timed,stream,$(KLAYOUT_PYTHON) flow/stream.py $(G117_ECO2)/final/$(DESIGN).def $@)

g117-eco2: $(G117_ECO2)/final/$(DESIGN).gds $(G117_ECO2)/final/slices.rpt

# HAND-OFF VIEWS
# The views of the latest release, 1.2.2, are written under $(BUILD)/views from
# the grade's final database, tested there as a chip would use them, and only
# then copied into views/, where they are committed. A whole sign-off run of
# the grade compares the two ([[rebuilt]]).
VIEW_CORNERS := slow_1p08V_125C fast_1p32V_m40C
VIEW_MODES := func shift
VIEW_BUILD := $(BUILD)/views
VIEW_FINAL := $(G117_ECO2)/final
VIEW_DESIGN := $(G117_ECO2)/design.json
VIEW_FILES := $(DESIGN).lef $(DESIGN).gds.gz $(DESIGN).v.gz $(DESIGN)_power.v.gz \
	$(foreach corner,$(VIEW_CORNERS),$(DESIGN).$(corner).lib $(DESIGN).$(corner).spef.gz) \
	$(foreach mode,$(VIEW_MODES),$(DESIGN).$(mode).sdc)
TIMING_VIEW_INPUTS := $(VIEW_FINAL)/$(DESIGN).odb flow/timing_view.tcl flow/input_ocv.tcl flow/constraints.tcl $(G117_INPUTS)
CHECK_VIEWS = $(KLAYOUT_PYTHON) scripts/check_views.py --db $(VIEW_FINAL)/$(DESIGN).odb --design $(VIEW_DESIGN) --work $(BUILD)/checks/views

# flow/final.tcl writes the SPEF of each corner beside the database.
$(VIEW_FINAL)/$(DESIGN).%.spef: $(VIEW_FINAL)/$(DESIGN).odb ;
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEW_FINAL)/$(DESIGN).$(corner).spef)

# The abstract gets the antenna figures of each signal pin from the database.
$(VIEW_BUILD)/$(DESIGN).lef $(VIEW_BUILD)/$(DESIGN).v $(VIEW_BUILD)/$(DESIGN)_power.v &: $(VIEW_FINAL)/$(DESIGN).odb flow/views.tcl flow/pin_antennas.py $(G117_INPUTS)
	$(call timed,abstract,STAGE_DIR=$(@D) INPUT_DB=$< STAGE_SCRIPT=flow/views.tcl $(G117_STAGE))
	$(call timed,antennas,$(OPENROAD_PYTHON) flow/pin_antennas.py $< $(@D)/$(DESIGN).lef)

# The Liberty views are written in mode func, one corner a session.
$(VIEW_BUILD)/$(DESIGN).%.lib: $(VIEW_FINAL)/$(DESIGN).%.spef $(TIMING_VIEW_INPUTS)
	$(call timed,liberty-$*,CORNER=$* MODE=func VIEW=liberty ACQ_NO_DRIVER=1 SPEF=$< \
	    STAGE_DIR=$(@D) INPUT_DB=$(VIEW_FINAL)/$(DESIGN).odb STAGE_SCRIPT=flow/timing_view.tcl $(G117_STAGE))

$(VIEW_BUILD)/$(DESIGN).%.sdc: $(VIEW_FINAL)/$(DESIGN).slow_1p08V_125C.spef $(TIMING_VIEW_INPUTS)
	$(call timed,sdc-$*,CORNER=slow_1p08V_125C MODE=$* VIEW=sdc SPEF=$< \
	    STAGE_DIR=$(@D) INPUT_DB=$(VIEW_FINAL)/$(DESIGN).odb STAGE_SCRIPT=flow/timing_view.tcl $(G117_STAGE))

$(VIEW_BUILD)/%.v.gz: $(VIEW_BUILD)/%.v
	gzip -n -c $< > $@

$(VIEW_BUILD)/$(DESIGN).%.spef.gz: $(VIEW_FINAL)/$(DESIGN).%.spef
	@mkdir -p $(@D)
	gzip -n -c $< > $@

# A compressed GDS over 50 MB is too large to commit, so make stops there. The
# GDS would then be left out of views/, made again from the committed sources,
# and given with its size and SHA-256 in the release record.
$(VIEW_BUILD)/$(DESIGN).gds.gz: $(VIEW_FINAL)/$(DESIGN).gds
	@mkdir -p $(@D)
	gzip -n -c $< > $@
	@size=$$(stat -c %s $@); if (( size > 50000000 )); then \
	    echo "$@ is $$size bytes, over the 50 MB that views/ takes"; rm $@; exit 1; fi

views: $(addprefix $(VIEW_BUILD)/,$(VIEW_FILES))
	$(CHECK_VIEWS) $(VIEW_BUILD)
	@mkdir -p views
	cp $^ views/

check-views: $(VIEW_FINAL)/$(DESIGN).odb
	$(CHECK_VIEWS) views

# SIGN-OFF
# Release 1.0 is signed off on final-8, release 1.1 on its ECO's database,
# release 1.2.1 on the grade's, and releases 1.1.1 and 1.2.2 on the status
# synchronizer ECOs of the two, each with the project's own checks. Every
# check runs, and the target fails if any of them failed.
define own_checks
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(1)/$(DESIGN).odb || status=1; \
	$(OPENROAD_PYTHON) scripts/check_slices.py $(1)/$(DESIGN).odb || status=1; \
	$(OPENROAD_PYTHON) scripts/clock_report.py --sdc $(5) $(1)/$(DESIGN).odb $(1)/$(DESIGN).spef || status=1; \
	$(PYTHON) scripts/scan_shift.py $(1)/$(DESIGN).odb --work $(3)/scan_shift || status=1; \
	FOUR_STATE_WORK=$(3)/four_state FOUR_STATE_DESIGN=$(4) scripts/four_state.sh $(2) || status=1;
endef

# Each level is a target of its own. make signoff runs two lanes side by
# side, release 1.0 and the 106 MHz ECOs with their sign-offs on
# RELEASE_THREADS, and the grade, its ECO and the views on GRADE_THREADS,
# which together fill the machine's 15 cores. Release 1.2.1's sign-off
# compares its ports and outline with release 1.1's database ([frozen]), so
# the grade's two sign-offs start once the release lane has ended, on the
# cores of both lanes. The thread count leaves the databases unchanged.
RELEASE_THREADS ?= 7
GRADE_THREADS ?= 8
SIGNOFF_JOBS ?= 8

signoff:
	status=0; grade=0; \
	THREADS=$(RELEASE_THREADS) $(MAKE) signoff-release SIGNOFF_JOBS=$(RELEASE_THREADS) & release=$$!; \
	THREADS=$(GRADE_THREADS) $(MAKE) g117-views || grade=1; \
	wait $$release || status=1; \
	if (( grade == 0 )); then \
	    THREADS=$(GRADE_THREADS) $(MAKE) signoff-117 SIGNOFF_JOBS=$$(( $(RELEASE_THREADS) + $(GRADE_THREADS) )) || status=1; \
	    THREADS=$(GRADE_THREADS) $(MAKE) signoff-117-eco2 SIGNOFF_JOBS=$$(( $(RELEASE_THREADS) + $(GRADE_THREADS) )) || status=1; \
	else status=1; fi; \
	exit $$status

signoff-release:
	status=0; \
	$(MAKE) signoff-acq || status=1; \
	$(MAKE) signoff-eco1 || status=1; \
	$(MAKE) signoff-eco2 || status=1; \
	exit $$status

signoff-acq: $(BUILD)/final/$(DESIGN).gds
	status=0; \
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(BUILD)/signoff/$(DESIGN) || status=1; \
	$(call own_checks,$(BUILD)/final,$(BUILD)/synth/$(DESIGN).v,$(BUILD)/checks,design.json,$(SDC)) \
	exit $$status

signoff-eco1: $(ECO_BUILD)/final/$(DESIGN).gds
	status=0; \
	$(SIGNOFF) run signoff/$(DESIGN)-eco1.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(BUILD)/signoff/$(DESIGN)-eco1 || status=1; \
	$(call own_checks,$(ECO_BUILD)/final,$(ECO_BUILD)/synth/$(DESIGN).v,$(ECO_BUILD)/checks,$(ECO_BUILD)/design.json,$(SDC)) \
	exit $$status

signoff-eco2: $(ECO2)/final/$(DESIGN).gds
	status=0; \
	$(SIGNOFF) run signoff/$(DESIGN)-eco2.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(BUILD)/signoff/$(DESIGN)-eco2 || status=1; \
	$(call own_checks,$(ECO2)/final,$(ECO2)/synth/$(DESIGN).v,$(ECO2)/checks,$(ECO2)/design.json,$(SDC)) \
	exit $$status

g117-views: $(G117)/final/$(DESIGN).gds $(G117)/final/slices.rpt $(G117_ECO2)/final/$(DESIGN).gds $(G117_ECO2)/final/slices.rpt \
	$(addprefix $(VIEW_BUILD)/,$(VIEW_FILES))

signoff-117: $(G117)/final/$(DESIGN).gds $(ECO_BUILD)/final/$(DESIGN).odb
	status=0; \
	$(SIGNOFF) run signoff/$(DESIGN)-117.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(BUILD)/signoff/$(DESIGN)-117 || status=1; \
	$(call own_checks,$(G117)/final,$(G117)/synth/$(DESIGN).v,$(G117)/checks,$(G117)/design.json,$(G117_SDC)) \
	exit $$status

signoff-117-eco2: $(G117_ECO2)/final/$(DESIGN).gds $(addprefix $(VIEW_BUILD)/,$(VIEW_FILES))
	status=0; \
	$(SIGNOFF) run signoff/$(DESIGN)-117-eco2.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(BUILD)/signoff/$(DESIGN)-117-eco2 || status=1; \
	$(call own_checks,$(G117_ECO2)/final,$(G117_ECO2)/synth/$(DESIGN).v,$(G117_ECO2)/checks,$(G117_ECO2)/design.json,$(G117_SDC)) \
	$(CHECK_VIEWS) $(VIEW_BUILD) || status=1; \
	exit $$status

# CHECKS
check-floorplan: $(BUILD)/place/$(DESIGN).odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/place/$(DESIGN).odb

early: $(BUILD)/place/$(DESIGN).odb
	$(SIGNOFF) run signoff/$(DESIGN).toml -D build=$(BUILD) --early $(BUILD)/place/$(DESIGN).odb

# The bench check of the peak clock enables reads inside dut, which sign-off's
# bench may not, so it runs here on release 1.1.1's RTL. A copy with mutant
# 112 must fail it.
peak-clock-check: $(ECO2)/design.json
	PEAK_CLOCK_WORK=$(BUILD)/peak_clock PEAK_CLOCK_DESIGN=$(ECO2)/design.json scripts/peak_clock.sh

# CONTINUOUS INTEGRATION
# Coverage and mutants run on the RTL of the shipped grades, release 1.1.1's,
# which the 117 MHz grade shares. The released levels before it run their
# bench, and the 117 MHz grades run it at their own period.
ci: model-test eco-design eco2-design g117-design g117-eco2-design
	$(SIGNOFF) run signoff/$(DESIGN).toml -j 8 -D build=$(BUILD) --only lock,design,bench
	$(SIGNOFF) run signoff/$(DESIGN)-eco1.toml -j 8 -D build=$(BUILD) --only lock,design,bench
	$(SIGNOFF) run signoff/$(DESIGN)-eco2.toml -j 8 -D build=$(BUILD) --only lock,design,bench,coverage,mutants
	$(MAKE) peak-clock-check
	$(SIGNOFF) run signoff/$(DESIGN)-117.toml -j 8 -D build=$(BUILD) --only lock,design,bench
	$(SIGNOFF) run signoff/$(DESIGN)-117-eco2.toml -j 8 -D build=$(BUILD) --only lock,design,bench
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan

# MODEL
cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

picture: $(BUILD)/place/$(DESIGN).png

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/macros $(BUILD)/pins $(BUILD)/slices \
	    $(BUILD)/grid $(BUILD)/global $(BUILD)/table $(BUILD)/scan $(BUILD)/ties $(BUILD)/place \
	    $(BUILD)/cts $(BUILD)/groute $(BUILD)/shift $(BUILD)/route $(BUILD)/eco $(BUILD)/final
