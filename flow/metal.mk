# Trial metal-only change of the tile

# The change runs on a copy of the tile's released final database, as a
# flow variant of its own, and sign-off judges it against the released
# DEF with the [frozen] table of its configuration.
METAL_VARIANT := metal_trial
METAL_EDITS := flow/tile/metal_trial.txt
METAL_RESULTS := $(abspath $(BUILD)/vmul_tile/pnr)/results/asap7/vmul_tile/$(METAL_VARIANT)
METAL_LAYOUT := $(BUILD)/vmul_tile/$(METAL_VARIANT)
METAL_SIGNOFF := $(BUILD)/signoff/vmul_tile_$(METAL_VARIANT)

.PHONY: vmul_tile-metal-trial vmul_tile-metal-trial-signoff

$(BUILD)/vmul_tile/digests/metal_trial.sum: $(BUILD)/vmul_tile/digests/finish.sum FORCE
	$(call digest,$(BUILD)/vmul_tile/digests/finish.sum $(METAL_EDITS) flow/scripts/metal_change.tcl flow/scripts/metal_slack.tcl flow/scripts/export_stage.tcl)

# Apply the edits, then write the GDS and the layout for sign-off
$(METAL_LAYOUT)/vmul_tile.def: $(BUILD)/vmul_tile/digests/metal_trial.sum $(vmul_tile_FINAL).def
	@mkdir -p $(@D) $(METAL_RESULTS)
	cp $(vmul_tile_RESULTS)/6_final.odb $(METAL_RESULTS)/6_release.odb
	cp $(vmul_tile_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_release.sdc
	cp $(vmul_tile_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_final.sdc
	$(call pnr_script,vmul_tile,flow/scripts/metal_change.tcl,metal_change,FLOW_VARIANT=$(METAL_VARIANT) METAL_EDITS=$(abspath $(METAL_EDITS)))
	@grep -h "^metal:" $(BUILD)/vmul_tile/logs/metal_change.log
	$(call pnr_recipe,vmul_tile,FLOW_VARIANT=$(METAL_VARIANT) do-gds,metal_gds)
	$(call pnr_script,vmul_tile,flow/scripts/export_stage.tcl,metal_export,FLOW_VARIANT=$(METAL_VARIANT) EXPORT_ODB=6_final.odb EXPORT_SDC=6_final.sdc EXPORT_ROUTED=1 EXPORT_BASE=$(abspath $(METAL_LAYOUT)/vmul_tile))
	cp $(METAL_RESULTS)/6_final.gds $(METAL_LAYOUT)/vmul_tile.gds
	@cat $(METAL_LAYOUT)/vmul_tile.summary
	$(call pnr_script,vmul_tile,flow/scripts/metal_slack.tcl,metal_slack_before,METAL_EDITS=$(abspath $(METAL_EDITS)) METAL_SPEF=$(abspath $(vmul_tile_FINAL).spef))
	$(call pnr_script,vmul_tile,flow/scripts/metal_slack.tcl,metal_slack_after,FLOW_VARIANT=$(METAL_VARIANT) METAL_EDITS=$(abspath $(METAL_EDITS)) METAL_SPEF=$(abspath $(METAL_LAYOUT)/vmul_tile.spef))
	@grep -h "^metal:" $(BUILD)/vmul_tile/logs/metal_slack_before.log $(BUILD)/vmul_tile/logs/metal_slack_after.log

vmul_tile-metal-trial: $(METAL_LAYOUT)/vmul_tile.def

# Whole sign-off of the changed tile
vmul_tile-metal-trial-signoff: $(METAL_LAYOUT)/vmul_tile.def
	signoff run signoff/vmul_tile_metal_trial.toml -D layout=$(METAL_LAYOUT) -j $(SIGNOFF_JOBS) --out $(METAL_SIGNOFF) $(SIGNOFF_ARGS)
