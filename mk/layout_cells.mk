LAYOUT_CELLS_DIR   ?= build/layout_cells
LAYOUT_CELLS_FLOW  ?= $(FLOW_DIR)
LAYOUT_CELLS_SPEF  ?= build/signoff/full/parasitics
LAYOUT_CELLS_NAMES ?= rebuffer|load_slew|split|wire|fanout|max_length

LAYOUT_CELLS_NAME  ?= $(notdir $(LAYOUT_CELLS_FLOW))
layout_cells_out     = $(LAYOUT_CELLS_DIR)/$(LAYOUT_CELLS_NAME)
layout_cells_results = $(LAYOUT_CELLS_FLOW)/orfs/results/asap7/$(FLOW_TOP)/base
layout_cells_logs    = $(LAYOUT_CELLS_FLOW)/orfs/logs/asap7/$(FLOW_TOP)/base
layout_cells_final   = $(LAYOUT_CELLS_FLOW)/final/$(FLOW_TOP).def

# stage layouts in flow order; each is read as built, never made here
layout_cells_stages  = tree=$(layout_cells_results)/4_cts.def route=$(layout_cells_results)/6_final.def \
                       eco_func=$(LAYOUT_CELLS_FLOW)/eco/func.def eco_shift=$(layout_cells_final)
layout_cells_idle    = floorplan=$(layout_cells_results)/2_floorplan.def place=$(layout_cells_results)/3_place.def tree=$(layout_cells_results)/4_cts.def \
                       route=$(layout_cells_results)/6_final.def final=$(layout_cells_final)

.PHONY: layout-cells

define layout_cells_session
	CELLS_TASK=$(1) LAYOUT_DEF=$(2) CORNER=$(3) MODE_SDC=$(4) CELLS_OUT=$(5) PARASITICS=$(6) \
	  REPAIR_NAMES="$(LAYOUT_CELLS_NAMES)" SEQUENTIAL_LIBRARY_DIR=$(checks_lib_dir) \
	  openroad -no_init -no_splash -exit -threads 2 scripts/layout_cells.tcl > $(5:.tsv=.log) 2>&1; \
	  status=$$?; grep '^\(PASS\|FAIL\)' $(5:.tsv=.log); test $$status -eq 0 && tail -n 1 $(5:.tsv=.log) | grep -q '^PASS'
endef

# hold buffers in both modes at FF on the sign-off parasitics, the repair
# trees of the placed layout, and the cells that drive nothing at each stage
layout-cells: $(checks_seq_libs)
	@for file in $(layout_cells_final) $(layout_cells_results)/3_place.def $(LAYOUT_CELLS_SPEF)/FF.spef \
	    $(foreach stage,$(layout_cells_stages) $(layout_cells_idle),$(lastword $(subst =, ,$(stage)))); do \
	  test -s $$file || { echo "FAIL: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(layout_cells_out)
	@failed=0; \
	for mode in func shift; do \
	  $(call layout_cells_session,hold,$(layout_cells_final),FF,constraints/wasaga_iqc_$$mode.sdc,$(layout_cells_out)/hold_$$mode.tsv,$(LAYOUT_CELLS_SPEF)/FF.spef) || failed=1; \
	done; \
	$(call layout_cells_session,repair,$(layout_cells_results)/3_place.def,SS,constraints/wasaga_iqc_func.sdc,$(layout_cells_out)/repair.tsv,none) || failed=1; \
	for stage in $(layout_cells_idle); do \
	  $(call layout_cells_session,idle,$${stage#*=},SS,none,$(layout_cells_out)/idle_$${stage%%=*}.tsv,none) || failed=1; \
	done; \
	test $$failed -eq 0
	$(PYTHON_EXE) scripts/layout_cells.py --hold-func $(layout_cells_out)/hold_func.tsv --hold-shift $(layout_cells_out)/hold_shift.tsv \
	  $(foreach stage,$(layout_cells_stages),--stage $(stage)) --repair $(layout_cells_out)/repair.tsv \
	  --repair-names "$(LAYOUT_CELLS_NAMES)" --repair-stage place=$(layout_cells_results)/3_place.def \
	  $(foreach stage,$(layout_cells_stages),--repair-stage $(stage)) \
	  --idle $(layout_cells_out)/idle_final.tsv \
	  $(foreach stage,$(layout_cells_idle),--idle-stage $(firstword $(subst =, ,$(stage)))=$(layout_cells_out)/idle_$(firstword $(subst =, ,$(stage))).tsv) \
	  $(foreach log,3_3_place_gp 3_4_place_resized 4_1_cts 5_1_grt,--log $(log)=$(layout_cells_logs)/$(log).log) \
	  --log eco_func=$(LAYOUT_CELLS_FLOW)/eco/func.log --log eco_shift=$(LAYOUT_CELLS_FLOW)/eco/$(FLOW_TOP).log \
	  --final $(layout_cells_final) --out $(layout_cells_out)/layout_cells.txt

# the joining script on hand-written tables: the good pair gives one buffer
# needed in both modes and one in func alone, a short line and a buffer that
# one mode lacks are refused
layout_cells_cases := tests/cases/layout_cells

.PHONY: test-layout-cells
test-layout-cells:
	@mkdir -p $(LAYOUT_CELLS_DIR)/test
	@failed=0; \
	$(PYTHON_EXE) scripts/layout_cells.py --hold-func $(layout_cells_cases)/hold_func.tsv --hold-shift $(layout_cells_cases)/hold_shift.tsv \
	  --out $(LAYOUT_CELLS_DIR)/test/good.txt > $(LAYOUT_CELLS_DIR)/test/good.log 2>&1 \
	  && grep -Eq '^scan links across leaves +1 +0 +0 +0 +1$$' $(LAYOUT_CELLS_DIR)/test/good.txt \
	  && grep -Eq '^transmit inputs +0 +1 +0 +0 +1$$' $(LAYOUT_CELLS_DIR)/test/good.txt \
	  && echo "ok good: one buffer needed in both modes, one in func alone" \
	  || { echo "FAIL good: see $(LAYOUT_CELLS_DIR)/test/good.log"; failed=$$((failed + 1)); }; \
	for case in short:'5 fields where 12 are expected' missing:'the two modes list different hold buffers'; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if $(PYTHON_EXE) scripts/layout_cells.py --hold-func $(layout_cells_cases)/hold_func.tsv \
	       --hold-shift $(layout_cells_cases)/hold_shift_$$name.tsv --out $(LAYOUT_CELLS_DIR)/test/$$name.txt \
	       > $(LAYOUT_CELLS_DIR)/test/$$name.log 2>&1; then \
	    echo "FAIL $$name: the table was taken"; failed=$$((failed + 1)); \
	  elif grep -q "^FAIL: .*$$message" $(LAYOUT_CELLS_DIR)/test/$$name.log; then \
	    echo "ok $$name: $$(cat $(LAYOUT_CELLS_DIR)/test/$$name.log)"; \
	  else \
	    echo "FAIL $$name: refused for another reason"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0
