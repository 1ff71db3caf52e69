# Region extractor: tests, flow and sign-off

SHELL := /bin/bash
# Yosys's abc hangs with a long TMPDIR and no terminal
export TMPDIR := /tmp

SIGNOFF_CORES ?= 4
LEVELS = tile_labeler region_extractor

.PHONY: help test ci model-check check-selftests function early signoff handoff

help:
	@echo "make test      model check, both benches, patch and tile interval at queue depths 4, 8, 16"
	@echo "make ci        what CI runs: sign-off function checks, early constraint checks, partition flow to placement"
	@echo "make signoff   every level from a clean checkout to GDS, then signoff and the own checks"
	@echo "make handoff   GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff"

include tb/bench.mk
include flow/flow.mk
include tests/xcheck/xcheck.mk
include tests/scan/scan.mk
include signoff/checks/checks.mk
include signoff/checks/antenna.mk

# Reference model and its vectors
model-check:
	python3 model/check_model.py
	python3 model/check_model.py --cases tests/cases
	rm -rf build/cases-check
	python3 model/gen_cases.py --out build/cases-check
	diff -r -q tests/cases build/cases-check

# Own checks' readers on small hand-written inputs: the strict antenna
# check's report reader, and the clock-tree check's flat figures composed
# from the levels
check-selftests:
	python3 tests/antenna/check_report.py
	python3 tests/clock_tree/check_compose.py

test: model-check bench-tile bench-top bench-units bench-depths

# Sign-off function checks, each level in its own folder
function: $(addprefix function-,$(LEVELS))
function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/$*.function

ci: model-check check-selftests bench-units function early-tile_labeler early-region_extractor flow-ci

# Constraints and taps before routing: the placed partition, the synthesized top
early-tile_labeler: tile-global
	signoff run signoff/tile_labeler.toml --early build/tile_labeler/3_global.odb -j $(SIGNOFF_CORES) --out build/signoff/tile_labeler.early

early-region_extractor: top-synth
	signoff run signoff/region_extractor.toml --early build/region_extractor/1_synth.v -j $(SIGNOFF_CORES) --out build/signoff/region_extractor.early

include flow/backend.mk
include flow/top_backend.mk
include flow/handoff.mk
include flow/lef_antenna.mk
include flow/cell_breakdown.mk

# Every level from a clean checkout to GDS, then signoff and the own checks
# The partition's sign-off and its own checks run beside the top's flow,
# which needs only the partition's final views. Each openroad session runs
# 8 threads, and the sign-off runs take the cores that the top leaves.
SIGNOFF_RECORD ?=
TILE_SIGNOFF_CORES ?= 6
TOP_SIGNOFF_CORES ?= 12
OWN_TILE_CHECKS := xcheck-tile scan-tile
OWN_TOP_CHECKS := outlines ir-share flat-timing clock-tree xcheck-top scan-top cell-breakdown antenna-strict
own_args_xcheck-tile = NETLIST_TILE=build/tile_labeler/close/6_final.v
own_args_xcheck-top = NETLIST_TILE=build/tile_labeler/close/6_final.v NETLIST_TOP=build/region_extractor/final/6_final.v
.PHONY: signoff signoff-levels signoff-tile signoff-top signoff-own $(addprefix own-,$(OWN_TILE_CHECKS) $(OWN_TOP_CHECKS))
signoff:
	mkdir -p build/signoff
	echo "$$(date -u +%FT%TZ) make signoff started at $$(git rev-parse --short HEAD)" >> build/stage_times.txt
	$(MAKE) --no-print-directory -k -j 4 signoff-levels; status=$$?; \
	echo "$$(date -u +%FT%TZ) make signoff ended, status $$status" >> build/stage_times.txt; \
	for level in $(LEVELS); do \
	  echo "$$level: $$(grep -h '^SIGNOFF' build/signoff/$$level.log 2>/dev/null || echo 'no verdict')"; \
	  [ "$$(cat build/signoff/$$level.status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	for check in $(OWN_TILE_CHECKS) $(OWN_TOP_CHECKS); do \
	  echo "$$check: $$(cat build/signoff/own/$$check.status 2>/dev/null || echo 'not run')"; \
	done; \
	exit $$status

signoff-levels: signoff-tile signoff-top $(addprefix own-,$(OWN_TILE_CHECKS) $(OWN_TOP_CHECKS))

# A level's verdict is kept, so that the top runs even where the partition is open
signoff-tile: tile-close
	mkdir -p build/signoff
	signoff run signoff/tile_labeler.toml -j $(TILE_SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/tile_labeler.full \
	  > build/signoff/tile_labeler.log 2>&1; echo $$? > build/signoff/tile_labeler.status; \
	grep '^SIGNOFF' build/signoff/tile_labeler.log; cp build/signoff/tile_labeler.log build/signoff/tile_labeler.full/signoff.log

signoff-top: top-final signoff-tile
	signoff run signoff/region_extractor.toml -j $(TOP_SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/region_extractor.full \
	  > build/signoff/region_extractor.log 2>&1; echo $$? > build/signoff/region_extractor.status; \
	grep '^SIGNOFF' build/signoff/region_extractor.log; cp build/signoff/region_extractor.log build/signoff/region_extractor.full/signoff.log

# The project's own checks, the partition's beside the top's flow
$(addprefix own-,$(OWN_TILE_CHECKS)): own-%: tile-close
	mkdir -p build/signoff/own; \
	scripts/own_check.sh $* $(MAKE) --no-print-directory $* $(own_args_$*) > build/signoff/own/$*.log 2>&1; \
	tail -1 build/signoff/own/$*.log | tee build/signoff/own/$*.status; grep -q '^OWN PASS\|^OWN OPEN' build/signoff/own/$*.status

$(addprefix own-,$(OWN_TOP_CHECKS)): own-%: signoff-top
	mkdir -p build/signoff/own; \
	scripts/own_check.sh $* $(MAKE) --no-print-directory $* $(own_args_$*) > build/signoff/own/$*.log 2>&1; \
	tail -1 build/signoff/own/$*.log | tee build/signoff/own/$*.status; grep -q '^OWN PASS\|^OWN OPEN' build/signoff/own/$*.status

signoff-own: $(addprefix own-,$(OWN_TILE_CHECKS) $(OWN_TOP_CHECKS))

# Hand-off views of both levels
handoff: top-views
	$(MAKE) --no-print-directory handoff-collect handoff-check HANDOFF_BUILD=

# Pictures of both final databases for the README and runs/, cells and macros only
.PHONY: pictures
pictures:
	PICTURE_DB=build/tile_labeler/close/6_final.odb PICTURE_OUT=runs/tile_labeler_cells.png PICTURE_WIDTH=700 \
	  $(OPENROAD) flow/picture.tcl
	PICTURE_DB=build/region_extractor/final/6_final.odb PICTURE_OUT=runs/region_extractor_cells.png PICTURE_WIDTH=1600 \
	  $(OPENROAD) flow/picture.tcl
