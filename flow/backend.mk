# Back end of each level: clock tree, routing, the post-route ECO, fill and GDS from the placed
# database, and the routed views for the level above

# $(call eco_final,LEVEL,ROUND): 1 for the ECO round that the level's finish reads, which alone
# stops on router markers, else 0
eco_final = $(if $(filter $(2),$(FINISH_FROM_$(1))),1,0)

# $(call backend,LEVEL,SETTINGS AND SDC,VIEWS THE LEVEL READS)
define backend
BACKEND_$(1) := flow/common/backend_load.tcl $(2) $(3)

build/$(1)/cts.odb: build/$(1)/place.odb flow/common/cts.tcl flow/common/test_nets.tcl flow/common/block_abstracts.tcl flow/common/supply_check.tcl $$(BACKEND_$(1))
	$$(call stage,$(1),cts,$$(OPENROAD_RUN) flow/common/cts.tcl)

build/$(1)/grt.odb: build/$(1)/cts.odb flow/common/global_route.tcl $$(BACKEND_$(1))
	$$(call stage,$(1),grt,$$(OPENROAD_RUN) flow/common/global_route.tcl)

build/$(1)/route.odb: build/$(1)/grt.odb flow/common/route.tcl $$(BACKEND_$(1))
	$$(call stage,$(1),route,$$(OPENROAD_RUN) flow/common/route.tcl)

build/$(1)/eco.odb: build/$(1)/route.odb flow/common/eco.tcl flow/common/eco_trees.tcl flow/common/block_abstracts.tcl $$(BACKEND_$(1))
	$$(call stage,$(1),eco,env ECO_FINAL=$$(call eco_final,$(1),eco) $$(OPENROAD_RUN) flow/common/eco.tcl)

# FINISH_FROM_LEVEL names the stage that the finish reads: the ECO's first round unless the
# level sets a later one. It is given on the stage's own command line, since a target-specific
# variable would pass on to every prerequisite, the other level's finish among them.
FINISH_FROM_$(1) ?= eco
build/$(1)/final.odb: build/$(1)/$$(FINISH_FROM_$(1)).odb flow/common/finish.tcl flow/common/block_masters.tcl $$(BACKEND_$(1))
	$$(call stage,$(1),finish,env FINISH_FROM=$$(FINISH_FROM_$(1)) $$(OPENROAD_RUN) flow/common/finish.tcl)

build/$(1)/final.gds build/$(1)/final.v build/$(1)/final.def build/$(1)/route.spef: build/$(1)/final.odb

# one corner per session, so that each view keeps its own corner's clock-to-output
FINAL_VIEWS_$(1) := build/$(1)/final/$(1).lef $$(foreach corner,SS TT FF,build/$(1)/final/$(1)_$$(corner).lib)

build/$(1)/final/$(1)_%.lib: build/$(1)/final.odb flow/common/final_views.tcl flow/common/view_limits.tcl constraints/$(1)_view.sdc $(2) $(3)
	$$(call stage,$(1),final_views_$$*,env CORNER=$$* $$(OPENROAD_RUN) flow/common/final_views.tcl)

build/$(1)/final/$(1).lef: build/$(1)/final/$(1)_SS.lib

.PHONY: route-$(1) final-views-$(1)
route-$(1): build/$(1)/final.odb
final-views-$(1): $$(FINAL_VIEWS_$(1))
endef

$(eval $(call backend,pnt_layer,$(LAYER_SETTINGS) $(LAYER_SDC),))
LAYER_FINAL_VIEWS := $(FINAL_VIEWS_pnt_layer)
$(eval $(call backend,pnt_top,$(TOP_SETTINGS) $(TOP_SDC),$(LAYER_VIEWS) $(LAYER_FINAL_VIEWS) build/pnt_layer/final.gds))
# the top's tree stage balances its registers against the partitions (cts.tcl sources it)
build/pnt_top/cts.odb: flow/common/block_latency.tcl
