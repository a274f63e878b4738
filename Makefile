# Turkana-PNT

.PHONY: all
all: handoff

# Sources take the date of their last content change, so a kept build/ is reused after a fresh checkout.
KEEP_DATES := $(shell scripts/keep_dates.sh)

# ============================================================================
# Physical flow: synthesis, floorplan, power grid and global placement per level,
# the partition's abstract for the top, the early sign-off runs and the floorplan check.
# ============================================================================

FLOW_THREADS ?= 8
export FLOW_THREADS

OPENROAD ?= openroad
YOSYS ?= yosys
SIGNOFF ?= signoff

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
FLOW_COMMON := flow/common/kit.tcl flow/common/load.tcl flow/common/plan.tcl

# $(call stage,LEVEL,NAME,COMMAND): runs one stage into build/LEVEL/NAME.log and records its time
define stage
	@mkdir -p build/$(1)
	@echo "[$(1)] $(2)"
	@start=$$(date +%s); \
	if LEVEL=$(1) $(3) > build/$(1)/$(2).log 2>&1; then \
	  echo "$(2) $$(( $$(date +%s) - start )) s" >> build/$(1)/stage_times.txt; \
	else \
	  tail -n 30 build/$(1)/$(2).log; echo "[$(1)] $(2) failed, see build/$(1)/$(2).log"; exit 1; \
	fi
endef

OPENROAD_RUN = $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS)

# --- pnt_layer --------------------------------------------------------------

LAYER_SDC := constraints/pnt_common.tcl constraints/pnt_layer_func.sdc
LAYER_SETTINGS := flow/pnt_layer/settings.tcl $(FLOW_COMMON)

build/pnt_layer/synth.v: $(call design_files,pnt_layer) designs/pnt_layer.json flow/common/synth.tcl flow/common/abc.script flow/common/kit.tcl flow/pnt_layer/settings.tcl
	@rm -f build/pnt_layer/stage_times.txt
	$(call stage,pnt_layer,synth,$(YOSYS) -c flow/common/synth.tcl)

build/pnt_layer/floorplan.odb: build/pnt_layer/synth.v flow/pnt_layer/floorplan.tcl flow/common/scan_swap.tcl $(LAYER_SETTINGS) $(LAYER_SDC)
	$(call stage,pnt_layer,floorplan,$(OPENROAD_RUN) flow/pnt_layer/floorplan.tcl)

build/pnt_layer/pdn.odb: build/pnt_layer/floorplan.odb flow/pnt_layer/pdn.tcl flow/common/supply_check.tcl $(LAYER_SETTINGS)
	$(call stage,pnt_layer,pdn,$(OPENROAD_RUN) flow/pnt_layer/pdn.tcl)

build/pnt_layer/place.odb: build/pnt_layer/pdn.odb flow/common/place.tcl flow/common/scan_stitch.tcl flow/common/stage_checks.tcl flow/common/timing_report.tcl $(LAYER_SETTINGS) $(LAYER_SDC)
	$(call stage,pnt_layer,place,$(OPENROAD_RUN) flow/common/place.tcl)

# one corner per session, so that each view keeps its own corner's clock-to-output
LAYER_VIEWS := build/pnt_layer/pnt_layer.lef $(foreach corner,SS TT FF,build/pnt_layer/pnt_layer_$(corner).lib)

build/pnt_layer/pnt_layer_%.lib: build/pnt_layer/place.odb flow/pnt_layer/abstract.tcl flow/common/view_limits.tcl constraints/pnt_layer_view.sdc $(LAYER_SETTINGS)
	$(call stage,pnt_layer,abstract_$*,env CORNER=$* $(OPENROAD_RUN) flow/pnt_layer/abstract.tcl)

build/pnt_layer/pnt_layer.lef: build/pnt_layer/pnt_layer_SS.lib

.PHONY: flow-pnt_layer views-pnt_layer
flow-pnt_layer: build/pnt_layer/place.odb
views-pnt_layer: $(LAYER_VIEWS)

# --- pnt_top ----------------------------------------------------------------

TOP_SDC := constraints/pnt_common.tcl constraints/pnt_top_func.sdc
TOP_SETTINGS := flow/pnt_top/settings.tcl $(FLOW_COMMON)

build/pnt_top/synth.v: $(call design_files,pnt_top) designs/pnt_top.json build/pnt_layer/pnt_layer_SS.lib flow/common/synth.tcl flow/common/abc.script flow/common/kit.tcl flow/pnt_top/settings.tcl
	@rm -f build/pnt_top/stage_times.txt
	$(call stage,pnt_top,synth,$(YOSYS) -c flow/common/synth.tcl)

build/pnt_top/floorplan.odb: build/pnt_top/synth.v $(LAYER_VIEWS) flow/pnt_top/floorplan.tcl flow/common/scan_swap.tcl $(TOP_SETTINGS) $(TOP_SDC)
	$(call stage,pnt_top,floorplan,$(OPENROAD_RUN) flow/pnt_top/floorplan.tcl)

build/pnt_top/pdn.odb: build/pnt_top/floorplan.odb flow/pnt_top/pdn.tcl flow/common/supply_check.tcl $(TOP_SETTINGS)
	$(call stage,pnt_top,pdn,$(OPENROAD_RUN) flow/pnt_top/pdn.tcl)

build/pnt_top/place.odb: build/pnt_top/pdn.odb flow/common/place.tcl flow/common/eco_trees.tcl flow/common/scan_stitch.tcl flow/common/stage_checks.tcl flow/common/timing_report.tcl $(TOP_SETTINGS) $(TOP_SDC)
	$(call stage,pnt_top,place,$(OPENROAD_RUN) flow/common/place.tcl)

.PHONY: flow-pnt_top flow
flow-pnt_top: build/pnt_top/place.odb
flow: flow-pnt_layer flow-pnt_top

# --- checks -----------------------------------------------------------------

.PHONY: check-floorplan early-pnt_layer early-pnt_top ci-flow

# The top is held to its plan at the power grid, which CI builds; its placement takes longer.
check-floorplan: build/pnt_layer/place.odb build/pnt_top/pdn.odb
	$(OPENROAD_RUN) scripts/check_floorplan.tcl
	$(OPENROAD_RUN) scripts/check_pin_straps.tcl

early-pnt_layer: build/pnt_layer/place.odb
	$(SIGNOFF) run signoff/pnt_layer.toml --early build/pnt_layer/place.odb

early-pnt_top: build/pnt_top/synth.v $(LAYER_VIEWS)
	$(SIGNOFF) run signoff/pnt_top.toml --early build/pnt_top/synth.v -D layer_views=build/pnt_layer

ci-flow: flow-pnt_layer early-pnt_layer early-pnt_top check-floorplan
	@for level in pnt_layer pnt_top; do echo "[$$level] stage times"; cat build/$$level/stage_times.txt; done

# ============================================================================
# Back end of the partition and the checks that CI runs on every landing
# ============================================================================

# the top finishes from its third ECO round (below), the partition from its first
FINISH_FROM_pnt_top := eco3

-include flow/backend.mk

# The top's post-route ECO runs in three rounds. On run T14f the first round's detailed route
# took the route stage's 44 markers to 2, but its new routes of the parser's nets lost 73 ps of
# setup at SS; the second round repairs on the first round's extraction and routes only what
# it changes. The top finishes from the third round.
build/pnt_top/eco2.odb: build/pnt_top/eco.odb flow/common/eco.tcl flow/common/eco_trees.tcl flow/common/block_abstracts.tcl $(BACKEND_pnt_top)
	$(call stage,pnt_top,eco2,env ECO_FROM=eco ECO_TO=eco2 ECO_FINAL=$(call eco_final,pnt_top,eco2) $(OPENROAD_RUN) flow/common/eco.tcl)
# A third round repairs on the second round's extraction what the second round's own changes
# broke: on run T16e2 a slew repeater off its net's way cost 107 ps of setup, and two repeaters
# behind BUFx2 drivers read 588 and 637 ps of slew (runs/top_t16.rst). A round that finds
# nothing to mend routes nothing new. (An earlier third round that rebuilt fanout trees on the
# routed top, run T14h2 with ECO_TREES, routed their new nets over detours; the trees are
# rebuilt at placement instead, runs/top_eco3.rst.)
build/pnt_top/eco3.odb: build/pnt_top/eco2.odb flow/common/eco.tcl flow/common/eco_trees.tcl flow/common/block_abstracts.tcl $(BACKEND_pnt_top)
	$(call stage,pnt_top,eco3,env ECO_FROM=eco2 ECO_TO=eco3 ECO_FINAL=$(call eco_final,pnt_top,eco3) $(OPENROAD_RUN) flow/common/eco.tcl)

# ============================================================================
# Hand-off views of the block: GDS, LEF, Liberty, netlists, SPEF and SDC
# ============================================================================

PYTHON_EXE ?= python3
HANDOFF_CORNERS := SS TT FF
HANDOFF_SDC_MODES := func shift capture
HANDOFF_LIB_MODES := func shift
HANDOFF_LIB_VIEWS := $(foreach mode,$(HANDOFF_LIB_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

HANDOFF := $(addprefix build/handoff/,pnt_top.gds pnt_top_gds.rpt pnt_top.lef pnt_top_pins.rpt \
  $(foreach view,$(HANDOFF_LIB_VIEWS),pnt_top_$(view).lib check/lib/$(view).rpt) \
  pnt_top.v pnt_layer.v pnt_top.spef pnt_layer.spef \
  $(foreach mode,$(HANDOFF_SDC_MODES),pnt_top_$(mode).sdc check/sdc/$(mode)_sdc.rpt))

# $(call handoff_step,NAME,COMMAND): one step into build/handoff/logs/NAME.log; a failed step leaves no target
define handoff_step
	@mkdir -p build/handoff/logs
	@echo "[handoff] $(1)"
	@if ! $(2) > build/handoff/logs/$(1).log 2>&1; then \
	  rm -f $@; tail -n 30 build/handoff/logs/$(1).log; echo "[handoff] $(1) failed, see build/handoff/logs/$(1).log"; exit 1; \
	fi
endef

# GDS: the final stream with the partitions merged, and the SRAM's empty cell marked as a black box
build/handoff/pnt_top.gds: build/pnt_top/final.gds scripts/handoff_gds.py
	$(call handoff_step,gds,$(PYTHON_EXE) scripts/handoff_gds.py build/pnt_top/final.gds $@)

build/handoff/pnt_top_gds.rpt: build/handoff/pnt_top.gds scripts/handoff_gds_report.py
	$(call handoff_step,gds_report,$(PYTHON_EXE) scripts/handoff_gds_report.py $< $@ --top pnt_top --expect pnt_layer=8)

# LEF with the supply mesh and the bump landings as pins, and the keep-out left open
build/handoff/pnt_top.lef build/handoff/pnt_top_pins.rpt &: build/pnt_top/final.odb flow/common/handoff_lef.tcl $(TOP_SETTINGS)
	$(call handoff_step,lef,env LEVEL=pnt_top $(OPENROAD_RUN) flow/common/handoff_lef.tcl)

# Liberty: one mode and corner a session, since with several corners loaded the fast view takes
# the slow delays; each view is then held to the block's own timing on its port paths.
build/handoff/pnt_top_%.lib: build/pnt_top/final.odb build/pnt_top/route.spef $(LAYER_FINAL_VIEWS) flow/common/handoff_lib.tcl constraints/pnt_top_view.sdc $(TOP_SETTINGS)
	$(call handoff_step,lib_$*,env LEVEL=pnt_top MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD_RUN) flow/common/handoff_lib.tcl)

build/handoff/check/lib/%.rpt: build/handoff/pnt_top_%.lib build/pnt_top/final.v build/pnt_top/route.spef $(LAYER_FINAL_VIEWS) scripts/handoff_lib_check.sh scripts/handoff_lib_check.tcl
	$(call handoff_step,lib_check_$*,scripts/handoff_lib_check.sh $(word 1,$(subst _, ,$*)) $(word 2,$(subst _, ,$*)) $< build/handoff/check/lib)

# Netlists and SPEF of both levels. One SPEF serves every corner, since the kit has one set of
# extraction rules.
HANDOFF_COPIES := build/handoff/pnt_top.v:build/pnt_top/final.v build/handoff/pnt_layer.v:build/pnt_layer/final.v \
  build/handoff/pnt_top.spef:build/pnt_top/route.spef build/handoff/pnt_layer.spef:build/pnt_layer/route.spef

define handoff_copy
$(1): $(2)
	@mkdir -p build/handoff
	cp $$< $$@
endef
$(foreach pair,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

# SDC of each mode, written out by the timer so that it stands alone, then timed alone on the
# netlist against the project's constraints on the database
build/handoff/pnt_top_%.sdc: build/pnt_top/final.odb build/pnt_top/route.spef constraints/pnt_top_%.sdc constraints/pnt_common.tcl flow/common/handoff_sdc.tcl $(LAYER_FINAL_VIEWS)
	$(call handoff_step,sdc_$*,env LEVEL=pnt_top MODE=$* $(OPENROAD_RUN) flow/common/handoff_sdc.tcl)

build/handoff/check/sdc/%_sdc.rpt: build/handoff/pnt_top_%.sdc build/pnt_top/final.odb build/pnt_top/final.v build/pnt_top/route.spef $(LAYER_FINAL_VIEWS) scripts/handoff_sdc_check.sh scripts/handoff_sdc_check.tcl
	$(call handoff_step,sdc_check_$*,scripts/handoff_sdc_check.sh $* $< build/handoff/check/sdc)

.PHONY: handoff
handoff: $(HANDOFF)

# ============================================================================
# Sign-off: both levels to GDS, the sign-off runs and the project's own checks
# (make -k signoff runs every check even where an earlier one fails)
# ============================================================================

FINAL_NETLISTS := build/pnt_top/final.v build/pnt_top/route.spef build/pnt_layer/final.v build/pnt_layer/route.spef

.PHONY: signoff signoff-pnt_layer signoff-pnt_top check-layout check-shift-edges scan-shift

signoff-pnt_layer: build/pnt_layer/final.odb signoff/sources/pnt_layer.toml
	$(SIGNOFF) run signoff/pnt_layer.toml -j $(FLOW_THREADS) --out build/signoff/pnt_layer

signoff-pnt_top: build/pnt_top/final.odb $(LAYER_FINAL_VIEWS) signoff/sources/pnt_top.toml
	$(SIGNOFF) run signoff/pnt_top.toml -j $(FLOW_THREADS) --out build/signoff/pnt_top

check-layout: build/pnt_layer/final.odb build/pnt_top/final.odb
	$(OPENROAD) -exit -no_init -threads 4 scripts/check_layout.tcl

# shift edges of the top and the four groups on the final layouts, flat, at each corner
check-shift-edges: $(FINAL_NETLISTS)
	@mkdir -p build/dft
	@for corner in SS TT FF; do \
	  CORNER=$$corner EDGE_NETLIST=build/pnt_top/final.v EDGE_SPEF=build/pnt_top/route.spef \
	  EDGE_LAYER_NETLIST=build/pnt_layer/final.v EDGE_LAYER_SPEF=build/pnt_layer/route.spef \
	  EDGE_REPORT=build/dft/shift_edges_$$corner.rpt sta -no_init -exit scripts/check_shift_edges.tcl \
	  > build/dft/shift_edges_$$corner.log 2>&1 || { tail -n 12 build/dft/shift_edges_$$corner.log; exit 1; }; \
	  tail -n 1 build/dft/shift_edges_$$corner.log; \
	done

# every chain of the final netlists, with the stagger cells at their FF and SS delays
scan-shift: build/pnt_top/final.v build/pnt_layer/final.v
	scripts/scan_shift.sh build/pnt_layer/final.v
	scripts/scan_shift.sh build/pnt_top/final.v build/pnt_layer/final.v
	scripts/scan_shift.sh build/pnt_top/final.v build/pnt_layer/final.v --ss

# Feed points of the IR analyses, from the top's power grid. The files are committed, so that a
# sign-off run reads the same points as the grid that was built; a change shows in git.
signoff/sources/pnt_top.toml signoff/sources/pnt_layer.toml &: build/pnt_top/pdn.odb scripts/bump_sources.tcl flow/pnt_top/settings.tcl
	$(OPENROAD_RUN) scripts/bump_sources.tcl

# static drop at scan shift power, both levels, against the same shares as the sign-off's
.PHONY: ir-shift
ir-shift: build/pnt_layer/final.odb build/pnt_top/final.odb $(LAYER_FINAL_VIEWS) signoff/sources/pnt_top.toml signoff/sources/pnt_layer.toml
	scripts/ir_shift.sh

# flat timing across both levels, every mode at SS and FF, after the partition alone
.PHONY: flat-timing
flat-timing: $(FINAL_NETLISTS)
	scripts/flat_timing.sh

signoff: handoff signoff-pnt_layer signoff-pnt_top check-floorplan check-layout check-shift-edges scan-shift ir-shift flat-timing
	tests/xprop/run.sh

.PHONY: ci
ci:
	scripts/ci.sh
