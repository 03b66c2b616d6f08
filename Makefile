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
# Detailed routing is most of the run and gets eight threads; every other stage runs on four.
OPENROAD_ROUTE := openroad -threads 8 -no_init -exit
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
PLACE_INPUTS := flow/place.tcl flow/wire_rc.tcl flow/scan_stitch.py flow/checks.tcl $(FLOW_SDC) constraints/common.sdc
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

# RUDY comes from the GUI's heat map, which runs offscreen. The picture adds the global route's overflow where it has run.
congestion: $(STAMPS)/place.$(GLOBAL_KEY)
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/congestion.tcl > $(FLOW_BUILD)/logs/congestion.log 2>&1
	$(PYTHON) flow/congestion.py $(FLOW_BUILD)
	$(PYTHON_EXE) flow/congestion_image.py $(FLOW_BUILD) $(FLOW_BUILD)/congestion.png

# CHECKS
# CI goes on to the legal, stitched placement, which is what the tap and exception checks need.
flow-ci: place check-floorplan

CHECK_ODB ?= $(FLOW_BUILD)/4_place.odb
check-floorplan: $(STAMPS)/place.$(GLOBAL_KEY)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(CHECK_ODB)

early: $(STAMPS)/place.$(GLOBAL_KEY)
	signoff run signoff/hebe.toml --early $(FLOW_BUILD)/4_place.odb

clean-flow:
	rm -rf $(FLOW_BUILD)/stamps

# MODEL, CASES AND BENCH
.PHONY: model cases bench bench-taps4 mutants xprop ci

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

# CLOCK TREE, ROUTING AND FINISHING
CTS_KEY := $(call key,$(GLOBAL_KEY) $(call hash,flow/cts.tcl flow/clock_trunk.py flow/clock_parity.py flow/clock_balance.tcl flow/wire_rc.tcl) $(call settings,CLOCK TREE))
ROUTE_KEY := $(call key,$(CTS_KEY) $(call hash,flow/route.tcl) $(call settings,ROUTING))
ECO_KEY := $(call key,$(ROUTE_KEY) $(call hash,flow/eco.tcl flow/extract.tcl flow/shift_hold.tcl flow/clock_balance.tcl constraints/shift.sdc) $(call settings,ECO))
FINISH_KEY := $(call key,$(ECO_KEY) $(call hash,flow/finish.tcl flow/gds.py) $(call settings,FINISHING))
SRAM_LEF_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
GATE_AREA = $(shell awk '/^set sram_antenna_gate_area/ {print $$3}' flow/settings.tcl)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(FLOW_BUILD)/lef/$(sram).lef)
FINAL_SPEF := $(FLOW_BUILD)/6_final_ss.spef

.PHONY: cts global-route route eco finish gds final-image unit-image backend-checks

cts: $(STAMPS)/cts.$(CTS_KEY)
global-route: $(STAMPS)/groute.$(ROUTE_KEY)
route: $(STAMPS)/route.$(ROUTE_KEY)
eco: $(STAMPS)/eco.$(ECO_KEY)
finish: $(STAMPS)/finish.$(FINISH_KEY)
gds: finish

# The SRAM LEFs give their inputs no gate area, which the antenna check needs to see.
$(FLOW_BUILD)/lef/%.lef: $(SRAM_LEF_DIR)/%.lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA $(GATE_AREA) ;' $< > $@

$(STAMPS)/cts.%: $(STAMPS)/place.$(GLOBAL_KEY)
	$(OPENROAD_PYTHON) flow/clock_trunk.py 2>&1 | tee $(FLOW_BUILD)/logs/5_1_trunk.log | grep "^clock_trunk"
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_BUILD)/logs/5_cts.log | grep -E "^(balance|ERROR)" || true
	grep -q "^\[INFO DPL-0023\]" $(FLOW_BUILD)/logs/5_cts.log
	cat $(FLOW_BUILD)/reports/cts_timing.txt
	touch $@

$(STAMPS)/groute.%: $(STAMPS)/cts.$(CTS_KEY) $(SRAM_LEFS)
	ROUTE_STEP=global $(OPENROAD) flow/route.tcl 2>&1 | tee $(FLOW_BUILD)/logs/5_2_global_route.log | grep -E "^(ss|ff) |ERROR|Total  "
	touch $@

$(STAMPS)/route.%: $(STAMPS)/groute.$(ROUTE_KEY)
	ROUTE_STEP=detail $(OPENROAD_ROUTE) flow/route.tcl 2>&1 | tee $(FLOW_BUILD)/logs/5_3_route.log | grep -E "DRT-0199|ANT-0002|ERROR"
	touch $@

# The ECO repairs on the routed database's own extraction, made in a session of its own, in three
# rounds: each judges the antenna diodes and the routes of the round before. Before each round, a session in shift
# mode lists the delay cells that hold in shift needs on the same extraction. Up to three electrical
# rounds follow on 5_6_eco itself, each on its own extraction, until one finds nothing to mend (exit 4).
$(STAMPS)/eco.%: $(STAMPS)/route.$(ROUTE_KEY)
	rm -f $(FLOW_BUILD)/reports/eco_retry_*.txt
	for round in 1 2 3 4 5 6; do \
	    if [ $$round -le 3 ]; then \
	        input=$$(echo 5_route 5_4_eco 5_5_eco | cut -d' ' -f$$round); \
	        output=$$(echo 5_4_eco 5_5_eco 5_6_eco | cut -d' ' -f$$round); \
	        tag=$${output}_before; log=$${output}; \
	    else \
	        input=5_6_eco; tag=5_6_eco_round$${round}_before; log=5_6_eco_round$${round}; \
	    fi; \
	    DATABASE=$(FLOW_BUILD)/$$input.odb TAG=$$tag $(OPENROAD) flow/extract.tcl \
	        > $(FLOW_BUILD)/logs/5_$${round}_extract.log 2>&1 || exit 1; \
	    if [ $$round -le 3 ]; then \
	        DATABASE=$(FLOW_BUILD)/$$input.odb TAG=$$tag ECO_ROUND=$$round $(OPENROAD) flow/shift_hold.tcl \
	            > $(FLOW_BUILD)/logs/5_$${round}_shift_hold.log 2>&1 || exit 1; \
	        grep "^shift_hold" $(FLOW_BUILD)/logs/5_$${round}_shift_hold.log; \
	    fi; \
	    for attempt in 1 2 3 4 5; do \
	        ECO_ROUND=$$round ECO_LOG=$(FLOW_BUILD)/logs/$$log.log $(OPENROAD_ROUTE) flow/eco.tcl \
	            > $(FLOW_BUILD)/logs/$$log.log 2>&1; \
	        status=$$?; grep -E "^(ss|ff) |^eco|ERROR" $(FLOW_BUILD)/logs/$$log.log; \
	        [ $$status -eq 3 ] || break; \
	    done; \
	    [ $$status -eq 4 ] && break; \
	    [ $$status -eq 0 ] || exit 1; \
	done
	touch $@

$(STAMPS)/finish.%: $(STAMPS)/eco.$(ECO_KEY) $(SRAM_LEFS)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(FLOW_BUILD)/logs/6_finish.log | grep -E "^(ss|ff) |ERROR"
	$(PYTHON_EXE) flow/gds.py 2>&1 | tee $(FLOW_BUILD)/logs/6_gds.log | grep "^gds"
	touch $@

final-image: $(STAMPS)/finish.$(FINISH_KEY)
	$(PYTHON_EXE) flow/image.py $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/layout_final.png

# The README's picture: units in colour, macros named, core trunks drawn.
unit-image: $(STAMPS)/finish.$(FINISH_KEY)
	$(PYTHON_EXE) flow/unit_image.py $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/layout_units.png

# The project's clock, Gray-bus and release-path reports, on the final database and its ss extraction.
backend-checks: $(STAMPS)/finish.$(FINISH_KEY)
	DATABASE=$(FLOW_BUILD)/6_final.odb SPEF=$(FINAL_SPEF) $(OPENROAD) scripts/clock_report.tcl
	DATABASE=$(FLOW_BUILD)/6_final.odb $(OPENROAD_PYTHON) flow/clock_parity.py
	DATABASE=$(FLOW_BUILD)/6_final.odb SPEF=$(FINAL_SPEF) $(OPENROAD) scripts/gray_report.tcl
	DATABASE=$(FLOW_BUILD)/6_final.odb SPEF=$(FINAL_SPEF) $(OPENROAD) scripts/release_path.tcl

# SIGN-OFF
# Every stage is rebuilt as its keys demand, then the whole sign-off run, then the project's own checks
# on the final database. Each part runs even when an earlier one misses, and the target fails if any did.
# The own checks are called through OWN_CHECKS_MAKE, not $(MAKE) itself: make runs a recipe line that names
# $(MAKE) even under -n, and this line also holds the sign-off run, which empties its output folder.
OWN_CHECKS_MAKE = $(MAKE)
SIGNOFF_OUT ?= build/signoff/whole
FINAL_ODB := $(FLOW_BUILD)/6_final.odb
FINAL_NETLIST := $(FLOW_BUILD)/6_final.v
FINAL_GDS := $(FLOW_BUILD)/6_final.gds
FINAL_DEF := $(FLOW_BUILD)/6_final.def
CHAIN_FILE := $(FLOW_BUILD)/reports/scan_chains.txt

.PHONY: signoff own-checks

signoff: $(STAMPS)/finish.$(FINISH_KEY)
	status=0; \
	signoff run signoff/hebe.toml -j 8 --record --out $(SIGNOFF_OUT) || status=1; \
	$(OWN_CHECKS_MAKE) own-checks || status=1; \
	exit $$status

own-checks: $(STAMPS)/finish.$(FINISH_KEY)
	status=0; \
	DATABASE=$(FINAL_ODB) SPEF=$(FINAL_SPEF) $(OPENROAD) scripts/clock_report.tcl || status=1; \
	DATABASE=$(FINAL_ODB) $(OPENROAD_PYTHON) flow/clock_parity.py || status=1; \
	DATABASE=$(FINAL_ODB) $(OPENROAD_PYTHON) scripts/clock_parity_selftest.py || status=1; \
	DATABASE=$(FINAL_ODB) SPEF=$(FINAL_SPEF) $(OPENROAD) scripts/gray_report.tcl || status=1; \
	DATABASE=$(FINAL_ODB) SPEF=$(FINAL_SPEF) $(OPENROAD) scripts/release_path.tcl || status=1; \
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FINAL_ODB) || status=1; \
	$(PYTHON) scripts/scan_shift_sim.py $(FINAL_NETLIST) --chains $(CHAIN_FILE) || status=1; \
	$(PYTHON) scripts/xprop_sim.py --netlist $(FINAL_NETLIST) || status=1; \
	$(PYTHON_EXE) scripts/antenna_gds.py $(FINAL_GDS) --top $(DESIGN_TOP) --def $(FINAL_DEF) \
	    --report $(FLOW_BUILD)/reports/antenna_gds.txt || status=1; \
	exit $$status

# Antenna ratios on the final GDS, the SRAMs' own metal and gates included (scripts/antenna_gds.py).
.PHONY: antenna-gds
antenna-gds: $(STAMPS)/finish.$(FINISH_KEY)
	$(PYTHON_EXE) scripts/antenna_gds.py $(FINAL_GDS) --top $(DESIGN_TOP) --def $(FINAL_DEF) \
	    --report $(FLOW_BUILD)/reports/antenna_gds.txt


# HAND-OFF REPORTS
# The Gray-bus report at ss and ff and the latency run on the RTL and the final netlist, both written
# under runs/ as generated files.
GRAY_BUS_REPORT := runs/gray_bus_report.txt
GRAY_SCRATCH ?= build/checks

.PHONY: gray-bus-report latency-table

gray-bus-report: $(STAMPS)/finish.$(FINISH_KEY)
	mkdir -p $(GRAY_SCRATCH)
	rm -f $(GRAY_BUS_REPORT)
	status=0; \
	for corner in ss ff; do \
	    CORNER=$$corner DATABASE=$(FINAL_ODB) SPEF=$(FLOW_BUILD)/6_final_$$corner.spef \
	        REPORT=$(GRAY_SCRATCH)/gray_bus_$$corner.txt $(OPENROAD) scripts/gray_report.tcl || status=1; \
	    [ $$corner = ss ] || echo >> $(GRAY_BUS_REPORT); \
	    cat $(GRAY_SCRATCH)/gray_bus_$$corner.txt >> $(GRAY_BUS_REPORT) || status=1; \
	done; \
	exit $$status

latency-table: $(STAMPS)/finish.$(FINISH_KEY)
	$(PYTHON) scripts/latency_table.py --netlist $(FINAL_NETLIST)

include flow/handoff.mk
