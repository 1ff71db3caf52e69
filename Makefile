# Region extractor: tests, flow and sign-off

SHELL := /bin/bash
# Yosys's abc hangs with a long TMPDIR and no terminal
export TMPDIR := /tmp

SIGNOFF_CORES ?= 4
LEVELS = tile_labeler region_extractor

.PHONY: help test ci model-check function early signoff handoff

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

# Reference model and its vectors
model-check:
	python3 model/check_model.py
	python3 model/check_model.py --cases tests/cases
	rm -rf build/cases-check
	python3 model/gen_cases.py --out build/cases-check
	diff -r -q tests/cases build/cases-check

test: model-check bench-tile bench-top bench-units bench-depths

# Sign-off function checks, each level in its own folder
function: $(addprefix function-,$(LEVELS))
function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/$*.function

ci: model-check bench-units function early-tile_labeler early-region_extractor flow-ci

# Constraints and taps before routing: the placed partition, the synthesized top
early-tile_labeler: tile-global
	signoff run signoff/tile_labeler.toml --early build/tile_labeler/3_global.odb -j $(SIGNOFF_CORES) --out build/signoff/tile_labeler.early

early-region_extractor: top-synth
	signoff run signoff/region_extractor.toml --early build/region_extractor/1_synth.v -j $(SIGNOFF_CORES) --out build/signoff/region_extractor.early

include flow/backend.mk
include flow/top_backend.mk

# Every level from a clean checkout to GDS, then signoff and the own checks.
# The top is placed and routed on the partition's first routed views, and its
# closure round and final stage read the views of the partition's closure
# round (flow/backend.mk, tile-close).
signoff:
	$(MAKE) --no-print-directory tile-views
	$(MAKE) --no-print-directory top-final
	status=0; \
	signoff run signoff/tile_labeler.toml -j $(SIGNOFF_CORES) --out build/signoff/tile_labeler.full || status=1; \
	signoff run signoff/region_extractor.toml -j $(SIGNOFF_CORES) --out build/signoff/region_extractor.full || status=1; \
	$(MAKE) --no-print-directory -k signoff-own || status=1; \
	exit $$status

# Hand-off views of both levels, in a second make for the same reason
handoff:
	$(MAKE) --no-print-directory tile-views
	$(MAKE) --no-print-directory handoff-collect

# The project's own checks on the final netlists and sign-off reports
signoff-own:
	scripts/own_check.sh outlines $(MAKE) --no-print-directory outlines
	scripts/own_check.sh ir-share $(MAKE) --no-print-directory ir-share
	scripts/own_check.sh flat-timing $(MAKE) --no-print-directory flat-timing
	scripts/own_check.sh xcheck-tile $(MAKE) --no-print-directory xcheck-tile NETLIST_TILE=build/tile_labeler/close/6_final.v
	scripts/own_check.sh xcheck-top $(MAKE) --no-print-directory xcheck-top NETLIST_TILE=build/tile_labeler/close/6_final.v NETLIST_TOP=build/region_extractor/final/6_final.v
	scripts/own_check.sh scan-tile $(MAKE) --no-print-directory scan-tile
	scripts/own_check.sh scan-top $(MAKE) --no-print-directory scan-top
