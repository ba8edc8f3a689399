REVIEW_DIR        ?= build/review
REVIEW_FLOW       ?= $(FLOW_DIR)
REVIEW_SPEF       ?= $(CHECKS_SPEF_DIR)
REVIEW_UNITS      ?= $(UNIT_CELLS_DIR)/cells/placed_cells.csv
REVIEW_NAME       ?= release
REVIEW_NETS       ?= _010972_ _008456_
REVIEW_CLOCK_PINS ?= clkbuf_3_0__f__010604_/A clkbuf_0__010604_/A clkbuf_0_core_clk/A

review_out     = $(REVIEW_DIR)/$(REVIEW_NAME)
review_results = $(REVIEW_FLOW)/orfs/results/asap7/$(FLOW_TOP)/base
review_final   = $(REVIEW_FLOW)/final/$(FLOW_TOP).def
review_stages  = synthesis=$(REVIEW_FLOW)/synth/$(FLOW_TOP).v floorplan=$(review_results)/2_floorplan.def \
                 placement=$(review_results)/3_place.def tree=$(review_results)/4_cts.def \
                 route=$(review_results)/5_route.def final=$(review_results)/6_final.def \
                 eco_func=$(REVIEW_FLOW)/eco/func.def eco_shift=$(review_final)
review_layouts = synthesis=$(REVIEW_FLOW)/synth/$(FLOW_TOP).v placement=$(review_results)/3_place.def final=$(review_final)

define review_session
	LAYOUT_DEF=$(review_final) MODE_SDC=constraints/wasaga_iqc_func.sdc CORNER=SS PARASITICS=$(REVIEW_SPEF)/SS.spef \
	  SEQUENTIAL_LIBRARY_DIR=$(checks_lib_dir) $(2) \
	  openroad -no_init -no_splash -exit -threads 4 scripts/$(1).tcl > $(3) 2>&1; \
	status=$$?; grep '^\(PASS\|FAIL\)' $(3); test $$status -eq 0 && tail -n 1 $(3) | grep -q '^PASS'
endef

.PHONY: review review-vt review-clock-pins review-reset-net review-bad

review: review-vt review-clock-pins review-reset-net

# slvt cells by the stage that made them, with the setup slack through each at SS
review-vt: $(checks_seq_libs)
	@mkdir -p $(review_out)
	@$(call review_session,vt_slack,VT_SLACK_OUT=$(review_out)/slack_SS.tsv,$(review_out)/vt_slack.log)
	$(PYTHON_EXE) scripts/vt_stages.py $(foreach stage,$(review_stages),--stage $(stage)) \
	  --units $(REVIEW_UNITS) --slack $(review_out)/slack_SS.tsv --out $(review_out)/vt_stages.txt

# the worst clock tree pins at SS with their driver, load and wire, and the named pins
review-clock-pins: $(checks_seq_libs)
	@mkdir -p $(review_out)
	@$(call review_session,clock_pin_cause,CLOCK_PINS="$(REVIEW_CLOCK_PINS)",$(review_out)/clock_pins_SS.log)
	@awk '/^worst clock tree pins/{shown = 1} shown' $(review_out)/clock_pins_SS.log

# the reset net's tree in the synthesized netlist, the placement and the final layout
review-reset-net:
	@mkdir -p $(review_out)
	@for layout in $(review_layouts); do \
	  $(PYTHON_EXE) scripts/net_tree.py --layout $${layout#*=} $(foreach net,$(REVIEW_NETS),--net $(net)) \
	    --units $(REVIEW_UNITS) --out $(review_out)/net_tree_$${layout%%=*}.txt || exit 1; \
	done

# the scripts must refuse a layout cut short, a net and a clock pin that do not exist
review_bad_dir := $(REVIEW_DIR)/bad
review-bad: $(checks_seq_libs)
	@mkdir -p $(review_bad_dir)
	@head -c 2000000 $(review_final) > $(review_bad_dir)/short.def
	@failed=0; \
	if $(PYTHON_EXE) scripts/vt_stages.py --stage placement=$(review_results)/3_place.def --stage final=$(review_bad_dir)/short.def \
	     --out $(review_bad_dir)/vt_stages.txt > $(review_bad_dir)/vt_stages.log 2>&1; then \
	  echo "FAIL: vt_stages.py took a layout cut short"; failed=1; \
	elif grep -q '^FAIL: .*cut short' $(review_bad_dir)/vt_stages.log; then \
	  echo "ok short: $$(cat $(review_bad_dir)/vt_stages.log)"; \
	else \
	  echo "FAIL: vt_stages.py refused the short layout for another reason"; failed=1; \
	fi; \
	if $(PYTHON_EXE) scripts/net_tree.py --layout $(review_final) --net no_such_net \
	     --out $(review_bad_dir)/net_tree.txt > $(review_bad_dir)/net_tree.log 2>&1; then \
	  echo "FAIL: net_tree.py traced a net that does not exist"; failed=1; \
	elif grep -q '^FAIL: no driver of net no_such_net' $(review_bad_dir)/net_tree.log; then \
	  echo "ok missing net: $$(cat $(review_bad_dir)/net_tree.log)"; \
	else \
	  echo "FAIL: net_tree.py refused the net for another reason"; failed=1; \
	fi; \
	if $(call review_session,clock_pin_cause,CLOCK_PINS=no_such_buffer/A,$(review_bad_dir)/clock_pins.log) > /dev/null; then \
	  echo "FAIL: clock_pin_cause.tcl described a pin that does not exist"; failed=1; \
	elif grep -q '^FAIL: no pin no_such_buffer/A' $(review_bad_dir)/clock_pins.log; then \
	  echo "ok missing pin: $$(grep '^FAIL' $(review_bad_dir)/clock_pins.log | tr '\n' ' ')"; \
	else \
	  echo "FAIL: clock_pin_cause.tcl refused the pin for another reason"; failed=1; \
	fi; \
	test $$failed -eq 0
