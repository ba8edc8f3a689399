PATHS_DIR     := build/paths
paths_bad_dir := $(PATHS_DIR)/bad
paths_bad_sdc := $(paths_bad_dir)/wasaga_iqc_func.sdc

.PHONY: worst-paths worst-paths-bad

worst-paths: CHECKS_THREADS := 4

# setup at the slow corner in func, hold at the fast corner in both modes
worst-paths: $(checks_seq_libs)
	@mkdir -p $(PATHS_DIR)
	@failed=0; \
	for session in setup:SS:func hold:FF:func hold:FF:shift; do \
	  check=$${session%%:*}; corner=$${session#*:}; corner=$${corner%:*}; mode=$${session##*:}; \
	  PATHS_DIR=$(PATHS_DIR) PATHS_CHECK=$$check \
	    $(call checks_session,worst_paths,$$corner,$$mode,$(PATHS_DIR)/$${check}_$${mode}_$$corner.log) || failed=1; \
	done; \
	cat $(PATHS_DIR)/setup_func_SS.txt $(PATHS_DIR)/hold_func_FF.txt $(PATHS_DIR)/hold_shift_FF.txt > $(PATHS_DIR)/summary.txt || failed=1; \
	test $$failed -eq 0

# the functional constraints without the output budget, so that the output
# selection finds no constrained path and the run must fail on it alone
worst-paths-bad: $(checks_seq_libs)
	@mkdir -p $(paths_bad_dir)
	@sed '/set_output_delay .*out_\*/d' constraints/wasaga_iqc_func.sdc > $(paths_bad_sdc)
	@! cmp -s constraints/wasaga_iqc_func.sdc $(paths_bad_sdc) || { echo "FAIL: no output budget was taken out"; exit 1; }
	@LAYOUT_DEF=$(CHECKS_DEF) MODE_SDC=$(paths_bad_sdc) CORNER=SS PARASITICS=$(call checks_parasitics,SS) SEQUENTIAL_LIBRARY_DIR=$(checks_lib_dir) \
	  PATHS_DIR=$(paths_bad_dir) PATHS_CHECK=setup \
	  openroad -no_init -no_splash -exit -threads 4 scripts/worst_paths.tcl > $(paths_bad_dir)/setup_func_SS.log 2>&1; \
	status=$$?; \
	grep '^\(PASS\|FAIL\)' $(paths_bad_dir)/setup_func_SS.log; \
	if test $$status -eq 0; then echo "FAIL: the run passed without the output budget"; exit 1; fi; \
	test "$$(grep -c '^FAIL: ' $(paths_bad_dir)/setup_func_SS.log)" -eq 2 \
	  && grep -qx 'FAIL: out finds no path' $(paths_bad_dir)/setup_func_SS.log \
	  || { echo "FAIL: the run failed on more than the output selection"; exit 1; }; \
	echo "PASS: the run fails on the output selection without its budget"
