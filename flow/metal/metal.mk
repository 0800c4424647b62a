# Metal-only changes

# Each change runs on a copy of its level's released final database, as a
# flow variant of its own, and sign-off judges it against the released
# DEF with the [frozen] table of the change's configuration. The trials
# keep the function; eco is release 1.2 of the top.
METAL_CHANGES := vmul_tile:metal_trial vmul_top:metal_trial vmul_top:eco
vmul_tile_metal_trial_EDITS := flow/metal/vmul_tile.txt
vmul_top_metal_trial_EDITS := flow/metal/vmul_top.txt
vmul_top_eco_EDITS := flow/metal/vmul_top_eco.txt
vmul_tile_metal_trial_SIGNOFF := signoff/vmul_tile_metal_trial.toml
vmul_top_metal_trial_SIGNOFF := signoff/vmul_top_metal_trial.toml
vmul_top_eco_SIGNOFF := signoff/vmul_top_eco.toml
vmul_tile_metal_trial_TARGET := vmul_tile-metal-trial
vmul_top_metal_trial_TARGET := vmul_top-metal-trial
vmul_top_eco_TARGET := vmul_top-eco

# Folder of the changed layout that sign-off reads
# The tile signs off its exported layout and the top the flow's own final
# files, which hold the tiles' layout merged.
metal_signed = $(if $(filter vmul_tile,$(1)),$(BUILD)/$(1)/$(2),$(call pnr_results,$(1))/../$(2))

# Change $(2) of level $(1)
define metal_rules
$(1)_$(2)_RESULTS := $$(abspath $$($(1)_RESULTS)/../$(2))
$(1)_$(2)_LAYOUT := $(BUILD)/$(1)/$(2)/$$($(1)_TOP)
$(1)_$(2)_ARGS := FLOW_VARIANT=$(2) METAL_EDITS=$$(abspath $$($(1)_$(2)_EDITS))
$(1)_$(2)_SLACK = METAL_EDITS=$$(abspath $$($(1)_$(2)_EDITS)) SDC_MODE=$$(1)

.PHONY: $$($(1)_$(2)_TARGET) $$($(1)_$(2)_TARGET)-signoff

$(BUILD)/$(1)/digests/$(2).sum: $(BUILD)/$(1)/digests/finish.sum FORCE
	$$(call digest,$(BUILD)/$(1)/digests/finish.sum $$($(1)_$(2)_EDITS) flow/metal/change.tcl \
	  flow/metal/slack.tcl flow/scripts/export_stage.tcl)

# Apply the edits, write the GDS and the layout for sign-off, and time the
# rewired pins before and after in both modes
$$($(1)_$(2)_LAYOUT).def: $(BUILD)/$(1)/digests/$(2).sum $$($(1)_FINAL).def
	@mkdir -p $$(@D) $$($(1)_$(2)_RESULTS)
	cp $$($(1)_RESULTS)/6_final.odb $$($(1)_$(2)_RESULTS)/6_release.odb
	cp $$($(1)_RESULTS)/6_final.sdc $$($(1)_$(2)_RESULTS)/6_release.sdc
	cp $$($(1)_RESULTS)/6_final.sdc $$($(1)_$(2)_RESULTS)/6_final.sdc
	$$(call pnr_script,$(1),flow/metal/change.tcl,$(2)_change,$$($(1)_$(2)_ARGS) \
	  METAL_RECORD=$$($(1)_RESULTS)/scan_chains.txt METAL_SPARES=$$($(1)_RESULTS)/spare_cells.txt)
	@grep -h "^metal:" $(BUILD)/$(1)/logs/$(2)_change.log
	$$(call pnr_recipe,$(1),FLOW_VARIANT=$(2) do-gds,$(2)_gds)
	$$(call pnr_script,$(1),flow/scripts/export_stage.tcl,$(2)_export,FLOW_VARIANT=$(2) EXPORT_ODB=6_final.odb EXPORT_SDC=6_final.sdc EXPORT_ROUTED=1 EXPORT_BASE=$$(abspath $$($(1)_$(2)_LAYOUT)))
	cp $$($(1)_$(2)_RESULTS)/6_final.gds $$($(1)_$(2)_LAYOUT).gds
	cp $$($(1)_$(2)_LAYOUT).spef $$($(1)_$(2)_RESULTS)/6_final.spef
	@cat $$($(1)_$(2)_LAYOUT).summary
	$$(call pnr_script,$(1),flow/metal/slack.tcl,$(2)_slack_before_func,$$(call $(1)_$(2)_SLACK,func) METAL_SPEF=$$(abspath $$($(1)_FINAL).spef))
	$$(call pnr_script,$(1),flow/metal/slack.tcl,$(2)_slack_before_shift,$$(call $(1)_$(2)_SLACK,shift) METAL_SPEF=$$(abspath $$($(1)_FINAL).spef))
	$$(call pnr_script,$(1),flow/metal/slack.tcl,$(2)_slack_after_func,$$(call $(1)_$(2)_SLACK,func) FLOW_VARIANT=$(2) METAL_SPEF=$$(abspath $$($(1)_$(2)_LAYOUT)).spef)
	$$(call pnr_script,$(1),flow/metal/slack.tcl,$(2)_slack_after_shift,$$(call $(1)_$(2)_SLACK,shift) FLOW_VARIANT=$(2) METAL_SPEF=$$(abspath $$($(1)_$(2)_LAYOUT)).spef)
	@grep -h "^metal:" $(BUILD)/$(1)/logs/$(2)_slack_*.log

$$($(1)_$(2)_TARGET): $$($(1)_$(2)_LAYOUT).def

# Whole sign-off of the changed level
$$($(1)_$(2)_TARGET)-signoff: $$($(1)_$(2)_LAYOUT).def
	signoff run $$($(1)_$(2)_SIGNOFF) -D layout=$$(call metal_signed,$(1),$(2)) -j $$(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/$(1)_$(2) $$(SIGNOFF_ARGS)
endef

$(foreach change,$(METAL_CHANGES),$(eval $(call metal_rules,$(word 1,$(subst :, ,$(change))),$(word 2,$(subst :, ,$(change))))))

# Patched RTL of release 1.2, synthesized as the released top was
# Sign-off proves the changed layout equal to this netlist and to the
# patched RTL itself.
ECO_RTL := $(patsubst rtl/%,$(BUILD)/eco/rtl/%,$(vmul_top_RTL))
vmul_top_eco_TOP := vmul_top
vmul_top_eco_SDC := $(vmul_top_SDC)
vmul_top_eco_RTL := $(ECO_RTL)
vmul_top_eco_RESETS := $(vmul_top_RESETS)
vmul_top_eco_KEEP_MODULES := $(vmul_top_KEEP_MODULES)
vmul_top_eco_BLACKBOXES := $(vmul_top_BLACKBOXES)
vmul_top_eco_BLOCK_LIBS := $(vmul_top_BLOCK_LIBS)
vmul_top_eco_NETLIST := $(BUILD)/vmul_top_eco/synth/vmul_top.v

.PHONY: vmul_top_eco-synth
$(BUILD)/vmul_top_eco/digests/synth.sum: $(BUILD)/eco/SHA256SUMS $(TILE_VIEW_FILES) FORCE
	$(call digest,$(ECO_RTL) $(vmul_top_SDC) $(vmul_top_BLOCK_LIBS) tools/synth.tcl tools/flow.mk,$(vmul_top_RESETS) $(vmul_top_BLACKBOXES) $(SLVT_MAX_PCT))

$(vmul_top_eco_NETLIST): $(BUILD)/vmul_top_eco/digests/synth.sum
	$(call synth_recipe,vmul_top_eco)

vmul_top_eco-synth: $(vmul_top_eco_NETLIST)

# Hand-off views of release 1.2
# The changed top's own views, one corner a session as for the released
# levels, with its netlist, parasitics, constraints of each mode and the
# spare list marking the taken cells. The tile's hand-off stays 1.1's.
ECO_VIEWS := $(BUILD)/vmul_top/eco_views
ECO_HANDOFF := $(HANDOFF)/vmul_top-1.2
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/vmul_top,.lef _SS.lib _TT.lib _FF.lib)
eco_views_args = $(subst $(abspath $(vmul_top_VIEWS)),$(abspath $(ECO_VIEWS)),$(call views_args,vmul_top,$(1),$(2),$(3))) FLOW_VARIANT=eco
eco_sdc_args = $(subst $(abspath $(BUILD)/vmul_top/views),$(abspath $(ECO_VIEWS)),$(subst $(abspath $(HANDOFF)/vmul_top),$(abspath $(ECO_HANDOFF)),$(call mode_sdc_args,vmul_top,$(1)))) FLOW_VARIANT=eco
ECO_HANDOFF_SOURCES := $(ECO_VIEW_FILES) $(ECO_VIEWS)/vmul_top_SS.spef $(vmul_top_eco_RESULTS)/6_final.gds \
  $(vmul_top_eco_RESULTS)/6_final.v $(vmul_top_eco_RESULTS)/spare_cells.txt $(vmul_top_eco_RESULTS)/scan_chains.txt

.PHONY: vmul_top-eco-views vmul_top-eco-handoff
$(ECO_VIEW_FILES) &: $(vmul_top_eco_LAYOUT).def flow/scripts/write_views.tcl $(vmul_top_VIEWS_INPUTS)
	@mkdir -p $(ECO_VIEWS)
	$(call pnr_script,vmul_top,flow/scripts/write_views.tcl,eco_views_SS,$(call eco_views_args,SS,1,WC))
	$(call pnr_script,vmul_top,flow/scripts/write_views.tcl,eco_views_TT,$(call eco_views_args,TT,0,TC))
	$(call pnr_script,vmul_top,flow/scripts/write_views.tcl,eco_views_FF,$(call eco_views_args,FF,0,BC))
	@grep -h "^views:" $(BUILD)/vmul_top/logs/eco_views_SS.log $(BUILD)/vmul_top/logs/eco_views_TT.log $(BUILD)/vmul_top/logs/eco_views_FF.log

vmul_top-eco-views: $(ECO_VIEW_FILES)

$(ECO_HANDOFF)/SHA256SUMS: $(ECO_VIEW_FILES) $(vmul_top_eco_LAYOUT).def
	@rm -rf $(ECO_HANDOFF) && mkdir -p $(ECO_HANDOFF)
	@for source in $(ECO_HANDOFF_SOURCES); do \
	  name=$$(basename $$source); \
	  case $$name in 6_final.v) name=vmul_top.v ;; 6_final.gds) name=vmul_top.gds ;; *_SS.spef) name=vmul_top.spef ;; esac; \
	  cp $$source $(ECO_HANDOFF)/$$name; \
	done
	$(call pnr_script,vmul_top,scripts/mode_sdc.tcl,eco_handoff_sdc_func,$(call eco_sdc_args,func))
	$(call pnr_script,vmul_top,scripts/mode_sdc.tcl,eco_handoff_sdc_shift,$(call eco_sdc_args,shift))
	@cd $(ECO_HANDOFF) && sha256sum $(vmul_top_HANDOFF_FILES) scan_chains.txt > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@echo "handoff: vmul_top release 1.2, $$(($(words $(vmul_top_HANDOFF_FILES)) + 1)) files in $(ECO_HANDOFF)"

vmul_top-eco-handoff: $(ECO_HANDOFF)/SHA256SUMS

# Own checks of the changed top that the released top's targets make
# Flat timing over the final tile and the threshold mix of its final
# layout. The IR sum reads the top's sign-off folder, where make signoff
# runs the changed top.
.PHONY: vmul_top-eco-flat-timing vmul_top-eco-flat-timing-fault vmul_top-eco-vt-share
vmul_top-eco-flat-timing: $(vmul_top_eco_LAYOUT).def
	$(MAKE) flat-timing FLAT_TOP_NETLIST=$(vmul_top_eco_RESULTS)/6_final.v FLAT_TOP_SPEF=$(vmul_top_eco_RESULTS)/6_final.spef \
	  FLAT_OUT=$(BUILD)/vmul_top/eco_flat

vmul_top-eco-flat-timing-fault: $(vmul_top_eco_LAYOUT).def
	$(MAKE) flat-timing-fault FLAT_TOP_NETLIST=$(vmul_top_eco_RESULTS)/6_final.v \
	  FLAT_TOP_SPEF=$(vmul_top_eco_RESULTS)/6_final.spef FLAT_FAULT_OUT=$(BUILD)/vmul_top/eco_flat_fault

vmul_top-eco-vt-share: $(BUILD)/vmul_tile/place/vmul_tile.def $(vmul_top_eco_LAYOUT).def
	scripts/vt_share $^ --lef $(TILE_VIEWS)/vmul_tile.lef

# Draw release 1.2's change around spare cluster 0
# The wires that the change routed, new or again, are drawn in black over
# the changed top's M2 to M4, in a window of 26 by 20 um at the cluster.
.PHONY: vmul_top-eco-picture
vmul_top-eco-picture: $(vmul_top_eco_LAYOUT).def
	PICTURE_GDS=$(vmul_top_eco_RESULTS)/6_final.gds PICTURE_BEFORE=$(vmul_top_RESULTS)/6_final.gds \
	  PICTURE_OUT=doc/vmul_top_eco_change.png PICTURE_WIDTH=700 PICTURE_LAYERS="M2 M3 M4" \
	  PICTURE_WINDOW="0 78 26 98" klayout -zz -r scripts/layout_picture.py
