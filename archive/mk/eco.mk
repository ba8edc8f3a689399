ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src

# the frozen release's rtl, bench and unit benches, copied and patched
eco_patches    := $(sort $(wildcard eco/*.patch))
eco_base_files  = $(rtl_sources) tb/wasaga_iqc_tb.sv $(sort $(shell find tests/unit -type f)) design.json

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/design.json

$(ECO_DIR)/sources.key: FORCE
	$(call content_key,$(eco_base_files) $(eco_patches))

# a patch that needs fuzz, leaves a reject or was applied before fails the target
$(ECO_SRC)/design.json: $(ECO_DIR)/sources.key design.json
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/unit $(ECO_SRC)/tests/
	@for patch in $(eco_patches); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(abspath $$patch) \
	    > $(ECO_DIR)/$$(basename $$patch .patch).apply.log 2>&1 \
	    || { cat $(ECO_DIR)/$$(basename $$patch .patch).apply.log; echo "$$patch does not apply"; exit 1; }; \
	done
	@test -z "$$(find $(ECO_SRC) -name '*.rej' -o -name '*.orig')"
	$(PYTHON_EXE) -c 'import json, sys; \
	  d = json.load(open("design.json")); src = sys.argv[1]; \
	  d["files"] = [src + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [src + "/" + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(src + "/design.json.new", "w"), indent=2)' $(ECO_SRC)
	mv $(ECO_SRC)/design.json.new $@


# the estimator's loop bench on the patched units, with the clears tied off
.PHONY: eco-unit-estimator signoff-eco-function

eco-unit-estimator: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory unit-estimator-loop ESTIMATOR_BUILD=$(ECO_DIR)/estimator \
	  ESTIMATOR_RTL="$(addprefix $(ECO_SRC)/,$(ESTIMATOR_RTL))" ESTIMATOR_UNIT=$(ECO_SRC)/tests/unit/estimator

# lock, design and bench of the ECO's sign-off configuration, in a folder of their own
signoff-eco-function: $(ECO_SRC)/design.json
	signoff run signoff/wasaga_iqc_eco.toml --only lock,design,bench -j 4 --out build/signoff/eco_function
