# a stage is redone only when the content of its inputs or the value of its
# settings changes. The stamps under $(BUILD)/stamps hold both, and are
# rewritten only when they differ.

BUILD   = build/$(LEVEL)
LOGS    = $(BUILD)/logs
REPORTS = $(BUILD)/reports
STAMPS  = $(BUILD)/stamps

OPENROAD = openroad -no_splash -threads $(THREADS) -exit
KLAYOUT  = klayout -zz

RESULTS_DIR = $(BUILD)
REPORTS_DIR = $(REPORTS)
export LEVEL RESULTS_DIR REPORTS_DIR THREADS

# settings that every script may read
FLOW_SETTINGS = DESIGN_NAME VERILOG_FILES VERILOG_TOP_PARAMS SDC_DIR SDC_MODES SDC_FILE \
  SLOW_LIB_FILES FAST_LIB_FILES ADDITIONAL_LIBS ADDITIONAL_LEFS SYNTH_BLACKBOXES TECH_LEF SC_LEF \
  DONT_USE_CELLS NO_SCAN_TWIN SCAN_CELLS SCAN_SWAP CLOCK_GATE_CELL CLOCK_GATE_PATTERN BUFFER_CELL BUFFER_PATTERN HOLD_BUFFER_CELLS INVERTER_PATTERN \
  PLACE_SITE TAP_CELL_NAME SET_RC_TCL MAKE_TRACKS PHYSICAL_CELLS PLATFORM_DIR \
  TYPICAL_LIB_FILES RCX_RULES CELL_GDS KLAYOUT_TECH FILL_CELLS \
  $(foreach stage,synth $(STAGES),$($(stage)_SETTINGS))
export $(sort $(FLOW_SETTINGS))

LAYOUT_FILES = flow/common/stage.tcl $(wildcard $(SDC_DIR)/*.sdc) $(ADDITIONAL_LIBS) $(ADDITIONAL_LEFS)

.PHONY: FORCE
FORCE:

$(BUILD) $(LOGS) $(REPORTS) $(STAMPS):
	mkdir -p $@

# $(call stamp,NAME,FILES,SETTINGS)
define stamp
$(STAMPS)/$(1).sum: FORCE $(2) | $(STAMPS)
	@{ $(foreach name,$(3),echo '$(name)=$($(name))';) sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# the scripts and constraints of the outputs that are not stages (views,
# streams, pictures, extractions, reports), as one stamp, so that these too
# are made again when a script changes in content, not in date
OUTPUT_SCRIPTS = $(sort $(wildcard flow/common/*.tcl flow/common/*.py flow/common/*.sh \
  flow/$(LEVEL)/*.tcl flow/$(LEVEL)/*.py $(SDC_DIR)/*.sdc))
$(eval $(call stamp,outputs,$(OUTPUT_SCRIPTS),))
SCRIPTS = $(STAMPS)/outputs.sum

# synthesis
synth_FILES = tools/synth.tcl $(VERILOG_FILES) $(ADDITIONAL_LIBS) $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.sdc)
$(eval $(call stamp,synth,$(synth_FILES),$(synth_SETTINGS) DESIGN_NAME VERILOG_TOP_PARAMS \
  SLOW_LIB_FILES ADDITIONAL_LIBS SYNTH_BLACKBOXES DONT_USE_CELLS NO_SCAN_TWIN SCAN_CELLS CLOCK_GATE_CELL))

$(BUILD)/1_synth.v: $(STAMPS)/synth.sum | $(LOGS) $(REPORTS)
	$(SYNTHESIZE) 2>&1 | tee $(LOGS)/1_synth.log

# layout stages: each reads what the one before wrote
stage_numbers = $(wordlist 1,$(words $(STAGES)),2 3 4 5 6 7 8 9 10 11 12)
stage_outputs = $(join $(addsuffix _,$(stage_numbers)),$(STAGES))
stage_inputs  = $(BUILD)/1_synth.v $(patsubst %,$(BUILD)/%.odb,$(stage_outputs))

# $(call layout_stage,OUTPUT,STAGE,INPUT)
define layout_stage
$(eval $(call stamp,$(2),flow/$(LEVEL)/$(2).tcl $($(2)_SCRIPTS) $(LAYOUT_FILES) $(3),$($(2)_SETTINGS)))

$(BUILD)/$(1).odb: $(STAMPS)/$(2).sum | $(LOGS) $(REPORTS)
	STAGE_INPUT=$(3) STAGE_OUTPUT=$(BUILD)/$(1) $(PNR_SHELL) $(LOGS)/$(1).log flow/$(LEVEL)/$(2).tcl

.PHONY: $(2)
$(2): $(BUILD)/$(1).odb
endef

$(foreach index,$(shell seq $(words $(STAGES))), \
  $(eval $(call layout_stage,$(word $(index),$(stage_outputs)),$(word $(index),$(STAGES)),$(word $(index),$(stage_inputs)))))

.PHONY: synth
synth: $(BUILD)/1_synth.v

# equivalence with the RTL, of the synthesized netlist and of a layout stage's
export EQUIV_CLOCKS EQUIV_CONSTANTS EQUIV_REMOVE_PORTS
$(BUILD)/equiv/%.pass: $(BUILD)/%.v $(BUILD)/1_synth.v tools/equiv.sh tools/drop_ports.py
	$(EQUIVALENCE) $< $(BUILD)/1_synth.stages $(BUILD)/equiv/$* 2>&1 | tee $(LOGS)/equiv_$*.log
	touch $@

.PHONY: equiv-synth equiv-global equiv-place equiv-final
equiv-synth: $(BUILD)/equiv/1_synth.pass
equiv-global: $(BUILD)/equiv/$(filter %_global,$(stage_outputs)).pass
equiv-place: $(BUILD)/equiv/$(filter %_detail,$(stage_outputs)).pass
equiv-final: $(BUILD)/equiv/$(lastword $(stage_outputs)).pass

# views for the level above and a picture of the placed block
placed = $(BUILD)/$(filter %_detail,$(stage_outputs))
$(BUILD)/$(DESIGN_NAME).lef: $(placed).odb $(SCRIPTS)
	STAGE_INPUT=$< ABSTRACT_LEF=$@ $(PNR_SHELL) $(LOGS)/abstract.log flow/common/abstract.tcl

$(placed).png: $(placed).odb $(SCRIPTS)
	STAGE_INPUT=$(placed).def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(LOGS)/picture.log flow/common/picture.tcl

# timing views of the placed block, whose clock is still ideal, so that the
# level above can start; each corner in a session of its own
$(BUILD)/$(DESIGN_NAME)_%.lib: $(placed).odb $(SCRIPTS)
	STAGE_INPUT=$< VIEW_CORNER=$* $(PNR_SHELL) $(LOGS)/views_$*.log flow/common/views.tcl

.PHONY: place abstract views picture
place: $(placed).odb
abstract: $(BUILD)/$(DESIGN_NAME).lef
views: $(BUILD)/$(DESIGN_NAME)_slow.lib $(BUILD)/$(DESIGN_NAME)_fast.lib $(BUILD)/$(DESIGN_NAME)_typical.lib
picture: $(placed).png

# floorplan and scan targets, on the placed block, on the global placement
# that CI stops at, or on the stage named by CHECK_STAGE
CHECK_STAGE ?= $(placed)
check_floorplan = STAGE_INPUT=$< $(PNR_SHELL) $(LOGS)/check_floorplan.log flow/common/check_floorplan.tcl
.PHONY: check-floorplan check-floorplan-global
check-floorplan: $(CHECK_STAGE).odb flow/common/check_floorplan.tcl
	$(check_floorplan)
check-floorplan-global: $(BUILD)/$(filter %_global,$(stage_outputs)).odb flow/common/check_floorplan.tcl
	$(check_floorplan)

# the finished block: database, DEF, netlist and parasitics of the last
# stage, and the stream of its DEF with the cells' own layout
FINAL    = $(BUILD)/final/$(DESIGN_NAME)
finished = $(BUILD)/$(lastword $(stage_outputs))
FINAL_SPEF_SOURCE ?= $(finished).spef
$(FINAL).odb: $(finished).odb $(FINAL_SPEF_SOURCE)
	mkdir -p $(dir $@)
	for kind in def v; do cp $(finished).$$kind $(FINAL).$$kind; done
	cp $(FINAL_SPEF_SOURCE) $(FINAL).spef
	cp $< $@

# parasitics of a routed layout by sign-off's extractor, X.rc.spef from the
# DEF beside X.odb, for the flow's timing of routed stages
$(BUILD)/%.rc.spef: $(BUILD)/%.odb $(SCRIPTS)
	STAGE_DEF=$(BUILD)/$*.def SPEF_OUTPUT=$@ $(OPENROAD) -log $(LOGS)/extract_$(subst /,_,$*).log \
	  flow/common/extract.tcl

$(FINAL).gds: $(FINAL).odb $(SCRIPTS) $(KLAYOUT_TECH) $(CELL_GDS)
	$(KLAYOUT) -r flow/common/gds.py -rd design=$(DESIGN_NAME) -rd def_file=$(FINAL).def \
	  -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd cells="$(CELL_GDS) $(ADDITIONAL_GDS)" -rd out=$@ 2>&1 | tee $(LOGS)/gds.log

$(BUILD)/final.png: $(FINAL).odb $(SCRIPTS)
	STAGE_INPUT=$(FINAL).def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(LOGS)/final_picture.log flow/common/picture.tcl

FINAL_GDS ?= $(FINAL).gds
.PHONY: final final-picture
final: $(FINAL).odb $(FINAL_GDS)
final-picture: $(BUILD)/final.png

# views of the finished block for the level above, by the level's own
# script; each corner in a session of its own
VIEWS = $(BUILD)/views/$(DESIGN_NAME)
$(VIEWS).lef: $(FINAL).odb $(SCRIPTS)
	mkdir -p $(dir $@)
	STAGE_INPUT=$< ABSTRACT_LEF=$@ $(PNR_SHELL) $(LOGS)/final_abstract.log flow/common/abstract.tcl

$(VIEWS)_%.lib: $(FINAL).odb $(SCRIPTS)
	mkdir -p $(dir $@)
	STAGE_INPUT=$< VIEW_CORNER=$* VIEW_LIBRARY=$@ $(PNR_SHELL) $(LOGS)/final_views_$*.log flow/$(LEVEL)/views.tcl

.PHONY: final-views
final-views: $(VIEWS).lef $(VIEWS)_slow.lib $(VIEWS)_fast.lib $(VIEWS)_typical.lib

# leakage recovery on the finished block: cells move up in threshold where
# slack allows, on the same places and wires, so only the stream is made
# anew. The views of the result serve the level above.
ECO       = $(BUILD)/eco/$(DESIGN_NAME)
ECO_VIEWS = $(BUILD)/eco/views/$(DESIGN_NAME)
export $(eco_SETTINGS)
$(eval $(call stamp,eco,flow/common/eco_vt.tcl $(eco_SCRIPTS) $(LAYOUT_FILES) $(FINAL).odb $(FINAL).spef,$(eco_SETTINGS)))

$(ECO).odb: $(STAMPS)/eco.sum | $(LOGS)
	mkdir -p $(dir $@)reports
	STAGE_INPUT=$(FINAL).odb STAGE_SPEF=$(FINAL).spef STAGE_OUTPUT=$(ECO) REPORTS_DIR=$(dir $@)reports \
	  $(ECO_TIMING) $(PNR_SHELL) $(LOGS)/eco.log flow/common/eco_vt.tcl

$(ECO).gds: $(ECO).odb $(SCRIPTS) $(ECO_GDS_INPUTS) $(KLAYOUT_TECH) $(CELL_GDS)
	$(KLAYOUT) -r $(ECO_GDS_SCRIPT) -rd design=$(DESIGN_NAME) -rd def_file=$(ECO).def \
	  -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  $(ECO_GDS_ARGS) -rd out=$@ 2>&1 | tee $(LOGS)/eco_gds.log

$(ECO_VIEWS).lef: $(ECO).odb $(SCRIPTS)
	mkdir -p $(dir $@)
	STAGE_INPUT=$< ABSTRACT_LEF=$@ $(PNR_SHELL) $(LOGS)/eco_abstract.log $(ECO_ABSTRACT_SCRIPT)

$(ECO_VIEWS)_%.lib: $(ECO).odb $(SCRIPTS) $(ECO_VIEW_SPEF)
	mkdir -p $(dir $@)
	STAGE_INPUT=$< VIEW_CORNER=$* VIEW_LIBRARY=$@ REPORTS_DIR=$(BUILD)/eco/reports $(ECO_TIMING) \
	  VIEW_SPEF=$(ECO_VIEW_SPEF) \
	  $(PNR_SHELL) $(LOGS)/eco_views_$*.log flow/$(LEVEL)/views.tcl

.PHONY: eco eco-views
eco: $(ECO).odb $(ECO).gds
eco-views: $(ECO_VIEWS).lef $(ECO_VIEWS)_slow.lib $(ECO_VIEWS)_fast.lib $(ECO_VIEWS)_typical.lib

# threshold mix of the recovered block, which fails outside the
# specification's shares
$(ECO).vt_counts.txt: $(ECO).odb $(SCRIPTS)
	STAGE_INPUT=$< VT_REPORT=$@ $(ECO_TIMING) $(PNR_SHELL) $(LOGS)/vt_counts.log flow/common/vt_counts.tcl

.PHONY: vt-counts
vt-counts: $(ECO).vt_counts.txt

# cells of the finished and of the recovered block by the step that made them
$(REPORTS)/cell_classes.txt: $(FINAL).odb $(SCRIPTS)
	STAGE_INPUT=$< CLASS_REPORT=$@ $(PNR_SHELL) $(LOGS)/cell_classes.log flow/common/cell_classes.tcl
$(BUILD)/eco/reports/cell_classes.txt: $(ECO).odb $(SCRIPTS)
	STAGE_INPUT=$< CLASS_REPORT=$@ $(PNR_SHELL) $(LOGS)/eco_cell_classes.log flow/common/cell_classes.tcl

.PHONY: cell-classes
cell-classes: $(REPORTS)/cell_classes.txt $(BUILD)/eco/reports/cell_classes.txt

# spare groups of the finished and of the recovered block, which fail on a
# spare that is missing, changed or moved
$(REPORTS)/spares.txt: $(FINAL).odb $(SCRIPTS)
	STAGE_INPUT=$< SPARE_REPORT=$@ $(PNR_SHELL) $(LOGS)/spares.log flow/common/spares_report.tcl
$(BUILD)/eco/reports/spares.txt: $(ECO).odb $(SCRIPTS)
	STAGE_INPUT=$< SPARE_REPORT=$@ $(PNR_SHELL) $(LOGS)/eco_spares.log flow/common/spares_report.tcl

.PHONY: spares
spares: $(REPORTS)/spares.txt $(BUILD)/eco/reports/spares.txt
