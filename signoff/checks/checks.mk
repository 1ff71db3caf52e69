# Own sign-off checks beside the signoff command, included by the top Makefile

CHECKS_OUT := build/checks
CHECKS_FAULTS := $(CHECKS_OUT)/faults
CHECKS_STA := sta -no_init -no_splash -exit
CHECKS_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
CHECKS_TOP_FULL ?= build/signoff/region_extractor.full
CHECKS_TILE_FULL ?= build/signoff/tile_labeler.full

.PHONY: checks flat-timing ir-share outlines checks-faults fault-flat-timing fault-flat-annotation fault-ir-share fault-outlines fault-frozen
.PHONY: fault-same-lef

checks: flat-timing ir-share outlines

# Flat timing, one session for each mode and corner
CHECKS_SESSIONS := func.slow_1p08V_125C func.fast_1p32V_m40C shift.slow_1p08V_125C shift.fast_1p32V_m40C

$(CHECKS_OUT)/flat/%.tsv $(CHECKS_FAULTS)/flat/%.tsv $(CHECKS_FAULTS)/annotation/%.tsv: export FLAT_LIB_DIR := build/kit/ihp-sg13g2/lib
$(CHECKS_OUT)/flat/%.tsv $(CHECKS_FAULTS)/flat/%.tsv $(CHECKS_FAULTS)/annotation/%.tsv: export FLAT_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
$(CHECKS_OUT)/flat/%.tsv $(CHECKS_FAULTS)/flat/%.tsv $(CHECKS_FAULTS)/annotation/%.tsv: export FLAT_TOP := region_extractor
$(CHECKS_OUT)/flat/%.tsv $(CHECKS_FAULTS)/flat/%.tsv $(CHECKS_FAULTS)/annotation/%.tsv: export FLAT_COPIES := u_tile_nw u_tile_ne u_tile_sw u_tile_se
# Netlists are the ones that signoff wrote beside its parasitics. The flow's
# 6_final.v keeps the escaped slashes that the tree builder puts into clock net
# names under a kept module, and those nets would miss their parasitics.
$(CHECKS_OUT)/flat/%.tsv $(CHECKS_FAULTS)/flat/%.tsv $(CHECKS_FAULTS)/annotation/%.tsv: export FLAT_TOP_NETLIST ?= $(CHECKS_TOP_FULL)/layout/final.v
$(CHECKS_OUT)/flat/%.tsv $(CHECKS_FAULTS)/flat/%.tsv $(CHECKS_FAULTS)/annotation/%.tsv: export FLAT_TILE_NETLIST ?= $(CHECKS_TILE_FULL)/layout/final.v
$(CHECKS_OUT)/flat/%.tsv $(CHECKS_FAULTS)/flat/%.tsv $(CHECKS_FAULTS)/annotation/%.tsv: export FLAT_TOP_PARASITICS ?= $(CHECKS_TOP_FULL)/parasitics
$(CHECKS_OUT)/flat/%.tsv $(CHECKS_FAULTS)/flat/%.tsv $(CHECKS_FAULTS)/annotation/%.tsv: export FLAT_TILE_PARASITICS ?= $(CHECKS_TILE_FULL)/parasitics

# A session that stops leaves its result without the closing line, which flat_timing.py reports.
$(CHECKS_OUT)/flat/%.tsv: FORCE
	@mkdir -p $(@D)
	-FLAT_MODE=$(basename $*) FLAT_CORNER=$(subst .,,$(suffix $*)) FLAT_RESULT=$@ \
	  FLAT_SDC=constraints/region_extractor.$(basename $*).sdc $(CHECKS_STA) signoff/checks/flat_timing.tcl > $(basename $@).log 2>&1

flat-timing: $(addprefix $(CHECKS_OUT)/flat/,$(addsuffix .tsv,$(CHECKS_SESSIONS)))
	python3 signoff/checks/flat_timing.py --top-report $(CHECKS_TOP_FULL)/report.json \
	  --tile-report $(CHECKS_TILE_FULL)/report.json $^

# Static IR drop shared between the levels
ir-share:
	python3 signoff/checks/ir_share.py --top-report $(CHECKS_TOP_FULL)/report.json \
	  --tile-report $(CHECKS_TILE_FULL)/report.json

# Outlines, on the newest placed or routed top
outlines:
	OUTLINES_TILE_FLOORPLAN=build/tile_labeler/2_floorplan.odb OUTLINES_TILE_FINAL=build/tile_labeler/close/6_final.odb \
	OUTLINES_TOP="build/region_extractor/3_place.odb build/region_extractor/final/6_final.odb" \
	  $(CHECKS_OPENROAD) signoff/checks/outlines.tcl

# Each check on a deliberately bad input must fail, for the reason given.
# $(call expect_failure,LOG,REASON,COMMAND)
expect_failure = if $(3) > $(1) 2>&1; then tail -3 $(1); echo "$(1): the check passed a bad input"; exit 1; fi; \
  grep -q -- '$(2)' $(1) || { tail -3 $(1); echo "$(1): no '$(2)' in the failure"; exit 1; }; \
  echo "$(1): failed as it should"; tail -1 $(1)

checks-faults: fault-flat-timing fault-flat-annotation fault-ir-share fault-outlines fault-frozen fault-same-lef

# A setup uncertainty longer than the core period makes every setup path fail.
$(CHECKS_FAULTS)/impossible.func.sdc:
	@mkdir -p $(@D)
	printf 'source constraints/region_extractor.func.sdc\nset_clock_uncertainty -setup 12.0 [all_clocks]\n' > $@

$(CHECKS_FAULTS)/flat/%.tsv: $(CHECKS_FAULTS)/impossible.func.sdc FORCE
	@mkdir -p $(@D)
	-FLAT_MODE=$(basename $*) FLAT_CORNER=$(subst .,,$(suffix $*)) FLAT_RESULT=$@ \
	  FLAT_SDC=$< $(CHECKS_STA) signoff/checks/flat_timing.tcl > $(basename $@).log 2>&1

fault-flat-timing: $(CHECKS_FAULTS)/flat/func.slow_1p08V_125C.tsv
	@$(call expect_failure,$(CHECKS_FAULTS)/flat_timing.log,setup slack of clk is -,\
	  python3 signoff/checks/flat_timing.py --top-report $(CHECKS_TOP_FULL)/report.json \
	  --tile-report $(CHECKS_TILE_FULL)/report.json $^)

# One partition copy read without its parasitics: its loaded drivers must count.
$(CHECKS_FAULTS)/annotation/func.slow_1p08V_125C.tsv: FORCE
	@mkdir -p $(@D)
	-FLAT_MODE=func FLAT_CORNER=slow_1p08V_125C FLAT_RESULT=$@ FLAT_SKIP_SPEF=u_tile_se \
	  FLAT_SDC=constraints/region_extractor.func.sdc $(CHECKS_STA) signoff/checks/flat_timing.tcl > $(basename $@).log 2>&1

fault-flat-annotation: $(CHECKS_FAULTS)/annotation/func.slow_1p08V_125C.tsv
	@$(call expect_failure,$(CHECKS_FAULTS)/flat_annotation.log,unannotated drivers with loads have no parasitics,\
	  python3 signoff/checks/flat_timing.py --top-report $(CHECKS_TOP_FULL)/report.json \
	  --tile-report $(CHECKS_TILE_FULL)/report.json $^)

fault-ir-share:
	@mkdir -p $(CHECKS_FAULTS)
	python3 signoff/checks/raise_drop.py $(CHECKS_TILE_FULL)/report.json $(CHECKS_FAULTS)/tile_labeler.report.json 2.0
	@$(call expect_failure,$(CHECKS_FAULTS)/ir_share.log,partition drop 2.000% over,\
	  python3 signoff/checks/ir_share.py --top-report $(CHECKS_TOP_FULL)/report.json \
	  --tile-report $(CHECKS_FAULTS)/tile_labeler.report.json)

fault-outlines:
	@mkdir -p $(CHECKS_FAULTS)
	MOVE_FROM=$$(ls -t build/region_extractor/final/6_final.odb build/region_extractor/3_place.odb 2>/dev/null | head -1) \
	MOVE_TO=$(CHECKS_FAULTS)/moved.odb $(CHECKS_OPENROAD) signoff/checks/move_partition.tcl > $(CHECKS_FAULTS)/moved.log 2>&1 \
	  || { tail -3 $(CHECKS_FAULTS)/moved.log; exit 1; }
	@$(call expect_failure,$(CHECKS_FAULTS)/outlines.log,north channel is,\
	  OUTLINES_TILE_FLOORPLAN=build/tile_labeler/2_floorplan.odb OUTLINES_TILE_FINAL=build/tile_labeler/close/6_final.odb \
	  OUTLINES_TOP=$(CHECKS_FAULTS)/moved.odb $(CHECKS_OPENROAD) signoff/checks/outlines.tcl)

fault-frozen:
	@mkdir -p $(CHECKS_FAULTS)
	GROW_FROM=$$(ls -t build/region_extractor/final/6_final.odb build/region_extractor/3_place.odb 2>/dev/null | head -1) \
	GROW_TO=$(CHECKS_FAULTS)/grown.odb $(CHECKS_OPENROAD) signoff/checks/grow_die.tcl > $(CHECKS_FAULTS)/grown.log 2>&1 \
	  || { tail -3 $(CHECKS_FAULTS)/grown.log; exit 1; }
	@$(call expect_failure,$(CHECKS_FAULTS)/frozen.log,outline differs from the RTL freeze,\
	  OUTLINES_TILE_FLOORPLAN=build/tile_labeler/2_floorplan.odb OUTLINES_TILE_FINAL=build/tile_labeler/close/6_final.odb \
	  OUTLINES_TOP=$(CHECKS_FAULTS)/grown.odb $(CHECKS_OPENROAD) signoff/checks/outlines.tcl)

# The partition's final LEF with one pin moved by 0.48 um must not pass as its first
fault-same-lef:
	@mkdir -p $(CHECKS_FAULTS)
	awk '/^ *PIN / && !done { pin = 1 } pin && /^ *RECT / && !done { $$2 = $$2 + 0.48; $$4 = $$4 + 0.48; done = 1 } { print }' \
	  build/tile_labeler/views/tile_labeler.lef > $(CHECKS_FAULTS)/moved_pin.lef
	@$(call expect_failure,$(CHECKS_FAULTS)/same_lef.log,differs from,\
	  flow/same_lef.sh build/tile_labeler/views/tile_labeler.lef $(CHECKS_FAULTS)/moved_pin.lef)

.PHONY: FORCE
FORCE:
