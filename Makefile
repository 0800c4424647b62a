# Rockjumper-VMUL build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
BUILD := build
THREADS ?= 5
SLVT_MAX_PCT := 35
export FLOW_HOME

include tools/flow.mk

.DEFAULT_GOAL := all

# Lane tile
LEVELS := vmul_tile
vmul_tile_TOP := vmul_tile
vmul_tile_DESIGN := designs/vmul_tile.json
vmul_tile_SDC := constraints/vmul_tile.sdc
vmul_tile_CONFIG := flow/tile/config.mk
vmul_tile_SIGNOFF := signoff/vmul_tile.toml
vmul_tile_FLOORPLAN_FILES := flow/tile/pins.tcl flow/tile/taps.tcl flow/tile/pdn.tcl flow/tile/m6_bands.tcl \
  flow/scripts/dont_use.tcl flow/scripts/scan_swap.tcl
vmul_tile_PLACE_FILES := flow/scripts/scan_stitch.tcl flow/scripts/spares.tcl flow/spares.mk \
  flow/tile/global_place.tcl flow/tile/place_repair.tcl
vmul_tile_CTS_FILES := flow/scripts/post_cts.tcl flow/tile/clock_spread.tcl
vmul_tile_ROUTE_FILES := tools/routed_repair.tcl tools/port_balance.tcl
vmul_tile_RESETS := rst_n
vmul_tile_KEEP_MODULES :=
vmul_tile_VIEWS_STAGE := 6_final

# Top, kept by its own engineer
-include flow/top/top.mk

-include tools/checks.mk

# Rewrite a digest only when what it covers changes
# A stage depends on its digest, not on the files' times, so it is redone
# exactly when the content of an input or a setting changes.
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "settings: $(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "digest: $(notdir $@) changed"; fi
endef

views_args = VIEWS_ODB=$($(1)_VIEWS_STAGE).odb VIEWS_DIR=$(abspath $(BUILD)/$(1)/views) \
  VIEWS_CORNER=$(2) VIEWS_LEF=$(3) CORNER=$(4) CORNERS= SDC_MODE=flow SDC_VIEWS=1 $(call $(1)_VIEWS_ARGS,$(2))

HANDOFF := $(BUILD)/handoff
mode_sdc_args = MODE_SDC_ODB=6_final.odb MODE_SDC_SPEF=$(abspath $(BUILD)/$(1)/views/$($(1)_TOP)_SS.spef) \
  MODE_SDC_OUT=$(abspath $(HANDOFF)/$(1)/$($(1)_TOP)_$(2).sdc) SDC_MODE=$(2) CORNERS=

# Stages of one level
define level_rules
$(1)_RTL := $$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $$($(1)_DESIGN))
$(1)_RESULTS := $$(call pnr_results,$(1))
$(1)_NETLIST := $(BUILD)/$(1)/synth/$$($(1)_TOP).v
$(1)_PLACED := $(BUILD)/$(1)/place/$$($(1)_TOP)
$(1)_FINAL := $(BUILD)/$(1)/final/$$($(1)_TOP)
$(1)_FLOORPLAN_FILES ?= $$($(1)_FLOW_FILES)
$(1)_PLACE_FILES ?= $$($(1)_FLOW_FILES)
$(1)_CTS_FILES ?= $$($(1)_FLOW_FILES)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-finish
.PHONY: $(1)-equiv $(1)-early $(1)-views $(1)-handoff $(1)-check-faults $(1)-final ci-$(1)

# Synthesis
$(BUILD)/$(1)/digests/synth.sum: FORCE
	$$(call digest,$$($(1)_RTL) $$($(1)_SDC) $$($(1)_BLOCK_LIBS) tools/synth.tcl tools/flow.mk,$$($(1)_RESETS) $$($(1)_KEEP_MODULES) $$($(1)_BLACKBOXES) $(SLVT_MAX_PCT))

$$($(1)_NETLIST): $(BUILD)/$(1)/digests/synth.sum
	$$(call synth_recipe,$(1))

$(1)-synth: $$($(1)_NETLIST)

# Floorplan, with the scan swap
$(BUILD)/$(1)/digests/floorplan.sum: $$($(1)_NETLIST) FORCE
	$$(call digest,$$($(1)_NETLIST) $$($(1)_SDC) $$($(1)_CONFIG) $$($(1)_FLOORPLAN_FILES) tools/flow.mk)

$$($(1)_RESULTS)/2_floorplan.odb: $(BUILD)/$(1)/digests/floorplan.sum
	@mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(call pnr_recipe,$(1),do-1_synth do-floorplan,floorplan)

$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb

# Placement, global and detailed, with the chains stitched
$(BUILD)/$(1)/digests/place.sum: $(BUILD)/$(1)/digests/floorplan.sum FORCE
	$$(call digest,$(BUILD)/$(1)/digests/floorplan.sum $$($(1)_PLACE_FILES))

$$($(1)_RESULTS)/3_place.odb: $(BUILD)/$(1)/digests/place.sum $$($(1)_RESULTS)/2_floorplan.odb
	$$(call pnr_recipe,$(1),do-place,place)

$$($(1)_PLACED).def: $$($(1)_RESULTS)/3_place.odb flow/scripts/export_stage.tcl
	@mkdir -p $$(@D)
	$$(call pnr_script,$(1),flow/scripts/export_stage.tcl,export_place,EXPORT_ODB=3_place.odb EXPORT_SDC=3_place.sdc EXPORT_BASE=$$(abspath $$($(1)_PLACED)))
	@cat $$($(1)_PLACED).summary

$(1)-place: $$($(1)_PLACED).def

# Clock tree, routing and the final database
$(BUILD)/$(1)/digests/cts.sum: $(BUILD)/$(1)/digests/place.sum FORCE
	$$(call digest,$(BUILD)/$(1)/digests/place.sum $$($(1)_CTS_FILES))

$$($(1)_RESULTS)/4_cts.odb: $(BUILD)/$(1)/digests/cts.sum $$($(1)_RESULTS)/3_place.odb
	$$(call pnr_recipe,$(1),do-cts,cts)

$(1)-cts: $$($(1)_RESULTS)/4_cts.odb

$(BUILD)/$(1)/digests/route.sum: $(BUILD)/$(1)/digests/cts.sum FORCE
	$$(call digest,$(BUILD)/$(1)/digests/cts.sum $$($(1)_ROUTE_FILES))

$$($(1)_RESULTS)/5_route.odb: $(BUILD)/$(1)/digests/route.sum $$($(1)_RESULTS)/4_cts.odb
	$$(call pnr_recipe,$(1),do-route,route)

$(1)-route: $$($(1)_RESULTS)/5_route.odb

$(BUILD)/$(1)/digests/finish.sum: $(BUILD)/$(1)/digests/route.sum FORCE
	$$(call digest,$(BUILD)/$(1)/digests/route.sum $$($(1)_FINISH_FILES))

$$($(1)_RESULTS)/6_final.odb: $(BUILD)/$(1)/digests/finish.sum $$($(1)_RESULTS)/5_route.odb
	$$(call pnr_recipe,$(1),do-finish do-gds,finish)

$(1)-finish: $$($(1)_RESULTS)/6_final.odb

# Final layout, netlist and GDS for sign-off
$$($(1)_FINAL).def: $$($(1)_RESULTS)/6_final.odb flow/scripts/export_stage.tcl
	@mkdir -p $$(@D)
	$$(call pnr_script,$(1),flow/scripts/export_stage.tcl,export_final,EXPORT_ODB=6_final.odb EXPORT_SDC=6_final.sdc EXPORT_ROUTED=1 EXPORT_BASE=$$(abspath $$($(1)_FINAL)))
	cp $$($(1)_RESULTS)/6_final.gds $$($(1)_FINAL).gds
	@cat $$($(1)_FINAL).summary

$(1)-final: $$($(1)_FINAL).def

# Equivalence of the placed netlist with the RTL
$(BUILD)/$(1)/equiv.ok: $$($(1)_PLACED).def $$($(1)_RTL)
	@rm -f $$@
	$$(call equiv_recipe,$(1),$$($(1)_PLACED).v)
	@touch $$@

$(1)-equiv: $(BUILD)/$(1)/equiv.ok

# Early sign-off of the placed layout
$(1)-early: $$($(1)_PLACED).def
	signoff run $$($(1)_SIGNOFF) --early $$($(1)_PLACED).def

# Abstract and timing views, one corner a session
# With both corners loaded the fast view would get the slow corner's
# clock-to-output, which hides hold at the top. The views are written
# again only when their database, script or constraints change.
$(1)_VIEWS := $(BUILD)/$(1)/views
$(1)_VIEW_FILES := $$(addprefix $$($(1)_VIEWS)/$$($(1)_TOP),.lef _SS.lib _TT.lib _FF.lib)

$(BUILD)/$(1)/digests/views.sum: $$($(1)_RESULTS)/$$($(1)_VIEWS_STAGE).odb FORCE
	$$(call digest,$$($(1)_RESULTS)/$$($(1)_VIEWS_STAGE).odb flow/scripts/write_views.tcl $$($(1)_SDC) $$($(1)_CONFIG) $$($(1)_VIEWS_INPUTS),$$($(1)_VIEWS_STAGE))

$$($(1)_VIEW_FILES) &: $(BUILD)/$(1)/digests/views.sum
	@mkdir -p $$($(1)_VIEWS)
	@rm -f $$($(1)_VIEWS)/$$($(1)_TOP).gds $$($(1)_VIEWS)/$$($(1)_TOP)_*.spef
	$$(call pnr_script,$(1),flow/scripts/write_views.tcl,views_SS,$$(call views_args,$(1),SS,1,WC))
	$$(call pnr_script,$(1),flow/scripts/write_views.tcl,views_TT,$$(call views_args,$(1),TT,0,TC))
	$$(call pnr_script,$(1),flow/scripts/write_views.tcl,views_FF,$$(call views_args,$(1),FF,0,BC))
	@if [ -f $$($(1)_RESULTS)/$$($(1)_VIEWS_STAGE).gds ]; then cp $$($(1)_RESULTS)/$$($(1)_VIEWS_STAGE).gds $$($(1)_VIEWS)/$$($(1)_TOP).gds; fi
	@grep -h "^views:" $(BUILD)/$(1)/logs/views_SS.log $(BUILD)/$(1)/logs/views_TT.log $(BUILD)/$(1)/logs/views_FF.log
	@echo "views: $(1) from $$($(1)_VIEWS_STAGE) in $$($(1)_VIEWS)"

$(1)-views: $$($(1)_VIEW_FILES)

# Hand-off folder of one level, from its final database
# The constraints are written out once for each mode by the layout tool,
# so that each file stands alone, without the mode variable or the
# sign-off helper that the committed constraints read. The kit's
# extraction rules hold one corner, so one SPEF serves every Liberty corner.
$(1)_HANDOFF := $(HANDOFF)/$(1)
$(1)_HANDOFF_FILES := $$(addprefix $$($(1)_TOP),.gds .lef _SS.lib _TT.lib _FF.lib .v .spef _func.sdc _shift.sdc) \
  spare_cells.txt
$(1)_HANDOFF_SOURCES := $$($(1)_VIEW_FILES) $$($(1)_VIEWS)/$$($(1)_TOP).gds \
  $$($(1)_VIEWS)/$$($(1)_TOP)_SS.spef $$($(1)_RESULTS)/6_final.v $$($(1)_RESULTS)/spare_cells.txt

$(BUILD)/$(1)/digests/handoff.sum: $$($(1)_VIEW_FILES) $$($(1)_RESULTS)/6_final.odb FORCE
	$$(call digest,$$(wildcard $$($(1)_HANDOFF_SOURCES)) $$($(1)_SDC) scripts/mode_sdc.tcl,$$($(1)_VIEWS_STAGE))

$$($(1)_HANDOFF)/SHA256SUMS: $(BUILD)/$(1)/digests/handoff.sum
	@rm -rf $$($(1)_HANDOFF) && mkdir -p $$($(1)_HANDOFF)
	@for source in $$($(1)_HANDOFF_SOURCES); do \
	  name=$$$$(basename $$$$source); \
	  case $$$$name in 6_final.v) name=$$($(1)_TOP).v ;; *_SS.spef) name=$$($(1)_TOP).spef ;; esac; \
	  if [ -f $$$$source ]; then cp $$$$source $$($(1)_HANDOFF)/$$$$name; fi; \
	done
	$$(call pnr_script,$(1),scripts/mode_sdc.tcl,handoff_sdc_func,$$(call mode_sdc_args,$(1),func))
	$$(call pnr_script,$(1),scripts/mode_sdc.tcl,handoff_sdc_shift,$$(call mode_sdc_args,$(1),shift))
	@missing=0; \
	if [ "$$($(1)_VIEWS_STAGE)" != 6_final ]; then \
	  echo "handoff: $(1) views come from $$($(1)_VIEWS_STAGE), not the final database"; missing=1; \
	fi; \
	for name in $$($(1)_HANDOFF_FILES); do \
	  if [ ! -s $$($(1)_HANDOFF)/$$$$name ]; then \
	    echo "handoff: $(1) $$$$name is $$$$([ -e $$($(1)_HANDOFF)/$$$$name ] && echo empty || echo missing)"; missing=1; \
	  fi; \
	done; \
	if [ $$$$missing -ne 0 ]; then echo "handoff: $(1) FAIL, incomplete"; exit 1; fi
	@cd $$($(1)_HANDOFF) && sha256sum $$($(1)_HANDOFF_FILES) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@echo "handoff: $(1), $$(words $$($(1)_HANDOFF_FILES)) files in $$($(1)_HANDOFF)"

$(1)-handoff: $$($(1)_HANDOFF)/SHA256SUMS

# Stage checks, each against a fault planted for it
$(1)-check-faults: $$($(1)_PLACED).def
	@passed=0; failed=0; \
	for fault in constraint endpoint placement supply; do \
	  if $$(call pnr_make,$(1)) run RUN_SCRIPT=$$(abspath flow/scripts/export_stage.tcl) \
	       RUN_LOG_NAME_STEM=fault_$$$$fault EXPORT_ODB=3_place.odb EXPORT_SDC=3_place.sdc \
	       EXPORT_BASE=$$(abspath $$($(1)_PLACED)) EXPORT_FAULT=$$$$fault \
	       > $(BUILD)/$(1)/logs/fault_$$$$fault.log 2>&1; then \
	    echo "check-faults: $$$$fault was not caught"; failed=$$$$((failed + 1)); \
	  else \
	    echo "check-faults: $$$$fault caught: $$$$(grep -A1 'faults$$$$' $(BUILD)/$(1)/logs/fault_$$$$fault.log | tail -1)"; \
	    passed=$$$$((passed + 1)); \
	  fi; \
	done; \
	echo "$$$$passed passed, $$$$failed failed"; test $$$$failed -eq 0

# Continuous integration subset
ci-$(1): $(1)-place $(1)-check-faults $(1)-equiv $(1)-early
	@echo "ci: $(1) placed, proved equal to its RTL and passed the early sign-off"
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

include flow/metal/metal.mk
include eco/eco.mk

# Reference model tests
.PHONY: model-test
model-test:
	python3 -m pytest -q tests/model

# Testbench, coverage and mutants of each level against its sign-off configuration
.PHONY: function-vmul_tile function-vmul_top
function-vmul_tile function-vmul_top: function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci/$*-function

# Clock-gate checks of both testbenches
# Sign-off's benches keep to the ports, so these runs add a monitor bound
# into every gate cell and judge each edge. The fault runs must be caught.
.PHONY: bench-gates bench-gates-fault
bench-gates:
	python3 tests/unit/bench_gates.py --threads $(THREADS)

bench-gates-fault:
	python3 tests/unit/bench_gates.py --threads $(THREADS) --fault tile_stage0_open --fault tile_stage1_open \
	  --fault tile_stage2_open --fault tile_override_lost --fault top_reduce_open

# Floorplan and scan check of the placed tile
.PHONY: check-floorplan-tile
check-floorplan-tile: $(BUILD)/vmul_tile/place/vmul_tile.def
	scripts/check_floorplan --tile-only --tile-def $< --tile-lef $(BUILD)/vmul_top/tile_views/vmul_tile.lef

# Early sign-off of the top's placement over the routed tile
.PHONY: ci-cluster
ci-cluster:
	$(MAKE) vmul_tile-views
	$(MAKE) vmul_top-place
	signoff run signoff/vmul_top.toml --early $(BUILD)/vmul_top/place/vmul_top.def --out $(BUILD)/signoff-ci/vmul_top-early
	$(MAKE) check-floorplan-placed

# Every level to GDS with its hand-off views
# The top's hand-off comes before its final export, so that a check of
# the export that fails leaves the hand-off written.
.PHONY: all
all:
	$(MAKE) vmul_tile-final vmul_tile-views vmul_tile-handoff
	$(MAKE) vmul_top-views vmul_top-handoff vmul_top-final
	$(MAKE) vmul_top_eco-synth vmul_top-eco vmul_top-eco-handoff

# Install the Python packages that the scripts and tests import
# pip runs without its cache and version check, which want a writable
# home folder, and without its warning about root, so that it prints
# nothing when every pin is already met.
.PHONY: setup
setup:
	@PIP_DISABLE_PIP_VERSION_CHECK=1 PIP_ROOT_USER_ACTION=ignore python3 -m pip install --quiet --no-cache-dir --requirement requirements.txt

# Sign-off of the tile and release 1.2's top from a clean checkout, then
# the own checks
# A failing step does not stop the others, so that one run lists every
# miss. The tile runs whole before the top, whose levels check reads the
# tile's run, and a tile run started during the top's empties its folder.
# SIGNOFF_ARGS passes --record or --release to both runs (sign-off takes
# one or the other), and the IR sum reads both runs' maps. The released
# top of 1.1 keeps its own configuration, which vmul_top-1.1-signoff runs.
OWN_CHECKS := vmul_tile-scan-sim vmul_top-eco-scan-sim vmul_top-eco-scan-sim-fault vmul_tile-xcheck \
  vmul_top-eco-xcheck vmul_top-eco-flat-timing vmul_top-eco-flat-timing-fault ir-sum check-floorplan-eco \
  check-floorplan-eco-fault check-floorplan-fault vmul_top-eco-vt-share
SIGNOFF_JOBS ?= 12
SIGNOFF_ARGS ?=
.PHONY: signoff vmul_top-1.1-signoff
signoff: setup all
	@status=0; \
	signoff run signoff/vmul_tile.toml -j $(SIGNOFF_JOBS) --out $(TILE_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/vmul_top_eco.toml -j $(SIGNOFF_JOBS) --out $(TOP_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

vmul_top-1.1-signoff: all
	signoff run signoff/vmul_top.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/vmul_top-1.1 $(SIGNOFF_ARGS)

# Continuous integration
CI_TARGETS ?= model-test model-test-eco function-vmul_tile function-vmul_top ci-vmul_top-eco ci-vmul_tile \
  ci-cluster
.PHONY: ci FORCE
ci: setup $(CI_TARGETS)

FORCE:
