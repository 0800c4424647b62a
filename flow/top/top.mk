# Cluster top build rules

# Add the top level over the tiles' abstract and timing views
# The top works on its own copy of the tile's views, taken whenever their
# content or the tile's final database changes, so that views rewritten
# during a run of the top never mix with those it started on. The
# abstract is written anew from that database with the pins' own detail.
TILE_VIEWS := $(BUILD)/vmul_top/tile_views
TILE_VIEW_NAMES := vmul_tile_SS.lib vmul_tile_TT.lib vmul_tile_FF.lib vmul_tile.gds
TILE_VIEW_FILES := $(addprefix $(TILE_VIEWS)/,vmul_tile.lef vmul_tile_SS.lib vmul_tile_FF.lib)
TILE_DB := $(call pnr_results,vmul_tile)/6_final.odb
LEVELS += vmul_top
vmul_top_TOP := vmul_top
vmul_top_DESIGN := design.json
vmul_top_SDC := constraints/vmul_top.sdc
vmul_top_CONFIG := flow/top/config.mk
vmul_top_SIGNOFF := signoff/vmul_top.toml
vmul_top_FLOW_FILES := $(wildcard flow/top/*.tcl flow/scripts/*.tcl) flow/spares.mk $(TILE_VIEW_FILES)
vmul_top_RESETS := rst_n presetn
vmul_top_KEEP_MODULES :=
vmul_top_BLACKBOXES := vmul_tile
vmul_top_BLOCK_LIBS := $(TILE_VIEWS)/vmul_tile_SS.lib
vmul_top_VIEWS_STAGE := 6_final
vmul_top_VIEWS_INPUTS := $(addprefix $(TILE_VIEWS)/,vmul_tile_SS.lib vmul_tile_TT.lib vmul_tile_FF.lib)
vmul_top_ROUTE_FILES := tools/routed_repair.tcl tools/port_balance.tcl tools/effort.tcl flow/top/tile_clear.tcl

# Copy the tile's views when their content changes
$(BUILD)/vmul_top/digests/tile_views.sum: FORCE
	@test -f $(TILE_DB) || { echo "top: no tile database $(TILE_DB)"; exit 1; }
	$(call digest,$(wildcard $(addprefix $(BUILD)/vmul_tile/views/,$(TILE_VIEW_NAMES))) $(TILE_DB) tools/tile_abstract.tcl)

$(TILE_VIEW_FILES) &: $(BUILD)/vmul_top/digests/tile_views.sum
	@mkdir -p $(TILE_VIEWS) $(BUILD)/vmul_top/logs
	cp $(wildcard $(addprefix $(BUILD)/vmul_tile/views/,$(TILE_VIEW_NAMES))) $(TILE_VIEWS)/
	$(call pnr_script,vmul_top,tools/tile_abstract.tcl,tile_abstract,TILE_DB=$(TILE_DB) TILE_LEF=$(abspath $(TILE_VIEWS)/vmul_tile.lef))

# Time the tiles at the corner of each of the top's views
# The layout flow loads the tile's SS view alone outside its corner list.
vmul_top_VIEWS_ARGS = ADDITIONAL_LIBS=$(abspath $(TILE_VIEWS))/vmul_tile_$(1).lib

$(BUILD)/vmul_top/digests/synth.sum: $(TILE_VIEW_FILES)
$(BUILD)/vmul_top/digests/floorplan.sum: $(TILE_VIEW_FILES)

# Write the bump feed points, committed as sign-off's power sources
TOP_FLOORPLAN := $(call pnr_results,vmul_top)/2_floorplan.odb
.PHONY: vmul_top-bumps
vmul_top-bumps: $(TOP_FLOORPLAN)
	$(call pnr_script,vmul_top,scripts/bump_sources.tcl,bumps,BUMP_DB=$(TOP_FLOORPLAN) BUMP_OUT=$(abspath signoff/vmul_top.bumps.toml))
	@grep -h "^bump_sources:" $(BUILD)/vmul_top/logs/bumps.log

TOP_IR := $(BUILD)/vmul_top/ir

# Estimate the top's static drop on its routed layout
# A tile's power is sign-off's figure from the tile's own run where that
# run measured it; the top's own cells are estimated without vectors.
# The tile's whole run stays in sign-off's own folder, where the top's
# levels check looks for it.
TILE_SIGNOFF ?= $(BUILD)/signoff/vmul_tile
TILE_SIGNOFF_MW = $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
  $(TILE_SIGNOFF)/report.json 2>/dev/null)
.PHONY: vmul_top-ir
vmul_top-ir: $(call pnr_results,vmul_top)/6_final.odb signoff/vmul_top.bumps.toml
	@test -n "$(TILE_SIGNOFF_MW)" || { echo "ir: no power figure in $(TILE_SIGNOFF)/report.json"; exit 1; }
	$(call pnr_script,vmul_top,scripts/ir_estimate.tcl,ir_estimate,POWER_DB=$< \
	  POWER_SDC=$(abspath constraints/vmul_top.sdc) POWER_BLOCK_LIBS=$(abspath $(TILE_VIEWS)/vmul_tile_SS.lib) \
	  POWER_TOGGLE='opnd_a[*] opnd_b[*] opnd_c[*]' POWER_HIGH='iss_valid rst_n presetn' \
	  POWER_LOW='iss_op[*] iss_fwd_en[*] apb_* scan_*' \
	  IR_SOURCES=$(abspath signoff/vmul_top.bumps.toml) IR_TILE_POWER_MW=$(TILE_SIGNOFF_MW) \
	  IR_LIMIT_PCT=$$(sed -n 's/^ir_drop_pct = //p' signoff/vmul_top.limits.toml) IR_OUT=$(abspath $(TOP_IR)))
	@grep -h "^ir_estimate:\|^virus_power:" $(BUILD)/vmul_top/logs/ir_estimate.log

# Add both levels' drops per rail at 1.25 times power
# Each level's map is sign-off's where its whole run measured power and
# drop, else the top's map is the estimate above. A map carries its own
# level's power-virus power, so each is scaled by 1.25 alone.
TOP_SIGNOFF ?= $(BUILD)/signoff/vmul_top
TOP_SIGNOFF_MW = $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
  $(TOP_SIGNOFF)/report.json 2>/dev/null)
# The maps go to the build folder, or to doc/ with the run's name given
IR_PICTURES ?= $(BUILD)/ir_sum
IR_SUM_RUN ?=
.PHONY: ir-sum
ir-sum: scripts/ir_sum.py
	@if [ -n "$(TOP_SIGNOFF_MW)" ] && [ -f $(TOP_SIGNOFF)/ir/VDD.voltage.csv ]; then \
	  top=$(TOP_SIGNOFF)/ir; power=$(TOP_SIGNOFF_MW); echo "ir_sum: the top's map and power from $(TOP_SIGNOFF)"; \
	else \
	  top=$(TOP_IR); power=$$(sed -n 's/^ir_estimate: tiles .* cluster \([0-9.]*\) mW/\1/p' $(BUILD)/vmul_top/logs/ir_estimate.log); \
	  echo "ir_sum: the top's map and power from the estimate"; \
	fi; \
	test -n "$$power" || { echo "ir_sum: no power for the top's map"; exit 1; }; \
	python3 scripts/ir_sum.py --top $$top --tile $(TILE_SIGNOFF)/ir --top-map-mw $$power --top-mw $$power \
	  --tile-map-mw $(TILE_SIGNOFF_MW) --tile-mw $(TILE_SIGNOFF_MW) --pictures $(IR_PICTURES) --run "$(IR_SUM_RUN)"

# Name the hot spots of both levels' power-virus maps
# From each level's whole sign-off run, with the instance power that run
# measured. The pictures go to the build folder, or to doc/ with the
# run's name given in HOT_SPOTS_RUN.
HOT_SPOTS_RUN ?=
HOT_SPOTS_OUT = $(if $(HOT_SPOTS_RUN),doc,$(BUILD)/hot_spots)
.PHONY: hot-spots
hot-spots: scripts/hot_spots.py scripts/hot_spot_units.toml
	@mkdir -p $(HOT_SPOTS_OUT)
	python3 scripts/hot_spots.py --maps $(TILE_SIGNOFF)/ir --def $(BUILD)/vmul_tile/final/vmul_tile.def \
	  --power $(TILE_SIGNOFF)/power/instances.tsv --run "$(HOT_SPOTS_RUN)" \
	  --picture $(HOT_SPOTS_OUT)/ir_hotspots_tile.png
	python3 scripts/hot_spots.py --maps $(TOP_SIGNOFF)/ir --def $(BUILD)/vmul_top/final/vmul_top.def \
	  --power $(TOP_SIGNOFF)/power/instances.tsv --lef $(TILE_VIEWS)/vmul_tile.lef --run "$(HOT_SPOTS_RUN)" \
	  --picture $(HOT_SPOTS_OUT)/ir_hotspots_top.png

# Check the floorplan and scan of both levels
# The spare cells are checked on the final layouts, whose clock pins are
# on the clock trees.
.PHONY: check-floorplan check-floorplan-fault vt-share
check-floorplan: $(BUILD)/vmul_tile/place/vmul_tile.def $(BUILD)/vmul_top/place/vmul_top.def \
  $(BUILD)/vmul_tile/final/vmul_tile.def $(BUILD)/vmul_top/final/vmul_top.def
	scripts/check_floorplan --tile-def $(BUILD)/vmul_tile/place/vmul_tile.def \
	  --top-def $(BUILD)/vmul_top/place/vmul_top.def --tile-lef $(TILE_VIEWS)/vmul_tile.lef \
	  --tile-final-def $(BUILD)/vmul_tile/final/vmul_tile.def --top-final-def $(BUILD)/vmul_top/final/vmul_top.def

# Check the placed levels alone, as continuous integration does
# The spare cells' clock pins are then on the clock ports' nets.
.PHONY: check-floorplan-placed
check-floorplan-placed: $(BUILD)/vmul_tile/place/vmul_tile.def $(BUILD)/vmul_top/place/vmul_top.def
	scripts/check_floorplan --tile-def $(BUILD)/vmul_tile/place/vmul_tile.def \
	  --top-def $(BUILD)/vmul_top/place/vmul_top.def --tile-lef $(TILE_VIEWS)/vmul_tile.lef

# Connect a spare cell in a copy of the final tile, which must fail
# One spare output joins a functional net and one spare input moves off
# its tie onto another, and the check must name both pins.
check-floorplan-fault: $(BUILD)/vmul_tile/place/vmul_tile.def $(BUILD)/vmul_tile/final/vmul_tile.def
	python3 tests/floorplan/spare_fault.py --final-def $(BUILD)/vmul_tile/final/vmul_tile.def \
	  --placed-def $(BUILD)/vmul_tile/place/vmul_tile.def --tile-lef $(TILE_VIEWS)/vmul_tile.lef \
	  --out $(BUILD)/checks/vmul_tile/spare_fault

# Report the threshold mix and utilization of both levels
vt-share: $(BUILD)/vmul_tile/place/vmul_tile.def $(BUILD)/vmul_top/place/vmul_top.def
	scripts/vt_share $^ --lef $(TILE_VIEWS)/vmul_tile.lef

# Time the cluster flat over the tiles' netlists and parasitics
# Each mode is timed in a session of its own, setup at SS and hold at SS
# and FF, with every tile's parasitics read under its instance. The
# target fails when a worst slack is below zero or a staging-to-tile path
# fails.
TOP_RESULTS := $(call pnr_results,vmul_top)
FLAT_OUT := $(BUILD)/vmul_top/flat
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_TILE_NETLIST ?= $(abspath $(BUILD)/vmul_tile/final/vmul_tile.v)
FLAT_TILE_SPEF_SLOW ?= $(abspath $(BUILD)/vmul_tile/final/vmul_tile.spef)
FLAT_TILE_SPEF_FAST ?= $(abspath $(BUILD)/vmul_tile/final/vmul_tile.spef)
FLAT_SCRIPT ?= scripts/flat_timing.tcl
flat_args = FLAT_MODE=$(1) FLAT_OUT=$(abspath $(2)) FLAT_SDC=$(abspath $(3)) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  FLAT_TILE_SPEF_SLOW=$(FLAT_TILE_SPEF_SLOW) FLAT_TILE_SPEF_FAST=$(FLAT_TILE_SPEF_FAST)
.PHONY: flat-timing flat-timing-fault
flat-timing: $(FLAT_SCRIPT)
	$(call pnr_script,vmul_top,$(FLAT_SCRIPT),flat_func,$(call flat_args,func,$(FLAT_OUT),constraints/vmul_top.sdc))
	$(call pnr_script,vmul_top,$(FLAT_SCRIPT),flat_shift,$(call flat_args,shift,$(FLAT_OUT),constraints/vmul_top.sdc))
	@cat $(FLAT_OUT)/func.summary.txt $(FLAT_OUT)/shift.summary.txt
	@grep -h "^flat_timing: PASS" $(BUILD)/vmul_top/logs/flat_func.log $(BUILD)/vmul_top/logs/flat_shift.log

# Time the cluster flat on a fault copy of the top's constraints, which
# must fail
# The copy raises clk's setup margin from 28 to 228 ps and its hold margin
# from 8 to 108 ps, more than the slack of every figure but shift's setup.
# The target passes only when the check fails in both modes and names
# every figure that FLAT_FAULT_NAMES lists for the mode.
FLAT_FAULT_OUT ?= $(BUILD)/vmul_top/flat_fault
FLAT_FAULT_SDC = $(FLAT_FAULT_OUT)/vmul_top_margin_fault.sdc
FLAT_FAULT_NAMES := \
  func:"func setup slow wns_ps" func:"func hold slow wns_ps" func:"func hold fast wns_ps" \
  func:"func setup slow register_to_register_wns_ps" func:"func hold slow register_to_register_wns_ps" \
  func:"func hold fast register_to_register_wns_ps" func:"func stage_to_tile setup slow failing" \
  func:"func stage_to_tile hold slow failing" func:"func stage_to_tile hold fast failing" \
  shift:"shift hold slow wns_ps" shift:"shift hold fast wns_ps" \
  shift:"shift hold slow register_to_register_wns_ps" shift:"shift hold fast register_to_register_wns_ps" \
  shift:"shift stage_to_tile hold slow failing" shift:"shift stage_to_tile hold fast failing"
flat-timing-fault: $(FLAT_SCRIPT) constraints/vmul_top.sdc
	@mkdir -p $(FLAT_FAULT_OUT) $(BUILD)/vmul_top/logs
	@printf '%s\n' "# Fault copy of the top's constraints for flat timing, written by make flat-timing-fault" \
	  "source $(abspath constraints/vmul_top.sdc)" \
	  "set_clock_uncertainty -setup 228 [get_clocks clk]" \
	  "set_clock_uncertainty -hold 108 [get_clocks clk]" > $(FLAT_FAULT_SDC)
	@for mode in func shift; do \
	  log=$(BUILD)/vmul_top/logs/flat_fault_$$mode.log; \
	  echo "layout: vmul_top flat_timing.tcl on the fault copy, $$mode"; \
	  if $(call pnr_make,vmul_top) run RUN_SCRIPT=$(abspath $(FLAT_SCRIPT)) RUN_LOG_NAME_STEM=flat_fault_$$mode \
	    $(call flat_args,$$mode,$(FLAT_FAULT_OUT),$(FLAT_FAULT_SDC)) > $$log 2>&1; then \
	    echo "flat timing fault: FAIL, $$mode passed on the fault copy"; exit 1; \
	  fi; \
	  grep "^flat_timing: FAIL" $$log || { echo "flat timing fault: FAIL, $$mode failed without a check's line"; \
	    tail -20 $$log; exit 1; }; \
	done
	@status=0; count=0; for entry in $(FLAT_FAULT_NAMES); do \
	  mode=$${entry%%:*}; name=$${entry#*:}; count=$$((count + 1)); \
	  grep -q "^flat_timing: FAIL, $$name" $(BUILD)/vmul_top/logs/flat_fault_$$mode.log \
	    || { echo "flat timing fault: FAIL, $$mode did not name $$name"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "flat timing fault: PASS, both modes failed on the fault copy and named all $$count listed figures"

# Draw the layout pictures of both levels from their GDS
# The cluster shows its tiles as labelled blocks and its own wires on M7,
# and the tile its own wires on M6, where the reserved bands lie.
.PHONY: pictures
pictures:
	PICTURE_GDS=$(TOP_RESULTS)/6_final.gds PICTURE_OUT=doc/vmul_top_layout.png PICTURE_WIDTH=900 \
	  PICTURE_LAYERS="M7" PICTURE_BLOCKS=vmul_tile \
	  PICTURE_LABELS="lane 0,lane 1,lane 2,lane 3,lane 4,lane 5,lane 6,lane 7" klayout -zz -r scripts/layout_picture.py
	PICTURE_GDS=$(BUILD)/vmul_tile/views/vmul_tile.gds PICTURE_OUT=doc/vmul_tile_layout.png PICTURE_WIDTH=600 \
	  PICTURE_LAYERS="M6" klayout -zz -r scripts/layout_picture.py

# Count the top's hold buffers by endpoint class
# HOLD_STAGE names the database, 4_cts by default.
HOLD_STAGE ?= 4_cts
.PHONY: vmul_top-hold-buffers
vmul_top-hold-buffers:
	$(call pnr_script,vmul_top,scripts/hold_buffers.tcl,hold_buffers_$(HOLD_STAGE),HOLD_DB=$(TOP_RESULTS)/$(HOLD_STAGE).odb \
	  HOLD_OUT=$(abspath $(BUILD)/vmul_top/hold_buffers_$(HOLD_STAGE).tsv))
	@grep -h "^hold_buffers:" $(BUILD)/vmul_top/logs/hold_buffers_$(HOLD_STAGE).log

# Release 1.2: floorplan and scan check of the changed top
# The change moves no cell, so the floorplan items read the released
# placed DEF. The chains, the spare cells and the edit list's pins are
# judged on the changed final DEF, with the spares that the list uses
# held to the list.
TOP_ECO_LAYOUT := $(BUILD)/vmul_top/eco/vmul_top.def
TOP_ECO_EDITS := $(abspath $(call pnr_results,vmul_top)/../eco)/metal_edits.txt
.PHONY: check-floorplan-eco check-floorplan-eco-fault
check-floorplan-eco: $(BUILD)/vmul_tile/place/vmul_tile.def $(BUILD)/vmul_top/place/vmul_top.def \
  $(BUILD)/vmul_tile/final/vmul_tile.def $(TOP_ECO_LAYOUT)
	scripts/check_floorplan --tile-def $(BUILD)/vmul_tile/place/vmul_tile.def \
	  --top-def $(BUILD)/vmul_top/place/vmul_top.def --tile-lef $(TILE_VIEWS)/vmul_tile.lef \
	  --tile-final-def $(BUILD)/vmul_tile/final/vmul_tile.def --top-final-def $(TOP_ECO_LAYOUT) \
	  --top-scan-def $(TOP_ECO_LAYOUT) --top-metal-edits $(TOP_ECO_EDITS)

# Change a copy of the changed top against its edit list, which must fail
# One listed spare input goes back to its tie and an unused spare flop is
# spliced into a chain, and the check must name the pin and the flop.
check-floorplan-eco-fault: $(BUILD)/vmul_tile/place/vmul_tile.def $(BUILD)/vmul_top/place/vmul_top.def \
  $(BUILD)/vmul_tile/final/vmul_tile.def $(TOP_ECO_LAYOUT)
	python3 tests/floorplan/eco_fault.py --final-def $(TOP_ECO_LAYOUT) --edits $(TOP_ECO_EDITS) \
	  --out $(BUILD)/checks/vmul_top/eco_floorplan_fault \
	  --check-args --tile-def $(BUILD)/vmul_tile/place/vmul_tile.def --top-def $(BUILD)/vmul_top/place/vmul_top.def \
	  --tile-lef $(TILE_VIEWS)/vmul_tile.lef --tile-final-def $(BUILD)/vmul_tile/final/vmul_tile.def
