# Own sign-off checks beside the signoff command, included by the top Makefile

CHECKS_OUT := build/checks
CHECKS_FAULTS := $(CHECKS_OUT)/faults
CHECKS_STA := sta -no_init -no_splash -exit
CHECKS_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
CHECKS_TOP_FULL ?= build/signoff/region_extractor.full
CHECKS_TILE_FULL ?= build/signoff/tile_labeler.full

.PHONY: checks flat-timing ir-share outlines checks-faults fault-flat-timing fault-flat-annotation fault-ir-share fault-outlines fault-frozen
.PHONY:

checks: flat-timing ir-share outlines clock-tree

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

# Clock insertion delay and skew of each level alone and of the flat design,
# one level, mode and corner a session
.PHONY: clock-tree fault-clock-tree
# Skew bounds of the block implementation specification (Clock trees, Skew
# bounds): the partition and each partition copy, the top's own registers,
# and every register of a clock in the flat design
CLOCK_TREE_PARTITION_SKEW_NS ?= 0.8
CLOCK_TREE_SKEW_NS ?= 1.0
CLOCK_TREE_FLAT_SKEW_NS ?= 1.7
CLOCK_TREE_OUT ?= $(CHECKS_OUT)/clock_tree
CLOCK_TREE_LEVELS ?= tile top flat
CLOCK_TREE_MODES ?= func shift
CLOCK_TREE_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
CLOCK_TREE_TOP_NETLIST ?= $(CHECKS_TOP_FULL)/layout/final.v
CLOCK_TREE_TILE_NETLIST ?= $(CHECKS_TILE_FULL)/layout/final.v
CLOCK_TREE_TOP_PARASITICS ?= $(CHECKS_TOP_FULL)/parasitics
CLOCK_TREE_TILE_PARASITICS ?= $(CHECKS_TILE_FULL)/parasitics
CLOCK_TREE_TILE_VIEWS ?= build/tile_labeler/close/views
CLOCK_TREE_RESULTS := $(foreach level,$(CLOCK_TREE_LEVELS),$(foreach mode,$(CLOCK_TREE_MODES),\
  $(foreach corner,$(CLOCK_TREE_CORNERS),$(CLOCK_TREE_OUT)/$(level).$(mode).$(corner).tsv)))
CLOCK_TREE_LIMITS = --partition-skew-limit $(CLOCK_TREE_PARTITION_SKEW_NS) --skew-limit $(CLOCK_TREE_SKEW_NS) \
  --flat-skew-limit $(CLOCK_TREE_FLAT_SKEW_NS)

# $(call clock_tree_LEVEL,MODE,CORNER): the session's inputs. The top alone
# takes the partition's Liberty view of the corner, the flat design every
# copy's netlist and parasitics.
clock_tree_tile = CLOCK_TREE_DESIGN=tile_labeler CLOCK_TREE_ABSTRACT=1 CLOCK_TREE_NETLISTS='$(CLOCK_TREE_TILE_NETLIST)' \
  CLOCK_TREE_SPEF=$(CLOCK_TREE_TILE_PARASITICS)/$(2).spef CLOCK_TREE_SDC=constraints/tile_labeler.$(1).sdc
clock_tree_top = CLOCK_TREE_DESIGN=region_extractor CLOCK_TREE_NETLISTS='$(CLOCK_TREE_TOP_NETLIST)' \
  CLOCK_TREE_SPEF=$(CLOCK_TREE_TOP_PARASITICS)/$(2).spef CLOCK_TREE_SDC=constraints/region_extractor.$(1).sdc \
  CLOCK_TREE_VIEWS=$(CLOCK_TREE_TILE_VIEWS)/tile_labeler_$(firstword $(subst _, ,$(2))).lib CLOCK_TREE_PARTITION=tile_labeler
clock_tree_flat = CLOCK_TREE_DESIGN=region_extractor \
  CLOCK_TREE_NETLISTS='$(CLOCK_TREE_TILE_NETLIST) $(CLOCK_TREE_TOP_NETLIST)' \
  CLOCK_TREE_SPEF=$(CLOCK_TREE_TOP_PARASITICS)/$(2).spef CLOCK_TREE_SDC=constraints/region_extractor.$(1).sdc \
  CLOCK_TREE_COPIES='u_tile_nw u_tile_ne u_tile_sw u_tile_se' CLOCK_TREE_COPY_SPEF=$(CLOCK_TREE_TILE_PARASITICS)/$(2).spef
# $(call clock_tree_session,LEVEL.MODE.CORNER)
clock_tree_session = CLOCK_TREE_LEVEL=$(word 1,$(subst ., ,$(1))) CLOCK_TREE_MODE=$(word 2,$(subst ., ,$(1))) \
  CLOCK_TREE_CORNER=$(word 3,$(subst ., ,$(1))) \
  $(call clock_tree_$(word 1,$(subst ., ,$(1))),$(word 2,$(subst ., ,$(1))),$(word 3,$(subst ., ,$(1))))

$(CLOCK_TREE_OUT)/%.tsv $(CHECKS_FAULTS)/clock_tree/%.tsv: export CLOCK_TREE_LIB_DIR := build/kit/ihp-sg13g2/lib
$(CLOCK_TREE_OUT)/%.tsv $(CHECKS_FAULTS)/clock_tree/%.tsv: export CLOCK_TREE_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# A session that stops leaves its result without the closing line, which clock_tree.py reports.
$(CLOCK_TREE_OUT)/%.tsv: FORCE
	@mkdir -p $(@D)
	-$(call clock_tree_session,$*) CLOCK_TREE_RESULT=$@ $(CHECKS_STA) signoff/checks/clock_tree.tcl > $(basename $@).log 2>&1

clock-tree: $(CLOCK_TREE_RESULTS)
	python3 signoff/checks/clock_tree.py $(CLOCK_TREE_LIMITS) --report $(CLOCK_TREE_OUT)/clock_tree.rpt $^

# Each check on a deliberately bad input must fail, for the reason given.
# $(call expect_failure,LOG,REASON,COMMAND)
expect_failure = if $(3) > $(1) 2>&1; then tail -3 $(1); echo "$(1): the check passed a bad input"; exit 1; fi; \
  grep -q -- '$(2)' $(1) || { tail -3 $(1); echo "$(1): no '$(2)' in the failure"; exit 1; }; \
  echo "$(1): failed as it should"; tail -1 $(1)

checks-faults: fault-flat-timing fault-flat-annotation fault-ir-share fault-outlines fault-frozen fault-clock-tree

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

# One leaf buffer of the partition's tree made 3 ns slow must put clk's skew over the limit.
$(CHECKS_FAULTS)/slow_leaf.func.sdc:
	@mkdir -p $(@D)
	printf '%s\n' 'source constraints/tile_labeler.func.sdc' \
	  'set leaf [get_full_name [lindex [get_cells -hierarchical clkbuf_leaf_*] 0]]' \
	  'set_assigned_delay -cell -from [get_pins $$leaf/A] -to [get_pins $$leaf/X] 3.0' > $@

$(CHECKS_FAULTS)/clock_tree/tile.func.slow_1p08V_125C.tsv: $(CHECKS_FAULTS)/slow_leaf.func.sdc FORCE
	@mkdir -p $(@D)
	-$(call clock_tree_session,tile.func.slow_1p08V_125C) CLOCK_TREE_SDC=$< CLOCK_TREE_RESULT=$@ \
	  $(CHECKS_STA) signoff/checks/clock_tree.tcl > $(basename $@).log 2>&1

fault-clock-tree: $(CHECKS_FAULTS)/clock_tree/tile.func.slow_1p08V_125C.tsv
	@$(call expect_failure,$(CHECKS_FAULTS)/clock_tree.log,skew of clk over the tile_labeler registers,\
	  python3 signoff/checks/clock_tree.py $(CLOCK_TREE_LIMITS) --report $(CHECKS_FAULTS)/clock_tree.rpt $^)

.PHONY: FORCE
FORCE:
