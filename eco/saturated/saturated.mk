# metal-only change of function on the recovered top (release 1.2.1): the
# patched sources, their synthesis, the change made from spare cells on the
# routed database, its stream, parasitics, views and proof
saturated_SETTINGS = $(route_SETTINGS) $(SPARE_SETTINGS)
SATURATED_SOURCES = build/saturated/src
SATURATED_BUILD   = build/top/saturated
SATURATED         = $(SATURATED_BUILD)/$(DESIGN_NAME)
SATURATED_FILES   = $(patsubst rtl/%,$(SATURATED_SOURCES)/rtl/%,$(VERILOG_FILES))

# synthesis of the patched RTL, the reference of the proof and of sign-off
$(SATURATED_BUILD)/synth/1_synth.v: $(SATURATED_SOURCES)/stamp tools/synth.tcl $(ADDITIONAL_LIBS) $(SDC_FILE)
	mkdir -p $(dir $@)
	RESULTS_DIR=$(dir $@) REPORTS_DIR=$(dir $@) VERILOG_FILES="$(SATURATED_FILES)" $(SYNTHESIZE) 2>&1 | tee $(LOGS)/saturated_synth.log

$(eval $(call stamp,saturated,flow/top/eco/saturated.tcl flow/top/setup.tcl flow/top/chains.tcl flow/common/scan.tcl \
  $(LAYOUT_FILES) $(ECO).odb $(ECO_TILE_LIBS),$(saturated_SETTINGS)))

$(SATURATED).odb: $(STAMPS)/saturated.sum | $(LOGS)
	mkdir -p $(dir $@)reports
	STAGE_INPUT=$(ECO).odb STAGE_OUTPUT=$(SATURATED) REPORTS_DIR=$(dir $@)reports \
	  $(ECO_TIMING) $(PNR_SHELL) $(LOGS)/saturated.log flow/top/eco/saturated.tcl

$(SATURATED).gds: $(SATURATED).odb $(SCRIPTS) $(ECO_GDS_INPUTS) $(KLAYOUT_TECH) $(CELL_GDS)
	$(KLAYOUT) -r $(ECO_GDS_SCRIPT) -rd design=$(DESIGN_NAME) -rd def_file=$(SATURATED).def \
	  -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  $(ECO_GDS_ARGS) -rd out=$@ 2>&1 | tee $(LOGS)/saturated_gds.log

SATURATED_VIEWS = $(SATURATED_BUILD)/views/$(DESIGN_NAME)
$(SATURATED_VIEWS)_%.lib: $(SATURATED).odb $(SCRIPTS) $(SATURATED).rc.spef
	mkdir -p $(dir $@)
	STAGE_INPUT=$< VIEW_CORNER=$* VIEW_LIBRARY=$@ REPORTS_DIR=$(SATURATED_BUILD)/reports $(ECO_TIMING) \
	  VIEW_SPEF=$(SATURATED).rc.spef $(PNR_SHELL) $(LOGS)/saturated_views_$*.log flow/top/views.tcl

$(SATURATED_BUILD)/reports/$(DESIGN_NAME).rc.metrics: $(SATURATED).odb $(SATURATED).rc.spef $(SCRIPTS)
	STAGE_INPUT=$(SATURATED).odb STAGE_SPEF=$(SATURATED).rc.spef STAGE_OUTPUT=$(SATURATED) \
	  REPORTS_DIR=$(SATURATED_BUILD)/reports $(ECO_TIMING) $(PNR_SHELL) $(LOGS)/timing_saturated.log flow/top/timing.tcl

$(SATURATED_BUILD)/reports/spares.txt: $(SATURATED).odb $(SCRIPTS)
	STAGE_INPUT=$< SPARE_REPORT=$@ $(PNR_SHELL) $(LOGS)/saturated_spares.log flow/common/spares_report.tcl

# the changed netlist proved equal to the patched RTL
$(SATURATED_BUILD)/equiv.pass: $(SATURATED).v $(SATURATED_BUILD)/synth/1_synth.v tools/equiv.sh tools/drop_ports.py
	VERILOG_FILES="$(SATURATED_FILES)" $(EQUIVALENCE) $< $(SATURATED_BUILD)/synth/1_synth.stages \
	  $(SATURATED_BUILD)/equiv 2>&1 | tee $(LOGS)/equiv_saturated.log
	touch $@

.PHONY: saturated saturated-synth saturated-views saturated-equiv
saturated-synth: $(SATURATED_BUILD)/synth/1_synth.v
saturated: $(SATURATED).odb $(SATURATED).gds $(SATURATED_BUILD)/reports/$(DESIGN_NAME).rc.metrics \
  $(SATURATED_BUILD)/reports/spares.txt
saturated-views: $(foreach corner,slow fast typical,$(SATURATED_VIEWS)_$(corner).lib)
saturated-equiv: $(SATURATED_BUILD)/equiv.pass

# the proof: both resets held as in the base's, the library's clock gates
# read as the enables that they stand for, and the base's synthesis stages as
# hints beside the patched synthesis's, since the netlist is the base's with
# its spares joined
$(SATURATED_BUILD)/equiv.pass: export EQUIV_RESETS = rst_core_n=0 rst_reg_n=0
$(SATURATED_BUILD)/equiv.pass: export EQUIV_RESET_CYCLES = 8
$(SATURATED_BUILD)/equiv.pass: export EQUIV_GATES_AS_ENABLES = 1
$(SATURATED_BUILD)/equiv.pass: export EQUIV_EXTRA_HINTS = $(BUILD)/1_synth.stages
$(SATURATED_BUILD)/equiv.pass: $(BUILD)/1_synth.v

# the views, parasitics, threshold mix and picture of the changed top, and
# its hand-off beside the recovered tile's views, which the change leaves
$(SATURATED_VIEWS).lef: $(SATURATED).odb $(SCRIPTS)
	mkdir -p $(dir $@)
	STAGE_INPUT=$< ABSTRACT_LEF=$@ $(PNR_SHELL) $(LOGS)/saturated_abstract.log $(ECO_ABSTRACT_SCRIPT)

$(SATURATED).vt_counts.txt: $(SATURATED).odb $(SCRIPTS)
	STAGE_INPUT=$< VT_REPORT=$@ $(ECO_TIMING) $(PNR_SHELL) $(LOGS)/saturated_vt_counts.log flow/common/vt_counts.tcl

$(SATURATED).png: $(SATURATED).odb $(SCRIPTS)
	STAGE_INPUT=$(SATURATED).def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(LOGS)/saturated_picture.log flow/top/image.tcl

.PHONY: saturated-handoff saturated-flat-timing saturated-vt-counts
saturated-vt-counts: $(SATURATED).vt_counts.txt
saturated-handoff: saturated saturated-views $(SATURATED_VIEWS).lef $(SATURATED).vt_counts.txt $(SATURATED).png
	HANDOFF_TOP=$(SATURATED_BUILD) flow/common/handoff.sh build/handoff-1.2.1

# flat timing of the changed top with the recovered tile in its instances
SATURATED_FLAT_BUILD = build/flat_saturated
saturated-flat-timing: flow/top/flat_timing.tcl $(SATURATED).v $(SATURATED).rc.spef $(ECO_FLAT_TILE).v $(ECO_FLAT_TILE).spef
	mkdir -p $(SATURATED_FLAT_BUILD)
	status=0; for corner in $(FLAT_CORNERS); do \
	  FLAT_CORNER=$$corner FLAT_OUTPUT=$(SATURATED_FLAT_BUILD)/$$corner \
	  FLAT_TOP_NETLIST=$(SATURATED).v FLAT_TOP_SPEF=$(SATURATED).rc.spef \
	  FLAT_TILE_NETLIST=$(ECO_FLAT_TILE).v FLAT_TILE_SPEF=$(ECO_FLAT_TILE).spef \
	  $(PNR_SHELL) $(SATURATED_FLAT_BUILD)/$$corner.log flow/top/flat_timing.tcl || status=1; \
	done; exit $$status

# the windows of sign-off's deck that hold the change's wires, and which of
# them the seeded DRC draws (make drc-draws) have covered
$(SATURATED_BUILD)/reports/wire_boxes.txt: $(SATURATED).odb flow/top/eco/wire_boxes.tcl
	STAGE_INPUT=$< SPARE_LIST=$(SATURATED_BUILD)/reports/$(DESIGN_NAME).spares.txt BOX_REPORT=$@ \
	  $(PNR_SHELL) $(LOGS)/saturated_wire_boxes.log flow/top/eco/wire_boxes.tcl

.PHONY: saturated-wire-windows
saturated-wire-windows: $(SATURATED_BUILD)/reports/wire_boxes.txt
	flow/top/eco/wire_windows.py $< $${DRC_DIR:-build/drc}/gridder_saturated.windows.txt
