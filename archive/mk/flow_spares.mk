# spare cells on the routed database of the release 1.2 ECO, for later
# metal-only changes
SPARES_DIR       := build/spares
spares_plan      := $(SPARES_DIR)/plan.csv
spares_final_dir := $(SPARES_DIR)/final
spares_layout    := $(spares_final_dir)/$(FLOW_TOP)
spares_start     := $(eco_final_dir)/$(FLOW_TOP)

# mask clusters per unit, and the largest distance of a spare from its point
SPARES_MASK_REGISTER_FILE      := 5
SPARES_MASK_ESTIMATION_CONTROL := 5
SPARES_MOVE_LIMIT              := 6

spares_lefs := $(kit_lef)/asap7_tech_1x_201209.lef $(kit_lef)/asap7sc7p5t_28_L_1x_220121a.lef \
               $(kit_lef)/asap7sc7p5t_28_SL_1x_220121a.lef $(kit_lef)/fakeram_256x64.lef

# a key of the inputs' content and of the stage's own settings
define settings_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: spares-plan spares-place spares-route spares-layout spares-final spares-changes

# clusters of the plan, from the released layout by query
spares-plan: $(spares_plan)

$(SPARES_DIR)/plan.key: $(eco_final_dir)/$(FLOW_TOP).gds FORCE
	$(call settings_key,$(ECO_DIR)/layout.key spares/plan.tcl,mask $(SPARES_MASK_REGISTER_FILE) $(SPARES_MASK_ESTIMATION_CONTROL))

$(spares_plan): $(SPARES_DIR)/plan.key
	DB_IN=$(spares_start).odb PLAN_OUT=$@.new MASK_REGISTER_FILE=$(SPARES_MASK_REGISTER_FILE) \
	  MASK_ESTIMATION_CONTROL=$(SPARES_MASK_ESTIMATION_CONTROL) \
	  $(PNR_RUN) spares/plan.tcl > $(SPARES_DIR)/plan.log 2>&1 || { tail -20 $(SPARES_DIR)/plan.log; exit 1; }
	mv $@.new $@
	@grep "planned" $(SPARES_DIR)/plan.log

# the flow's barred cells, as its configuration sets them
spares_barred := $(shell sed -n 's/^override export DONT_USE_CELLS *= *//p' flow/config.mk)

# clusters placed, tied and legalized with every start cell locked; fill again
spares-place: $(SPARES_DIR)/place.odb

$(SPARES_DIR)/place.key: $(SPARES_DIR)/plan.key FORCE
	$(call settings_key,$(SPARES_DIR)/plan.key spares/place.tcl flow/config.mk,move limit $(SPARES_MOVE_LIMIT))

$(SPARES_DIR)/place.odb: $(SPARES_DIR)/place.key $(spares_plan)
	BARRED_CELLS="$(spares_barred)" \
	  MOVE_LIMIT=$(SPARES_MOVE_LIMIT) PLAN_IN=$(spares_plan) DB_IN=$(spares_start).odb \
	  DB_OUT=$@ DEF_OUT=$(SPARES_DIR)/place.def \
	  $(PNR_RUN) spares/place.tcl > $(SPARES_DIR)/place.log 2>&1 || { tail -20 $(SPARES_DIR)/place.log; exit 1; }
	@grep "clusters,\|largest distance" $(SPARES_DIR)/place.log

# the tie nets alone, every other net held as special wiring in a scratch session
spares-route: $(SPARES_DIR)/route.def

$(SPARES_DIR)/route.def: $(SPARES_DIR)/place.odb spares/route.tcl
	THREADS=$(FLOW_THREADS) LEF_FILES="$(spares_lefs)" MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  DEF_IN=$(SPARES_DIR)/place.def DEF_OUT=$@.new DRC_OUT=$(SPARES_DIR)/route_drc.rpt \
	  $(PNR_RUN) spares/route.tcl > $(SPARES_DIR)/route.log 2>&1 || { tail -20 $(SPARES_DIR)/route.log; exit 1; }
	@if test -s $(SPARES_DIR)/route_drc.rpt; then echo "FAIL: the tie nets left violations"; head -20 $(SPARES_DIR)/route_drc.rpt; exit 1; fi
	mv $@.new $@

# the tie nets' wires spliced into the placed def, which keeps every other wire
spares-layout: $(SPARES_DIR)/layout.odb

$(SPARES_DIR)/layout.odb: $(SPARES_DIR)/route.def scripts/splice_nets.py spares/finish.tcl
	$(PYTHON_EXE) scripts/splice_nets.py --placed $(SPARES_DIR)/place.def --routed $< \
	  --nets 'spare_*_tie_lo' --out $(SPARES_DIR)/layout.def
	LEF_FILES="$(spares_lefs)" DEF_IN=$(SPARES_DIR)/layout.def DB_OUT=$@.new VERILOG_OUT=$(SPARES_DIR)/layout.v \
	  PLAN_IN=$(spares_plan) CHANGES_OUT=$(SPARES_DIR)/changes.csv \
	  $(PNR_RUN) spares/finish.tcl > $(SPARES_DIR)/finish.log 2>&1 || { tail -20 $(SPARES_DIR)/finish.log; exit 1; }
	mv $@.new $@

spares-changes: $(SPARES_DIR)/layout.odb
	$(PYTHON_EXE) scripts/spare_changes.py --plan $(spares_plan) --changes $(SPARES_DIR)/changes.csv \
	  --config signoff/$(FLOW_TOP)_spares.toml --out $(SPARES_DIR)/changes.txt

# the stream, with the flow's layer map and the def in the flow's results
spares_variant_dir := $(FLOW_DIR)/orfs/results/asap7/$(FLOW_TOP)/spares

spares-final: $(spares_layout).gds

$(spares_layout).gds: $(SPARES_DIR)/layout.odb
	@mkdir -p $(spares_variant_dir) $(FLOW_DIR)/orfs/logs/asap7/$(FLOW_TOP)/spares $(spares_final_dir)
	cp $(SPARES_DIR)/layout.def $(spares_variant_dir)/6_final.def
	$(orfs) FLOW_VARIANT=spares do-gds
	@for kind in odb def v; do cmp -s $(SPARES_DIR)/layout.$$kind $(spares_layout).$$kind || \
	  cp $(SPARES_DIR)/layout.$$kind $(spares_layout).$$kind || exit 1; done
	cp $(spares_variant_dir)/6_final.gds $@.new
	mv $@.new $@

# the database, def and netlist are copied with the stream
$(spares_layout).odb $(spares_layout).def $(spares_layout).v: $(spares_layout).gds ;

# the same comparison on a copy of the changes with one spare fewer must fail
.PHONY: spares-changes-bad
spares-changes-bad: $(SPARES_DIR)/layout.odb
	@mkdir -p $(SPARES_DIR)/changes_bad
	awk -F, 'BEGIN { OFS = "," } $$1 == "cells" && !done { $$4 -= 1; done = 1 } { print }' $(SPARES_DIR)/changes.csv \
	  > $(SPARES_DIR)/changes_bad/changes.csv
	@if $(PYTHON_EXE) scripts/spare_changes.py --plan $(spares_plan) --changes $(SPARES_DIR)/changes_bad/changes.csv \
	     --config signoff/$(FLOW_TOP)_spares.toml --out $(SPARES_DIR)/changes_bad/changes.txt > $(SPARES_DIR)/changes_bad/run.log 2>&1; then \
	  echo "FAIL: a layout with one spare fewer passed"; exit 1; fi
	grep -m 1 "^FAIL: 1513 cells added" $(SPARES_DIR)/changes_bad/run.log

# the die with every spare cell highlighted
.PHONY: spares-picture

spares-picture: $(spares_layout).def
	QT_QPA_PLATFORM=offscreen DEF_IN=$(abspath $(spares_layout).def) IMAGE_OUT=$(abspath runs/wasaga_iqc_spares.png) \
	  openroad -gui -no_init -no_splash -exit spares/picture.tcl > $(SPARES_DIR)/picture.log 2>&1
	@test -s runs/wasaga_iqc_spares.png

# every net that the stage added or whose wires changed, against the
# release 1.2 def; only tie nets may appear
.PHONY: spares-changed-nets spares-changed-nets-bad

spares-changed-nets: $(spares_layout).def
	$(PYTHON_EXE) scripts/changed_nets.py --start $(spares_start).def --final $(spares_layout).def --allowed 'spare_*_tie_lo'

# the same with a clock trunk moved by 36 nm must fail
spares-changed-nets-bad: $(spares_layout).def tests/cases/spares/move_clock_wire.awk
	@mkdir -p $(SPARES_DIR)/changed_nets_bad
	awk -f tests/cases/spares/move_clock_wire.awk $(spares_layout).def > $(SPARES_DIR)/changed_nets_bad/$(FLOW_TOP).def
	@if $(PYTHON_EXE) scripts/changed_nets.py --start $(spares_start).def --final $(SPARES_DIR)/changed_nets_bad/$(FLOW_TOP).def \
	     --allowed 'spare_*_tie_lo' > $(SPARES_DIR)/changed_nets_bad/run.log 2>&1; then \
	  echo "FAIL: a moved clock wire passed"; exit 1; fi
	grep -m 1 "^FAIL: clknet_0__010604_ was changed" $(SPARES_DIR)/changed_nets_bad/run.log
