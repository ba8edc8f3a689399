GRID_DIR      ?= build/grid_trial
grid_threads  := 4
grid_platform := $(FLOW_HOME)/platforms/asap7
grid_tech     := $(grid_platform)/lef/asap7_tech_1x_201209.lef
grid_cases    := tests/cases/grid_trial

# the abstract as written and as handed off, with its m7 blockage opened
# round the supply pins (make views)
grid_present ?= $(FLOW_DIR)/views_work/$(FLOW_TOP)_written.lef
grid_opened  ?= $(FLOW_DIR)/views/$(FLOW_TOP).lef

.PHONY: grid-trial grid-trial-bad

# the chip's floorplan and grid round one abstract, then the check; the
# builder's report of failed vias is removed first, since it is written only
# when a via fails
define grid_trial_run
	mkdir -p $(GRID_DIR)/$(2) && rm -f $(GRID_DIR)/$(2)/failed_vias.rpt $(GRID_DIR)/$(2)/grid_trial_top.def $(GRID_DIR)/$(2)/check.log && \
	PLATFORM_DIR=$(grid_platform) TRIAL_THREADS=$(grid_threads) TRIAL_LEF=$(1) \
	  TRIAL_NETLIST=$(grid_cases)/grid_trial_top.v TRIAL_FAILED_VIAS=$(GRID_DIR)/$(2)/failed_vias.rpt \
	  TRIAL_DEF=$(GRID_DIR)/$(2)/grid_trial_top.def \
	  $(PNR_RUN) flow/grid_trial.tcl > $(GRID_DIR)/$(2)/grid.log 2>&1 && \
	$(PYTHON_EXE) scripts/check_grid_trial.py --tech $(grid_tech) --lef $(1) --macro $(FLOW_TOP) --instance u_block \
	  --def $(GRID_DIR)/$(2)/grid_trial_top.def --failed-vias $(GRID_DIR)/$(2)/failed_vias.rpt > $(GRID_DIR)/$(2)/check.log 2>&1
endef

grid-trial: $(grid_opened)
	@$(call grid_trial_run,$(grid_opened),opened); status=$$?; \
	cat $(GRID_DIR)/opened/check.log 2>/dev/null || tail -20 $(GRID_DIR)/opened/grid.log; \
	exit $$status

# a case passes when the trial runs and its check fails with the expected line
define grid_expect_refusal
	if ! test -s $(GRID_DIR)/$(1)/grid_trial_top.def; then \
	  echo "FAIL $(1): the trial wrote no layout, see $(GRID_DIR)/$(1)/grid.log"; failed=1; \
	elif ! grep -q '^grid trial: FAIL' $(GRID_DIR)/$(1)/check.log; then \
	  echo "FAIL $(1): the check accepted it"; failed=1; \
	elif ! grep -q -- '$(2)' $(GRID_DIR)/$(1)/check.log; then \
	  echo "FAIL $(1): no line with '$(2)' in $(GRID_DIR)/$(1)/check.log"; failed=1; \
	else \
	  echo "ok $(1): $$(grep -m 1 -- '$(2)' $(GRID_DIR)/$(1)/check.log)"; \
	fi
endef

# an edited copy of the opened abstract, which must differ from it; the edits
# find their strap in the abstract, so they follow a new layout
define grid_edit
	mkdir -p $(GRID_DIR)/$(1) && awk -f $(grid_cases)/$(2) $(grid_opened) > $(GRID_DIR)/$(1)/$(FLOW_TOP).lef && \
	! cmp -s $(grid_opened) $(GRID_DIR)/$(1)/$(FLOW_TOP).lef
endef

grid-trial-bad: $(grid_opened)
	@failed=0; \
	$(call grid_trial_run,$(grid_present),kept); \
	$(call grid_expect_refusal,kept,FAIL blockage: [0-9]* shapes on the block.s M7 blockage); \
	if $(call grid_edit,moved,pin_moved.awk); then \
	  $(call grid_trial_run,$(GRID_DIR)/moved/$(FLOW_TOP).lef,moved); \
	  $(call grid_expect_refusal,moved,FAIL blockage: [0-9]* shapes on the block.s M7 blockage); \
	else echo "FAIL moved: the edit changed nothing"; failed=1; fi; \
	if $(call grid_edit,short,pin_short.awk); then \
	  $(call grid_trial_run,$(GRID_DIR)/short/$(FLOW_TOP).lef,short); \
	  $(call grid_expect_refusal,short,FAIL unreached: VSS pin); \
	else echo "FAIL short: the edit changed nothing"; failed=1; fi; \
	mkdir -p $(GRID_DIR)/wire; \
	awk -f $(grid_cases)/wire_in_opening.awk $(grid_present) > $(GRID_DIR)/wire/wire_in_opening.def || failed=1; \
	if $(PYTHON_EXE) scripts/open_supply_pins.py --lef $(grid_present) --macro $(FLOW_TOP) --tech $(grid_tech) \
	     --layer M7 --block-def $(GRID_DIR)/wire/wire_in_opening.def --out $(GRID_DIR)/wire/$(FLOW_TOP).lef \
	     > $(GRID_DIR)/wire/openings.log 2>&1; then \
	  echo "FAIL wire: the openings were written over another net's wire"; failed=1; \
	elif ! grep -q 'wire_beside_vdd .* lies in an opening of VDD' $(GRID_DIR)/wire/openings.log; then \
	  echo "FAIL wire: no refusal line in $(GRID_DIR)/wire/openings.log"; failed=1; \
	else echo "ok wire: $$(grep -m 1 'lies in an opening' $(GRID_DIR)/wire/openings.log)"; fi; \
	if [ $$failed -eq 0 ]; then echo "grid trial bad inputs: PASS"; else echo "grid trial bad inputs: FAIL"; fi; \
	test $$failed -eq 0
