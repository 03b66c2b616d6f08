SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN_JSON ?= design.json
FLOW_BUILD ?= build/flow
FLOW_SDC ?= constraints/func.sdc
TAPS_PER_BRANCH ?=
PYTHON ?= python3
PYTHON_EXE ?= python3
export FLOW_BUILD FLOW_SDC TAPS_PER_BRANCH

OPENROAD := openroad -threads 4 -no_init -exit
OPENROAD_PYTHON := openroad -python -no_init -exit
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib

DESIGN_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
export DESIGN_TOP RTL_FILES

# STAGE KEYS
# A stage reruns when the hash of its own inputs, or of the stage before it, changes. File times are
# no guide, because the checkout is laid out afresh.
hash = $(shell cat $(1) /dev/null | sha1sum | cut -c1-12)
settings = $(shell awk '/^# [A-Z ]+$$/ {part = substr($$0, 3)} index("$(1)", part)' flow/settings.tcl | sha1sum | cut -c1-12)
key = $(shell echo '$(1)' | sha1sum | cut -c1-12)

SYNTH_KEY := $(call key,$(call hash,$(RTL_FILES) flow/synth.tcl) $(DESIGN_TOP) $(RTL_FILES) $(call settings,PLATFORM SYNTHESIS) $(TAPS_PER_BRANCH))
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY) $(call hash,flow/floorplan.tcl flow/floorplan.py) $(call settings,FLOORPLAN))
PDN_KEY := $(call key,$(FLOORPLAN_KEY) $(call hash,flow/pdn.tcl) $(call settings,POWER GRID))
SCAN_KEY := $(call key,$(PDN_KEY) $(call hash,flow/scan_replace.py))
PLACE_INPUTS := flow/place.tcl flow/checks.tcl $(FLOW_SDC) constraints/common.sdc
GLOBAL_KEY := $(call key,$(SCAN_KEY) $(call hash,$(PLACE_INPUTS)) $(call settings,PLACEMENT))
STAMPS := $(FLOW_BUILD)/stamps

.PHONY: synth floorplan pdn scan global-place place image congestion flow-ci early check-floorplan clean-flow

synth: $(STAMPS)/synth.$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
pdn: $(STAMPS)/pdn.$(PDN_KEY)
scan: $(STAMPS)/scan.$(SCAN_KEY)
global-place: $(STAMPS)/global.$(GLOBAL_KEY)
place: $(STAMPS)/place.$(GLOBAL_KEY)

# RUN-TIME VIEWS
# The SRAM views lose their 0.04 ns pin slew limit, and the fast corner gets a copy under its own
# library name, because OpenSTA refuses a second library of the same name.
$(FLOW_BUILD)/lib/%.lib: $(SRAM_LIB_DIR)/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(FLOW_BUILD)/lib/%_fast.lib: $(SRAM_LIB_DIR)/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' -e '1s/_lib *(/_fast_lib (/; 1s/_lib){/_fast_lib){/' $< > $@

VIEWS := $(foreach sram,$(SRAMS),$(FLOW_BUILD)/lib/$(sram).lib $(FLOW_BUILD)/lib/$(sram)_fast.lib)

# STAGES
$(STAMPS)/synth.%:
	mkdir -p $(STAMPS) $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
	yosys -c flow/synth.tcl 2>&1 | tee $(FLOW_BUILD)/logs/1_synth.log > /dev/null
	grep -E "Chip area|cells$$" $(FLOW_BUILD)/reports/synth_stat.txt | tail -2
	touch $@

$(STAMPS)/floorplan.%: $(STAMPS)/synth.$(SYNTH_KEY) $(VIEWS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/2_1_floorplan.log > /dev/null
	$(OPENROAD_PYTHON) flow/floorplan.py 2>&1 | tee $(FLOW_BUILD)/logs/2_2_floorplan.log | grep "^floorplan"
	cat $(FLOW_BUILD)/reports/floorplan_size.txt
	touch $@

$(STAMPS)/pdn.%: $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_BUILD)/logs/3_1_pdn.log | grep -E "PSM-0040|ERROR" || true
	grep -q "All shapes on net VGND are connected" $(FLOW_BUILD)/logs/3_1_pdn.log
	grep -q "All shapes on net VPWR are connected" $(FLOW_BUILD)/logs/3_1_pdn.log
	touch $@

$(STAMPS)/scan.%: $(STAMPS)/pdn.$(PDN_KEY)
	$(OPENROAD_PYTHON) flow/scan_replace.py 2>&1 | tee $(FLOW_BUILD)/logs/3_2_scan.log | grep "^scan_replace"
	touch $@

# A constraint that matches nothing is only a warning in OpenSTA, so the log is searched for one.
$(STAMPS)/global.%: $(STAMPS)/scan.$(SCAN_KEY)
	PLACE_STEP=global $(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_BUILD)/logs/4_1_global_place.log | grep -E "^(check|ERROR)" || true
	! grep -E "WARNING STA-[0-9]+\].*(not found|no valid objects|matches nothing)" $(FLOW_BUILD)/logs/4_1_global_place.log
	grep -q "^checks: pass" $(FLOW_BUILD)/logs/4_1_global_place.log
	touch $@

$(STAMPS)/place.%: $(STAMPS)/global.$(GLOBAL_KEY)
	PLACE_STEP=detail $(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_BUILD)/logs/4_place.log | grep -E "^(check|ERROR)" || true
	! grep -E "WARNING STA-[0-9]+\].*(not found|no valid objects|matches nothing)" $(FLOW_BUILD)/logs/4_place.log
	grep -q "^checks: pass" $(FLOW_BUILD)/logs/4_place.log
	cat $(FLOW_BUILD)/reports/place_timing.txt
	touch $@

image: $(STAMPS)/place.$(GLOBAL_KEY)
	$(PYTHON_EXE) flow/image.py $(FLOW_BUILD)/4_place.def $(FLOW_BUILD)/layout.png

# RUDY comes from the GUI's heat map, which runs offscreen.
congestion: $(STAMPS)/place.$(GLOBAL_KEY)
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/congestion.tcl > $(FLOW_BUILD)/logs/congestion.log 2>&1
	$(PYTHON) flow/congestion.py $(FLOW_BUILD)

# CHECKS
flow-ci: global-place check-floorplan

CHECK_ODB ?= $(FLOW_BUILD)/4_1_global_place.odb
check-floorplan: $(STAMPS)/global.$(GLOBAL_KEY)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(CHECK_ODB)

early: $(STAMPS)/place.$(GLOBAL_KEY)
	signoff run signoff/hebe.toml --early $(FLOW_BUILD)/4_place.odb

clean-flow:
	rm -rf $(FLOW_BUILD)/stamps

# MODEL, CASES AND BENCH
model:
	$(PYTHON) model/hebe_model.py check
	$(PYTHON) model/hebe_model.py budget

# The generated package and case files must equal the committed ones.
cases:
	$(PYTHON) model/gen_cases.py
	git diff --exit-code --stat -- rtl/hebe_coeff_pkg.sv tests/cases

bench:
	signoff run signoff/hebe.toml --only lock,design,bench --out build/signoff/bench

# The other accepted value of TAPS_PER_BRANCH, on a copy of the RTL whose top takes 4.
TAPS4 := build/taps4
bench-taps4:
	rm -rf $(TAPS4) && mkdir -p $(TAPS4)/signoff
	cp -r rtl tb tests doc model flow constraints design.json $(TAPS4)/
	cp signoff/*.toml $(TAPS4)/signoff/
	sed -i 's/parameter int TAPS_PER_BRANCH = 3/parameter int TAPS_PER_BRANCH = 4/' $(TAPS4)/rtl/hebe.sv
	grep -q "TAPS_PER_BRANCH = 4" $(TAPS4)/rtl/hebe.sv
	cd $(TAPS4) && signoff run signoff/hebe.toml --only design,bench --out ../signoff/bench_taps4

mutants:
	signoff run signoff/hebe.toml --only coverage,mutants -j 4 --out build/signoff/mutants

xprop:
	$(PYTHON) scripts/xprop_sim.py

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh
