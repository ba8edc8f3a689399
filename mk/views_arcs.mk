ARCS_DIR      ?= build/model_arcs
arcs_threads  := 4
arcs_platform := $(FLOW_HOME)/platforms/asap7
arcs_models   := func_SS func_FF shift_SS shift_FF
arcs_wrapper  := $(ARCS_DIR)/$(FLOW_TOP)_boundary.v

# 5 ps is half the hold uncertainty and under 1% of the core_clk period. The
# views of the layout of commit 5ed14a9 differed from it by 3.9 ps at most.
ARCS_TOLERANCE_PS ?= 5

.PHONY: check-model-arcs test-model-arcs arcs-inputs arcs-sdc
.NOTPARALLEL: check-model-arcs test-model-arcs

# mode, corner and model of a name such as shift_FF
arcs_mode      = $(firstword $(subst _, ,$(1)))
arcs_corner    = $(lastword $(subst _, ,$(1)))
arcs_model_lib = $(views_dir)/$(FLOW_TOP)_$(if $(filter func,$(call arcs_mode,$(1))),,shift_)$(call arcs_corner,$(1)).lib

check-model-arcs: arcs-inputs arcs-sdc
	@failed=""; \
	for model in $(arcs_models); do \
	  $(MAKE) --no-print-directory model-arcs-$$model || failed="$$failed $$model"; \
	done; \
	echo "model arcs: $(words $(arcs_models)) models checked, failed:$${failed:- none}"; \
	test -z "$$failed"

# the views as written are read, never remade here
arcs-inputs:
	@for file in $(view_netlist) $(view_lef) $(view_spefs) $(view_libs) $(view_shift_libs) $(view_sdcs); do \
	  test -s $$file || { echo "FAIL: $$file is missing, make views writes it"; exit 1; }; \
	done
	@mkdir -p $(ARCS_DIR)
	$(PYTHON_EXE) scripts/compare_model_arcs.py wrapper --netlist $(view_netlist) --top $(FLOW_TOP) \
	  $(foreach model,$(arcs_models),--model $(call arcs_model_lib,$(model))) \
	  --wrapper-top $(FLOW_TOP)_boundary --out $(arcs_wrapper)

# the constraints as the models were written from them, before the tree, so
# that every port budget counts from its clock port in both sessions; and each
# mode once more without the exceptions that the model writer leaves out
arcs_sdc = constraints/$(FLOW_TOP)_$(1).sdc

arcs-sdc:
	@mkdir -p $(ARCS_DIR)
	@for mode in func shift; do \
	  sdc=$(call arcs_sdc,$$mode); \
	  test $$(grep -c -e ' -to ' -e ' -through ' $$sdc) -ge 1 || { echo "FAIL: $$sdc has no exception with -to"; exit 1; }; \
	  grep -v -e ' -to ' -e ' -through ' $$sdc > $(ARCS_DIR)/$(FLOW_TOP)_$${mode}_without_to.sdc; \
	done

# one timer session, with scan_en held as when the models were written
arcs_session = ARCS_SESSION=$(1) ARCS_SDC=$(2) ARCS_TABLE=$(3) ARCS_CORNER=$(call arcs_corner,$*) \
  ARCS_THREADS=$(arcs_threads) PLATFORM_DIR=$(arcs_platform) SCAN_EN_FREE=0 ARCS_TOP=$(FLOW_TOP) \
  ARCS_NETLIST=$(view_netlist) ARCS_SPEF=$(views_dir)/$(FLOW_TOP)_$(call arcs_corner,$*).spef \
  ARCS_MODEL=$(call arcs_model_lib,$*) ARCS_LEF=$(view_lef) \
  ARCS_WRAPPER=$(arcs_wrapper) ARCS_WRAPPER_TOP=$(FLOW_TOP)_boundary \
  $(PNR_RUN) flow/views_arcs.tcl > $(3:.txt=.log) 2>&1 || { tail -20 $(3:.txt=.log); exit 1; }

model-arcs-%:
	@mkdir -p $(ARCS_DIR)/$*
	@$(call arcs_session,layout,$(call arcs_sdc,$(call arcs_mode,$*)),$(ARCS_DIR)/$*/layout.txt)
	@$(call arcs_session,layout,$(ARCS_DIR)/$(FLOW_TOP)_$(call arcs_mode,$*)_without_to.sdc,$(ARCS_DIR)/$*/layout_without_to.txt)
	@$(call arcs_session,model,$(call arcs_sdc,$(call arcs_mode,$*)),$(ARCS_DIR)/$*/model.txt)
	@$(PYTHON_EXE) scripts/compare_model_arcs.py compare --mode $(call arcs_mode,$*) --corner $(call arcs_corner,$*) \
	  --tolerance $(ARCS_TOLERANCE_PS) --layout $(ARCS_DIR)/$*/layout.txt --model $(ARCS_DIR)/$*/model.txt \
	  --without-to $(ARCS_DIR)/$*/layout_without_to.txt --netlist $(view_netlist) --top $(FLOW_TOP) \
	  > $(ARCS_DIR)/$*/compare.log; \
	status=$$?; cat $(ARCS_DIR)/$*/compare.log; exit $$status

# the check must refuse a model with one arc moved, one left out, and other faults
test-model-arcs: arcs-inputs
	PYTHON_EXE=$(PYTHON_EXE) PNR_RUN="$(PNR_RUN)" PLATFORM_DIR=$(arcs_platform) ARCS_THREADS=$(arcs_threads) \
	  ARCS_TOLERANCE_PS=$(ARCS_TOLERANCE_PS) tests/views/test_model_arcs.sh $(views_dir) $(FLOW_TOP) $(ARCS_DIR)/test

# a scan input that begins on an asynchronous flop is untimed in func only
# where the netlist shows its scan multiplexer; with every such multiplexer
# renamed, the tables of func at SS must be refused for those inputs
arcs_untimed_bad := $(ARCS_DIR)/untimed_bad

.PHONY: test-model-arcs-untimed
test-model-arcs-untimed: arcs-inputs
	@test -s $(ARCS_DIR)/func_SS/layout.txt || { echo "FAIL: no tables of func at SS, make check-model-arcs writes them"; exit 1; }
	@mkdir -p $(arcs_untimed_bad)
	sed 's/_scan_mux /_scan_mix /' $(view_netlist) > $(arcs_untimed_bad)/netlist.v
	@test $$(grep -c '_scan_mix ' $(arcs_untimed_bad)/netlist.v) -ge 1 || { echo "FAIL: no scan multiplexer renamed"; exit 1; }
	@if $(PYTHON_EXE) scripts/compare_model_arcs.py compare --mode func --corner SS --tolerance $(ARCS_TOLERANCE_PS) \
	     --layout $(ARCS_DIR)/func_SS/layout.txt --model $(ARCS_DIR)/func_SS/model.txt \
	     --netlist $(arcs_untimed_bad)/netlist.v --top $(FLOW_TOP) > $(arcs_untimed_bad)/compare.log; then \
	  echo "FAIL: the tables passed with the scan multiplexers renamed"; exit 1; \
	fi; \
	grep '^FAIL func SS: scan_in\[[0-9]*\]: no arcs in either session, and not listed as untimed' $(arcs_untimed_bad)/compare.log \
	  || { echo "FAIL: refused for another reason ($(arcs_untimed_bad)/compare.log)"; exit 1; }
