# pnt_layer from placement to the routed database, GDS and the routed views for the top

BACKEND_COMMON := flow/common/backend_load.tcl $(LAYER_SETTINGS) $(LAYER_SDC)

build/pnt_layer/cts.odb: build/pnt_layer/place.odb flow/common/cts.tcl flow/common/supply_check.tcl $(BACKEND_COMMON)
	$(call stage,pnt_layer,cts,$(OPENROAD_RUN) flow/common/cts.tcl)

build/pnt_layer/grt.odb: build/pnt_layer/cts.odb flow/common/global_route.tcl $(BACKEND_COMMON)
	$(call stage,pnt_layer,grt,$(OPENROAD_RUN) flow/common/global_route.tcl)

build/pnt_layer/route.odb: build/pnt_layer/grt.odb flow/common/route.tcl $(BACKEND_COMMON)
	$(call stage,pnt_layer,route,$(OPENROAD_RUN) flow/common/route.tcl)

build/pnt_layer/final.odb: build/pnt_layer/route.odb flow/common/finish.tcl $(BACKEND_COMMON)
	$(call stage,pnt_layer,finish,$(OPENROAD_RUN) flow/common/finish.tcl)

build/pnt_layer/final.gds build/pnt_layer/final.v build/pnt_layer/final.def: build/pnt_layer/final.odb

# one corner per session, so that each view keeps its own corner's clock-to-output
LAYER_FINAL_VIEWS := build/pnt_layer/final.lef $(foreach corner,SS TT FF,build/pnt_layer/final_$(corner).lib)

build/pnt_layer/final_%.lib: build/pnt_layer/final.odb flow/common/final_views.tcl constraints/pnt_layer_view.sdc $(LAYER_SETTINGS)
	$(call stage,pnt_layer,final_views_$*,env CORNER=$* $(OPENROAD_RUN) flow/common/final_views.tcl)

build/pnt_layer/final.lef: build/pnt_layer/final_SS.lib

.PHONY: route-pnt_layer final-views-pnt_layer signoff-pnt_layer
route-pnt_layer: build/pnt_layer/final.odb
final-views-pnt_layer: $(LAYER_FINAL_VIEWS)

signoff-pnt_layer: build/pnt_layer/final.odb
	$(SIGNOFF) run signoff/pnt_layer.toml -j $(FLOW_THREADS) --out build/signoff/pnt_layer
