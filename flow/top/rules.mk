# the stamp of the level's output scripts, whose rule the common rules make
TOP_OUTPUT_STAMP = build/top/stamps/outputs.sum

# tile views
# The top takes the newest views that the tile flow has written: those of the
# routed tile under build/tile/views once its LEF and every corner's Liberty
# are there, else those of the placed tile. One set is taken whole, so that
# the LEF and the timing views always come from the same layout. They are
# copied here, so that a tile run in progress leaves the top's inputs alone,
# and a copy changes only when the content does.
TILE_BUILD      = build/tile
TILE_VIEW_FILES = $(TILE_MACRO).lef $(TILE_MACRO)_slow.lib $(TILE_MACRO)_fast.lib $(TILE_MACRO)_typical.lib
TILE_ROUTED     = $(TILE_BUILD)/views
TILE_SOURCE     = $(if $(filter $(words $(TILE_VIEW_FILES)),$(words $(wildcard $(addprefix $(TILE_ROUTED)/,$(TILE_VIEW_FILES))))),$(TILE_ROUTED),$(TILE_BUILD))
TILE_VIEWS      = build/top/tile_views

$(TILE_VIEWS):
	mkdir -p $@

$(TILE_VIEWS)/%: FORCE | $(TILE_VIEWS)
	@if [ ! -f $(TILE_SOURCE)/$* ]; then \
	  echo "no tile view $(TILE_SOURCE)/$*: run make LEVEL=tile views" >&2; exit 1; \
	fi
	@if ! cmp -s $(TILE_SOURCE)/$* $@; then cp $(TILE_SOURCE)/$* $@; echo "tile view $@ from $(TILE_SOURCE)"; fi

# the tile's stream, merged into its eight instances once the tile is routed
TILE_GDS = $(TILE_BUILD)/final/$(TILE_MACRO).gds

# views of the routed top before recovery: the stream with the tile's own
# layout, the abstract with the notch, the timing views by corner and the
# constraints, beside the database, DEF, netlist and parasitics that the
# common final target copies. Sign-off of the top and the recovery read them.
HANDOFF = build/top/handoff/$(DESIGN_NAME)
TOP_FINAL = build/top/final/$(DESIGN_NAME)

$(HANDOFF).gds: $(TOP_FINAL).odb $(TOP_OUTPUT_STAMP) $(KLAYOUT_TECH) $(CELL_GDS) $(TILE_GDS)
	mkdir -p $(dir $@)
	$(KLAYOUT) -r flow/top/gds.py -rd design=$(DESIGN_NAME) -rd def_file=$(TOP_FINAL).def \
	  -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd cells="$(CELL_GDS)" -rd tile=$(TILE_MACRO) -rd tile_gds=$(TILE_GDS) \
	  -rd empty="$(BANK_MACRO) $(STAGING_MACRO)" -rd out=$@ 2>&1 | tee $(LOGS)/handoff_gds.log

$(HANDOFF).lef: $(TOP_FINAL).odb $(TOP_OUTPUT_STAMP)
	mkdir -p $(dir $@)
	STAGE_INPUT=$< ABSTRACT_LEF=$@ $(PNR_SHELL) $(LOGS)/handoff_abstract.log flow/top/abstract.tcl

$(HANDOFF)_%.lib: $(TOP_FINAL).odb $(TOP_OUTPUT_STAMP) $(TILE_TYPICAL_LIB)
	mkdir -p $(dir $@)
	STAGE_INPUT=$< VIEW_CORNER=$* VIEW_LIBRARY=$@ VIEW_SPEF=$(TOP_FINAL).spef \
	  $(PNR_SHELL) $(LOGS)/handoff_views_$*.log flow/top/views.tcl

$(HANDOFF)_%.sdc: $(TOP_OUTPUT_STAMP)
	mkdir -p $(dir $@)
	cp $(SDC_DIR)/$*.sdc $@

# the picture of the routed top, from its DEF
$(HANDOFF).png: $(TOP_FINAL).odb $(TOP_OUTPUT_STAMP)
	mkdir -p $(dir $@)
	STAGE_INPUT=$(TOP_FINAL).def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(LOGS)/handoff_picture.log flow/top/image.tcl

# the picture of the recovered top
build/top/eco/$(DESIGN_NAME).png: build/top/eco/$(DESIGN_NAME).odb $(TOP_OUTPUT_STAMP)
	STAGE_INPUT=build/top/eco/$(DESIGN_NAME).def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log build/top/logs/eco_picture.log flow/top/image.tcl

.PHONY: final-handoff eco-picture
eco-picture: build/top/eco/$(DESIGN_NAME).png
final-handoff: $(TOP_FINAL).odb $(HANDOFF).gds $(HANDOFF).lef $(HANDOFF)_slow.lib $(HANDOFF)_fast.lib \
  $(HANDOFF)_typical.lib $(HANDOFF)_func.sdc $(HANDOFF)_shift.sdc $(HANDOFF).png

# static drop at the estimated power, on the final database or on a stage
# named by IR_STAGE, against the top's 1.5% share of the 2% limit
IR_STAGE ?= build/top/final/$(DESIGN_NAME)
IR_LIMIT_PCT ?= 1.5
export IR_LIMIT_PCT
.PHONY: ir
ir: flow/top/ir.tcl
	STAGE_INPUT=$(IR_STAGE).odb $(PNR_SHELL) $(LOGS)/ir.log flow/top/ir.tcl

# flat timing of the routed top with the routed tile in its eight instances,
# one corner a session; FLAT_EXTRA_UNCERTAINTY adds setup margin in ps
FLAT_BUILD = build/flat
FLAT_TILE  = build/tile/final/$(TILE_MACRO)
FLAT_CORNERS = slow fast
export SRAM_LIBS FLAT_EXTRA_UNCERTAINTY
.PHONY: flat-timing
flat-timing: flow/top/flat_timing.tcl $(TOP_FINAL).v $(TOP_FINAL).spef $(FLAT_TILE).v $(FLAT_TILE).spef
	mkdir -p $(FLAT_BUILD)
	status=0; for corner in $(FLAT_CORNERS); do \
	  FLAT_CORNER=$$corner FLAT_OUTPUT=$(FLAT_BUILD)/$$corner \
	  FLAT_TOP_NETLIST=$(TOP_FINAL).v FLAT_TOP_SPEF=$(TOP_FINAL).spef \
	  FLAT_TILE_NETLIST=$(FLAT_TILE).v FLAT_TILE_SPEF=$(FLAT_TILE).spef \
	  $(PNR_SHELL) $(FLAT_BUILD)/$$corner.log flow/top/flat_timing.tcl || status=1; \
	done; exit $$status

# timing of the routed stages and of the recovered top on sign-off's
# extraction, which the flow's own reports of those stages read differently
ROUTED_STAGES = 10_route 11_hold 12_finish
build/top/reports/%.rc.metrics: build/top/%.odb build/top/%.rc.spef $(TOP_OUTPUT_STAMP)
	STAGE_INPUT=build/top/$*.odb STAGE_SPEF=build/top/$*.rc.spef STAGE_OUTPUT=build/top/$* \
	  $(PNR_SHELL) build/top/logs/timing_$*.log flow/top/timing.tcl
build/top/eco/reports/$(DESIGN_NAME).rc.metrics: build/top/eco/$(DESIGN_NAME).odb $(ECO_VIEW_SPEF) $(TOP_OUTPUT_STAMP)
	STAGE_INPUT=build/top/eco/$(DESIGN_NAME).odb STAGE_SPEF=$(ECO_VIEW_SPEF) STAGE_OUTPUT=build/top/eco/$(DESIGN_NAME) \
	  REPORTS_DIR=build/top/eco/reports $(ECO_TIMING) $(PNR_SHELL) build/top/logs/timing_eco.log flow/top/timing.tcl
.PHONY: routed-timing eco-routed-timing
routed-timing: $(foreach stage,$(ROUTED_STAGES),build/top/reports/$(stage).rc.metrics)
eco-routed-timing: build/top/eco/reports/$(DESIGN_NAME).rc.metrics

# flat timing of the recovered top with the recovered tile in its instances
ECO_FLAT_BUILD = build/flat_eco
ECO_FLAT_TILE  = build/tile/eco/$(TILE_MACRO)
.PHONY: eco-flat-timing
eco-flat-timing: flow/top/flat_timing.tcl build/top/eco/$(DESIGN_NAME).v $(ECO_VIEW_SPEF) $(ECO_FLAT_TILE).v $(ECO_FLAT_TILE).spef
	mkdir -p $(ECO_FLAT_BUILD)
	status=0; for corner in $(FLAT_CORNERS); do \
	  FLAT_CORNER=$$corner FLAT_OUTPUT=$(ECO_FLAT_BUILD)/$$corner \
	  FLAT_TOP_NETLIST=build/top/eco/$(DESIGN_NAME).v FLAT_TOP_SPEF=$(ECO_VIEW_SPEF) \
	  FLAT_TILE_NETLIST=$(ECO_FLAT_TILE).v FLAT_TILE_SPEF=$(ECO_FLAT_TILE).spef \
	  $(PNR_SHELL) $(ECO_FLAT_BUILD)/$$corner.log flow/top/flat_timing.tcl || status=1; \
	done; exit $$status
