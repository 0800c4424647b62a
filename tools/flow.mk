# Tool rules

# Tool versions and places
SYNTH_EXE := /usr/local/bin/gatesyn
PNR_EXE := /usr/local/bin/laypnr
EQUIV_EXE := /usr/local/bin/eqcheck

# Synthesis of level $(1)
# The slow corner's threshold mix is checked at the end of the script.
define synth_recipe
	@mkdir -p $(BUILD)/$(1)/synth $(BUILD)/$(1)/logs
	@echo "synth: $(1)"
	@FLOW_HOME=$(FLOW_HOME) SYNTH_THREADS=$(THREADS) SYNTH_SDC_MODE=func \
	SYNTH_SLVT_MAX_PCT=$(SLVT_MAX_PCT) SYNTH_KEEP_MODULES='$($(1)_KEEP_MODULES)' \
	SYNTH_RESETS='$($(1)_RESETS)' SYNTH_BLACKBOXES='$($(1)_BLACKBOXES)' \
	SYNTH_BLOCK_LIBS='$($(1)_BLOCK_LIBS)' \
	$(SYNTH_EXE) tools/synth.tcl $($(1)_TOP) $(BUILD)/$(1)/synth $($(1)_SDC) $($(1)_RTL) \
	  > $(BUILD)/$(1)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@grep -h "^synth:\|FLOW-040" $(BUILD)/$(1)/logs/synth.log
endef

# Stock layout flow of level $(1), run on the layout tool
# The platform sets DONT_USE_CELLS itself, so the level's list only holds
# when given on the command line.
pnr_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $($(1)_CONFIG)) WORK_HOME=$(abspath $(BUILD)/$(1)/pnr) \
  OPENROAD_EXE=$(PNR_EXE) PNR_TOOL=laypnr NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$$(LEVEL_DONT_USE)' SKIP_REPORT_METRICS=1 SLVT_MAX_PCT=$(SLVT_MAX_PCT) $($(1)_PNR_ARGS)

# Tree skew bound of the top
# laypnr's tree builder spends skew on setup unless -max_skew bounds it,
# and at the top that cost 2,879 hold buffers at FF.
vmul_top_PNR_ARGS := CTS_ARGS='-max_skew 30'

pnr_results = $(abspath $(BUILD)/$(1)/pnr)/results/asap7/$($(1)_TOP)/base

# Steps $(2) of level $(1)
define pnr_recipe
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "layout: $(1) $(2)"
	@$(call pnr_make,$(1)) $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	  || { grep -h -B2 -A8 "ERROR\|Error" $(BUILD)/$(1)/logs/$(3).log | tail -40; exit 1; }
endef

# A script of ours in the layout tool, with the flow's settings
define pnr_script
	@echo "layout: $(1) $(notdir $(2))"
	@mkdir -p $(BUILD)/$(1)/logs
	@$(call pnr_make,$(1)) run RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(3) $(4) \
	  > $(BUILD)/$(1)/logs/$(3).log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

# Equivalence of netlist $(2) of level $(1) against its RTL
# The checker refuses links and inputs in its own folder, so the job runs
# in the real build folder with its inputs one folder below. Scan is held
# off and the scan outputs are compared on neither side.
define equiv_recipe
	@rm -rf $(BUILD)/$(1)/equiv && mkdir -p $(BUILD)/$(1)/equiv/in
	@echo "equivalence: $(1) $(2)"
	@$(SYNTH_EXE) ref --top $($(1)_TOP) --remove-port scan_out --threads $(THREADS) \
	  $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --findings $(BUILD)/$(1)/equiv/in/ref.found -o $(BUILD)/$(1)/equiv/in/ref.v $($(1)_RTL) \
	  > $(BUILD)/$(1)/logs/equiv_ref.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/equiv_ref.log; exit 1; }
	@python3 tools/equiv_job.py --netlist $(2) --top $($(1)_TOP) --folder $(BUILD)/$(1)/equiv \
	  --stages $(abspath $(BUILD)/$(1)/synth/stages) --threads $(THREADS) --libs $(EQUIV_LIBS)
	@cd $$(realpath $(BUILD)/$(1)/equiv) && status=0 && $(EQUIV_EXE) --config job.yaml \
	  > $(abspath $(BUILD)/$(1)/logs/equiv.log) 2>&1 || status=$$?; \
	  grep -h "Verdict\|Found difference" $(abspath $(BUILD)/$(1)/logs/equiv.log) | tail -3; \
	  if [ $$status -ne 0 ]; then echo "equivalence: $(1) failed with exit $$status"; exit 1; fi
	@echo "equivalence: $(1) proved"
endef

EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
