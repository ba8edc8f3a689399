AXI_SPLIT_DIR     := build/axi_split
AXI_SPLIT_UNIT    := tests/unit/axi_split
AXI_SPLIT_BENCH   := $(AXI_SPLIT_UNIT)/wiq_axi_split_tb.sv
AXI_SPLIT_LIST    := $(AXI_SPLIT_UNIT)/split_registers.awk
AXI_SPLIT_RTL     := rtl/wiq_pkg.sv rtl/wiq_reset_sync.sv rtl/wiq_regfile.sv
AXI_SPLIT_SLAVE   := rtl/wiq_axi_slave.sv
AXI_SPLIT_THREADS ?= 1
AXI_SPLIT_SECONDS := 120

# the bench on slave source $(1) in folder $(2), with the register list written
# from that source; a run that times out fails here, and every other outcome
# is judged from its log
define axi_split_run
	@mkdir -p $(2)
	awk -f $(AXI_SPLIT_LIST) $(1) > $(2)/split_registers.svh
	@status=0; \
	timeout $(AXI_SPLIT_SECONDS) $(SIM_RUN) $(SIM_TIMESCALE_FLAG) 1ns/1ps $(SIM_THREADS_FLAG) $(AXI_SPLIT_THREADS) \
	  $(SIM_TOP_FLAG) wiq_axi_split_tb $(AXI_SPLIT_RTL) $(1) $(2)/split_registers.svh $(AXI_SPLIT_BENCH) \
	  > $(2)/run.log 2> $(2)/messages.log || status=$$?; \
	echo $$status > $(2)/status; \
	if [ $$status -eq 124 ]; then echo "FAIL: $(2) did not finish in $(AXI_SPLIT_SECONDS) s"; exit 1; fi
endef

.PHONY: unit-axi-split unit-axi-split-bad axi-split-patch

unit-axi-split: $(AXI_SPLIT_RTL) $(AXI_SPLIT_SLAVE) $(AXI_SPLIT_BENCH) $(AXI_SPLIT_LIST)
	$(call axi_split_run,$(AXI_SPLIT_SLAVE),$(AXI_SPLIT_DIR)/rtl)
	@log=$(AXI_SPLIT_DIR)/rtl/run.log; \
	if [ "$$(cat $(AXI_SPLIT_DIR)/rtl/status)" != 0 ] || [ "$$(tail -n 1 $$log)" != "UNIT PASS" ] \
	  || grep -q '^SPLIT FAIL' $$log; then \
	  grep -m 20 '^SPLIT FAIL' $$log; tail -n 5 $(AXI_SPLIT_DIR)/rtl/messages.log; \
	  echo "FAIL: $$log"; exit 1; \
	fi; \
	echo "$$(tail -n 2 $$log | head -n 1): UNIT PASS"

# the slave of the commit that first judged the core reset by a flag, whose
# request bit was a flop of its own set in the setup phase
AXI_SPLIT_COMMIT := 5b36f07
AXI_SPLIT_PATCH  := tests/cases/axi_split/phase_request.patch

axi-split-patch:
	@mkdir -p $(dir $(AXI_SPLIT_PATCH))
	{ echo "# written by make axi-split-patch from $(AXI_SPLIT_SLAVE) of commit $(AXI_SPLIT_COMMIT), do not edit"; \
	  git diff --no-color -R $(AXI_SPLIT_COMMIT) -- $(AXI_SPLIT_SLAVE); } > $(AXI_SPLIT_PATCH)

# a patch written before the last change to the slave fails here
$(AXI_SPLIT_DIR)/phase_request/wiq_axi_slave.sv: $(AXI_SPLIT_PATCH) $(AXI_SPLIT_SLAVE)
	@rm -rf $(@D) && mkdir -p $(@D)/copy/rtl
	cp $(AXI_SPLIT_SLAVE) $(@D)/copy/rtl/
	patch -s -p1 --batch -d $(@D)/copy < $(AXI_SPLIT_PATCH)
	git show $(AXI_SPLIT_COMMIT):$(AXI_SPLIT_SLAVE) > $(@D)/commit.sv
	@cmp -s $(@D)/copy/$(AXI_SPLIT_SLAVE) $(@D)/commit.sv \
	  || { echo "FAIL: $(AXI_SPLIT_PATCH) does not give the slave of commit $(AXI_SPLIT_COMMIT); make axi-split-patch writes it again"; exit 1; }
	cp $(@D)/copy/$(AXI_SPLIT_SLAVE) $@

# the split of the setup phase: the phase goes idle with flag 0 while req
# stays set with flag 1, so the request outlives the reset
AXI_SPLIT_REFUSAL_phase_request := ^SPLIT FAIL write, edge [0-9]* after acceptance, core reset after the edge, ready delay 0 \[phase with flag 0, req with flag 1, .*\]: req high after the core reset release with no new access issued$$

# bad copies by sed: a valid response no longer ends the request, or a
# request whose response is valid is answered again
AXI_SPLIT_BAD_no_answered_guard := -e 's/respond       = ((request_q \& ack) | ~core_up_q) \& ~answered;/respond       = (request_q \& ack) | ~core_up_q;/'
AXI_SPLIT_BAD_no_answered_term  := -e 's/end else if (request_q \& (respond | answered)) begin/end else if (request_q \& respond) begin/'
AXI_SPLIT_REFUSAL_no_answered_guard := ^SPLIT FAIL write, .* \[request_q with flag 1, s_axi_bvalid with flag 0\]: 2 responses to the write, expected exactly one$$
AXI_SPLIT_REFUSAL_no_answered_term  := ^SPLIT FAIL write, .* \[request_q with flag 1, s_axi_bvalid with flag 0\]: req high 1 ctl_clk edges after the response was given$$
AXI_SPLIT_BAD := no_answered_guard no_answered_term

# the run on bad copy $(1) must finish with UNIT FAIL and print its refusal line
define axi_split_refused
	$(call axi_split_run,$(AXI_SPLIT_DIR)/$(1)/wiq_axi_slave.sv,$(AXI_SPLIT_DIR)/$(1))
	@log=$(AXI_SPLIT_DIR)/$(1)/run.log; \
	if tail -n 1 $$log | grep -q '^UNIT FAIL' && grep -q '$(AXI_SPLIT_REFUSAL_$(1))' $$log; then \
	  echo "bad copy $(1) refused ($$(grep -c '^SPLIT FAIL' $$log) failure lines, $$(grep -c '$(AXI_SPLIT_REFUSAL_$(1))' $$log) of the required kind), first:"; \
	  grep -m 1 '$(AXI_SPLIT_REFUSAL_$(1))' $$log; \
	else \
	  echo "FAIL: bad copy $(1) passed or failed for another reason ($$log)"; exit 1; \
	fi

endef

unit-axi-split-bad: $(AXI_SPLIT_DIR)/phase_request/wiq_axi_slave.sv $(AXI_SPLIT_RTL) $(AXI_SPLIT_SLAVE) $(AXI_SPLIT_BENCH) \
                    $(AXI_SPLIT_LIST)
	$(foreach bad,$(AXI_SPLIT_BAD),$(call bad_copy,$(AXI_SPLIT_SLAVE),$(AXI_SPLIT_DIR)/$(bad)/wiq_axi_slave.sv,$(AXI_SPLIT_BAD_$(bad)),1))
	$(foreach bad,$(AXI_SPLIT_BAD),cp $(AXI_SPLIT_DIR)/$(bad)/wiq_axi_slave.sv.edited $(AXI_SPLIT_DIR)/$(bad)/wiq_axi_slave.sv;)
	$(call axi_split_refused,phase_request)
	$(foreach bad,$(AXI_SPLIT_BAD),$(call axi_split_refused,$(bad)))
