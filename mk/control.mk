CONTROL_BUILD := build/control
CONTROL_TAPS := 3 4 5 6
CONTROL_SEEDS := 1 2 3
CONTROL_THREADS ?= 2
CONTROL_UNIT := tests/unit/control

CONTROL_RTL := rtl/wiq_reset_sync.sv rtl/wiq_axi_slave.sv rtl/wiq_regfile.sv
CONTROL_BENCH := $(CONTROL_UNIT)/wiq_control_tb.sv

.PHONY: unit-control unit-control-verilator lint-control timing-control

# the package is copied with another tap count, since TAPS is a package constant
$(CONTROL_BUILD)/taps%/wiq_pkg.sv: rtl/wiq_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(localparam int TAPS = )[0-9]+;/\1$*;/' $< > $@
	grep -q 'localparam int TAPS = $*;' $@

# a run passes only with a clean exit and UNIT PASS as its last line
define control_check
	grep -v '^- ' $(1) | tail -n 2; \
	if [ $$status -ne 0 ] || ! grep -v '^- ' $(1) | tail -n 1 | grep -q '^UNIT PASS$$'; then \
	  echo "failed: $(1)"; \
	  exit 1; \
	fi
endef

unit-control: $(foreach taps,$(CONTROL_TAPS),$(CONTROL_BUILD)/taps$(taps)/wiq_pkg.sv)
	@set -e; \
	for taps in $(CONTROL_TAPS); do \
	  for seed in $(CONTROL_SEEDS); do \
	    log=$(CONTROL_BUILD)/unit_taps$${taps}_seed$$seed.log; \
	    echo "taps $$taps seed $$seed"; \
	    status=0; \
	    $(SIM_RUN) $(SIM_THREADS_FLAG) $(CONTROL_THREADS) $(SIM_TOP_FLAG) wiq_control_tb $(SIM_SEED_FLAG) $$seed \
	      $(CONTROL_BUILD)/taps$$taps/wiq_pkg.sv $(CONTROL_RTL) $(CONTROL_BENCH) +seed=$$seed > $$log 2>&1 || status=$$?; \
	    $(call control_check,$$log); \
	  done; \
	done; \
	for seed in $(CONTROL_SEEDS); do \
	  log=$(CONTROL_BUILD)/unit_random_start_seed$$seed.log; \
	  echo "random start, seed $$seed"; \
	  status=0; \
	  $(SIM_RUN) $(SIM_THREADS_FLAG) $(CONTROL_THREADS) $(SIM_TOP_FLAG) wiq_control_tb $(SIM_SEED_FLAG) $$seed \
	    $(SIM_RANDOM_STATE_FLAG)$$seed $(SIM_STATE_MODULE_FLAG) wiq_axi_slave $(SIM_STATE_MODULE_FLAG) wiq_regfile \
	    $(SIM_STATE_MODULE_FLAG) wiq_reset_sync \
	    $(CONTROL_BUILD)/taps4/wiq_pkg.sv $(CONTROL_RTL) $(CONTROL_BENCH) +seed=$$seed > $$log 2>&1 || status=$$?; \
	  $(call control_check,$$log); \
	done

# the same bench as the sign-off simulator builds it
unit-control-verilator: $(CONTROL_BUILD)/taps4/wiq_pkg.sv
	verilator --binary --timing --assert -j $(CONTROL_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module wiq_control_tb -Mdir $(CONTROL_BUILD)/verilator \
	  $(CONTROL_BUILD)/taps4/wiq_pkg.sv $(CONTROL_RTL) $(CONTROL_BENCH) > $(CONTROL_BUILD)/verilator_build.log 2>&1
	@set -e; \
	for seed in $(CONTROL_SEEDS); do \
	  log=$(CONTROL_BUILD)/verilator_seed$$seed.log; \
	  echo "seed $$seed"; \
	  status=0; \
	  $(CONTROL_BUILD)/verilator/Vwiq_control_tb +seed=$$seed > $$log 2>&1 || status=$$?; \
	  $(call control_check,$$log); \
	done

# the package's constants that one unit leaves unused are not a fault of that unit
$(CONTROL_BUILD)/lint.vlt:
	mkdir -p $(@D)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/wiq_pkg.sv"\n' > $@

lint-control: $(CONTROL_BUILD)/lint.vlt $(foreach taps,$(CONTROL_TAPS),$(CONTROL_BUILD)/taps$(taps)/wiq_pkg.sv)
	for taps in $(CONTROL_TAPS); do \
	  verilator --lint-only -Wall --top-module wiq_regfile $(CONTROL_BUILD)/lint.vlt \
	    $(CONTROL_BUILD)/taps$$taps/wiq_pkg.sv rtl/wiq_regfile.sv || exit 1; \
	done
	verilator --lint-only -Wall --top-module wiq_axi_slave $(CONTROL_BUILD)/lint.vlt rtl/wiq_pkg.sv rtl/wiq_axi_slave.sv

# each unit synthesized alone at its own clock, with the neighbours' registers as port delays
timing-control:
	@set -e; \
	for unit in wiq_regfile wiq_axi_slave; do \
	  out=$(CONTROL_BUILD)/synth/$$unit; \
	  mkdir -p $$out; \
	  SYNTH_TOP=$$unit SYNTH_FILES="rtl/wiq_pkg.sv rtl/$$unit.sv" SYNTH_SDC=$(CONTROL_UNIT)/$$unit.sdc \
	    SYNTH_OUT_DIR=$$out SYNTH_THREADS=$(CONTROL_THREADS) \
	    $(SYNTH_RUN) > $$out/synth.log 2>&1 || { tail -20 $$out/synth.log; exit 1; }; \
	  slack=$$(awk '/slack \(/ { print $$1; exit }' $$out/paths.txt); \
	  if [ -z "$$slack" ]; then echo "$$unit: no path in $$out/paths.txt"; exit 1; fi; \
	  echo "$$unit: worst setup slack $$slack ps"; \
	  awk -v slack="$$slack" 'BEGIN { exit !(slack >= 0) }'; \
	done
