SPARES_VIEWS_DIR ?= $(SPARES_DIR)/views
SPARE_CHECK_DIR  ?= $(SPARES_DIR)/check
SPARE_BOUND      ?= 20

# what the spare stage must build first; empty it to read a layout that is
# built elsewhere without letting make rebuild it
SPARE_INPUTS     ?= $(spares_layout).odb $(spares_plan)

spare_check_threads := 3

.PHONY: spare-check spare-check-bad spare-list

define spare_inputs_present
	@for file in $(spares_layout).odb $(spares_plan); do \
	  test -s $$file || { echo "FAIL: $$file is missing"; exit 1; }; \
	done
endef

# layout, report and log
define spare_check_session
	SPARES_DB=$(1) SPARES_PLAN=$(spares_plan) REPORT_OUT=$(2) UNIFORM_BOUND=$(SPARE_BOUND) \
	  $(PNR_RUN) -threads $(spare_check_threads) scripts/spare_check.tcl > $(3) 2>&1
endef

spare-check: $(SPARE_INPUTS)
	$(spare_inputs_present)
	@mkdir -p $(SPARE_CHECK_DIR)
	@$(call spare_check_session,$(spares_layout).odb,$(SPARE_CHECK_DIR)/spare_check.txt,$(SPARE_CHECK_DIR)/spare_check.log); \
	status=$$?; \
	grep '^\(FAIL\|PASS\|Error\|uniform\|register_file\|estimation_control\|largest\)' $(SPARE_CHECK_DIR)/spare_check.log; \
	test $$status -eq 0 && tail -n 1 $(SPARE_CHECK_DIR)/spare_check.log | grep -q '^PASS'

# two bad layouts, each from the spare layout by an edit: one input of a
# spare freed from its tie net, and both clusters of one channel deleted
SPARE_BAD_CHANNEL ?= channel_north_1
spare_bad_dir     := $(SPARE_CHECK_DIR)/bad

spare-check-bad: $(SPARE_INPUTS)
	$(spare_inputs_present)
	@mkdir -p $(spare_bad_dir)
	@failed=0; \
	for case in float_input remove_channel; do \
	  rm -f $(spare_bad_dir)/$$case.odb $(spare_bad_dir)/$$case.edit; \
	  DB_IN=$(spares_layout).odb DB_OUT=$(spare_bad_dir)/$$case.odb EDIT_OUT=$(spare_bad_dir)/$$case.edit \
	    CHANNEL=$(SPARE_BAD_CHANNEL) $(PNR_RUN) tests/cases/spares/$$case.tcl > $(spare_bad_dir)/$$case.edit.log 2>&1 \
	    || { echo "FAIL $$case: the edit did not run, see $(spare_bad_dir)/$$case.edit.log"; failed=1; continue; }; \
	  log=$(spare_bad_dir)/$$case.log; \
	  if $(call spare_check_session,$(spare_bad_dir)/$$case.odb,$(spare_bad_dir)/$$case.txt,$$log); then \
	    echo "FAIL $$case: the check passed"; failed=1; continue; \
	  fi; \
	  missed=0; \
	  while read -r expected; do \
	    grep -qE "^FAIL: $$expected" $$log || { echo "FAIL $$case: no line 'FAIL: $$expected' in $$log"; missed=1; }; \
	  done < $(spare_bad_dir)/$$case.edit; \
	  test -s $(spare_bad_dir)/$$case.edit || { echo "FAIL $$case: the edit named no expected failure"; missed=1; }; \
	  if [ $$missed -eq 0 ]; then \
	    echo "ok $$case: check failed with"; sed 's/^/  /' $(spare_bad_dir)/$$case.edit; \
	  else \
	    failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# the hand-off list of spare cells and its count by area and kind
spare_list       := $(SPARES_VIEWS_DIR)/$(FLOW_TOP)_spares.csv
spare_list_count := $(SPARES_VIEWS_DIR)/$(FLOW_TOP)_spares_count.csv

spare-list: $(spare_list)

$(spare_list) $(spare_list_count) &: $(SPARE_INPUTS) scripts/spare_list.tcl
	$(spare_inputs_present)
	@mkdir -p $(SPARES_VIEWS_DIR) $(SPARE_CHECK_DIR)
	@rm -f $(spare_list) $(spare_list_count)
	@SPARES_DB=$(spares_layout).odb SPARES_PLAN=$(spares_plan) LIST_OUT=$(spare_list).new COUNT_OUT=$(spare_list_count).new \
	  $(PNR_RUN) -threads $(spare_check_threads) scripts/spare_list.tcl > $(SPARE_CHECK_DIR)/spare_list.log 2>&1; \
	status=$$?; \
	sed -n '/^area /,$$p' $(SPARE_CHECK_DIR)/spare_list.log; \
	grep '^\(FAIL\|Error\)' $(SPARE_CHECK_DIR)/spare_list.log; \
	test $$status -eq 0 && tail -n 1 $(SPARE_CHECK_DIR)/spare_list.log | grep -q '^PASS'
	@mv $(spare_list_count).new $(spare_list_count)
	@mv $(spare_list).new $(spare_list)

# bits within reach of a metal-only per-bit mask or clear, by unit and area
.PHONY: spare-reach spare-reach-bad

define spare_reach_session
	SPARES_DB=$(1) SPARES_PLAN=$(spares_plan) REPORT_OUT=$(2) REACH_BOUND=$(SPARE_BOUND) \
	  $(PNR_RUN) -threads $(spare_check_threads) scripts/spare_reach.tcl > $(3) 2>&1
endef

spare-reach: $(SPARE_INPUTS)
	$(spare_inputs_present)
	@mkdir -p $(SPARE_CHECK_DIR)
	@$(call spare_reach_session,$(spares_layout).odb,$(SPARE_CHECK_DIR)/spare_reach.txt,$(SPARE_CHECK_DIR)/spare_reach.log); \
	status=$$?; \
	sed -n '/^area /,/^report /p' $(SPARE_CHECK_DIR)/spare_reach.log; \
	grep '^\(FAIL\|Error\)' $(SPARE_CHECK_DIR)/spare_reach.log; \
	test $$status -eq 0 && tail -n 1 $(SPARE_CHECK_DIR)/spare_reach.log | grep -q '^PASS'

# a layout with every spare cell and tie net deleted, and a layout that
# does not exist
spare-reach-bad: $(SPARE_INPUTS)
	$(spare_inputs_present)
	@mkdir -p $(spare_bad_dir)
	@failed=0; \
	rm -f $(spare_bad_dir)/remove_spares.odb $(spare_bad_dir)/remove_spares.edit; \
	DB_IN=$(spares_layout).odb DB_OUT=$(spare_bad_dir)/remove_spares.odb EDIT_OUT=$(spare_bad_dir)/remove_spares.edit \
	  $(PNR_RUN) tests/cases/spares/remove_spares.tcl > $(spare_bad_dir)/remove_spares.edit.log 2>&1 \
	  || { echo "FAIL remove_spares: the edit did not run, see $(spare_bad_dir)/remove_spares.edit.log"; exit 1; }; \
	for case in remove_spares missing_layout; do \
	  case $$case in \
	    remove_spares) layout=$(spare_bad_dir)/remove_spares.odb; expected=`cat $(spare_bad_dir)/remove_spares.edit`;; \
	    missing_layout) layout=$(spare_bad_dir)/missing_layout.odb; rm -f $$layout; expected="$$layout does not exist";; \
	  esac; \
	  log=$(spare_bad_dir)/reach_$$case.log; \
	  if $(call spare_reach_session,$$layout,$(spare_bad_dir)/reach_$$case.txt,$$log); then \
	    echo "FAIL $$case: the reach report passed"; failed=1; continue; \
	  fi; \
	  if test -n "$$expected" && grep -qE "^FAIL: $$expected" $$log; then \
	    echo "ok $$case: reach report failed with"; grep '^FAIL' $$log | sed 's/^/  /'; \
	  else \
	    echo "FAIL $$case: no line 'FAIL: $$expected' in $$log"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
