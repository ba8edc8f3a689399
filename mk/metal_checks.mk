# names of the fix stage, kept here as defaults until its own include sets them
metal_final_dir ?= $(METAL_DIR)/final
metal_layout    ?= $(metal_final_dir)/$(FLOW_TOP)

# masks: every layer of the fixed stream against the release 1.3 stream
MASKS_BASE ?= $(spares_layout).gds
MASKS_NEW  ?= $(metal_layout).gds
MASKS_DIR  ?= $(METAL_DIR)/masks

masks_tech     := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
masks_compare  := $(PYTHON_EXE) scripts/compare_streams.py --top $(FLOW_TOP) --tech-file $(masks_tech) \
                  --tech-lef $(kit_lef)/asap7_tech_1x_201209.lef --lowest-metal M1
masks_bad_dir  := $(MASKS_DIR)/bad

.PHONY: metal-masks metal-masks-bad

metal-masks: $(MASKS_BASE) $(MASKS_NEW)
	@mkdir -p $(MASKS_DIR)
	$(masks_compare) --base $(MASKS_BASE) --new $(MASKS_NEW) --report $(MASKS_DIR)/masks.txt

# the fixed stream with one logic cell moved by a site, against itself
# unmoved, must fail with M1 among the layers named
metal-masks-bad: $(MASKS_NEW) tests/cases/metal/move_cell.py
	@mkdir -p $(masks_bad_dir)
	$(PYTHON_EXE) tests/cases/metal/move_cell.py --stream-in $(MASKS_NEW) --stream-out $(masks_bad_dir)/moved_cell.gds \
	  --top $(FLOW_TOP) --cell-lef $(kit_lef)/asap7sc7p5t_28_L_1x_220121a.lef --edit-out $(masks_bad_dir)/moved_cell.edit
	@if $(masks_compare) --base $(MASKS_NEW) --new $(masks_bad_dir)/moved_cell.gds \
	     --report $(masks_bad_dir)/moved_cell.txt > $(masks_bad_dir)/moved_cell.log 2>&1; then \
	  echo "FAIL: the comparison passed a stream with a moved cell"; exit 1; fi
	@grep -q "^top cell .* 1 added and 1 removed$$" $(masks_bad_dir)/moved_cell.log \
	  || { echo "FAIL: the comparison did not find exactly one moved placement"; tail -5 $(masks_bad_dir)/moved_cell.log; exit 1; }
	@grep -E "^FAIL: [0-9]+ layers below V1 changed: .*M1 19/0" $(masks_bad_dir)/moved_cell.log \
	  || { echo "FAIL: no line naming M1 below V1 in $(masks_bad_dir)/moved_cell.log"; tail -5 $(masks_bad_dir)/moved_cell.log; exit 1; }
