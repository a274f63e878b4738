# Back end of each level: clock tree, routing, fill and GDS from the placed database, and the
# partition's routed views for the top

# $(call backend,LEVEL,SETTINGS AND SDC,VIEWS THE LEVEL READS)
define backend
BACKEND_$(1) := flow/common/backend_load.tcl $(2) $(3)

build/$(1)/cts.odb: build/$(1)/place.odb flow/common/cts.tcl flow/common/supply_check.tcl $$(BACKEND_$(1))
	$$(call stage,$(1),cts,$$(OPENROAD_RUN) flow/common/cts.tcl)

build/$(1)/grt.odb: build/$(1)/cts.odb flow/common/global_route.tcl $$(BACKEND_$(1))
	$$(call stage,$(1),grt,$$(OPENROAD_RUN) flow/common/global_route.tcl)

build/$(1)/route.odb: build/$(1)/grt.odb flow/common/route.tcl $$(BACKEND_$(1))
	$$(call stage,$(1),route,$$(OPENROAD_RUN) flow/common/route.tcl)

build/$(1)/final.odb: build/$(1)/route.odb flow/common/finish.tcl $$(BACKEND_$(1))
	$$(call stage,$(1),finish,$$(OPENROAD_RUN) flow/common/finish.tcl)

build/$(1)/final.gds build/$(1)/final.v build/$(1)/final.def build/$(1)/route.spef: build/$(1)/final.odb

.PHONY: route-$(1)
route-$(1): build/$(1)/final.odb
endef

# one corner per session, so that each view keeps its own corner's clock-to-output
LAYER_FINAL_VIEWS := build/pnt_layer/final/pnt_layer.lef $(foreach corner,SS TT FF,build/pnt_layer/final/pnt_layer_$(corner).lib)

$(eval $(call backend,pnt_layer,$(LAYER_SETTINGS) $(LAYER_SDC),))
$(eval $(call backend,pnt_top,$(TOP_SETTINGS) $(TOP_SDC),$(LAYER_VIEWS) $(LAYER_FINAL_VIEWS) build/pnt_layer/final.gds))

build/pnt_layer/final/pnt_layer_%.lib: build/pnt_layer/final.odb flow/common/final_views.tcl constraints/pnt_layer_view.sdc $(LAYER_SETTINGS)
	$(call stage,pnt_layer,final_views_$*,env CORNER=$* $(OPENROAD_RUN) flow/common/final_views.tcl)

build/pnt_layer/final/pnt_layer.lef: build/pnt_layer/final/pnt_layer_SS.lib

.PHONY: final-views-pnt_layer signoff-pnt_layer
final-views-pnt_layer: $(LAYER_FINAL_VIEWS)

signoff-pnt_layer: build/pnt_layer/final.odb
	$(SIGNOFF) run signoff/pnt_layer.toml -j $(FLOW_THREADS) --out build/signoff/pnt_layer
