# region_extractor back end: clock trees, routing, final database, GDS and netlist.
# Included after flow/flow.mk, whose variables and stamps it shares.

TOP_SDC := constraints/region_extractor.flow.sdc constraints/region_extractor.clocks.sdc \
           constraints/region_extractor.io.sdc
TOP_KIT_GDS := $(KIT)/gds/sg13g2_stdcell.gds $(foreach macro,$(TOP_MACROS),$(KIT)/gds/$(macro).gds)

# klayout -r returns 0 even when its script exits with an error, so the
# counts of components and vias that gds_check.py prints are compared here.

.PHONY: top-cts top-route top-final

TOP_CTS_INPUTS = $(TOP)/place.stamp flow/libs.tcl flow/clock_leaves.tcl flow/top_cts.tcl $(TOP_SDC) $(TOP_VIEWS)
top-cts: top-place
	@if [ "$(BLOCK_VIEWS)" != routed ]; then echo "top-cts: the top's tree needs the partition's routed views"; exit 1; fi
	@if flow/stamp.sh check $(TOP)/cts.stamp $(TOP_CTS_INPUTS); then echo "top-cts: unchanged"; else \
	  $(call session,$(TOP)/4_cts.log,flow/top_cts.tcl) && \
	  $(call unmatched,$(TOP)/4_cts.log) && \
	  grep 'cts:' $(TOP)/4_cts.log && \
	  flow/stamp.sh write $(TOP)/cts.stamp $(TOP_CTS_INPUTS); fi

TOP_ROUTE_INPUTS = $(TOP)/cts.stamp flow/libs.tcl flow/top_route.tcl flow/top_layers.tcl $(TOP_SDC) $(TOP_VIEWS)
top-route: top-cts
	@if flow/stamp.sh check $(TOP)/route.stamp $(TOP_ROUTE_INPUTS); then echo "top-route: unchanged"; else \
	  $(call session,$(TOP)/5_route.log,flow/top_route.tcl) && \
	  grep 'route:' $(TOP)/5_route.log && \
	  flow/stamp.sh write $(TOP)/route.stamp $(TOP_ROUTE_INPUTS); fi

# First closure pass (flow/eco_close.tcl) on the extraction of the routed
# top and the partition's final views, in $(TOP_CLOSE)
TOP_CLOSE := $(TOP)/close
TOP_CLOSE_ENV = ABSTRACTS= CLOSE_VIEWS=$(TILE_CLOSE)/views
TOP_CLOSE_INPUTS = $(TOP)/route.stamp $(TILE_CLOSE)/close.stamp flow/libs.tcl flow/close_views.tcl flow/extract.tcl \
                   flow/eco_close.tcl $(TOP_SDC) constraints/region_extractor.func.sdc $(TILE_CLOSE_VIEWS)
.PHONY: top-close
top-close: top-route tile-close
	@if flow/stamp.sh check $(TOP_CLOSE)/close.stamp $(TOP_CLOSE_INPUTS); then echo "top-close: unchanged"; else \
	  rm -rf $(TOP_CLOSE) && mkdir -p $(TOP_CLOSE) && \
	  EXTRACT_STAGE=5_route $(call session,$(TOP)/5_extract.log,flow/extract.tcl) && \
	  $(TOP_CLOSE_ENV) CLOSE_INPUT=$(TOP) CLOSE_STAGE=5_route CLOSE_DIR=$(TOP_CLOSE) CLOSE_OUTPUT=5_eco CLOSE_PASS=1 \
	    CORNERS='slow typical fast' $(call session,$(TOP_CLOSE)/5_close1.log,flow/eco_close.tcl) && \
	  grep -h '^close:' $(TOP_CLOSE)/5_close1.log | grep -v '^close: sizing u_\|^close: electrical, ' && \
	  flow/stamp.sh write $(TOP_CLOSE)/close.stamp $(TOP_CLOSE_INPUTS); fi

# Second closure pass, on the extraction of the first, in $(TOP_CLOSE2)
# The first pass judges its changes before they are placed and routed; the
# second repairs what legalization and routing of those changes moved, on
# the routed result. It has its own stamp, so the first pass is kept when
# only this stage changes.
TOP_CLOSE2 := $(TOP)/close2
TOP_CLOSE2_INPUTS = $(TOP_CLOSE)/close.stamp flow/libs.tcl flow/close_views.tcl flow/extract.tcl \
                    flow/eco_close.tcl $(TOP_SDC) constraints/region_extractor.func.sdc $(TILE_CLOSE_VIEWS)
.PHONY: top-close2
top-close2: top-close
	@if flow/stamp.sh check $(TOP_CLOSE2)/close.stamp $(TOP_CLOSE2_INPUTS); then echo "top-close2: unchanged"; else \
	  rm -rf $(TOP_CLOSE2) && mkdir -p $(TOP_CLOSE2) && \
	  EXTRACT_STAGE=close/5_eco $(call session,$(TOP_CLOSE2)/5_extract.log,flow/extract.tcl) && \
	  $(TOP_CLOSE_ENV) CLOSE_INPUT=$(TOP_CLOSE) CLOSE_STAGE=5_eco CLOSE_DIR=$(TOP_CLOSE2) CLOSE_OUTPUT=5_eco CLOSE_PASS=2 \
	    CORNERS='slow typical fast' $(call session,$(TOP_CLOSE2)/5_close2.log,flow/eco_close.tcl) && \
	  grep -h '^close:' $(TOP_CLOSE2)/5_close2.log | grep -v '^close: sizing u_\|^close: electrical, \|^close: legalization shifted' && \
	  flow/stamp.sh write $(TOP_CLOSE2)/close.stamp $(TOP_CLOSE2_INPUTS); fi

# ECO stage on the extraction of the second pass, in $(TOP_ECO)
# (flow/top_eco.tcl): each macro clock pin over its slew limit gets a buffer
# of its own at the middle of its net's macro pins, and each weak cell with
# no stronger size that is the slowest stage of a setup path within
# 0.05 ns gets a buffer beside it. The changed nets are routed again with
# the route stage's layers (flow/top_layers.tcl). The database passes on
# unchanged when there is nothing to do. The third pass repairs the hold
# that the stage costs.
TOP_ECO := $(TOP)/eco
TOP_ECO_INPUTS = $(TOP_CLOSE2)/close.stamp flow/libs.tcl flow/close_views.tcl flow/extract.tcl flow/top_eco.tcl flow/top_layers.tcl \
                 constraints/region_extractor.func.sdc $(TILE_CLOSE_VIEWS)
.PHONY: top-eco
top-eco: top-close2
	@if flow/stamp.sh check $(TOP_ECO)/eco.stamp $(TOP_ECO_INPUTS); then echo "top-eco: unchanged"; else \
	  rm -rf $(TOP_ECO) && mkdir -p $(TOP_ECO) && \
	  EXTRACT_STAGE=close2/5_eco $(call session,$(TOP_ECO)/5_extract.log,flow/extract.tcl) && \
	  $(TOP_CLOSE_ENV) ECO_INPUT=$(TOP_CLOSE2) ECO_DIR=$(TOP_ECO) CORNERS='slow typical fast' \
	    $(call session,$(TOP_ECO)/5_eco.log,flow/top_eco.tcl) && \
	  grep -h '^eco:' $(TOP_ECO)/5_eco.log && \
	  flow/stamp.sh write $(TOP_ECO)/eco.stamp $(TOP_ECO_INPUTS); fi

# Third closure pass, on the extraction of the ECO stage, in $(TOP_CLOSE3)
TOP_CLOSE3 := $(TOP)/close3
TOP_CLOSE3_INPUTS = $(TOP_ECO)/eco.stamp flow/libs.tcl flow/close_views.tcl flow/extract.tcl \
                    flow/eco_close.tcl $(TOP_SDC) constraints/region_extractor.func.sdc $(TILE_CLOSE_VIEWS)
.PHONY: top-close3
top-close3: top-eco
	@if flow/stamp.sh check $(TOP_CLOSE3)/close.stamp $(TOP_CLOSE3_INPUTS); then echo "top-close3: unchanged"; else \
	  rm -rf $(TOP_CLOSE3) && mkdir -p $(TOP_CLOSE3) && \
	  EXTRACT_STAGE=eco/5_eco $(call session,$(TOP_CLOSE3)/5_extract.log,flow/extract.tcl) && \
	  $(TOP_CLOSE_ENV) CLOSE_INPUT=$(TOP_ECO) CLOSE_STAGE=5_eco CLOSE_DIR=$(TOP_CLOSE3) CLOSE_OUTPUT=5_eco CLOSE_PASS=3 \
	    CORNERS='slow typical fast' $(call session,$(TOP_CLOSE3)/5_close3.log,flow/eco_close.tcl) && \
	  grep -h '^close:' $(TOP_CLOSE3)/5_close3.log | grep -v '^close: sizing u_\|^close: electrical, \|^close: legalization shifted' && \
	  flow/stamp.sh write $(TOP_CLOSE3)/close.stamp $(TOP_CLOSE3_INPUTS); fi

# Gate and fourth closure pass, in $(TOP_CLOSE4)
# The third pass's database is extracted and timed (flow/close_gate.tcl);
# under 0.03 ns of setup at the slow corner, under 0.005 ns of hold at any
# corner, or any slew or capacitance violation, and a fourth pass of
# flow/eco_close.tcl runs on it. Otherwise the database passes unchanged.
# A pass estimates its setup before it routes its changes, so its own
# route can cost setup that only the next extraction shows.
TOP_CLOSE4 := $(TOP)/close4
TOP_CLOSE4_INPUTS = $(TOP_CLOSE3)/close.stamp flow/libs.tcl flow/close_views.tcl flow/extract.tcl flow/close_gate.tcl \
                    flow/eco_close.tcl $(TOP_SDC) constraints/region_extractor.func.sdc $(TILE_CLOSE_VIEWS)
.PHONY: top-close4
top-close4: top-close3
	@if flow/stamp.sh check $(TOP_CLOSE4)/close.stamp $(TOP_CLOSE4_INPUTS); then echo "top-close4: unchanged"; else \
	  rm -rf $(TOP_CLOSE4) && mkdir -p $(TOP_CLOSE4) && \
	  EXTRACT_STAGE=close3/5_eco $(call session,$(TOP_CLOSE4)/5_extract.log,flow/extract.tcl) && \
	  $(TOP_CLOSE_ENV) GATE_INPUT=$(TOP_CLOSE3) GATE_SETUP=0.03 GATE_HOLD=0.005 CORNERS='slow typical fast' \
	    $(call session,$(TOP_CLOSE4)/5_gate.log,flow/close_gate.tcl) && \
	  grep -h '^gate:' $(TOP_CLOSE4)/5_gate.log && \
	  if grep -q '^gate: another pass' $(TOP_CLOSE4)/5_gate.log; then \
	    $(TOP_CLOSE_ENV) CLOSE_INPUT=$(TOP_CLOSE3) CLOSE_STAGE=5_eco CLOSE_DIR=$(TOP_CLOSE4) CLOSE_OUTPUT=5_eco CLOSE_PASS=4 \
	      CORNERS='slow typical fast' $(call session,$(TOP_CLOSE4)/5_close4.log,flow/eco_close.tcl) && \
	    grep -h '^close:' $(TOP_CLOSE4)/5_close4.log | grep -v '^close: sizing u_\|^close: electrical, \|^close: legalization shifted'; \
	  else \
	    grep -q '^gate: no pass' $(TOP_CLOSE4)/5_gate.log && cp $(TOP_CLOSE3)/5_eco.odb $(TOP_CLOSE4)/5_eco.odb; \
	  fi && \
	  flow/stamp.sh write $(TOP_CLOSE4)/close.stamp $(TOP_CLOSE4_INPUTS); fi

# Final database, DEF and netlist, and the GDS streamed from the DEF with
# the kit's cell and SRAM layouts and the partition's own GDS, all in
# $(TOP_FINAL). The .lyt names its LEFs relative to the DEF's folder, so it
# is written there.
TOP_FINAL := $(TOP)/final
TOP_FINAL_INPUTS = $(TOP_CLOSE4)/close.stamp flow/libs.tcl flow/close_views.tcl flow/top_finish.tcl flow/gds_check.py \
                   $(TOP_SDC) $(TILE_CLOSE_VIEWS) $(KIT)/sg13g2.lyt $(KIT)/sg13g2.map $(TOP_KIT_GDS) \
                   $(TILE_CLOSE)/6_final.gds
top-final: top-close4
	@if flow/stamp.sh check $(TOP_FINAL)/final.stamp $(TOP_FINAL_INPUTS); then echo "top-final: unchanged"; else \
	  rm -rf $(TOP_FINAL) && mkdir -p $(TOP_FINAL) && \
	  cp $(TOP_CLOSE4)/5_eco.odb $(TOP_FINAL)/5_eco.odb && \
	  $(TOP_CLOSE_ENV) STAGE_DIR=$(TOP_FINAL) $(call session,$(TOP_FINAL)/6_final.log,flow/top_finish.tcl) && \
	  grep 'final:' $(TOP_FINAL)/6_final.log && \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/sg13g2.lyt \
	    --output $(TOP_FINAL)/klayout.lyt --reference-dir $(TOP_FINAL) --map-files $(KIT)/sg13g2.map \
	    --lef-files $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef \
	      $(foreach macro,$(TOP_MACROS),$(KIT)/lef/$(macro).lef) $(TILE_CLOSE)/views/tile_labeler.lef && \
	  GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_.*' klayout -zz -rd design_name=region_extractor \
	    -rd in_def=$(TOP_FINAL)/6_final.def -rd in_files="$(TOP_KIT_GDS) $(TILE_CLOSE)/6_final.gds" \
	    -rd seal_file= -rd layer_map= -rd tech_file=$(TOP_FINAL)/klayout.lyt -rd out_file=$(TOP_FINAL)/6_final.gds \
	    -r $(FLOW_HOME)/util/def2stream.py > $(TOP_FINAL)/6_gds.log 2>&1 || { tail -25 $(TOP_FINAL)/6_gds.log; exit 1; } && \
	  ! grep -i 'warning.*via\|error' $(TOP_FINAL)/6_gds.log && \
	  klayout -zz -rd gds=$(TOP_FINAL)/6_final.gds -rd in_def=$(TOP_FINAL)/6_final.def -r flow/gds_check.py \
	    | tee $(TOP_FINAL)/6_gds_check.log && \
	  awk '/^gds_check:/ { found = 1; bad = $$2 != $$4 || $$6 != $$8 || $$6 == 0 } END { exit !found || bad }' \
	    $(TOP_FINAL)/6_gds_check.log && \
	  flow/stamp.sh write $(TOP_FINAL)/final.stamp $(TOP_FINAL_INPUTS); fi

# Views of the top for the chip, one corner per session
TOP_VIEWS_INPUTS = $(TOP_FINAL)/final.stamp flow/libs.tcl flow/close_views.tcl flow/views.tcl flow/lef_antenna.py $(TOP_SDC)
TOP_OWN_VIEWS := $(TOP_FINAL)/views/region_extractor.lef \
                 $(foreach corner,slow typical fast,$(TOP_FINAL)/views/region_extractor_$(corner).lib)
.PHONY: top-views
top-views: top-final
	@if flow/stamp.sh check $(TOP_FINAL)/views.stamp $(TOP_VIEWS_INPUTS) $(TOP_OWN_VIEWS) 2>/dev/null; then echo "top-views: unchanged"; else \
	  for corner in slow typical fast; do \
	    $(TOP_CLOSE_ENV) STAGE_DIR=$(TOP_FINAL) CORNERS=$$corner $(call session,$(TOP_FINAL)/views_$$corner.log,flow/views.tcl) || exit 1; \
	  done && \
	  mv $(TOP_FINAL)/views/region_extractor.lef $(TOP_FINAL)/views/region_extractor_abstract.lef && \
	  $(lef_antenna) annotate $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/views/region_extractor_abstract.lef \
	    $(TOP_FINAL)/views/region_extractor.lef > $(TOP_FINAL)/lef_antenna.log 2>&1 && \
	  $(lef_antenna) check $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/views/region_extractor_abstract.lef \
	    $(TOP_FINAL)/views/region_extractor.lef $(KIT)/lef/sg13g2_tech.lef >> $(TOP_FINAL)/lef_antenna.log 2>&1 && \
	  grep '^lef_antenna:' $(TOP_FINAL)/lef_antenna.log | tail -3 && \
	  flow/stamp.sh write $(TOP_FINAL)/views.stamp $(TOP_VIEWS_INPUTS) $(TOP_OWN_VIEWS); fi
