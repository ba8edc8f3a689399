# the fix stage writes the list of used cells
METAL_USED      ?= $(METAL_DIR)/used.csv

# masks: every layer of the fixed stream against the release 1.3 stream
MASKS_BASE ?= $(spares_layout).gds
MASKS_NEW  ?= $(metal_layout).gds
MASKS_DIR  ?= $(METAL_DIR)/masks

masks_tech     := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
masks_compare  := $(PYTHON_EXE) scripts/compare_streams.py --top $(FLOW_TOP) --tech-file $(masks_tech) \
                  --tech-lef $(kit_lef)/asap7_tech_1x_201209.lef --lowest-metal M1
masks_bad_dir  := $(MASKS_DIR)/bad

.PHONY: metal-masks metal-masks-bad

metal-masks: $(MASKS_BASE) $(MASKS_NEW)
	@mkdir -p $(MASKS_DIR)
	$(masks_compare) --base $(MASKS_BASE) --new $(MASKS_NEW) --report $(MASKS_DIR)/masks.txt

# the fixed stream with one logic cell moved by a site, against itself
# unmoved, must fail with M1 among the layers named
metal-masks-bad: $(MASKS_NEW) tests/cases/metal/move_cell.py
	@mkdir -p $(masks_bad_dir)
	$(PYTHON_EXE) tests/cases/metal/move_cell.py --stream-in $(MASKS_NEW) --stream-out $(masks_bad_dir)/moved_cell.gds \
	  --top $(FLOW_TOP) --cell-lef $(kit_lef)/asap7sc7p5t_28_L_1x_220121a.lef --edit-out $(masks_bad_dir)/moved_cell.edit
	@if $(masks_compare) --base $(MASKS_NEW) --new $(masks_bad_dir)/moved_cell.gds \
	     --report $(masks_bad_dir)/moved_cell.txt > $(masks_bad_dir)/moved_cell.log 2>&1; then \
	  echo "FAIL: the comparison passed a stream with a moved cell"; exit 1; fi
	@grep -q "^top cell .* 1 added and 1 removed$$" $(masks_bad_dir)/moved_cell.log \
	  || { echo "FAIL: the comparison did not find exactly one moved placement"; tail -5 $(masks_bad_dir)/moved_cell.log; exit 1; }
	@grep -E "^FAIL: [0-9]+ layers below V1 changed: .*M1 19/0" $(masks_bad_dir)/moved_cell.log \
	  || { echo "FAIL: no line naming M1 below V1 in $(masks_bad_dir)/moved_cell.log"; tail -5 $(masks_bad_dir)/moved_cell.log; exit 1; }

# spares of the fixed layout, judged with the fix's list of used cells
METAL_CHECK_DIR    ?= $(METAL_DIR)/check
METAL_VIEWS_DIR    ?= $(METAL_DIR)/views
METAL_SPARE_INPUTS ?= $(metal_layout).odb $(METAL_USED) $(spares_plan)

.PHONY: metal-spare-check metal-spare-check-bad metal-spare-list metal-spare-reach

define metal_inputs_present
	@for file in $(metal_layout).odb $(METAL_USED) $(spares_plan); do \
	  test -s $$file || { echo "FAIL: $$file is missing"; exit 1; }; \
	done
endef

metal-spare-check: $(METAL_SPARE_INPUTS)
	$(metal_inputs_present)
	@mkdir -p $(METAL_CHECK_DIR)
	@USED_LIST=$(METAL_USED) $(call spare_check_session,$(metal_layout).odb,$(METAL_CHECK_DIR)/spare_check.txt,$(METAL_CHECK_DIR)/spare_check.log); \
	status=$$?; \
	sed -n '/^\(uniform\|area \)/,$$p' $(METAL_CHECK_DIR)/spare_check.log; \
	grep '^\(FAIL\|Error\)' $(METAL_CHECK_DIR)/spare_check.log; \
	test $$status -eq 0 && tail -n 1 $(METAL_CHECK_DIR)/spare_check.log | grep -q '^PASS'

# used lists with a fault, each a copy of the fix's own: its first used
# cell left out, and its first used cell under another master
metal_bad_dir := $(METAL_CHECK_DIR)/bad

metal-spare-check-bad: $(METAL_SPARE_INPUTS)
	$(metal_inputs_present)
	@mkdir -p $(metal_bad_dir)
	@first=`grep -v '^#' $(METAL_USED) | sed -n 2p`; \
	instance=`echo "$$first" | cut -d, -f1`; \
	master=`echo "$$first" | cut -d, -f2`; \
	cluster=`echo "$$first" | cut -d, -f3`; \
	test -n "$$instance" || { echo "FAIL: $(METAL_USED) names no used cell"; exit 1; }; \
	awk -v row="$$first" '$$0 == row && !done { done = 1; next } { print }' $(METAL_USED) > $(metal_bad_dir)/omit_first.csv; \
	awk -F, -v row="$$first" 'BEGIN { OFS = "," } $$0 == row && !done { $$2 = "X" $$2; done = 1 } { print }' $(METAL_USED) \
	  > $(metal_bad_dir)/wrong_master.csv; \
	failed=0; \
	for case in omit_first wrong_master; do \
	  case $$case in \
	    omit_first) expected="(spare (input|output) $$instance/|tie net spare_$${cluster}_tie_lo reaches )";; \
	    wrong_master) expected="used spare $$instance has the master $$master, not X$$master as listed";; \
	  esac; \
	  log=$(metal_bad_dir)/$$case.log; \
	  if USED_LIST=$(metal_bad_dir)/$$case.csv $(call spare_check_session,$(metal_layout).odb,$(metal_bad_dir)/$$case.txt,$$log); then \
	    echo "FAIL $$case: the check passed"; failed=1; continue; \
	  fi; \
	  if grep -qE "^FAIL: $$expected" $$log; then \
	    echo "ok $$case: check failed with"; grep -E "^FAIL: $$expected" $$log | sed 's/^/  /'; \
	  else \
	    echo "FAIL $$case: no line 'FAIL: $$expected' in $$log"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# the hand-off list of the fixed layout marks the used cells, and its count
# gives the cells used and left
metal_spare_list       := $(METAL_VIEWS_DIR)/$(FLOW_TOP)_spares.csv
metal_spare_list_count := $(METAL_VIEWS_DIR)/$(FLOW_TOP)_spares_count.csv

metal-spare-list: $(metal_spare_list)

$(metal_spare_list) $(metal_spare_list_count) &: $(METAL_SPARE_INPUTS) scripts/spare_list.tcl scripts/spare_used.tcl
	$(metal_inputs_present)
	@mkdir -p $(METAL_VIEWS_DIR) $(METAL_CHECK_DIR)
	@rm -f $(metal_spare_list) $(metal_spare_list_count)
	@USED_LIST=$(METAL_USED) SPARES_DB=$(metal_layout).odb SPARES_PLAN=$(spares_plan) \
	  LIST_OUT=$(metal_spare_list).new COUNT_OUT=$(metal_spare_list_count).new \
	  $(PNR_RUN) -threads $(spare_check_threads) scripts/spare_list.tcl > $(METAL_CHECK_DIR)/spare_list.log 2>&1; \
	status=$$?; \
	sed -n '/^area /,$$p' $(METAL_CHECK_DIR)/spare_list.log; \
	grep '^\(FAIL\|Error\)' $(METAL_CHECK_DIR)/spare_list.log; \
	test $$status -eq 0 && tail -n 1 $(METAL_CHECK_DIR)/spare_list.log | grep -q '^PASS'
	@mv $(metal_spare_list_count).new $(metal_spare_list_count)
	@mv $(metal_spare_list).new $(metal_spare_list)

metal-spare-reach: $(METAL_SPARE_INPUTS)
	$(metal_inputs_present)
	@mkdir -p $(METAL_CHECK_DIR)
	@USED_LIST=$(METAL_USED) $(call spare_reach_session,$(metal_layout).odb,$(METAL_CHECK_DIR)/spare_reach.txt,$(METAL_CHECK_DIR)/spare_reach.log); \
	status=$$?; \
	sed -n '/^area /,/^report /p' $(METAL_CHECK_DIR)/spare_reach.log; \
	grep '^\(FAIL\|Error\)' $(METAL_CHECK_DIR)/spare_reach.log; \
	test $$status -eq 0 && tail -n 1 $(METAL_CHECK_DIR)/spare_reach.log | grep -q '^PASS'

# a trial of the used list on the release 1.3 layout, edited so that one
# spare inverter drives a nand2 of its cluster: the release 1.3 check must
# refuse the edit, and the checks with the used list must take it
metal_trial_dir := $(METAL_DIR)/spare_trial

.PHONY: metal-spare-trial

metal-spare-trial: $(SPARE_INPUTS) tests/cases/metal/use_spares.tcl
	$(spare_inputs_present)
	@mkdir -p $(metal_trial_dir)
	DB_IN=$(spares_layout).odb DB_OUT=$(metal_trial_dir)/$(FLOW_TOP).odb USED_OUT=$(metal_trial_dir)/used.csv \
	  SPARES_PLAN=$(spares_plan) $(PNR_RUN) tests/cases/metal/use_spares.tcl > $(metal_trial_dir)/edit.log 2>&1 \
	  || { tail -5 $(metal_trial_dir)/edit.log; exit 1; }
	@grep '^connected' $(metal_trial_dir)/edit.log
	@if $(call spare_check_session,$(metal_trial_dir)/$(FLOW_TOP).odb,$(metal_trial_dir)/unused.txt,$(metal_trial_dir)/unused.log); then \
	  echo "FAIL: the check without the used list passed the edited layout"; exit 1; fi
	@grep '^FAIL: spare' $(metal_trial_dir)/unused.log
	$(MAKE) --no-print-directory metal-spare-check metal-spare-check-bad metal-spare-list metal-spare-reach \
	  metal_layout=$(metal_trial_dir)/$(FLOW_TOP) METAL_USED=$(metal_trial_dir)/used.csv \
	  METAL_CHECK_DIR=$(metal_trial_dir)/check METAL_VIEWS_DIR=$(metal_trial_dir)/views \
	  METAL_SPARE_INPUTS= SPARE_INPUTS=
