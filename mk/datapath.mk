DATAPATH_BUILD ?= build/datapath
DATAPATH_TAPS := 3 4 5 6
DATAPATH_SEEDS := 1 2 3
DATAPATH_THREADS ?= 1
DATAPATH_UNIT ?= tests/unit/datapath
DATAPATH_RTL ?= rtl

DATAPATH_CORRECTOR := rtl/wiq_corrector_csa.sv rtl/wiq_corrector_product.sv rtl/wiq_corrector_register.sv rtl/wiq_corrector.sv
DATAPATH_LANE := rtl/wiq_sync.sv rtl/wiq_reset_sync.sv rtl/wiq_lane_capture.sv rtl/wiq_lane_fifo.sv rtl/wiq_lane.sv
DATAPATH_TOP := $(sort $(wildcard $(DATAPATH_RTL)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(DATAPATH_RTL)/*.sv))) \
                tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv

.PHONY: unit-datapath unit-datapath-corrector unit-datapath-lane unit-datapath-scheduler unit-datapath-random-start latency latency-late lint-datapath

unit-datapath: unit-datapath-corrector unit-datapath-lane unit-datapath-scheduler

# the package is copied with another tap count, since TAPS is a package constant
$(DATAPATH_BUILD)/taps%/wiq_pkg.sv: rtl/wiq_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(localparam int TAPS = )[0-9]+;/\1$*;/' $< > $@
	grep -q 'localparam int TAPS = $*;' $@

# a run passes only with a clean exit and BENCH PASS as its last line
define datapath_run
	$(SIM_RUN) $(SIM_THREADS_FLAG) $(DATAPATH_THREADS) $(1) > $(2) 2>&1; \
	status=$$?; \
	grep -E 'corrector|latency|: received|served|BENCH' $(2) | tail -n 3; \
	test $$status -eq 0 && tail -n 1 $(2) | grep -q '^BENCH PASS'
endef

# the model's vectors, then random traffic from the bench's own reference
unit-datapath-corrector: $(foreach taps,$(DATAPATH_TAPS),$(DATAPATH_BUILD)/taps$(taps)/wiq_pkg.sv)
	@set -e; \
	for taps in $(DATAPATH_TAPS); do \
	  test -f tests/cases/corrector/taps$$taps.txt; \
	  $(call datapath_run,$(SIM_TOP_FLAG) corrector_tb $(SIM_SEED_FLAG) 1 $(DATAPATH_BUILD)/taps$$taps/wiq_pkg.sv $(DATAPATH_CORRECTOR) $(DATAPATH_UNIT)/corrector_tb.sv +vectors=tests/cases/corrector/taps$$taps.txt,$(DATAPATH_BUILD)/corrector_vectors_taps$$taps.log); \
	  $(call datapath_run,$(SIM_TOP_FLAG) corrector_tb $(SIM_SEED_FLAG) $$taps $(DATAPATH_BUILD)/taps$$taps/wiq_pkg.sv $(DATAPATH_CORRECTOR) $(DATAPATH_UNIT)/corrector_tb.sv,$(DATAPATH_BUILD)/corrector_random_taps$$taps.log); \
	done

unit-datapath-lane:
	@set -e; \
	mkdir -p $(DATAPATH_BUILD); \
	for seed in $(DATAPATH_SEEDS); do \
	  $(call datapath_run,$(SIM_TOP_FLAG) lane_tb $(SIM_SEED_FLAG) $$seed $(DATAPATH_LANE) $(DATAPATH_UNIT)/lane_tb.sv,$(DATAPATH_BUILD)/lane_seed$$seed.log); \
	done

# the lane from a random start state; SIM_RANDOM_START holds the simulator's
# option for it and is followed by the module that starts at random
unit-datapath-random-start:
	@set -e; \
	mkdir -p $(DATAPATH_BUILD); \
	test -n "$(SIM_RANDOM_START)" || { echo "SIM_RANDOM_START is not set"; exit 1; }; \
	$(call datapath_run,$(SIM_TOP_FLAG) lane_tb $(SIM_SEED_FLAG) 4 $(SIM_RANDOM_START) wiq_lane $(DATAPATH_LANE) $(DATAPATH_UNIT)/lane_tb.sv,$(DATAPATH_BUILD)/lane_random_start.log)

unit-datapath-scheduler:
	@set -e; \
	mkdir -p $(DATAPATH_BUILD); \
	for seed in $(DATAPATH_SEEDS); do \
	  $(call datapath_run,$(SIM_TOP_FLAG) scheduler_tb $(SIM_SEED_FLAG) $$seed rtl/wiq_scheduler.sv $(DATAPATH_UNIT)/scheduler_tb.sv,$(DATAPATH_BUILD)/scheduler_seed$$seed.log); \
	done

# cycles from a FIFO read to the output register, measured on the whole top,
# then the same run from random start states, in which the latency assertion
# must stay quiet until a reset has ended
LATENCY_STARTS := 1 2 3 4

latency:
	@set -e; \
	mkdir -p $(DATAPATH_BUILD); \
	$(call datapath_run,$(SIM_TOP_FLAG) latency_tb $(SIM_SEED_FLAG) 1 $(DATAPATH_TOP) $(DATAPATH_UNIT)/latency_tb.sv,$(DATAPATH_BUILD)/latency.log); \
	grep -q '^corrector latency' $(DATAPATH_BUILD)/latency.log; \
	for start in $(LATENCY_STARTS); do \
	  echo "random start $$start:"; \
	  $(call datapath_run,$(SIM_TOP_FLAG) latency_tb $(SIM_SEED_FLAG) $$start $(SIM_RANDOM_STATE_FLAG)$$start $(SIM_STATE_MODULE_FLAG) wasaga_iqc $(DATAPATH_TOP) $(DATAPATH_UNIT)/latency_tb.sv,$(DATAPATH_BUILD)/latency_start$$start.log); \
	done
	$(MAKE) --no-print-directory latency-late

# a copy whose output register is one cycle late must fire the latency assertion
LATENCY_LATE := $(DATAPATH_BUILD)/late_output

latency-late:
	@mkdir -p $(LATENCY_LATE)
	sed -f tests/cases/latency/output_register_late.sed $(DATAPATH_RTL)/wiq_corrector.sv > $(LATENCY_LATE)/wiq_corrector.sv
	! cmp -s $(DATAPATH_RTL)/wiq_corrector.sv $(LATENCY_LATE)/wiq_corrector.sv
	test $$(grep -c 'late_' $(LATENCY_LATE)/wiq_corrector.sv) -eq 9
	@line=$$(grep -n 'assert property (read_gives_output);' $(DATAPATH_RTL)/wasaga_iqc.sv | cut -d: -f1); \
	test -n "$$line" || { echo "FAIL: no latency assertion in $(DATAPATH_RTL)/wasaga_iqc.sv"; exit 1; }; \
	if $(SIM_RUN) $(SIM_THREADS_FLAG) $(DATAPATH_THREADS) $(SIM_TOP_FLAG) latency_tb $(SIM_SEED_FLAG) 1 \
	     $(patsubst $(DATAPATH_RTL)/wiq_corrector.sv,$(LATENCY_LATE)/wiq_corrector.sv,$(DATAPATH_TOP)) $(DATAPATH_UNIT)/latency_tb.sv \
	     > $(LATENCY_LATE)/latency.log 2>&1; then \
	  echo "FAIL: the run with a late output register passed"; exit 1; \
	fi; \
	grep -m 1 "wasaga_iqc.sv:$$line:.*assertion failed" $(LATENCY_LATE)/latency.log \
	  || { echo "FAIL: the late output register did not fire the latency assertion"; tail -5 $(LATENCY_LATE)/latency.log; exit 1; }

# the shared package's unused constants are not the datapath's, the reset
# synchronizer's output is by design both a clear and a flop input, and the
# pipeline register leaves the constant bits of its input unread
$(DATAPATH_BUILD)/lint.vlt:
	mkdir -p $(@D)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/wiq_pkg.sv"\nlint_off -rule SYNCASYNCNET -file "*/wiq_lane.sv"\nlint_off -rule UNUSEDSIGNAL -file "*/wiq_corrector_register.sv"\n' > $@

lint-datapath: $(DATAPATH_BUILD)/lint.vlt $(foreach taps,$(DATAPATH_TAPS),$(DATAPATH_BUILD)/taps$(taps)/wiq_pkg.sv)
	for taps in $(DATAPATH_TAPS); do \
	  verilator --lint-only -Wall --top-module wiq_corrector $(DATAPATH_BUILD)/lint.vlt $(DATAPATH_BUILD)/taps$$taps/wiq_pkg.sv $(DATAPATH_CORRECTOR) || exit 1; \
	done
	verilator --lint-only -Wall --top-module wiq_lane $(DATAPATH_BUILD)/lint.vlt $(DATAPATH_LANE)
	verilator --lint-only -Wall --top-module wiq_scheduler rtl/wiq_scheduler.sv
