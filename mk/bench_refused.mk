# an earlier rtl/ is kept as a patch against rtl/ that git writes, and its copy must fail one run with a
# given line

# write patch $(3) from rtl/ of this checkout to rtl/ of commit $(2), naming target $(1)
define refused_patch
	{ echo "# written by make $(1) from rtl/ of commit $(2), do not edit"; \
	  git diff --no-color -R $(2) -- rtl/; } > $(3)
endef

# copy rtl/ into folder $(1) and apply patch $(2), which must change it and give rtl/ of commit $(3);
# a patch written before the last change to rtl/ fails here and is written again by make $(4)
define refused_copy
	@rm -rf $(1) && mkdir -p $(1)/commit
	cp -r rtl $(1)/rtl
	patch -s -p1 --batch -d $(1) < $(2)
	@! diff -rq rtl $(1)/rtl > /dev/null || { echo "FAIL: $(2) leaves rtl/ as it is"; exit 1; }
	git archive $(3) rtl | tar -x -C $(1)/commit
	@diff -rq $(1)/commit/rtl $(1)/rtl || { echo "FAIL: $(2) does not give rtl/ of commit $(3); make $(4) writes it again"; exit 1; }
endef

# build the copy in folder $(1) and run $(2) on it, which must print a line matching $(3) and no pass;
# $(4) names the copy in the messages
define refused_run
	$(call bench_build,$(1),$(addprefix $(1)/,$(BENCH_RTL)))
	@log=$(1)/$(2).log; \
	timeout 300 $(1)/obj/$(BENCH_TOP) +test=$(2) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q '$(3)' $$log && ! grep -qx "BENCH PASS" $$log; then \
	  echo "$(4) refused by $(2) (refusal lines: $$(grep -c '$(3)' $$log)), first:"; \
	  grep -m 1 '$(3)' $$log; \
	else echo "FAIL: $(4) passed $(2) or failed it for another reason ($$log)"; exit 1; fi
endef

# the rtl of revision 0x03 must fail the run pre_arm on a block that it keeps with a gap among its samples
REVISION_03_COMMIT := 26c3709
REVISION_03_PATCH := tests/cases/revision_03/rtl.patch
REVISION_03_DIR := build/revision_03
REVISION_03_REFUSAL := ^BENCH FAIL pre_arm [a-z ]* [0-9]* cycles before the arm: block kept with a gap among its samples

.PHONY: revision-03-patch bench-revision-03

revision-03-patch:
	$(call refused_patch,revision-03-patch,$(REVISION_03_COMMIT),$(REVISION_03_PATCH))

bench-revision-03: $(REVISION_03_PATCH) design.json $(BENCH_RTL) tb/$(BENCH_TOP).sv $(BENCH_MODELS)
	$(call refused_copy,$(REVISION_03_DIR),$(REVISION_03_PATCH),$(REVISION_03_COMMIT),revision-03-patch)
	@grep -q "ID_REVISION = 8'h03;" $(REVISION_03_DIR)/rtl/wiq_pkg.sv \
	  || { echo "FAIL: the patched copy does not read revision 0x03"; exit 1; }
	$(call refused_run,$(REVISION_03_DIR),pre_arm,$(REVISION_03_REFUSAL),revision 0x03)

# the AXI slave of release 2.0 answered OKAY to a read outstanding when core_rst_n fell in the cycles before
# the core's synchronous reset, and must fail the run axi_core_reset there. The copy runs that test alone,
# which takes well under a second.
RELEASE_2_0_COMMIT := 73665e3
RELEASE_2_0_PATCH := tests/cases/release_2_0/rtl.patch
RELEASE_2_0_DIR := build/release_2_0
RELEASE_2_0_REFUSAL := ^BENCH FAIL read of EST_CONFIG with core_rst_n in core_clk cycle [0-9]* after its acceptance (ready high): response not yet valid, answered 0 with [0-9a-f]*, expected SLVERR with 0

.PHONY: release-2-0-patch bench-release-2-0

release-2-0-patch:
	@mkdir -p $(dir $(RELEASE_2_0_PATCH))
	$(call refused_patch,release-2-0-patch,$(RELEASE_2_0_COMMIT),$(RELEASE_2_0_PATCH))

bench-release-2-0: $(RELEASE_2_0_PATCH) design.json $(BENCH_RTL) tb/$(BENCH_TOP).sv $(BENCH_MODELS)
	$(call refused_copy,$(RELEASE_2_0_DIR),$(RELEASE_2_0_PATCH),$(RELEASE_2_0_COMMIT),release-2-0-patch)
	$(call refused_run,$(RELEASE_2_0_DIR),axi_core_reset,$(RELEASE_2_0_REFUSAL),the release 2.0 AXI slave)
