# spare cells of the final layout: the check, the hand-off list and the reach.
# The targets read the layout that make handoff leaves and never start the flow.
SPARES_DEF        ?= $(handoff_dir)/$(FLOW_TOP).def
SPARES_PLAN       ?= $(orfs_results)/3_spare_plan.csv
SPARES_RECORD     ?= $(orfs_results)/3_spares.csv
SPARES_MASK_BOUND ?= 20
spare_layout_dir  := $(FLOW_DIR)/spares
spare_layout_lefs := $(kit_lef)/asap7_tech_1x_201209.lef $(kit_lef)/asap7sc7p5t_28_L_1x_220121a.lef \
                     $(kit_lef)/asap7sc7p5t_28_SL_1x_220121a.lef $(kit_lef)/asap7sc7p5t_28_R_1x_220121a.lef \
                     $(kit_lef)/fakeram_256x64.lef

# the flow's barred cells, as its configuration sets them
spare_layout_barred := $(shell sed -n 's/^override export DONT_USE_CELLS *= *//p' flow/config.mk)

.PHONY: spares-check spares-check-bad spares-list spares-reach spares-reach-bad

# layout, report and log
define spare_layout_check
	SPARES_DEF=$(1) SPARES_PLAN=$(SPARES_PLAN) SPARES_RECORD=$(SPARES_RECORD) REPORT_OUT=$(2) \
	  BARRED_CELLS="$(spare_layout_barred)" SPARES_LEFS="$(spare_layout_lefs)" \
	  $(PNR_RUN) -threads 1 scripts/spare_check.tcl > $(3) 2>&1
endef

spares-check:
	@mkdir -p $(spare_layout_dir)
	@test -n "$(spare_layout_barred)" || { echo "FAIL: no barred cells in flow/config.mk"; exit 1; }
	@$(call spare_layout_check,$(SPARES_DEF),$(spare_layout_dir)/check.txt,$(spare_layout_dir)/check.log); \
	status=$$?; \
	grep '^\(FAIL\|PASS\|Error\|[0-9]* spare cells\)' $(spare_layout_dir)/check.log; \
	test $$status -eq 0 && tail -n 1 $(spare_layout_dir)/check.log | grep -q '^PASS'

# each case of the list is a copy of the layout with one fault, which the
# check must refuse with the case's own line; the copy must differ, or the
# case proves nothing
spare_bad_layouts := tests/cases/spares/bad_layouts.txt
spare_bad_dir     := $(spare_layout_dir)/bad

spares-check-bad: $(spare_bad_layouts) scripts/spare_def_edit.py
	@mkdir -p $(spare_bad_dir)
	@test -s $(SPARES_DEF) || { echo "FAIL: $(SPARES_DEF) does not exist"; exit 1; }
	@failed=0; cases=0; \
	while IFS=';' read -r name edits expected; do \
	  case "$$name" in '#'*|'') continue;; esac; \
	  cases=$$((cases + 1)); \
	  copy=$(spare_bad_dir)/$$name.def; log=$(spare_bad_dir)/$$name.log; \
	  rm -f $$copy; \
	  if ! $(PYTHON_EXE) scripts/spare_def_edit.py --def $(SPARES_DEF) --out $$copy $$edits > $$log 2>&1 \
	     || cmp -s $(SPARES_DEF) $$copy; then \
	    echo "FAIL $$name: the copy was not made or equals the layout, see $$log"; failed=1; continue; \
	  fi; \
	  if $(call spare_layout_check,$$copy,$(spare_bad_dir)/$$name.txt,$$log); then \
	    echo "FAIL $$name: the check passed"; failed=1; \
	  elif grep -qE "^FAIL: $$expected" $$log; then \
	    echo "ok $$name: $$(grep -m 1 -E "^FAIL: $$expected" $$log)"; \
	  else \
	    echo "FAIL $$name: no line 'FAIL: $$expected' in $$log"; failed=1; \
	  fi; \
	done < $(spare_bad_layouts); \
	test $$cases -gt 0 && test $$failed -eq 0

# the hand-off list of spare cells and its count by area and kind
spare_list       := $(spare_layout_dir)/$(FLOW_TOP)_spares.csv
spare_list_count := $(spare_layout_dir)/$(FLOW_TOP)_spares_count.csv

spares-list:
	@mkdir -p $(spare_layout_dir)
	@rm -f $(spare_list) $(spare_list_count)
	@SPARES_DEF=$(SPARES_DEF) SPARES_PLAN=$(SPARES_PLAN) LIST_OUT=$(spare_list).new COUNT_OUT=$(spare_list_count).new \
	  SPARES_LEFS="$(spare_layout_lefs)" $(PNR_RUN) -threads 1 scripts/spare_list.tcl > $(spare_layout_dir)/list.log 2>&1; \
	status=$$?; \
	sed -n '/^area /,$$p' $(spare_layout_dir)/list.log; \
	grep '^\(FAIL\|Error\)' $(spare_layout_dir)/list.log; \
	test $$status -eq 0 && tail -n 1 $(spare_layout_dir)/list.log | grep -q '^PASS'
	@mv $(spare_list_count).new $(spare_list_count)
	@mv $(spare_list).new $(spare_list)

# the largest register distance to the uniform grid and to each unit's mask clusters
define spare_layout_reach
	SPARES_DEF=$(1) SPARES_PLAN=$(SPARES_PLAN) REPORT_OUT=$(2) MASK_BOUND=$(SPARES_MASK_BOUND) \
	  SPARES_LEFS="$(spare_layout_lefs)" $(PNR_RUN) -threads 1 scripts/spare_reach.tcl > $(3) 2>&1
endef

spares-reach:
	@mkdir -p $(spare_layout_dir)
	@$(call spare_layout_reach,$(SPARES_DEF),$(spare_layout_dir)/reach.txt,$(spare_layout_dir)/reach.log); \
	status=$$?; \
	sed -n '/^clusters /,$$p' $(spare_layout_dir)/reach.log; \
	grep '^\(FAIL\|Error\)' $(spare_layout_dir)/reach.log; \
	test $$status -eq 0 && tail -n 1 $(spare_layout_dir)/reach.log | grep -q '^PASS'

# a copy with every register file mask cluster moved 80 um east, and a
# layout that does not exist. With several mask clusters a unit, moving one
# of them leaves its registers within reach of the others.
SPARES_FAR_AREA ?= register_file

spares-reach-bad: scripts/spare_def_edit.py
	@mkdir -p $(spare_bad_dir)
	@failed=0; \
	rm -f $(spare_bad_dir)/far_mask.def $(spare_bad_dir)/missing.def; \
	$(PYTHON_EXE) scripts/spare_def_edit.py --def $(SPARES_DEF) --out $(spare_bad_dir)/far_mask.def \
	  --shift 'spare_$(SPARES_FAR_AREA)_*' 80 || exit 1; \
	for case in far_mask missing; do \
	  case $$case in \
	    far_mask) expected="register_file register .* um from its nearest mask cluster";; \
	    missing) expected="$(spare_bad_dir)/missing.def does not exist";; \
	  esac; \
	  log=$(spare_bad_dir)/reach_$$case.log; \
	  if $(call spare_layout_reach,$(spare_bad_dir)/$$case.def,$(spare_bad_dir)/reach_$$case.txt,$$log); then \
	    echo "FAIL $$case: the reach passed"; failed=1; \
	  elif grep -qE "^FAIL: $$expected" $$log; then \
	    echo "ok $$case: $$(grep -m 1 -E "^FAIL: $$expected" $$log)"; \
	  else \
	    echo "FAIL $$case: no line 'FAIL: $$expected' in $$log"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# locks and the guard against change, which only the database holds, and a
# copy with one spare freed that must be refused
SPARES_DB   ?= $(handoff_dir)/$(FLOW_TOP).odb
SPARES_OPEN ?= spare_band_3_1_and20

.PHONY: spares-kept spares-kept-bad

spares-kept:
	@mkdir -p $(spare_layout_dir)
	@SPARES_DB=$(SPARES_DB) $(PNR_RUN) -threads 1 scripts/spare_kept.tcl > $(spare_layout_dir)/kept.log 2>&1; \
	status=$$?; grep '^\(FAIL\|PASS\|Error\)' $(spare_layout_dir)/kept.log; test $$status -eq 0

spares-kept-bad: tests/cases/spares/open_spare.tcl
	@mkdir -p $(spare_bad_dir)
	DB_IN=$(SPARES_DB) DB_OUT=$(spare_bad_dir)/open.odb SPARE=$(SPARES_OPEN) \
	  $(PNR_RUN) -threads 1 $< > $(spare_bad_dir)/open_edit.log 2>&1
	@if SPARES_DB=$(spare_bad_dir)/open.odb $(PNR_RUN) -threads 1 scripts/spare_kept.tcl > $(spare_bad_dir)/kept.log 2>&1; then \
	  echo "FAIL: a freed spare passed"; exit 1; fi
	grep -m 1 "^FAIL: spare $(SPARES_OPEN) is PLACED and open to change" $(spare_bad_dir)/kept.log

# pin table of release 1.4: name, layer and rectangle of every pin, written
# from that release's lef (make pin-table PIN_TABLE_LEF=...) and compared
# with the lef that make views writes
PIN_TABLE     := tests/cases/lef_pins/release14_pins.csv
PIN_TABLE_LEF ?=
pin_table_dir := $(FLOW_DIR)/pin_table

.PHONY: pin-table pin-table-compare pin-table-compare-bad

pin-table:
	@test -n "$(PIN_TABLE_LEF)" || { echo "FAIL: give the release 1.4 lef as PIN_TABLE_LEF"; exit 1; }
	$(PYTHON_EXE) scripts/pin_table.py --lef $(PIN_TABLE_LEF) --macro $(FLOW_TOP) --release 1.4 --out $(PIN_TABLE)

pin-table-compare:
	$(PYTHON_EXE) scripts/pin_table.py --lef $(view_lef) --macro $(FLOW_TOP) --compare $(PIN_TABLE)

# the view lef with out_valid moved by one track must be refused
pin-table-compare-bad: tests/cases/lef_pins/out_valid_moved.sed
	@mkdir -p $(pin_table_dir)
	sed -f $< $(view_lef) > $(pin_table_dir)/$(FLOW_TOP).lef
	test $$(diff $(view_lef) $(pin_table_dir)/$(FLOW_TOP).lef | grep -c '^>') -eq 1
	@if $(PYTHON_EXE) scripts/pin_table.py --lef $(pin_table_dir)/$(FLOW_TOP).lef --macro $(FLOW_TOP) --compare $(PIN_TABLE) \
	     > $(pin_table_dir)/bad.log 2>&1; then \
	  echo "FAIL: a lef with out_valid moved passed"; exit 1; fi
	grep -m 2 "^FAIL" $(pin_table_dir)/bad.log
