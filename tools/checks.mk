# Scan shift and reset checks

SIM_EXE := /usr/local/bin/poppy
SIM_OPTIONS := -nospecify --threads 1
CHECKS := $(BUILD)/checks
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODEL_FILES := $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v)
SIM_CELLS := $(CHECKS)/cells/cells.f
TILE_NETLIST := $(BUILD)/vmul_tile/synth/vmul_tile.v
TOP_NETLIST := $(BUILD)/vmul_top/synth/vmul_top.v
TILE_PLACED := $(BUILD)/vmul_tile/place/vmul_tile
TILE_FINAL := $(BUILD)/vmul_tile/final/vmul_tile
TOP_PLACED := $(BUILD)/vmul_top/place/vmul_top
TOP_FINAL := $(call pnr_results,vmul_top)/6_final

.PHONY: vmul_tile-scan-sim vmul_tile-scan-sim-fault vmul_top-scan-sim vmul_top-scan-sim-fault
.PHONY: vmul_tile-xcheck vmul_tile-xcheck-fault vmul_top-xcheck vmul_top-xcheck-fault
.PHONY: vmul_tile-xcheck-spare-fault vmul_top-xcheck-spare-fault

# Name the kit's cell models for every threshold
# The kit models only its RVT cells. The LVT and SLVT cells have the same
# functions, so run-time copies under build/ carry their names.
$(SIM_CELLS): $(KIT_MODEL_FILES)
	@test -n "$(KIT_MODEL_FILES)" || { echo "checks: FAIL, no cell models in $(KIT_MODELS)"; exit 1; }
	@mkdir -p $(@D)
	@for model in $^; do for vt in R L SL; do \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $$model > $(@D)/$$(basename $$model .v)_$$vt.v; \
	done; done
	@ls $(@D)/*.v > $@
	@echo "checks: cell models for R, L and SL thresholds in $(@D)"

# Trace and shift every chain of level $(1)
# $(2) netlists, $(3) trace options, $(4) run folder, $(5) testbench prefix.
# The trace reads the chains' lengths and inversions from the netlist, and
# the shift runs even when it fails, so that both verdicts are seen.
define scan_sim
	@rm -rf $(4) && mkdir -p $(4)
	@echo "scan-sim: $(1), tracing $(firstword $(2))"
	@trace=0; python3 tests/scan/trace_chains.py --models $(KIT_MODELS) $(foreach netlist,$(2),--netlist $(netlist)) \
	  --top $(1) $(3) --table $(4)/chains.txt || trace=$$?; \
	test -s $(4)/chains.txt || { echo "scan-sim: $(1) FAIL, the trace wrote no chain table"; exit 1; }; \
	echo "scan-sim: $(1), shifting in the simulator, log in $(4)/sim.log"; \
	sim=0; $(SIM_EXE) sim $(SIM_OPTIONS) -f $(SIM_CELLS) $(2) tests/scan/scan_shift_check.sv tests/scan/$(5)_scan_tb.sv \
	  --top $(5)_scan_tb +chains=$(4)/chains.txt 2>&1 | tee $(4)/sim.log | grep --line-buffered "^scan-sim:" || sim=$$?; \
	if [ $$trace -ne 0 ] || [ $$sim -ne 0 ] || ! grep -q "^scan-sim: $(1) PASS" $(4)/sim.log; then \
	  grep -q "^scan-sim: $(1) FAIL" $(4)/sim.log || tail -20 $(4)/sim.log; \
	  echo "scan-sim: $(1) FAIL (trace exit $$trace, simulation exit $$sim)"; exit 1; \
	fi; \
	echo "scan-sim: $(1) PASS"
endef

TILE_CHAINS := $(call pnr_results,vmul_tile)/scan_chains.txt
TOP_CHAINS := $(call pnr_results,vmul_top)/scan_chains.txt
TOP_SCAN_TRACE := --record $(TOP_CHAINS) --block vmul_tile=$(TILE_CHAINS) --block-first 5

vmul_tile-scan-sim: $(SIM_CELLS) $(TILE_FINAL).def
	$(call scan_sim,vmul_tile,$(TILE_FINAL).v,--record $(TILE_CHAINS),$(CHECKS)/vmul_tile/scan,tile)

# The top's chains are ordered again after its clock tree, with lock-up
# latches, so its shift runs on the final netlist.
vmul_top-scan-sim: $(SIM_CELLS) $(TOP_FINAL).odb $(TILE_PLACED).def
	$(call scan_sim,vmul_top,$(TOP_FINAL).v $(TILE_PLACED).v,$(TOP_SCAN_TRACE),$(CHECKS)/vmul_top/scan,top)

# Shift through netlist copies with links cut and swapped, which must fail
# The tile copy cuts chain 1 and swaps two links of chain 2. The top copy
# cuts its own chain 0 and swaps the outputs of two tile chains of equal
# length, which only the chains' own marker bits tell apart.
vmul_tile-scan-sim-fault: $(SIM_CELLS) $(TILE_FINAL).def
	@mkdir -p $(CHECKS)/vmul_tile/fault
	@python3 tests/scan/make_fault.py --netlist $(TILE_FINAL).v --record $(TILE_CHAINS) \
	  --out $(CHECKS)/vmul_tile/fault/vmul_tile.v --cut 1 --swap 2
	$(call scan_sim,vmul_tile,$(CHECKS)/vmul_tile/fault/vmul_tile.v,--record $(TILE_CHAINS),$(CHECKS)/vmul_tile/scan_fault,tile)

vmul_top-scan-sim-fault: $(SIM_CELLS) $(TOP_FINAL).odb $(TILE_PLACED).def
	@mkdir -p $(CHECKS)/vmul_top/fault
	@python3 tests/scan/make_fault.py --netlist $(TOP_FINAL).v --record $(TOP_CHAINS) \
	  --out $(CHECKS)/vmul_top/fault/vmul_top.v --cut 0 \
	  --swap-pins 'g_lane[1].u_tile:scan_out[0]' 'g_lane[2].u_tile:scan_out[0]'
	$(call scan_sim,vmul_top,$(CHECKS)/vmul_top/fault/vmul_top.v $(TILE_PLACED).v,$(TOP_SCAN_TRACE),$(CHECKS)/vmul_top/scan_fault,top)

# Reset check of level $(1) on netlists $(2) in folder $(3)
# $(4) testbench prefix, $(5) plusargs. The verdict is left in $(3)/verdict,
# so that every netlist of a level runs before the level is judged.
define xcheck
	@mkdir -p $(3) && rm -f $(3)/sim.log $(3)/verdict
	@echo "xcheck: $(1), $(strip $(firstword $(2)) $(5))"
	@sim=0; $(SIM_EXE) sim $(SIM_OPTIONS) -f $(SIM_CELLS) $(2) tests/xcheck/$(4)_xcheck_tb.sv --top $(4)_xcheck_tb \
	  +incdir+$(3) +define+PROBES $(5) 2>&1 | tee $(3)/sim.log | grep --line-buffered "^xcheck:" || sim=$$?; \
	if [ $$sim -eq 0 ] && grep -q "^xcheck: $(1) PASS" $(3)/sim.log; then echo PASS > $(3)/verdict; \
	else grep -q "^xcheck: $(1) FAIL" $(3)/sim.log || tail -20 $(3)/sim.log; \
	  echo "xcheck: $(1) FAIL on $(firstword $(2)) (simulation exit $$sim)"; echo FAIL > $(3)/verdict; fi
endef

# Judge level $(1) on the runs in folders $(2)
define xcheck_verdict
	@failed=0; for run in $(2); do grep -qx PASS $$run/verdict 2>/dev/null || failed=$$((failed + 1)); done; \
	if [ $$failed -ne 0 ]; then echo "xcheck: $(1) FAIL, $$failed of $(words $(2)) netlists"; exit 1; fi; \
	echo "xcheck: $(1) PASS on $(words $(2)) netlists"
endef

# Write the probes of level $(1), registers $(2), from netlist $(3) into folder $(4)
# $(5) further options of the probe script.
xcheck_probes = python3 tests/xcheck/probes.py --models $(KIT_MODELS) --netlist $(3) --top $(1) \
  $(foreach name,$(2),--register $(name)) $(5) --out $(4)/probes.svh \
  || { echo "xcheck: $(1) FAIL, no probes from $(3)"; exit 1; }

# Probe the tile's reset-defined registers and clock gates
# out_res carries data, which is undefined after reset, so the tile's only
# control output is scan_out. The probes add the registers that rst_n
# defines and the clock gates' outputs.
TILE_PROBES := reset_n gate_force r1_valid r2_valid r3_valid r4_valid
tile_probes = $(call xcheck_probes,vmul_tile,$(TILE_PROBES),$(1),$(2))

# Probe the top's clock gates, spares included, and its control registers
# Reset sets these and a user expects them known: valid bits, override, STATUS, APB handshake.
# reset_flag is left out, because its clear follows the request from pclk,
# which stays unknown until presetn acts.
TOP_PROBES := u_stage.stage_valid u_stage.lane_valid u_scoreboard.history_valid u_scoreboard.meta_valid \
  u_scoreboard.table_valid u_status_sync.cg_force u_status_sync.status_flags u_apb_regs.ctrl_cg_force \
  u_apb_regs.state u_apb_regs.request u_apb_regs.waiting
top_probes = $(call xcheck_probes,vmul_top,$(TOP_PROBES),$(1),$(2))

vmul_tile-xcheck: $(SIM_CELLS) $(TILE_NETLIST) $(TILE_FINAL).def
	@mkdir -p $(CHECKS)/vmul_tile/xcheck_synth $(CHECKS)/vmul_tile/xcheck_final
	@$(call tile_probes,$(TILE_NETLIST),$(CHECKS)/vmul_tile/xcheck_synth)
	@$(call tile_probes,$(TILE_FINAL).v,$(CHECKS)/vmul_tile/xcheck_final)
	$(call xcheck,vmul_tile,$(TILE_NETLIST),$(CHECKS)/vmul_tile/xcheck_synth,tile,)
	$(call xcheck,vmul_tile,$(TILE_FINAL).v,$(CHECKS)/vmul_tile/xcheck_final,tile,)
	$(call xcheck_verdict,vmul_tile,$(CHECKS)/vmul_tile/xcheck_synth $(CHECKS)/vmul_tile/xcheck_final)

# The final top runs over the final tile, the pair that is handed off
TOP_XCHECK_RUNS := $(addprefix $(CHECKS)/vmul_top/xcheck_,synth place final)
vmul_top-xcheck: $(SIM_CELLS) $(TOP_NETLIST) $(TILE_NETLIST) $(TOP_PLACED).def $(TILE_PLACED).def \
  $(TOP_FINAL).odb $(TILE_FINAL).def
	@mkdir -p $(TOP_XCHECK_RUNS)
	@$(call top_probes,$(TOP_NETLIST),$(CHECKS)/vmul_top/xcheck_synth)
	@$(call top_probes,$(TOP_PLACED).v,$(CHECKS)/vmul_top/xcheck_place)
	@$(call top_probes,$(TOP_FINAL).v,$(CHECKS)/vmul_top/xcheck_final)
	$(call xcheck,vmul_top,$(TOP_NETLIST) $(TILE_NETLIST),$(CHECKS)/vmul_top/xcheck_synth,top,)
	$(call xcheck,vmul_top,$(TOP_PLACED).v $(TILE_PLACED).v,$(CHECKS)/vmul_top/xcheck_place,top,)
	$(call xcheck,vmul_top,$(TOP_FINAL).v $(TILE_FINAL).v,$(CHECKS)/vmul_top/xcheck_final,top,)
	$(call xcheck_verdict,vmul_top,$(TOP_XCHECK_RUNS))

# Run the reset check with a reset held off, which must fail
XCHECK_HOLD_OFF ?= rst_n

vmul_tile-xcheck-fault: $(SIM_CELLS) $(TILE_NETLIST)
	@mkdir -p $(CHECKS)/vmul_tile/xcheck_fault
	@$(call tile_probes,$(TILE_NETLIST),$(CHECKS)/vmul_tile/xcheck_fault)
	$(call xcheck,vmul_tile,$(TILE_NETLIST),$(CHECKS)/vmul_tile/xcheck_fault,tile,+hold_off=$(XCHECK_HOLD_OFF))
	$(call xcheck_verdict,vmul_tile,$(CHECKS)/vmul_tile/xcheck_fault)

vmul_top-xcheck-fault: $(SIM_CELLS) $(TOP_NETLIST) $(TILE_NETLIST)
	@mkdir -p $(CHECKS)/vmul_top/xcheck_fault
	@$(call top_probes,$(TOP_NETLIST),$(CHECKS)/vmul_top/xcheck_fault)
	$(call xcheck,vmul_top,$(TOP_NETLIST) $(TILE_NETLIST),$(CHECKS)/vmul_top/xcheck_fault,top,+hold_off=$(XCHECK_HOLD_OFF))
	$(call xcheck_verdict,vmul_top,$(CHECKS)/vmul_top/xcheck_fault)

# Run each level's reset check on its final netlist with one spare clock
# gate's enable and one spare flop's data left open, which must fail
TILE_SPARE_FAULT := $(CHECKS)/vmul_tile/xcheck_spare_fault
vmul_tile-xcheck-spare-fault: $(SIM_CELLS) $(TILE_FINAL).def
	@mkdir -p $(TILE_SPARE_FAULT)
	@python3 tests/xcheck/open_spare.py --netlist $(TILE_FINAL).v --out $(TILE_SPARE_FAULT)/vmul_tile.v
	@$(call tile_probes,$(TILE_SPARE_FAULT)/vmul_tile.v,$(TILE_SPARE_FAULT))
	$(call xcheck,vmul_tile,$(TILE_SPARE_FAULT)/vmul_tile.v,$(TILE_SPARE_FAULT),tile,)
	$(call xcheck_verdict,vmul_tile,$(TILE_SPARE_FAULT))

TOP_SPARE_FAULT := $(CHECKS)/vmul_top/xcheck_spare_fault
vmul_top-xcheck-spare-fault: $(SIM_CELLS) $(TOP_FINAL).odb $(TILE_FINAL).def
	@mkdir -p $(TOP_SPARE_FAULT)
	@python3 tests/xcheck/open_spare.py --netlist $(TOP_FINAL).v --out $(TOP_SPARE_FAULT)/vmul_top.v
	@$(call top_probes,$(TOP_SPARE_FAULT)/vmul_top.v,$(TOP_SPARE_FAULT))
	$(call xcheck,vmul_top,$(TOP_SPARE_FAULT)/vmul_top.v $(TILE_FINAL).v,$(TOP_SPARE_FAULT),top,)
	$(call xcheck_verdict,vmul_top,$(TOP_SPARE_FAULT))

# Release 1.2: chains of the changed top
# The trace reads the change's chain record and accepts on a chain only
# the spare flops that the edit list splices, each right after the flop
# that the list names.
TOP_ECO_RESULTS := $(abspath $(call pnr_results,vmul_top)/../eco)
TOP_ECO_SCAN_TRACE := --record $(TOP_ECO_RESULTS)/scan_chains.txt --block vmul_tile=$(TILE_CHAINS) --block-first 5 \
  --edits $(TOP_ECO_RESULTS)/metal_edits.txt
ECO_SCAN_NETLIST ?= $(TOP_ECO_RESULTS)/6_final.v
ECO_SCAN_RUN ?= $(CHECKS)/vmul_top/eco_scan
.PHONY: vmul_top-eco-scan-sim vmul_top-eco-scan-sim-fault

vmul_top-eco-scan-sim: $(SIM_CELLS) $(BUILD)/vmul_top/eco/vmul_top.def $(TILE_PLACED).def
	$(call scan_sim,vmul_top,$(ECO_SCAN_NETLIST) $(TILE_PLACED).v,$(TOP_ECO_SCAN_TRACE),$(ECO_SCAN_RUN),top)

# Move the spliced spare and splice an unlisted one, which must fail
# The listed spare leaves its place in chain 0 for the link after flop
# 600, and cluster 3's spare flop joins chain 1 after flop 358. The target
# passes only when the check fails and its trace names both spares.
ECO_SCAN_FAULT := $(CHECKS)/vmul_top/eco_scan_fault
ECO_FAULT_SPARES := spare_0_sdfhx1_0 spare_3_sdfhx1_0
vmul_top-eco-scan-sim-fault: $(SIM_CELLS) $(BUILD)/vmul_top/eco/vmul_top.def $(TILE_PLACED).def
	@mkdir -p $(ECO_SCAN_FAULT)
	@python3 tests/scan/make_fault.py --netlist $(TOP_ECO_RESULTS)/6_final.v --record $(TOP_ECO_RESULTS)/scan_chains.txt \
	  --out $(ECO_SCAN_FAULT)/vmul_top.v --splice $(word 1,$(ECO_FAULT_SPARES)) 0:600 --splice $(word 2,$(ECO_FAULT_SPARES)) 1:358
	@echo "scan-sim: vmul_top, checking the faulty copy, log in $(ECO_SCAN_FAULT)/check.log"
	@check=0; $(MAKE) --no-print-directory vmul_top-eco-scan-sim ECO_SCAN_NETLIST=$(ECO_SCAN_FAULT)/vmul_top.v \
	  ECO_SCAN_RUN=$(ECO_SCAN_FAULT)/run > $(ECO_SCAN_FAULT)/check.log 2>&1 || check=$$?; \
	grep "^scan-trace: .*FAIL\|^scan-sim: .*FAIL" $(ECO_SCAN_FAULT)/check.log || true; \
	missed=; for spare in $(ECO_FAULT_SPARES); do \
	  grep -q "^scan-trace: .*FAIL.*$$spare" $(ECO_SCAN_FAULT)/check.log || missed="$$missed $$spare"; \
	done; \
	if [ $$check -eq 0 ] || [ -n "$$missed" ]; then \
	  echo "scan-sim: vmul_top fault run FAIL, the check exited $$check and its trace did not name$${missed:- a failure}"; \
	  exit 1; \
	fi; \
	echo "scan-sim: vmul_top fault run PASS, the check failed (exit $$check) and its trace named $(ECO_FAULT_SPARES)"

# Release 1.2: reset check of the changed top, usual and held runs
# The patched RTL's synthesized top runs over the synthesized tile, where
# the new register has its RTL name, u_status_sync.reset_seen.
TOP_ECO_FINAL := $(TOP_ECO_RESULTS)/6_final
TOP_ECO_EDITS := $(TOP_ECO_RESULTS)/metal_edits.txt
TOP_ECO_LAYOUT := $(BUILD)/vmul_top/eco/vmul_top.def
TOP_ECO_NETLIST := $(BUILD)/vmul_top_eco/synth/vmul_top.v
TOP_ECO_CHECKS := $(CHECKS)/vmul_top_eco
TOP_ECO_HELD_PROBES := $(TOP_PROBES) u_status_sync.reset_flag
TOP_ECO_RUNS := final final_held synth synth_held

.PHONY: vmul_top-eco-xcheck vmul_top-eco-xcheck-fault

# Judge level $(1) on runs $(2), each a folder $(3)RUN
define xcheck_runs_verdict
	@failed=""; for run in $(2); do grep -qx PASS $(3)$$run/verdict 2>/dev/null || failed="$$failed $$run"; done; \
	if [ -n "$$failed" ]; then echo "xcheck: $(1) FAIL in$$failed, $$(echo $$failed | wc -w) of $(words $(2)) runs"; exit 1; fi; \
	echo "xcheck: $(1) PASS in $(words $(2)) runs ($(2))"
endef

vmul_top-eco-xcheck: $(SIM_CELLS) $(TOP_ECO_LAYOUT) $(TILE_FINAL).def $(TOP_ECO_NETLIST) $(TILE_NETLIST)
	@mkdir -p $(addprefix $(TOP_ECO_CHECKS)/xcheck_,$(TOP_ECO_RUNS))
	@echo "xcheck: vmul_top, the usual runs leave out u_status_sync.reset_flag and the spare flops that the change takes, because their clear follows the request from pclk, which is unknown until presetn acts"
	@echo "xcheck: vmul_top, the held runs keep rst_n low until that request has crossed and probe them"
	@$(call xcheck_probes,vmul_top,$(TOP_PROBES),$(TOP_ECO_FINAL).v,$(TOP_ECO_CHECKS)/xcheck_final,--edits $(TOP_ECO_EDITS))
	@$(call xcheck_probes,vmul_top,$(TOP_ECO_HELD_PROBES),$(TOP_ECO_FINAL).v,$(TOP_ECO_CHECKS)/xcheck_final_held,--edits $(TOP_ECO_EDITS) --probe-taken)
	@$(call xcheck_probes,vmul_top,$(TOP_PROBES),$(TOP_ECO_NETLIST),$(TOP_ECO_CHECKS)/xcheck_synth)
	@$(call xcheck_probes,vmul_top,$(TOP_ECO_HELD_PROBES) u_status_sync.reset_seen,$(TOP_ECO_NETLIST),$(TOP_ECO_CHECKS)/xcheck_synth_held)
	$(call xcheck,vmul_top,$(TOP_ECO_FINAL).v $(TILE_FINAL).v,$(TOP_ECO_CHECKS)/xcheck_final,top,)
	$(call xcheck,vmul_top,$(TOP_ECO_FINAL).v $(TILE_FINAL).v,$(TOP_ECO_CHECKS)/xcheck_final_held,top,+hold_rst_n)
	$(call xcheck,vmul_top,$(TOP_ECO_NETLIST) $(TILE_NETLIST),$(TOP_ECO_CHECKS)/xcheck_synth,top,)
	$(call xcheck,vmul_top,$(TOP_ECO_NETLIST) $(TILE_NETLIST),$(TOP_ECO_CHECKS)/xcheck_synth_held,top,+hold_rst_n)
	$(call xcheck_runs_verdict,vmul_top,$(TOP_ECO_RUNS),$(TOP_ECO_CHECKS)/xcheck_)

# Run the held run's probes after the usual short reset, which must fail
vmul_top-eco-xcheck-fault: $(SIM_CELLS) $(TOP_ECO_LAYOUT) $(TILE_FINAL).def
	@mkdir -p $(TOP_ECO_CHECKS)/xcheck_fault
	@$(call xcheck_probes,vmul_top,$(TOP_ECO_HELD_PROBES),$(TOP_ECO_FINAL).v,$(TOP_ECO_CHECKS)/xcheck_fault,--edits $(TOP_ECO_EDITS) --probe-taken)
	$(call xcheck,vmul_top,$(TOP_ECO_FINAL).v $(TILE_FINAL).v,$(TOP_ECO_CHECKS)/xcheck_fault,top,)
	$(call xcheck_runs_verdict,vmul_top,fault,$(TOP_ECO_CHECKS)/xcheck_)
