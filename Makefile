SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:

# the partition: tile or top
LEVEL ?= tile

include tools/tools.mk
include flow/common/platform.mk
include flow/$(LEVEL)/config.mk
include flow/common/level.mk

.DEFAULT_GOAL := all

# every result from the committed files: both levels to GDS with the tile's
# views and the top's hand-off, the own checks of the routed layout, then
# the leakage recovery of both levels
.PHONY: all
all:
	$(MAKE) LEVEL=tile final final-views
	$(MAKE) LEVEL=top final-handoff ir flat-timing
	$(MAKE) scan-test reset-test
	$(MAKE) LEVEL=tile eco eco-views
	$(MAKE) LEVEL=top eco eco-views
	$(MAKE) handoff

# the hand-off of the recovered design, in build/handoff with its manifest
.PHONY: handoff
handoff:
	$(MAKE) LEVEL=tile final-views eco eco-views vt-counts build/tile/eco/gridder_tile.rc.spef
	$(MAKE) LEVEL=top eco eco-views vt-counts eco-picture build/top/eco/gridder.rc.spef
	flow/common/handoff.sh build/handoff

# both levels from the committed files to the hand-off, then the four
# sign-off configurations one at a time and the own checks of the recovered
# layouts; fails unless each gives its pass
.PHONY: signoff
signoff:
	SIMULATE="$(SIMULATE)" tests/signoff.sh

# continuous integration: the function checks of the top, the tile through
# global placement with its netlist proved, held at detailed placement to the
# floorplan targets, and the early sign-off of both levels
.PHONY: ci ci-layout model
ci:
	tests/ci.sh
ci-layout:
	$(MAKE) LEVEL=tile global equiv-global check-floorplan

# the bank protocol models, outside CI
model:
	model/murphi/run.sh

# own checks that sign-off does not make: a shift through every scan chain of
# the routed tile and top, and every control output known after reset
.PHONY: scan-test reset-test
scan-test:
	SIMULATE="$(SIMULATE)" tests/scan/run.sh tile
	SIMULATE="$(SIMULATE)" tests/scan/run.sh top
reset-test:
	SIMULATE="$(SIMULATE)" tests/reset/run.sh

# the release bench: the patch of tests/bench applied to a copy of the
# locked tb/, made again when the content of the patch or of tb/ changes
BENCH_PATCH = tests/bench/gridder_tb.patch
BENCH_SRC = build/bench-src

build/bench-src.sum: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(BENCH_PATCH) $$(find tb -type f | sort) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# a patch fails on a rejected hunk, and here also on a shifted one
$(BENCH_SRC)/stamp: build/bench-src.sum
	rm -rf $(BENCH_SRC)
	mkdir -p $(BENCH_SRC)
	cp -r tb $(BENCH_SRC)/
	patch -p1 --no-backup-if-mismatch --fuzz=0 --forward --reject-file=- \
	  -d $(BENCH_SRC) -i $(CURDIR)/$(BENCH_PATCH) | tee build/bench-src.log
	if grep -q offset build/bench-src.log; then echo "$(BENCH_PATCH) applies only at an offset"; exit 1; fi
	cp $< $@

# the bench runs on the project's rtl/ and reads tests/ beside its tb/
.PHONY: bench-sources bench
bench-sources: $(BENCH_SRC)/stamp
bench: $(BENCH_SRC)/stamp
	ln -sfn $(CURDIR)/tests $(BENCH_SRC)/tests
	ln -sfn $(CURDIR)/rtl $(BENCH_SRC)/rtl
	ln -sfn $(CURDIR)/model $(BENCH_SRC)/model
	OUT=$(CURDIR)/build/bench $(BENCH_SRC)/tb/run_bench.sh $(BENCH_RUNS)

# drc over seeded draws, outside CI: the recovered tile, then the recovered
# top
DRC_SEEDS_TILE ?= $(shell seq 1 20)
DRC_SEEDS_TOP ?= $(shell seq 1 40)
DRC_TOP ?= gridder_eco
DRC_JOBS ?= 4
DRC_BUDGET_MINUTES ?= 240
.PHONY: drc-draws drc-draws-tile drc-draws-top
drc-draws: drc-draws-tile drc-draws-top
drc-draws-tile:
	flow/common/drc_draws.sh -j $(DRC_JOBS) gridder_tile_eco $(DRC_SEEDS_TILE)
drc-draws-top:
	flow/common/drc_draws.sh -j $(DRC_JOBS) -b $(DRC_BUDGET_MINUTES) $(DRC_TOP) $(DRC_SEEDS_TOP)
