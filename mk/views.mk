views_dir      ?= $(FLOW_DIR)/views
views_threads  := 4
views_platform := $(FLOW_HOME)/platforms/asap7
views_work     ?= $(FLOW_DIR)/views_work

# the layout that the views are written from. Point this one at another
# layout, never handoff_dir, which make handoff fills with the release files.
views_layout ?= $(handoff_dir)
handoff_odb  := $(views_layout)/$(FLOW_TOP).odb
handoff_def  := $(views_layout)/$(FLOW_TOP).def

view_lef     := $(views_dir)/$(FLOW_TOP).lef
view_libs    := $(views_dir)/$(FLOW_TOP)_SS.lib $(views_dir)/$(FLOW_TOP)_FF.lib
view_shift_libs := $(views_dir)/$(FLOW_TOP)_shift_SS.lib $(views_dir)/$(FLOW_TOP)_shift_FF.lib
view_spefs   := $(views_dir)/$(FLOW_TOP)_SS.spef $(views_dir)/$(FLOW_TOP)_FF.spef
view_sdcs    := $(foreach run,func_SS func_FF shift_SS shift_FF,$(views_dir)/$(FLOW_TOP)_$(run).sdc)
view_written := $(views_dir)/$(FLOW_TOP)_func_layout.sdc $(views_dir)/$(FLOW_TOP)_shift_layout.sdc
view_netlist := $(views_dir)/$(FLOW_TOP).v
view_gds     := $(views_dir)/$(FLOW_TOP).gds
view_pins    := $(views_dir)/$(FLOW_TOP)_pins.csv
view_files   := $(view_lef) $(view_libs) $(view_shift_libs) $(view_spefs) $(view_sdcs) $(view_written) $(view_netlist) $(view_gds) $(view_pins)

# constraints of the timing models, generated and never committed
view_model_sdc := $(views_work)/$(FLOW_TOP)_func_model.sdc
.SECONDARY: $(view_model_sdc) $(views_work)/$(FLOW_TOP)_shift_model.sdc

.PHONY: views view-files check-views test-views
.NOTPARALLEL: view-files check-views test-views

# the file targets read only the hand-off files, so they never start the flow
views: handoff
	$(MAKE) --no-print-directory view-files

view-files: $(view_files)

$(views_work)/$(FLOW_TOP)_%_model.sdc: constraints/$(FLOW_TOP)_%.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell ' $< > $@.new
	test $$(grep -c '^ *set_driving_cell ' $<) -ge 1
	! grep -q 'set_driving_cell' $@.new
	mv -f $@.new $@

# one session for each corner with only its libraries; the platform has one
# set of extraction rules, so both corners get the same parasitics
$(views_dir)/$(FLOW_TOP)_%.lib $(views_dir)/$(FLOW_TOP)_%.spef: $(handoff_odb) $(view_model_sdc) flow/views_timing.tcl
	@mkdir -p $(views_dir) $(views_work)
	PLATFORM_DIR=$(views_platform) VIEW_CORNER=$* VIEW_THREADS=$(views_threads) VIEW_DB=$(handoff_odb) \
	  VIEW_SDC=$(view_model_sdc) VIEW_SPEF=$(views_work)/$(FLOW_TOP)_$*.spef \
	  VIEW_LIBRARY=$(FLOW_TOP)_$* VIEW_LIB=$(views_work)/$(FLOW_TOP)_$*.lib \
	  $(PNR_RUN) flow/views_timing.tcl > $(views_work)/timing_$*.log 2>&1 || { tail -20 $(views_work)/timing_$*.log; exit 1; }
	mv -f $(views_work)/$(FLOW_TOP)_$*.spef $(views_work)/$(FLOW_TOP)_$*.lib $(views_dir)

# the shift mode's models, for the chip's scan timing; their parasitics are the same as above
$(view_shift_libs): $(views_dir)/$(FLOW_TOP)_shift_%.lib: $(handoff_odb) $(views_work)/$(FLOW_TOP)_shift_model.sdc flow/views_timing.tcl
	@mkdir -p $(views_dir) $(views_work)
	PLATFORM_DIR=$(views_platform) VIEW_CORNER=$* VIEW_THREADS=$(views_threads) VIEW_DB=$(handoff_odb) \
	  VIEW_SDC=$(views_work)/$(FLOW_TOP)_shift_model.sdc VIEW_SPEF=$(views_work)/$(FLOW_TOP)_shift_$*.spef \
	  VIEW_LIBRARY=$(FLOW_TOP)_shift_$* VIEW_LIB=$(views_work)/$(@F) \
	  $(PNR_RUN) flow/views_timing.tcl > $(views_work)/timing_shift_$*.log 2>&1 || { tail -20 $(views_work)/timing_shift_$*.log; exit 1; }
	mv -f $(views_work)/$(@F) $@

# the abstract as written, which blocks m7 over the supply pins too
view_lef_written := $(views_work)/$(FLOW_TOP)_written.lef
.SECONDARY: $(view_lef_written)

$(view_lef_written): $(handoff_odb) flow/views_lef.tcl
	@mkdir -p $(views_work)
	VIEW_THREADS=$(views_threads) VIEW_DB=$(handoff_odb) VIEW_LEF=$@.new \
	  $(PNR_RUN) flow/views_lef.tcl > $(views_work)/lef.log 2>&1 || { tail -20 $(views_work)/lef.log; exit 1; }
	mv -f $@.new $@

# the chip's m8 vias land on the m7 supply pins, so the m7 blockage is opened
# round each of them by the layer's spacing; the step refuses an opening that
# would show another net's metal of the routed block
$(view_lef): $(view_lef_written) $(handoff_def) scripts/open_supply_pins.py scripts/layout_shapes.py
	@mkdir -p $(views_dir)
	$(PYTHON_EXE) scripts/open_supply_pins.py --lef $< --macro $(FLOW_TOP) \
	  --tech $(views_platform)/lef/asap7_tech_1x_201209.lef --layer M7 --block-def $(handoff_def) --out $(views_work)/$(@F)
	mv -f $(views_work)/$(@F) $@

$(view_pins): $(handoff_odb) flow/views_pins.tcl
	@mkdir -p $(views_dir) $(views_work)
	VIEW_THREADS=$(views_threads) VIEW_DB=$(handoff_odb) VIEW_PINS=$(views_work)/$(@F) \
	  $(PNR_RUN) flow/views_pins.tcl > $(views_work)/pins.log 2>&1 || { tail -20 $(views_work)/pins.log; exit 1; }
	mv -f $(views_work)/$(@F) $@

# each mode's constraints as they apply to the routed layout, written out by the router
$(views_dir)/$(FLOW_TOP)_%_layout.sdc: $(handoff_odb) constraints/$(FLOW_TOP)_%.sdc flow/views_sdc.tcl
	@mkdir -p $(views_dir) $(views_work)
	PLATFORM_DIR=$(views_platform) VIEW_THREADS=$(views_threads) VIEW_DB=$(handoff_odb) \
	  VIEW_SDC=constraints/$(FLOW_TOP)_$*.sdc VIEW_SDC_OUT=$(views_work)/$(@F) \
	  $(PNR_RUN) flow/views_sdc.tcl > $(views_work)/sdc_$*.log 2>&1 || { tail -20 $(views_work)/sdc_$*.log; exit 1; }
	mv -f $(views_work)/$(@F) $@

# each mode's constraints at each corner, written without the project's procedures
$(view_sdcs): $(views_dir)/%: $(handoff_sdc_views)/%
	@mkdir -p $(@D)
	cp $< $@.new && mv -f $@.new $@

# copies of the netlist and the stream
$(view_netlist) $(view_gds): $(views_dir)/%: $(views_layout)/%
	@mkdir -p $(@D)
	cp $< $@.new && mv -f $@.new $@

check-views: $(view_files) $(handoff_def)
	$(PYTHON_EXE) scripts/check_views.py --views $(views_dir) --top $(FLOW_TOP) --def $(handoff_def)

# the check must refuse views with a known fault, each in a copy of its own
test-views: $(view_files) $(handoff_def) $(view_model_sdc)
	PYTHON_EXE=$(PYTHON_EXE) PLATFORM_DIR=$(views_platform) VIEW_THREADS=$(views_threads) VIEW_SDC=$(view_model_sdc) \
	  tests/views/test_check_views.sh $(views_dir) $(handoff_def) $(views_work)/test
