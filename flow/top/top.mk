# Cluster top build rules

# Add the top level over the tiles' abstract and timing views
TILE_VIEWS := $(BUILD)/vmul_tile/views
TILE_VIEW_FILES := $(TILE_VIEWS)/vmul_tile.lef $(TILE_VIEWS)/vmul_tile_SS.lib $(TILE_VIEWS)/vmul_tile_FF.lib
LEVELS += vmul_top
vmul_top_TOP := vmul_top
vmul_top_DESIGN := design.json
vmul_top_SDC := constraints/vmul_top.sdc
vmul_top_CONFIG := flow/top/config.mk
vmul_top_SIGNOFF := signoff/vmul_top.toml
vmul_top_FLOW_FILES := $(wildcard flow/top/*.tcl flow/scripts/*.tcl) $(TILE_VIEW_FILES)
vmul_top_RESETS := rst_n presetn
vmul_top_KEEP_MODULES :=
vmul_top_BLACKBOXES := vmul_tile
vmul_top_BLOCK_LIBS := $(TILE_VIEWS)/vmul_tile_SS.lib
vmul_top_VIEWS_STAGE := 3_place

# Make the tile's views before the top reads them
$(TILE_VIEW_FILES) &: $(call pnr_results,vmul_tile)/$(vmul_tile_VIEWS_STAGE).odb
	$(MAKE) --no-print-directory vmul_tile-views

$(BUILD)/vmul_top/synth/vmul_top.v: $(TILE_VIEW_FILES)
$(BUILD)/vmul_top/digests/floorplan.sum: $(TILE_VIEW_FILES)

# Write the bump feed points, committed as sign-off's power sources
TOP_FLOORPLAN := $(call pnr_results,vmul_top)/2_floorplan.odb
.PHONY: vmul_top-bumps
vmul_top-bumps: $(TOP_FLOORPLAN)
	$(call pnr_script,vmul_top,scripts/bump_sources.tcl,bumps,BUMP_DB=$(TOP_FLOORPLAN) BUMP_OUT=$(abspath signoff/vmul_top.bumps.toml))
	@grep -h "^bump_sources:" $(BUILD)/vmul_top/logs/bumps.log

# Estimate one tile's power-virus power from its placed database
TOP_IR := $(BUILD)/vmul_top/ir
$(TOP_IR)/tile_power.txt: $(call pnr_results,vmul_tile)/3_place.odb scripts/virus_power.tcl
	@mkdir -p $(@D)
	$(call pnr_script,vmul_top,scripts/virus_power.tcl,tile_power,POWER_DB=$< \
	  POWER_SDC=$(abspath constraints/vmul_tile.sdc) POWER_OUT=$(abspath $@) \
	  POWER_TOGGLE='in_a[*] in_b[*] in_c[*]' POWER_HIGH='in_valid rst_n' \
	  POWER_LOW='in_ctrl[*] cg_force scan_en scan_in[*]')
	@grep -h "^virus_power:" $(BUILD)/vmul_top/logs/tile_power.log

# Estimate the top's static drop on its trial placement
.PHONY: vmul_top-ir
vmul_top-ir: $(call pnr_results,vmul_top)/3_place.odb $(TOP_IR)/tile_power.txt signoff/vmul_top.bumps.toml
	$(call pnr_script,vmul_top,scripts/ir_estimate.tcl,ir_estimate,POWER_DB=$< \
	  POWER_SDC=$(abspath constraints/vmul_top.sdc) POWER_BLOCK_LIBS=$(abspath $(TILE_VIEWS)/vmul_tile_SS.lib) \
	  POWER_TOGGLE='opnd_a[*] opnd_b[*] opnd_c[*]' POWER_HIGH='iss_valid rst_n presetn' \
	  POWER_LOW='iss_op[*] iss_fwd_en[*] apb_* scan_*' \
	  IR_SOURCES=$(abspath signoff/vmul_top.bumps.toml) IR_TILE_POWER_MW=$$(cat $(TOP_IR)/tile_power.txt) \
	  IR_LIMIT_PCT=$$(sed -n 's/^ir_drop_pct = //p' signoff/vmul_top.limits.toml) IR_OUT=$(abspath $(TOP_IR)))
	@grep -h "^ir_estimate:\|^virus_power:" $(BUILD)/vmul_top/logs/ir_estimate.log

# Check the floorplan and scan of both levels
.PHONY: check-floorplan vt-share
check-floorplan: $(BUILD)/vmul_tile/place/vmul_tile.def $(BUILD)/vmul_top/place/vmul_top.def
	scripts/check_floorplan --tile-def $(BUILD)/vmul_tile/place/vmul_tile.def \
	  --top-def $(BUILD)/vmul_top/place/vmul_top.def --tile-lef $(TILE_VIEWS)/vmul_tile.lef

# Report the threshold mix and utilization of both levels
vt-share: $(BUILD)/vmul_tile/place/vmul_tile.def $(BUILD)/vmul_top/place/vmul_top.def
	scripts/vt_share $^ --lef $(TILE_VIEWS)/vmul_tile.lef
