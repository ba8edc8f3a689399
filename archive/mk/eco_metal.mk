# release 1.4: a fix in the metal and via layers on the spare layout of
# release 1.3, patched after the release 1.2 patches
METAL_DIR := build/metal
METAL_SRC := $(METAL_DIR)/src

metal_patches := $(sort $(wildcard eco/metal/*.patch))

# bench runs that the fix adds to the release 1.2 list
METAL_BENCH_NEW_RUNS := lane_fault pre_arm
metal_rtl      = $(addprefix $(METAL_SRC)/,$(rtl_sources))

.PHONY: metal-sources

metal-sources: $(METAL_SRC)/design.json

$(METAL_DIR)/sources.key: $(ECO_SRC)/design.json FORCE
	$(call content_key,$(ECO_DIR)/sources.key $(metal_patches) mk/eco_metal.mk)

# the copy of the release 1.2 sources, patched; a patch that needs fuzz or
# leaves a reject fails the target
$(METAL_SRC)/design.json: $(METAL_DIR)/sources.key
	rm -rf $(METAL_SRC)
	@mkdir -p $(METAL_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(METAL_SRC)/
	@for patch in $(metal_patches); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(METAL_SRC) -i $(abspath $$patch) \
	    > $(METAL_DIR)/$$(basename $$patch .patch).apply.log 2>&1 \
	    || { cat $(METAL_DIR)/$$(basename $$patch .patch).apply.log; echo "$$patch does not apply"; exit 1; }; \
	done
	@test -z "$$(find $(METAL_SRC) -name '*.rej' -o -name '*.orig')"
	$(PYTHON_EXE) -c 'import json, sys; \
	  d = json.load(open(sys.argv[1])); old, new = sys.argv[2] + "/", sys.argv[3] + "/"; \
	  d["files"] = [f.replace(old, new, 1) for f in d["files"]]; \
	  d["bench"]["files"] = [f.replace(old, new, 1) for f in d["bench"]["files"]]; \
	  d["bench"]["plusargs"] += ["+test=" + run for run in sys.argv[4:]]; \
	  json.dump(d, open(sys.argv[1].replace(old, new, 1) + ".new", "w"), indent=2)' \
	  $(ECO_SRC)/design.json $(ECO_SRC) $(METAL_SRC) $(METAL_BENCH_NEW_RUNS)
	@! grep -q '$(ECO_SRC)/' $@.new
	mv $@.new $@
