# nagoya_bps implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

CANDIDATES ?= 1
THREADS ?= 8
PDK_ROOT ?= /opt/pdk
BUILD := build

export PDK_ROOT CANDIDATES THREADS
export BUILD_DIR := $(abspath $(BUILD))
export YOSYS_MAX_THREADS := $(THREADS)
# ABC hangs where TMPDIR is long.
export TMPDIR := /tmp

TOP := nagoya_bps
STAMP := scripts/stamp.sh
OPENROAD := openroad -exit -no_splash -threads $(THREADS)

RTL := $(sort $(wildcard rtl/*.v))
SDC := constraints/grade.sdc constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc constraints/$(TOP)_flow.sdc
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
KIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
GRADE_VIEWS := $(foreach sram,$(SRAMS),$(BUILD)/grade/$(sram).lib $(BUILD)/grade/$(sram).lef)
KIT_CELL_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
CELL_LEF := $(BUILD)/grade/sky130_fd_sc_hd.lef

GRADE := $(BUILD)/grade/clock_trunk_ndr.tcl
NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN := $(BUILD)/floorplan/$(TOP).odb
PDN := $(BUILD)/pdn/$(TOP).odb
PLACE := $(BUILD)/place/$(TOP).odb
SCAN := $(BUILD)/scan/$(TOP).odb
CTS := $(BUILD)/cts/$(TOP).odb
ROUTE := $(BUILD)/route/$(TOP).odb
ECO := $(BUILD)/eco/$(TOP).odb
FINAL := $(BUILD)/final/$(TOP).odb
GDS := $(BUILD)/final/$(TOP).gds
VIEWS := $(BUILD)/views/$(TOP)_ss_100C_1v60_aged.lib
PYTHON := $(or $(PYTHON_EXE),python3)

.PHONY: all grade synth floorplan pdn place scan cts route eco final gds views clock_latency clock_latency_routed clock_routes signal_layers layout_checks scan_shift_final signoff check_floorplan check_grade scan_shift_check latency_probe fourstate_check rtl_checks ci clean FORCE

all: gds views

grade: $(GRADE)
synth: $(NETLIST)
floorplan: $(FLOORPLAN)
pdn: $(PDN)
place: $(PLACE)
scan: $(SCAN)
cts: $(CTS)
route: $(ROUTE)
eco: $(ECO)
final: $(FINAL)
gds: $(GDS)
views: $(VIEWS)

# Stamps
# Each stage depends on a stamp that holds the hash of its inputs and
# settings. The stamp is rewritten only when that hash changes, so a stage
# reruns when the content of an input changes, never for its date alone.
$(BUILD)/grade/inputs.sha: FORCE
	@$(STAMP) $@ flow/grade.tcl $(KIT_CELL_LEF) $(foreach sram,$(SRAMS),$(KIT_SRAM)/lib/$(sram)_TT_1p8V_25C.lib $(KIT_SRAM)/lef/$(sram).lef)

$(BUILD)/synth/inputs.sha: $(GRADE) FORCE
	@$(STAMP) $@ flow/synth.tcl $(RTL) $(GRADE_VIEWS) -- CANDIDATES=$(CANDIDATES)

$(BUILD)/floorplan/inputs.sha: $(NETLIST) FORCE
	@$(STAMP) $@ flow/floorplan.tcl flow/common.tcl $(SDC) $(NETLIST) $(GRADE_VIEWS) $(CELL_LEF)

$(BUILD)/pdn/inputs.sha: $(FLOORPLAN) FORCE
	@$(STAMP) $@ flow/pdn.tcl flow/common.tcl $(FLOORPLAN)

$(BUILD)/place/inputs.sha: $(PDN) FORCE
	@$(STAMP) $@ flow/place.tcl flow/common.tcl $(SDC) $(PDN)

$(BUILD)/scan/inputs.sha: $(PLACE) FORCE
	@$(STAMP) $@ flow/scan.tcl flow/common.tcl $(SDC) $(PLACE)

$(BUILD)/cts/inputs.sha: $(SCAN) $(GRADE) FORCE
	@$(STAMP) $@ flow/cts.tcl flow/corners.tcl flow/clock_nets.tcl flow/clock_trunk.tcl flow/common.tcl $(SDC) $(SCAN) $(GRADE) $(GRADE_VIEWS)

$(BUILD)/route/inputs.sha: $(CTS) FORCE
	@$(STAMP) $@ flow/route.tcl flow/route_trim.tcl flow/trunk_route.tcl flow/corners.tcl flow/clock_nets.tcl flow/common.tcl $(SDC) $(CTS) $(GRADE_VIEWS)

$(BUILD)/eco/inputs.sha: $(ROUTE) FORCE
	@$(STAMP) $@ flow/eco.tcl flow/eco_route.tcl flow/corners.tcl flow/common.tcl $(SDC) $(ROUTE) $(GRADE_VIEWS) $(CELL_LEF) -- ECO_FORCE_HOLD=$(ECO_FORCE_HOLD)

$(BUILD)/final/inputs.sha: $(ECO) FORCE
	@$(STAMP) $@ flow/final.tcl flow/common.tcl $(ECO) $(GRADE_VIEWS)

$(BUILD)/gds/inputs.sha: $(FINAL) FORCE
	@$(STAMP) $@ flow/gds.py $(FINAL) $(GRADE_VIEWS)

$(BUILD)/views/inputs.sha: $(FINAL) $(GDS) FORCE
	@$(STAMP) $@ flow/views.tcl flow/common.tcl flow/grade.tcl flow/clock_nets.tcl scripts/clock_routes.tcl $(SDC) $(FINAL) $(GDS) $(GRADE_VIEWS) $(CELL_LEF)

# Stages
$(GRADE): $(BUILD)/grade/inputs.sha
	tclsh flow/grade.tcl $(BUILD)/grade | tee $(BUILD)/grade/grade.log

$(NETLIST): $(BUILD)/synth/inputs.sha
	SYNTH_DIR=$(BUILD_DIR)/synth GRADE_DIR=$(BUILD_DIR)/grade \
	    yosys -q -l $(BUILD)/synth/synth.log -c flow/synth.tcl
	cat $(BUILD)/synth/cells_by_unit.rpt

$(FLOORPLAN): $(BUILD)/floorplan/inputs.sha
	$(OPENROAD) -log $(BUILD)/floorplan/floorplan.log flow/floorplan.tcl

$(PDN): $(BUILD)/pdn/inputs.sha
	$(OPENROAD) -log $(BUILD)/pdn/pdn.log flow/pdn.tcl

# The shift mode is timed in a second session on the placed database.
$(PLACE): $(BUILD)/place/inputs.sha
	$(OPENROAD) -log $(BUILD)/place/place.log flow/place.tcl
	MODE=shift $(OPENROAD) -log $(BUILD)/place/shift.log flow/place.tcl

$(SCAN): $(BUILD)/scan/inputs.sha
	$(OPENROAD) -log $(BUILD)/scan/scan.log flow/scan.tcl

$(CTS): $(BUILD)/cts/inputs.sha
	$(OPENROAD) -log $(BUILD)/cts/cts.log flow/cts.tcl

# The router can write a congestion report under a name read from freed
# memory (flow/route.tcl), so the stage runs in its own build folder to keep
# any such file out of the checkout.
$(ROUTE): $(BUILD)/route/inputs.sha
	cd $(BUILD_DIR)/route && $(OPENROAD) -log route.log $(CURDIR)/flow/route.tcl

# One session a mode: the functional mode, then the shift mode's hold. A
# session that changes nothing copies its input, with the input's date.
$(ECO): $(BUILD)/eco/inputs.sha
	MODE=func $(OPENROAD) -log $(BUILD)/eco/func.log flow/eco.tcl
	MODE=shift $(OPENROAD) -log $(BUILD)/eco/shift.log flow/eco.tcl
	touch $@

$(FINAL): $(BUILD)/final/inputs.sha
	$(OPENROAD) -log $(BUILD)/final/final.log flow/final.tcl

$(GDS): $(BUILD)/gds/inputs.sha
	$(PYTHON) flow/gds.py | tee $(BUILD)/gds/gds.log

# The views are written in a session of their own, at the slow corner alone.
# The clock-route report goes with them whatever the trunk rule's verdict,
# which layout_checks gives, so only a report left unwritten fails here.
$(VIEWS): $(BUILD)/views/inputs.sha
	$(OPENROAD) -log $(BUILD)/views/views.log flow/views.tcl
	cp $(GDS) flow/grade.tcl $(BUILD)/views/
	CHECK_DB=$(FINAL) CHECK_REPORT=$(BUILD)/views/clock_routes.rpt \
	    $(OPENROAD) -log $(BUILD)/views/clock_routes.log scripts/clock_routes.tcl || \
	    grep -q '^clock routes: .* segments, report in' $(BUILD)/views/clock_routes.log
	git rev-parse HEAD > $(BUILD)/views/commit.txt
	git status --porcelain --untracked-files=no | sed 's/^/changed: /' >> $(BUILD)/views/commit.txt

# Insertion delay and skew over every register and macro clock pin
clock_latency: $(CTS)
	$(OPENROAD) -log $(BUILD)/cts/clock_latency.log scripts/clock_latency.tcl

# The same on the routed design, with the slow corner's extracted parasitics
clock_latency_routed: $(FINAL)
	CHECK_DB=$(FINAL) CHECK_SPEF=$(BUILD)/eco/slow.spef \
	    $(OPENROAD) -log $(BUILD)/final/clock_latency.log scripts/clock_latency.tcl

# Clock trunk layers and widths, and signal layers, on the final database
clock_routes: $(FINAL)
	CHECK_DB=$(FINAL) CHECK_REPORT=$(BUILD)/final/clock_routes.rpt \
	    $(OPENROAD) -log $(BUILD)/final/clock_routes.log scripts/clock_routes.tcl

signal_layers: $(FINAL)
	CHECK_DB=$(FINAL) CHECK_REPORT=$(BUILD)/final/signal_layers.rpt \
	    $(OPENROAD) -log $(BUILD)/final/signal_layers.log scripts/signal_layers.tcl

layout_checks: clock_latency_routed clock_routes signal_layers check_floorplan scan_shift_final

# Sign-off: the level from a clean checkout to GDS and views, the project's
# own checks, then the full sign-off run. Each part runs even when an
# earlier one fails, and the target fails if any did. A release run passes
# SIGNOFF_FLAGS=--record, so that runs/signoff.csv takes its figures.
SIGNOFF_FLAGS ?=
signoff: $(GDS) $(VIEWS)
	status=0; \
	$(MAKE) -k layout_checks check_grade rtl_checks || status=1; \
	signoff run signoff/$(TOP).toml --out $(BUILD)/signoff/full $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# Scan shift through every chain, on the stitched netlist and on the final one
scan_shift_check: $(SCAN)
	scripts/scan_shift_check.sh

scan_shift_final: $(FINAL)
	SCAN_SHIFT_DIR=$(BUILD)/final/shift scripts/scan_shift_check.sh $(BUILD)/final/$(TOP).v $(BUILD)/scan/chains.rpt

# RTL checks of the project's own: latency of every pair, and no unknown
# control output after reset
latency_probe:
	scripts/latency_probe.sh

fourstate_check:
	scripts/fourstate_check.sh

rtl_checks: latency_probe fourstate_check

# The long-life grade in every mode's constraints
check_grade: $(NETLIST)
	sta -no_splash -exit scripts/check_grade.tcl

# Floorplan and scan targets
check_floorplan: $(PLACE)
	$(OPENROAD) -log $(BUILD)/place/check_floorplan.log scripts/check_floorplan.tcl

ci: check_grade check_floorplan

clean:
	rm -rf $(foreach stage,grade synth floorplan pdn place scan cts route eco final gds views signoff,$(BUILD)/$(stage))

FORCE:
