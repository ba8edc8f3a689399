HANDOFF_SDC_DIR     ?= build/handoff_sdc
HANDOFF_SDC_SPEF    ?= build/signoff/full/parasitics
HANDOFF_SDC_SEQUENTIAL ?= $(checks_lib_dir)
HANDOFF_SDC_THREADS ?= 4
# each corner's constraints name the pin that the corner took, so the
# comparison differs only by the timer's rounding. One pin for both corners
# served within 0.6 ps on the layout of release 1.1, but the best one lay
# 1.45 ps off on the ECO layout of release 1.2, so the hand-off has a file for
# each corner.
HANDOFF_SDC_TOLERANCE_PS ?= 1.0

handoff_sdc_views   := $(HANDOFF_SDC_DIR)/views
handoff_sdc_work    := $(HANDOFF_SDC_DIR)/work
handoff_sdc_layout  ?= $(handoff_dir)/$(FLOW_TOP).def
handoff_sdc_runs    := func_SS func_FF shift_SS shift_FF
handoff_sdcs        := $(foreach run,$(handoff_sdc_runs),$(handoff_sdc_views)/$(FLOW_TOP)_$(run).sdc)

.PHONY: handoff-sdc check-handoff-sdc test-check-handoff-sdc test-handoff-sdc

handoff-sdc: $(handoff_sdcs)

# one timer session a mode and corner, read as at sign-off; a stem such as
# func_SS names both
handoff_sdc_mode   = $(firstword $(subst _, ,$*))
handoff_sdc_corner = $(lastword $(subst _, ,$*))

define handoff_sdc_session
	@mkdir -p $(handoff_sdc_work)
	LAYOUT_DEF=$(handoff_sdc_layout) MODE_SDC=$(1) CORNER=$(handoff_sdc_corner) \
	  PARASITICS=$(HANDOFF_SDC_SPEF)/$(handoff_sdc_corner).spef FLOW_HOME=$(FLOW_HOME) \
	  SEQUENTIAL_LIBRARY_DIR=$(HANDOFF_SDC_SEQUENTIAL) \
	  TIMING_THREADS=$(HANDOFF_SDC_THREADS) TIMING_OUT=$@ $(2) \
	  openroad -no_init -no_splash -exit scripts/sdc_timing.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -20 $(@:.tsv=.log); exit 1; }
endef

# the sign-off run's parasitics and the copies of the sequential cells that
# pass both clock edges through a gate held open, so that each corner takes
# the same reference pins as at sign-off
handoff_sdc_inputs := $(handoff_sdc_layout) scripts/sdc_timing.tcl $(checks_seq_libs) \
  $(foreach corner,SS FF,$(HANDOFF_SDC_SPEF)/$(corner).spef)
handoff_sdc_choice = ARRIVALS_OUT=$(@:.tsv=.arrivals) EFFECTIVE_OUT=$(@:.tsv=.sdc)
handoff_sdc_pins = --corner $(2) $(handoff_sdc_work)/source_$(1)_$(2).sdc $(handoff_sdc_work)/source_$(1)_$(2).arrivals

# the source constraints also leave the reference pin that the corner took
# and the clock arrival at every register, from which the pins are chosen
$(handoff_sdc_work)/source_%.tsv: $(handoff_sdc_inputs) constraints/$(FLOW_TOP)_func.sdc constraints/$(FLOW_TOP)_shift.sdc
	$(call handoff_sdc_session,constraints/$(FLOW_TOP)_$(handoff_sdc_mode).sdc,$(handoff_sdc_choice))

# each mode and corner with the pins that the corner took
$(handoff_sdc_views)/$(FLOW_TOP)_%.sdc: $(handoff_sdc_work)/source_%.tsv constraints/$(FLOW_TOP)_func.sdc \
                                         constraints/$(FLOW_TOP)_shift.sdc scripts/handoff_sdc.py scripts/check_views.py
	$(PYTHON_EXE) scripts/handoff_sdc.py --source constraints/$(FLOW_TOP)_$(handoff_sdc_mode).sdc \
	  --mode $(handoff_sdc_mode) --out $@ $(call handoff_sdc_pins,$(handoff_sdc_mode),$(handoff_sdc_corner))

$(handoff_sdc_work)/handoff_%.tsv: $(handoff_sdc_inputs) $(handoff_sdc_views)/$(FLOW_TOP)_%.sdc
	$(call handoff_sdc_session,$(handoff_sdc_views)/$(FLOW_TOP)_$*.sdc)

handoff_sdc_compare = $(PYTHON_EXE) scripts/compare_sdc_timing.py --tolerance $(HANDOFF_SDC_TOLERANCE_PS) \
  $(foreach run,$(handoff_sdc_runs),--run $(run) $(handoff_sdc_work)/source_$(run).tsv $(handoff_sdc_work)/$(1)_$(run).tsv)

# the eight timer sessions side by side, then the comparison
handoff_sdc_timings := $(foreach run,$(handoff_sdc_runs),$(handoff_sdc_work)/source_$(run).tsv $(handoff_sdc_work)/handoff_$(run).tsv)

check-handoff-sdc:
	$(MAKE) --no-print-directory -j 4 $(handoff_sdc_timings)
	$(call handoff_sdc_compare,handoff)

# the comparison must see a dropped exception and a budget 2 ps longer,
# here in a copy of the constraints that match the source at func SS
handoff_sdc_bad := $(handoff_sdc_work)/bad/$(FLOW_TOP)_func_SS.sdc

$(handoff_sdc_bad): $(handoff_sdc_views)/$(FLOW_TOP)_func_SS.sdc
	@mkdir -p $(@D)
	sed -e '/^set_max_delay 888.9 -ignore_clock_latency -from \[get_ports {core_rst_n ctl_rst_n}\]$$/d' \
	  -e 's/-max 400 \[get_ports {tx_data\* tx_valid}\]$$/-max 402 [get_ports {tx_data* tx_valid}]/' $< > $@.new
	test $$(diff $< $@.new | grep -c '^<') -eq 2
	mv -f $@.new $@

$(handoff_sdc_work)/bad_%.tsv: $(handoff_sdc_inputs) $(handoff_sdc_bad)
	$(call handoff_sdc_session,$(handoff_sdc_bad))

test-check-handoff-sdc: $(handoff_sdc_work)/source_func_SS.tsv $(handoff_sdc_work)/bad_func_SS.tsv
	status=0; $(PYTHON_EXE) scripts/compare_sdc_timing.py --tolerance $(HANDOFF_SDC_TOLERANCE_PS) --shown 100000 \
	  --run func_SS $^ > $(handoff_sdc_work)/bad_compare.log || status=$$?; test $$status -eq 1
	grep -m 1 'FAIL func_SS port core_rst_n setup: [0-9.]* against none' $(handoff_sdc_work)/bad_compare.log
	grep -m 1 'FAIL func_SS port tx_valid setup: .* ps apart' $(handoff_sdc_work)/bad_compare.log
	tail -n 1 $(handoff_sdc_work)/bad_compare.log

# the views check on the views as built, with these constraints in place of
# the copies, and on bad copies of them
test-handoff-sdc: $(handoff_sdcs) $(handoff_sdc_layout)
	PYTHON_EXE=$(PYTHON_EXE) tests/views/test_handoff_sdc.sh $(views_dir) $(handoff_sdc_layout) \
	  $(handoff_sdc_work)/test $(handoff_sdc_views)
