# Trial metal-only changes

# Each level's change runs on a copy of its released final database, as a
# flow variant of its own, and sign-off judges it against the released
# DEF with the [frozen] table of the level's trial configuration.
METAL_VARIANT := metal_trial
METAL_LEVELS := vmul_tile vmul_top
vmul_tile_METAL_EDITS := flow/metal/vmul_tile.txt
vmul_top_METAL_EDITS := flow/metal/vmul_top.txt

# Folder of the changed layout that sign-off reads
# The tile signs off its exported layout and the top the flow's own final
# files, which hold the tiles' layout merged.
vmul_tile_METAL_SIGNED = $(BUILD)/vmul_tile/$(METAL_VARIANT)
vmul_top_METAL_SIGNED = $(BUILD)/vmul_top/pnr/results/asap7/vmul_top/$(METAL_VARIANT)

define metal_rules
$(1)_METAL_RESULTS := $$(abspath $$($(1)_RESULTS)/../$(METAL_VARIANT))
$(1)_METAL_LAYOUT := $(BUILD)/$(1)/$(METAL_VARIANT)/$$($(1)_TOP)

.PHONY: $(1)-metal-trial $(1)-metal-trial-signoff

$(BUILD)/$(1)/digests/metal_trial.sum: $(BUILD)/$(1)/digests/finish.sum FORCE
	$$(call digest,$(BUILD)/$(1)/digests/finish.sum $$($(1)_METAL_EDITS) flow/metal/change.tcl \
	  flow/metal/slack.tcl flow/scripts/export_stage.tcl)

# Apply the edits, write the GDS and the layout for sign-off, and time the
# rewired pins before and after
$$($(1)_METAL_LAYOUT).def: $(BUILD)/$(1)/digests/metal_trial.sum $$($(1)_FINAL).def
	@mkdir -p $$(@D) $$($(1)_METAL_RESULTS)
	cp $$($(1)_RESULTS)/6_final.odb $$($(1)_METAL_RESULTS)/6_release.odb
	cp $$($(1)_RESULTS)/6_final.sdc $$($(1)_METAL_RESULTS)/6_release.sdc
	cp $$($(1)_RESULTS)/6_final.sdc $$($(1)_METAL_RESULTS)/6_final.sdc
	$$(call pnr_script,$(1),flow/metal/change.tcl,metal_change,FLOW_VARIANT=$(METAL_VARIANT) METAL_EDITS=$$(abspath $$($(1)_METAL_EDITS)))
	@grep -h "^metal:" $(BUILD)/$(1)/logs/metal_change.log
	$$(call pnr_recipe,$(1),FLOW_VARIANT=$(METAL_VARIANT) do-gds,metal_gds)
	$$(call pnr_script,$(1),flow/scripts/export_stage.tcl,metal_export,FLOW_VARIANT=$(METAL_VARIANT) EXPORT_ODB=6_final.odb EXPORT_SDC=6_final.sdc EXPORT_ROUTED=1 EXPORT_BASE=$$(abspath $$($(1)_METAL_LAYOUT)))
	cp $$($(1)_METAL_RESULTS)/6_final.gds $$($(1)_METAL_LAYOUT).gds
	@cat $$($(1)_METAL_LAYOUT).summary
	$$(call pnr_script,$(1),flow/metal/slack.tcl,metal_slack_before,METAL_EDITS=$$(abspath $$($(1)_METAL_EDITS)) METAL_SPEF=$$(abspath $$($(1)_FINAL).spef))
	$$(call pnr_script,$(1),flow/metal/slack.tcl,metal_slack_after,FLOW_VARIANT=$(METAL_VARIANT) METAL_EDITS=$$(abspath $$($(1)_METAL_EDITS)) METAL_SPEF=$$(abspath $$($(1)_METAL_LAYOUT)).spef)
	@grep -h "^metal:" $(BUILD)/$(1)/logs/metal_slack_before.log $(BUILD)/$(1)/logs/metal_slack_after.log

$(1)-metal-trial: $$($(1)_METAL_LAYOUT).def

# Whole sign-off of the changed level
$(1)-metal-trial-signoff: $$($(1)_METAL_LAYOUT).def
	signoff run signoff/$(1)_metal_trial.toml -D layout=$$($(1)_METAL_SIGNED) -j $$(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/$(1)_$(METAL_VARIANT) $$(SIGNOFF_ARGS)
endef

$(foreach level,$(METAL_LEVELS),$(eval $(call metal_rules,$(level))))
