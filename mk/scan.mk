SCAN_THREADS := 4
SCAN_DIR     := build/scan

# the stitched database: the main flow's placement by default, or the scan
# area's own run of the same flow (make scan-place, then SCAN_FLOW=scan)
SCAN_FLOW    ?= main
scan_results  = $(if $(filter scan,$(SCAN_FLOW)),$(SCAN_DIR)/orfs/results/asap7/$(FLOW_TOP)/base,$(orfs_results))
SCAN_DB      ?= $(scan_results)/3_place.odb
SCAN_CHAINS  ?= $(scan_results)/scan_chains.txt

.PHONY: scan-place scan-netlist scan-chains scan-shift scan-shift-final scan-shift-run scan-shift-faults scan-equivalence scan-enable-tree

# the flow once more through placement, in this area's own folder
scan_orfs_work = $(abspath $(SCAN_DIR)/orfs)
scan_orfs      = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(scan_orfs_work) \
                 NUM_CORES=$(SCAN_THREADS) SYNTH_NETLIST_FILES=$(abspath $(synth_netlist))
scan_own       = $(SCAN_DIR)/orfs/results/asap7/$(FLOW_TOP)/base

scan-place:
	@test -s $(synth_netlist) || { echo "no synthesized netlist at $(synth_netlist), run make synth"; exit 1; }
	rm -rf $(scan_own) $(SCAN_DIR)/orfs/logs $(SCAN_DIR)/orfs/reports
	@mkdir -p $(scan_own)
	cp $(synth_netlist) $(scan_own)/1_2_yosys.v
	cp $(FLOW_SDC) $(scan_own)/1_2_yosys.sdc
	$(scan_orfs) do-1_synth do-floorplan do-place > $(SCAN_DIR)/place.log 2>&1 || { tail -30 $(SCAN_DIR)/place.log; exit 1; }
	@grep "FLW-09[1-4]" $(SCAN_DIR)/orfs/logs/asap7/$(FLOW_TOP)/base/*.log

# netlist of the stitched database
scan_netlist := $(SCAN_DIR)/netlist/$(FLOW_TOP).v

scan-netlist:
	@mkdir -p $(dir $(scan_netlist))
	@test -s $(SCAN_DB) || { echo "no stitched database at $(SCAN_DB)"; exit 1; }
	DB_IN=$(SCAN_DB) VERILOG_OUT=$(scan_netlist) $(PNR_RUN) flow/write_netlist.tcl > $(SCAN_DIR)/netlist/write.log 2>&1
	@test -s $(scan_netlist)

# chains traced in the netlist and held to the stitching rules
scan-chains: scan-netlist
	@test -s $(SCAN_CHAINS) || { echo "no chain list at $(SCAN_CHAINS), so the database was not stitched"; exit 1; }
	$(PYTHON_EXE) scripts/scan_chains.py --netlist $(scan_netlist) --chains $(SCAN_CHAINS) \
	  --out $(SCAN_DIR)/chains

# every chain shifted in simulation, with scan_en high and both resets inactive
scan_sim_dir := $(SCAN_DIR)/shift

scan-shift: scan-chains
	$(MAKE) --no-print-directory scan-shift-run SCAN_NETLIST=$(scan_netlist) SCAN_RUN_DIR=$(scan_sim_dir) \
	  SCAN_CHAIN_TABLE=$(SCAN_DIR)/chains/chains.txt

# the same shift through the final routed netlist, clock trees and hold buffers
# included, against the chains as the clock tree step stitched them again
scan-shift-final: handoff
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(handoff_dir)/$(FLOW_TOP).odb SCAN_DIR=$(SCAN_DIR)/final \
	  SCAN_CHAINS=$(orfs_results)/4_scan_chains.txt

scan_libs      = $(FLOW_HOME)/platforms/asap7/lib/NLDM
scan_liberty   = $(foreach flavor,LVT SLVT,$(scan_libs)/asap7sc7p5t_AO_$(flavor)_TT_nldm_211120.lib.gz \
                 $(scan_libs)/asap7sc7p5t_INVBUF_$(flavor)_TT_nldm_220122.lib.gz \
                 $(scan_libs)/asap7sc7p5t_OA_$(flavor)_TT_nldm_211120.lib.gz \
                 $(scan_libs)/asap7sc7p5t_SEQ_$(flavor)_TT_nldm_220123.lib \
                 $(scan_libs)/asap7sc7p5t_SIMPLE_$(flavor)_TT_nldm_211120.lib.gz)

# cell models from the kit's liberty, written at run time; the clock gate and
# the sram, which liberty cannot describe, take the testbench's own models
scan-shift-run:
	@mkdir -p $(SCAN_RUN_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $(scan_liberty); write_verilog -noattr $(SCAN_RUN_DIR)/cells.v" \
	  > $(SCAN_RUN_DIR)/cells.log 2>&1
	printf '%s\n' $(abspath $(SCAN_RUN_DIR)/cells.v) $(abspath tb/models/ICGx1_ASAP7_75t_L.sv) \
	  $(abspath tb/models/fakeram_256x64.sv) $(abspath $(SCAN_NETLIST)) $(abspath tests/scan/scan_shift_tb.sv) \
	  > $(SCAN_RUN_DIR)/files.f
	cd $(SCAN_RUN_DIR) && $(SIM_RUN) $(SIM_THREADS_FLAG) $(SCAN_THREADS) -f files.f $(SIM_TOP_FLAG) scan_shift_tb \
	  $(SIM_SEED_FLAG) 1 +chains=$(abspath $(SCAN_CHAIN_TABLE)) > shift.log 2>&1; \
	  status=$$?; grep -E "^(CHAIN|SCAN|chain)" shift.log; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 shift.log)" != "SCAN SHIFT PASS" ]; then echo "failed: $(SCAN_RUN_DIR)/shift.log"; exit 1; fi

# the stitched netlist against the rtl, scan_en held at 0
scan_equiv_dir = $(abspath $(SCAN_DIR)/equiv)

scan-equivalence: scan-netlist
	rm -rf $(scan_equiv_dir)
	@mkdir -p $(scan_equiv_dir)/inputs
	cp $(scan_netlist) $(scan_equiv_dir)/inputs/stitched.v
	EQUIV_DIR=$(scan_equiv_dir) EQUIV_TOP=$(FLOW_TOP) EQUIV_RTL="$(abspath $(rtl_sources))" \
	  EQUIV_NETLIST=$(scan_equiv_dir)/inputs/stitched.v EQUIV_STAGES=$(abspath $(synth_dir)/stages) \
	  EQUIV_CLOCKS="core_clk ctl_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3" EQUIV_THREADS=$(SCAN_THREADS) \
	  $(EQUIV_RUN) > $(SCAN_DIR)/equiv.log 2>&1; \
	  status=$$?; tail -n 2 $(SCAN_DIR)/equiv.log; exit $$status

# broken copies of the stitched netlist: a lane chain with a rising-edge flop
# ahead of a falling-edge one and a core_clk chain with one link tied low,
# which both the chain check and the testbench must fail, and a lane chain
# that ends on a synchronizer's first stage, which shifts correctly and only
# the chain check must fail. The broken chain must pass in the intact netlist,
# or the run proves nothing.
scan_fault_dir = $(SCAN_DIR)/faults
SCAN_FAULT_NETLIST ?= $(scan_netlist)
scan_fault_lane := 9
scan_fault_core := 3

scan-shift-faults: scan-chains
	$(PYTHON_EXE) scripts/scan_faults.py --netlist $(SCAN_FAULT_NETLIST) --chains $(SCAN_DIR)/chains \
	  --lane-chain $(scan_fault_lane) --core-chain $(scan_fault_core) --out $(scan_fault_dir)
	@shift_run() { \
	  $(MAKE) --no-print-directory scan-shift-run SCAN_NETLIST=$$1 SCAN_RUN_DIR=$(scan_fault_dir)/shift_$$2 \
	    SCAN_CHAIN_TABLE=$(SCAN_DIR)/chains/chains.txt > $(scan_fault_dir)/shift_$$2.log 2>&1; \
	}; \
	shift_run $(SCAN_FAULT_NETLIST) intact; \
	missed=0; \
	for case in swap:$(scan_fault_lane):FAIL cut:$(scan_fault_core):FAIL end:$(scan_fault_lane):PASS; do \
	  fault=$${case%%:*}; rest=$${case#*:}; chain=$${rest%:*}; shifts=$${rest#*:}; \
	  if ! grep -q "^CHAIN $$chain .* PASS$$" $(scan_fault_dir)/shift_intact.log; then \
	    echo "$$fault: chain $$chain fails in the intact netlist, so the run is void"; missed=1; continue; \
	  fi; \
	  if $(PYTHON_EXE) scripts/scan_chains.py --netlist $(scan_fault_dir)/$$fault.v --out $(scan_fault_dir)/chains_$$fault \
	       > $(scan_fault_dir)/chains_$$fault.log 2>&1; then \
	    echo "$$fault: the chain check passed a broken netlist"; missed=1; \
	  else \
	    echo "$$fault: $$(grep -m 1 '^FAULT' $(scan_fault_dir)/chains_$$fault.log)"; \
	  fi; \
	  shift_run $(scan_fault_dir)/$$fault.v $$fault; \
	  if grep -q "^CHAIN $$chain .* $$shifts$$" $(scan_fault_dir)/shift_$$fault.log; then \
	    echo "$$fault: $$(grep "^CHAIN $$chain " $(scan_fault_dir)/shift_$$fault.log)"; \
	  else \
	    echo "$$fault: the shift testbench did not give $$shifts on chain $$chain"; missed=1; \
	  fi; \
	done; \
	exit $$missed

# fanout and slew of the scan_en tree, estimated on the placed database
scan-enable-tree:
	@test -s $(SCAN_DB) || { echo "no stitched database at $(SCAN_DB)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	DB_IN=$(SCAN_DB) SDC_IN=$(FLOW_SDC) REPORT_OUT=$(SCAN_DIR)/scan_enable_tree.txt \
	  $(PNR_RUN) scripts/scan_enable_tree.tcl > $(SCAN_DIR)/scan_enable_tree.log 2>&1 || { tail -5 $(SCAN_DIR)/scan_enable_tree.log; exit 1; }
	@cat $(SCAN_DIR)/scan_enable_tree.txt
