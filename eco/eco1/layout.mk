# ============================================================================
# layout.mk : engineering change 1 made on the taped-out layout
# ============================================================================

ECO1_DIR    := build/cbr_eco1
ECO1_PLAN   := $(ECO1_DIR)/plan
ECO1_MARKS  := $(ECO1_DIR)/stamps
ECO1_RTL    := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL))
ECO1_VIEWS  := $(ECO1_DIR)/views
ECO1_REPORT := $(ECO1_DIR)/reports

# The patch changes the input unit alone; its ports are where the change
# enters the layout
ECO1_MODULE   := cbr_input
ECO1_INSTANCE := u_input.

ECO1_PLAN_ARGS = --base $(VIEWS)/cbr.v --base-def $(BUILD)/final.def --patched $(ECO1_DIR)/synth.v \
  --module $(ECO1_PLAN)/module.v --module-top $(ECO1_MODULE) --module-prefix $(ECO1_INSTANCE) \
  --liberty $(PLATFORM)/platform.json --map "$(ECO_MAP_RUN)" --out $(ECO1_PLAN)
ECO1_SCRIPTS := scripts/eco_plan scripts/eco_cone.py scripts/netlist.py scripts/defread.py

.PHONY: eco1 eco1-synth eco1-plan eco1-gds eco1-views eco1-handoff eco1-checks eco1-check-equivalence \
        eco1-check-route eco1-check-layers eco1-check-scan eco1-check-slvt eco1-check-reset

eco1: eco1-gds eco1-views $(ECO1_REPORT)/eco1_nets.tsv

# ---------------------------------------------------------------------------
# Functional reference: the patched RTL through the project's synthesis
# ---------------------------------------------------------------------------

eco1-synth: $(ECO1_DIR)/synth.v

$(ECO1_MARKS)/synth: $(ECO1_SRC)/cases.txt $(PLATFORM)/platform.json FORCE
	@mkdir -p $(ECO1_MARKS)
	@$(STAMP) $@ $(ECO1_RTL) $(SYNTH_SCRIPT) $(SDC_SYNTH) $(SDC_LIB) $(PLATFORM_FILES) --text "$(SYNTH_VERSION)"

$(ECO1_DIR)/synth.v: $(ECO1_MARKS)/synth
	@mkdir -p $(ECO1_DIR)/reports
	$(call logged,$(SYNTH_RUN) $(ECO1_DIR) $(ECO1_RTL),eco1_synth)

$(ECO1_MARKS)/module: $(ECO1_SRC)/cases.txt $(PLATFORM)/platform.json FORCE
	@mkdir -p $(ECO1_MARKS)
	@$(STAMP) $@ $(ECO1_SRC)/rtl/$(ECO1_MODULE).sv tools/synth_module.tcl $(PLATFORM_FILES) --text "$(SYNTH_VERSION)"

$(ECO1_PLAN)/module.v: $(ECO1_MARKS)/module
	@mkdir -p $(ECO1_PLAN)
	$(call logged,$(SYNTH_MODULE_RUN) $@ $(ECO1_MODULE) $(ECO1_SRC)/rtl/$(ECO1_MODULE).sv,eco1_module)

# ---------------------------------------------------------------------------
# Plan: changed registers, their logic on spare cells, the connections
# ---------------------------------------------------------------------------

eco1-plan: $(ECO1_PLAN)/edits.tsv

$(ECO1_MARKS)/points: $(ECO1_DIR)/synth.v $(ECO1_PLAN)/module.v $(VIEWS)/cbr.v $(BUILD)/final.def FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(ECO1_SCRIPTS)

$(ECO1_PLAN)/timing_points.tsv: $(ECO1_MARKS)/points
	$(call logged,$(PYTHON) scripts/eco_plan $(ECO1_PLAN_ARGS),eco1_points)

$(ECO1_MARKS)/arrivals: $(ECO1_PLAN)/timing_points.tsv $(BUILD)/final.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(BUILD)/final.spef flow/eco1_arrivals.tcl $(SETTINGS) $(SDC_FUNC) --text "$(PNR_VERSION)"

$(ECO1_PLAN)/arrivals.tsv: $(ECO1_MARKS)/arrivals
	$(call logged,$(PNR_RUN) flow/eco1_arrivals.tcl,eco1_arrivals)

$(ECO1_MARKS)/plan: $(ECO1_PLAN)/arrivals.tsv FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(ECO1_SCRIPTS) tools/eco_map.tcl --text "$(SYNTH_VERSION)"

$(ECO1_PLAN)/edits.tsv: $(ECO1_MARKS)/plan
	$(call logged,$(PYTHON) scripts/eco_plan $(ECO1_PLAN_ARGS) --arrivals $(ECO1_PLAN)/arrivals.tsv,eco1_plan)
	@tail -n 4 $(LOGS)/eco1_plan.log

# ---------------------------------------------------------------------------
# Layout: connections, trimmed wires, the changed nets routed with every
# other wire held, then the layout timed at both grades
# ---------------------------------------------------------------------------

$(ECO1_MARKS)/edit: $(ECO1_PLAN)/edits.tsv $(BUILD)/final.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/eco1.tcl $(SETTINGS) --text "$(PNR_VERSION)"

$(ECO1_DIR)/patched_untrimmed.def: $(ECO1_MARKS)/edit
	$(call logged,$(PNR_RUN) flow/eco1.tcl,eco1_edit)

$(ECO1_DIR)/patched.def: $(ECO1_DIR)/patched_untrimmed.def scripts/eco_def
	$(PYTHON) scripts/eco_def trim --input $< --pins $(ECO1_DIR)/trimmed_pins.tsv --lef $(PLATFORM)/tech.lef \
	  --output $@ --report $(ECO1_REPORT)/eco1_trim.tsv

$(ECO1_DIR)/routed_scratch.def: $(ECO1_DIR)/patched.def flow/eco1_route.tcl
	$(call logged,$(PNR_RUN) flow/eco1_route.tcl,eco1_route)

$(ECO1_DIR)/final.def: $(ECO1_DIR)/routed_scratch.def scripts/eco_def
	$(PYTHON) scripts/eco_def splice --input $(ECO1_DIR)/patched.def --routed $< \
	  --nets $(ECO1_DIR)/routed_nets.txt --output $@

$(ECO1_DIR)/final.odb: $(ECO1_DIR)/final.def flow/eco1_final.tcl flow/routed_timing.tcl $(SUMMARY)
	$(call logged,$(PNR_RUN) flow/eco1_final.tcl,eco1_final)

$(ECO1_DIR)/final.spef: $(ECO1_DIR)/final.odb

# Spares used by group, and the layers of each changed net's wires
$(ECO1_REPORT)/eco1_nets.tsv: $(ECO1_DIR)/final.def $(ECO1_PLAN)/spares_used.tsv scripts/eco_report
	$(PYTHON) scripts/eco_report --def $< --routed $(ECO1_DIR)/routed_nets.txt --trimmed $(ECO1_DIR)/trimmed_pins.tsv \
	  --spares $(ECO1_PLAN)/spares_used.tsv --out $@

eco1-gds: $(ECO1_DIR)/final.gds

$(ECO1_DIR)/final.gds: $(ECO1_DIR)/final.def scripts/stream_gds.py
	$(call logged,$(KLAYOUT_PYTHON) scripts/stream_gds.py --platform $(PLATFORM)/platform.json \
	  --def $< --top cbr --out $@,eco1_gds)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

eco1-views: $(ECO1_VIEWS)/cbr.lef $(VIEW_CORNERS:%=$(ECO1_VIEWS)/cbr_%.lib) $(ECO1_VIEWS)/cbr.gds
	$(PYTHON) scripts/check_views --dir $(ECO1_VIEWS)

$(ECO1_VIEWS)/cbr.gds: $(ECO1_DIR)/final.gds
	@mkdir -p $(ECO1_VIEWS)
	cp $< $@

$(ECO1_VIEWS)/cbr.lef: $(ECO1_DIR)/final.odb flow/eco1_views.tcl
	@mkdir -p $(ECO1_VIEWS)
	$(call logged,$(PNR_RUN) flow/eco1_views.tcl,eco1_views)

$(ECO1_VIEWS)/cbr.v $(ECO1_DIR)/cbr_lvs.v: $(ECO1_VIEWS)/cbr.lef

$(ECO1_VIEWS)/cbr_%.lib: $(ECO1_DIR)/final.odb $(VIEWS)/cbr_model.sdc flow/timing_view.tcl
	@mkdir -p $(ECO1_VIEWS)
	$(call logged,env VIEW_CORNER=$* VIEW_DB=$(ECO1_DIR)/final.odb VIEW_OUT=$(ECO1_VIEWS) \
	  $(PNR_RUN) flow/timing_view.tcl,eco1_view_$*)

# ---------------------------------------------------------------------------
# Own checks of the ECO layout
# ---------------------------------------------------------------------------

eco1-checks: eco1-check-equivalence eco1-check-route eco1-check-layers eco1-check-scan eco1-check-slvt eco1-check-reset

# The spare flops that hold new registers take those registers' names in
# the checker's copy of the netlist
eco1-check-equivalence: $(ECO1_VIEWS)/cbr.v $(ECO1_DIR)/synth.v
	env EQ_DESIGN=design_eco1.json EQ_STAGES=$(ECO1_DIR)/synth_stages EQ_RENAME=$(ECO1_PLAN)/register_map.tsv \
	  $(EQUIV_RUN) $(ECO1_VIEWS)/cbr.v eco1

eco1-check-route: $(ECO1_DIR)/final.odb
	$(PYTHON) scripts/check_route --summary flow $(ECO1_REPORT)/eco1_summary.txt \
	  --summary flow_1g6 $(ECO1_REPORT)/eco1_1g6_summary.txt

eco1-check-layers: $(ECO1_DIR)/final.gds $(ECO1_VIEWS)/cbr.lef
	$(PYTHON) scripts/check_layers --gds $(ECO1_DIR)/final.gds --def $(ECO1_DIR)/final.def --lef $(ECO1_VIEWS)/cbr.lef

eco1-check-scan: $(ECO1_VIEWS)/cbr.v
	$(PYTHON) scripts/check_scan $(ECO1_VIEWS)/cbr.v

eco1-check-slvt: $(ECO1_DIR)/final.def
	$(PYTHON) scripts/check_slvt $(ECO1_DIR)/final.def

# The four-state reset check on a copy of the RTL with the ECO's patch
eco1-check-reset:
	$(PYTHON) scripts/check_reset --patch $(ECO1)/rtl.patch --work build/checks/reset_eco1

# ---------------------------------------------------------------------------
# Hand-off set of the ECO layout, with the masks that it remakes
# ---------------------------------------------------------------------------

ECO1_HANDOFF := $(ECO1_DIR)/handoff

$(ECO1_DIR)/scan/cbr_scan_chains.tsv $(ECO1_DIR)/scan/cbr_scan_flops.tsv &: $(ECO1_VIEWS)/cbr.v scripts/scan_chains
	@mkdir -p $(ECO1_DIR)/scan
	$(PYTHON) scripts/scan_chains $< --summary $(ECO1_DIR)/scan/cbr_scan_chains.tsv --flops $(ECO1_DIR)/scan/cbr_scan_flops.tsv

$(ECO1_DIR)/spares/cbr_spares.tsv: $(ECO1_DIR)/final.def $(ECO1_DIR)/scan/cbr_scan_flops.tsv scripts/spare_table
	@mkdir -p $(ECO1_DIR)/spares
	$(PYTHON) scripts/spare_table --def $< --flops $(ECO1_DIR)/scan/cbr_scan_flops.tsv --out $@

# Each GDS layer of the two layouts compared by its merged shapes, which
# takes about a quarter of an hour
$(ECO1_DIR)/masks.tsv: $(BUILD)/final.gds $(ECO1_DIR)/final.gds scripts/gds_layers scripts/kit_layers.py
	$(call logged,$(KLAYOUT_PYTHON) scripts/gds_layers --base $(BUILD)/final.gds --revised $(ECO1_DIR)/final.gds \
	  --kit $(KIT) --out $@,eco1_masks)

eco1-handoff: eco1-views $(ECO1_DIR)/cbr_lvs.v $(ECO1_DIR)/scan/cbr_scan_chains.tsv $(ECO1_DIR)/spares/cbr_spares.tsv \
              $(ECO1_DIR)/masks.tsv $(ECO1_PLAN)/edits.tsv
	$(PYTHON) scripts/handoff --table flow/handoff_eco1.tsv --out $(ECO1_HANDOFF)
	$(PYTHON) scripts/check_views --dir $(ECO1_HANDOFF)
	$(PYTHON) scripts/check_handoff --dir $(ECO1_HANDOFF) --def $(ECO1_DIR)/final.def
