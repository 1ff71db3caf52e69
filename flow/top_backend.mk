# region_extractor back end: clock trees, routing, final database, GDS and netlist.
# Included after flow/flow.mk, whose variables and stamps it shares.

TOP_SDC := constraints/region_extractor.flow.sdc constraints/region_extractor.clocks.sdc \
           constraints/region_extractor.io.sdc
TOP_KIT_GDS := $(KIT)/gds/sg13g2_stdcell.gds $(foreach macro,$(TOP_MACROS),$(KIT)/gds/$(macro).gds)

# The partition's GDS joins the stream once the partition is routed. Until
# then the partition's cell is left empty and top-final stops after the via
# check.
TILE_GDS := $(wildcard $(TILE)/6_final.gds)

# The kit's SRAM layouts hold a few empty bit-cell frames of their own
TOP_EMPTY_CELLS := RM_IHPSG13_1P_BITKIT_.*$(if $(TILE_GDS),,|tile_labeler)

# klayout -r returns 0 even when its script exits with an error, so the
# counts of components and vias that gds_check.py prints are compared here.

.PHONY: top-cts top-route top-eco top-final

TOP_CTS_INPUTS = $(TOP)/place.stamp flow/libs.tcl flow/top_cts.tcl $(TOP_SDC) $(TOP_VIEWS)
top-cts: top-place
	@if [ "$(BLOCK_VIEWS)" != routed ]; then echo "top-cts: the top's tree needs the partition's routed views"; exit 1; fi
	@if flow/stamp.sh check $(TOP)/cts.stamp $(TOP_CTS_INPUTS); then echo "top-cts: unchanged"; else \
	  $(call session,$(TOP)/4_cts.log,flow/top_cts.tcl) && \
	  $(call unmatched,$(TOP)/4_cts.log) && \
	  grep 'cts:' $(TOP)/4_cts.log && \
	  flow/stamp.sh write $(TOP)/cts.stamp $(TOP_CTS_INPUTS); fi

TOP_ROUTE_INPUTS = $(TOP)/cts.stamp flow/libs.tcl flow/top_route.tcl $(TOP_SDC) $(TOP_VIEWS)
top-route: top-cts
	@if flow/stamp.sh check $(TOP)/route.stamp $(TOP_ROUTE_INPUTS); then echo "top-route: unchanged"; else \
	  $(call session,$(TOP)/5_route.log,flow/top_route.tcl) && \
	  grep 'route:' $(TOP)/5_route.log && \
	  flow/stamp.sh write $(TOP)/route.stamp $(TOP_ROUTE_INPUTS); fi

# Timing and electrical ECO on extracted parasitics
# Each detailed route takes most of an hour at the top, against ten minutes
# in the partition. The top runs two rounds of flow/eco_size.tcl, which
# times every change on the extraction of the routed top before it and puts
# repeaters on the nets over their limits: the first on the route's
# extraction (5_eco1), the second on the first round's (5_eco), since the
# first round's own changes move the worst paths and nets. The partition's
# rounds of flow/eco.tcl repair with repair_timing, whose changes at the top
# were timed on wire-load models (design review C2).
TOP_ECO_INPUTS = $(TOP)/route.stamp flow/libs.tcl flow/extract.tcl flow/eco_size.tcl \
                 $(TOP_SDC) constraints/region_extractor.func.sdc $(TOP_VIEWS)
top-eco: top-route
	@if flow/stamp.sh check $(TOP)/eco.stamp $(TOP_ECO_INPUTS); then echo "top-eco: unchanged"; else \
	  EXTRACT_STAGE=5_route $(call session,$(TOP)/5_extract.log,flow/extract.tcl) && \
	  ECO_INPUT=5_route ECO_OUTPUT=5_eco1 CORNERS='slow typical fast' \
	    $(call session,$(TOP)/5_size.log,flow/eco_size.tcl) && \
	  grep -h 'eco:' $(TOP)/5_size.log | grep -v 'eco: sizing u_' && \
	  EXTRACT_STAGE=5_eco1 $(call session,$(TOP)/5_extract2.log,flow/extract.tcl) && \
	  ECO_INPUT=5_eco1 ECO_OUTPUT=5_eco ECO_ROUND=2 CORNERS='slow typical fast' \
	    $(call session,$(TOP)/5_size2.log,flow/eco_size.tcl) && \
	  grep -h 'eco:' $(TOP)/5_size2.log | grep -v 'eco: sizing u_' && \
	  flow/stamp.sh write $(TOP)/eco.stamp $(TOP_ECO_INPUTS); fi

# Final database, DEF and netlist, then the GDS streamed from the DEF with
# the kit's cell and SRAM layouts and the partition's own GDS. The .lyt names
# its LEFs relative to the DEF's folder, so it is written there.
TOP_FINAL_INPUTS = $(TOP)/eco.stamp flow/libs.tcl flow/top_finish.tcl flow/gds_check.py $(TOP_SDC) $(TOP_VIEWS) \
                   $(KIT)/sg13g2.lyt $(KIT)/sg13g2.map $(TOP_KIT_GDS) $(TILE_GDS)
top-final: top-eco
	@if flow/stamp.sh check $(TOP)/final.stamp $(TOP_FINAL_INPUTS); then echo "top-final: unchanged"; else \
	  $(call session,$(TOP)/6_final.log,flow/top_finish.tcl) && \
	  grep 'final:' $(TOP)/6_final.log && \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/sg13g2.lyt \
	    --output $(TOP)/klayout.lyt --reference-dir $(TOP) --map-files $(KIT)/sg13g2.map \
	    --lef-files $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef \
	      $(foreach macro,$(TOP_MACROS),$(KIT)/lef/$(macro).lef) $(TILE)/views/tile_labeler.lef && \
	  GDS_ALLOW_EMPTY='$(TOP_EMPTY_CELLS)' klayout -zz -rd design_name=region_extractor \
	    -rd in_def=$(TOP)/6_final.def -rd in_files="$(TOP_KIT_GDS) $(TILE_GDS)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(TOP)/klayout.lyt -rd out_file=$(TOP)/6_final.gds \
	    -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/6_gds.log 2>&1 || { tail -25 $(TOP)/6_gds.log; exit 1; } && \
	  ! grep -i 'warning.*via\|error' $(TOP)/6_gds.log && \
	  klayout -zz -rd gds=$(TOP)/6_final.gds -rd in_def=$(TOP)/6_final.def -r flow/gds_check.py \
	    | tee $(TOP)/6_gds_check.log && \
	  awk '/^gds_check:/ { found = 1; bad = $$2 != $$4 || $$6 != $$8 || $$6 == 0 } END { exit !found || bad }' \
	    $(TOP)/6_gds_check.log && \
	  if [ -z "$(TILE_GDS)" ]; then echo "final: GDS incomplete, $(TILE)/6_final.gds does not exist yet"; exit 1; fi && \
	  flow/stamp.sh write $(TOP)/final.stamp $(TOP_FINAL_INPUTS); fi

# Views of the top for the chip, one corner per session
TOP_VIEWS_INPUTS = $(TOP)/final.stamp flow/libs.tcl flow/views.tcl $(TOP_SDC)
TOP_OWN_VIEWS := $(TOP)/views/region_extractor.lef \
                 $(foreach corner,slow typical fast,$(TOP)/views/region_extractor_$(corner).lib)
.PHONY: top-views handoff-collect
top-views: top-final
	@if flow/stamp.sh check $(TOP)/views.stamp $(TOP_VIEWS_INPUTS) $(TOP_OWN_VIEWS) 2>/dev/null; then echo "top-views: unchanged"; else \
	  for corner in slow typical fast; do \
	    CORNERS=$$corner $(call session,$(TOP)/views_$$corner.log,flow/views.tcl) || exit 1; \
	  done && \
	  flow/stamp.sh write $(TOP)/views.stamp $(TOP_VIEWS_INPUTS) $(TOP_OWN_VIEWS); fi

# Hand-off views of both levels in build/handoff: GDS, LEF, Liberty per
# corner, netlist, SPEF per corner, and the SDC of both modes
HANDOFF := build/handoff
handoff-collect: top-views
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/tile_labeler $(HANDOFF)/region_extractor
	for level in tile_labeler region_extractor; do \
	  cp build/$$level/6_final.gds build/$$level/6_final.v build/$$level/views/$$level.lef \
	    build/$$level/views/$${level}_*.lib $(HANDOFF)/$$level/ && \
	  for corner in slow typical fast; do \
	    cp build/$$level/6_final_$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef || exit 1; \
	  done && \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc constraints/$$level.clocks.sdc \
	    constraints/$$level.io.sdc $(HANDOFF)/$$level/ && \
	  mv $(HANDOFF)/$$level/6_final.gds $(HANDOFF)/$$level/$$level.gds && \
	  mv $(HANDOFF)/$$level/6_final.v $(HANDOFF)/$$level/$$level.v || exit 1; \
	done
	ls -l $(HANDOFF)/*
