# HAND-OFF VIEWS
# Every view comes from the final routed database of the flow ($(FLOW_BUILD)/6_final.odb) and the files
# written beside it by the finishing stage:
#   hebe.gds                   6_final.gds, the stream that sign-off checked, copied
#   hebe.v                     6_final.v, the gate-level netlist, copied
#   hebe.lvs.v                 6_final.odb by flow/handoff_views.tcl, with supply pins, as the sign-off LVS compares it
#   hebe.lef                   6_final.odb by flow/handoff_views.tcl (write_abstract_lef), held to the netlist's ports
#   hebe_ss.spef, hebe_ff.spef 6_final_ss.spef and 6_final_ff.spef (max and min RC rules), copied
#   hebe_tt.spef               6_final.odb extracted with the nominal rules by flow/handoff_views.tcl
#   hebe_MODE_CORNER.sdc       constraints/MODE.sdc with common.sdc inlined and every mean-arrival reference
#                              resolved at that corner, by flow/handoff_sdc.tcl
#   hebe_CORNER.lib            write_timing_model in func, one session per corner, by flow/handoff_model.tcl
# Reports, logs and the constraints that the models were written from go under reports/ and logs/.
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_STA := sta -no_init -no_splash -exit
HANDOFF_RUN = FLOW_BUILD=$(FLOW_BUILD) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_SRAM_LIBS := $(foreach sram,$(SRAMS),$(FLOW_BUILD)/lib/$(sram).lib)

.PHONY: handoff

handoff: $(STAMPS)/finish.$(FINISH_KEY) $(HANDOFF_SRAM_LIBS)
	rm -rf $(HANDOFF_DIR)/reports $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/hebe*
	mkdir -p $(HANDOFF_DIR)/reports $(HANDOFF_DIR)/logs
	cp $(FLOW_BUILD)/6_final.gds $(HANDOFF_DIR)/hebe.gds
	cp $(FLOW_BUILD)/6_final.v $(HANDOFF_DIR)/hebe.v
	cp $(FLOW_BUILD)/6_final_ss.spef $(HANDOFF_DIR)/hebe_ss.spef
	cp $(FLOW_BUILD)/6_final_ff.spef $(HANDOFF_DIR)/hebe_ff.spef
	$(HANDOFF_RUN) $(OPENROAD) flow/handoff_views.tcl > $(HANDOFF_DIR)/logs/views.log 2>&1
	$(PYTHON) flow/handoff_check_lef.py $(HANDOFF_DIR)/hebe.lef $(HANDOFF_DIR)/hebe.lvs.v
	for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	        $(HANDOFF_RUN) MODE=$$mode CORNER=$$corner STEP=write $(OPENROAD) flow/handoff_sdc.tcl \
	            > $(HANDOFF_DIR)/logs/sdc_$${mode}_$${corner}.log 2>&1 || exit 1; \
	    done; \
	done
	for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	        $(HANDOFF_RUN) MODE=$$mode CORNER=$$corner STEP=check $(OPENROAD) flow/handoff_sdc.tcl \
	            > $(HANDOFF_DIR)/logs/sdc_check_$${mode}_$${corner}.log 2>&1; \
	        status=$$?; \
	        grep -E "^(mode|func|shift|handoff_sdc:) | original" $(HANDOFF_DIR)/logs/sdc_check_$${mode}_$${corner}.log; \
	        [ $$status -eq 0 ] || exit 1; \
	    done; \
	done | tee $(HANDOFF_DIR)/reports/sdc_compare.txt
	for corner in $(HANDOFF_CORNERS); do \
	    $(HANDOFF_RUN) CORNER=$$corner $(OPENROAD) flow/handoff_model.tcl > $(HANDOFF_DIR)/logs/model_$$corner.log 2>&1 || exit 1; \
	done
	echo "view   corner check          ports  model - full  port (worst slack difference in ns, model minus netlist)" \
	    | tee $(HANDOFF_DIR)/reports/model_compare.txt
	for corner in $(HANDOFF_CORNERS); do \
	    $(HANDOFF_RUN) CORNER=$$corner $(HANDOFF_STA) scripts/compare_timing_model.tcl > $(HANDOFF_DIR)/logs/model_compare_$$corner.log 2>&1; \
	    status=$$?; \
	    grep -E "^model |compare_timing_model" $(HANDOFF_DIR)/logs/model_compare_$$corner.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done | tee -a $(HANDOFF_DIR)/reports/model_compare.txt
	ls $(HANDOFF_DIR)
