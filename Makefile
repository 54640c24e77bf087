# ============================================================================
# Makefile : synthesis and layout of the cbr level
# ============================================================================

include tools/tools.mk

PYTHON         ?= python3
VIEWER         ?= openroad
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT            ?= $(FLOW_HOME)/platforms/asap7

BUILD    := build/cbr
PLATFORM := build/platform
STAMPS   := $(BUILD)/stamps
LOGS     := $(BUILD)/logs
REPORTS  := $(BUILD)/reports
STAMP    := $(PYTHON) scripts/stamp

RTL      := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
# The flow closes the 1.6 GHz grade's functional constraints, the tighter
# grade; the routed stage is timed under both grades'. Synthesis reads the
# 1.45 GHz grade's (tools/synth.tcl).
SDC_1G45  := constraints/cbr_func.sdc
SDC_FUNC  := constraints/cbr_func_1g6.sdc
SDC_SYNTH := $(SDC_1G45)
SDC       := $(SDC_1G45) $(SDC_FUNC) constraints/cbr_shift.sdc
SDC_LIB  := /opt/signoff/sdc.tcl

KIT_FILES      := $(addprefix $(KIT)/,lef/asap7_tech_1x_201209.lef openRoad/make_tracks.tcl setRC.tcl rcx_patterns.rules)
PLATFORM_FILES := $(addprefix $(PLATFORM)/,platform.json platform.tcl tech.lef make_tracks.tcl setRC.tcl rcx_patterns.rules)
# A derivative layout's own settings, which flow/settings.tcl sources last
# (flow/short.mk names them); the base layout names none
LAYOUT_SETTINGS ?=
export LAYOUT_SETTINGS
SETTINGS       := flow/settings.tcl $(PLATFORM_FILES) $(PNR_SETTINGS) $(LAYOUT_SETTINGS)

# Speed grades offered besides 1.45 GHz, whose constraints the views carry
# and whose routed timing the checks read; a derivative may offer none
OTHER_GRADES ?= 1g6
GRADE_SDCS    = $(OTHER_GRADES:%=$(VIEWS)/cbr_func_%.sdc)

# Runs a stage's command into its log, and shows the log's end if it fails
define logged
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1) -> $(LOGS)/$(2).log"
	@$(1) > $(LOGS)/$(2).log 2>&1 || { tail -n 30 $(LOGS)/$(2).log; exit 1; }
endef

.DELETE_ON_ERROR:
.PHONY: all platform synth floorplan pdn scan place cts route eco spares final gds views image image-routed test-spares \
        utilization check-floorplan check-final tests test-platform test-check-floorplan test-check-views test-check-handoff \
        clean FORCE

all: gds views image image-routed utilization

FORCE:

# ---------------------------------------------------------------------------
# Platform
# ---------------------------------------------------------------------------

platform: $(PLATFORM)/platform.json

$(STAMPS)/platform: FORCE
	@$(STAMP) $@ scripts/platform.py $(KIT_FILES) --text "$(KIT)"

$(PLATFORM)/platform.json: $(STAMPS)/platform
	$(PYTHON) scripts/platform.py derive --kit $(KIT) --out $(PLATFORM)

$(filter-out %/platform.json,$(PLATFORM_FILES)): $(PLATFORM)/platform.json

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: $(BUILD)/synth.v

$(STAMPS)/synth: $(PLATFORM)/platform.json FORCE
	@test -n "$(SYNTH_VERSION)" || { echo "synthesis tool not found"; exit 1; }
	@$(STAMP) $@ $(RTL) $(SYNTH_SCRIPT) $(SDC_SYNTH) $(SDC_LIB) $(PLATFORM_FILES) --text "$(SYNTH_VERSION)"

$(BUILD)/synth.v: $(STAMPS)/synth
	$(call logged,$(SYNTH_RUN) $(BUILD) $(RTL),synth)

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

# stage, its input, the files it reads besides, and the name of its database
# when that is not the stage's own
define stage
$(1): $(BUILD)/$(or $(4),$(1)).odb

$(STAMPS)/$(1): $(2) FORCE
	@test -n "$$(PNR_VERSION)" || { echo "layout tool not found"; exit 1; }
	@$$(STAMP) $$@ $(2) flow/$(1).tcl $(SETTINGS) $(3) --text "$$(PNR_VERSION)"

$(BUILD)/$(or $(4),$(1)).odb: $(STAMPS)/$(1)
	$$(call logged,$$(PNR_RUN) flow/$(1).tcl,$(1))

$(BUILD)/$(or $(4),$(1)).def: $(BUILD)/$(or $(4),$(1)).odb
endef

SUMMARY := flow/summary.tcl

$(eval $(call stage,floorplan,$(BUILD)/synth.v,$(SDC_FUNC) $(SDC_LIB)))
$(eval $(call stage,pdn,$(BUILD)/floorplan.odb,))
$(eval $(call stage,scan,$(BUILD)/pdn.odb,))
$(eval $(call stage,place,$(BUILD)/scan.odb,$(SDC_FUNC) $(SDC_LIB) $(SUMMARY)))
$(eval $(call stage,cts,$(BUILD)/place.odb,$(SDC_FUNC) $(SDC_LIB) $(SUMMARY)))
$(eval $(call stage,route,$(BUILD)/cts.odb,$(SDC_FUNC) $(SDC_LIB) $(SUMMARY) flow/pin_columns.tcl))
$(eval $(call stage,eco,$(BUILD)/route.odb,$(SDC) $(SDC_LIB) $(SUMMARY) flow/routed_timing.tcl flow/pin_columns.tcl))
$(eval $(call stage,spares,$(BUILD)/eco.odb,$(SDC) $(SDC_LIB) $(SUMMARY) flow/routed_timing.tcl flow/pin_columns.tcl \
  flow/spare_settings.tcl,final))

# The repaired layout's extraction comes with its database
$(BUILD)/eco.spef: $(BUILD)/eco.odb

final: spares

# The router runs on eight threads, the other steps on six
$(BUILD)/route.odb $(BUILD)/eco.odb $(BUILD)/final.odb: private THREADS = 8

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

gds: $(BUILD)/final.gds

$(STAMPS)/gds: $(BUILD)/final.def FORCE
	@$(STAMP) $@ $(BUILD)/final.def scripts/stream_gds.py $(PLATFORM_FILES)

$(BUILD)/final.gds: $(STAMPS)/gds
	$(call logged,$(KLAYOUT_PYTHON) scripts/stream_gds.py --platform $(PLATFORM)/platform.json \
	  --def $(BUILD)/final.def --top cbr --out $@,gds)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

VIEWS        := $(BUILD)/views
VIEW_CORNERS := ss tt ff
MODES        := func shift

.SECONDARY: $(VIEW_CORNERS:%=$(STAMPS)/view_%)

# The views' constraint files: each mode's, and each other grade's func
VIEW_MODES = $(MODES) $(OTHER_GRADES:%=func_%)

views: $(VIEWS)/cbr.gds $(VIEWS)/cbr.lef $(VIEWS)/cbr.v $(MODES:%=$(VIEWS)/cbr_%.sdc) $(GRADE_SDCS) \
       $(VIEW_CORNERS:%=$(VIEWS)/cbr_%.lib) $(VIEW_CORNERS:%=$(VIEWS)/cbr_%.spef)
	$(PYTHON) scripts/check_views --dir $(VIEWS) --modes $(VIEW_MODES)

$(VIEWS)/cbr.gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(STAMPS)/abstract: $(BUILD)/final.odb FORCE
	@$(STAMP) $@ $(BUILD)/final.odb flow/abstract.tcl $(SETTINGS) $(SDC) $(SDC_LIB) --text "$(PNR_VERSION)"

$(VIEWS)/cbr.lef: $(STAMPS)/abstract
	@mkdir -p $(VIEWS)
	$(call logged,$(PNR_RUN) flow/abstract.tcl,abstract)

$(VIEWS)/cbr.v $(MODES:%=$(VIEWS)/cbr_%.sdc) $(GRADE_SDCS): $(VIEWS)/cbr.lef

# Timing views are written one corner a session, from constraints without
# the driving cell, which would count into every arc of the model
$(VIEWS)/cbr_model.sdc: $(SDC_1G45)
	@mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/cbr_model_1g6.sdc: $(SDC_FUNC)
	@mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $< > $@

$(STAMPS)/view_%: $(BUILD)/final.odb $(VIEWS)/cbr_model.sdc FORCE
	@$(STAMP) $@ $(BUILD)/final.odb $(VIEWS)/cbr_model.sdc flow/timing_view.tcl $(SETTINGS) $(SDC_LIB) \
	  --text "$(PNR_VERSION)" --text "$*"

$(VIEWS)/cbr_%.lib: $(STAMPS)/view_%
	$(call logged,env VIEW_CORNER=$* $(PNR_RUN) flow/timing_view.tcl,view_$*)

$(VIEWS)/cbr_%.spef: $(VIEWS)/cbr_%.lib
	@test -s $@

# ---------------------------------------------------------------------------
# Hand-off set for chip integration
# ---------------------------------------------------------------------------

HANDOFF       := $(BUILD)/handoff
HANDOFF_TABLE ?= flow/handoff.tsv
# The hand-off's files are named by this prefix; the cell stays cbr
HANDOFF_NAME  ?= cbr
SCAN_TABLES   := $(BUILD)/scan/cbr_scan_chains.tsv $(BUILD)/scan/cbr_scan_flops.tsv
SPARE_TABLE   := $(BUILD)/spares/cbr_spares.tsv

.PHONY: handoff

handoff: views gds final $(BUILD)/cbr_lvs.v $(SCAN_TABLES) $(SPARE_TABLE) $(PLATFORM_FILES)
	$(PYTHON) scripts/handoff --table $(HANDOFF_TABLE) --out $(HANDOFF)
	$(PYTHON) scripts/check_views --dir $(HANDOFF) --prefix $(HANDOFF_NAME) --modes $(VIEW_MODES)
	$(PYTHON) scripts/check_handoff --dir $(HANDOFF) --def $(BUILD)/final.def

$(STAMPS)/lvs_netlist: $(BUILD)/final.odb FORCE
	@$(STAMP) $@ $(BUILD)/final.odb flow/lvs_netlist.tcl $(SETTINGS) --text "$(PNR_VERSION)"

$(BUILD)/cbr_lvs.v: $(STAMPS)/lvs_netlist
	$(call logged,$(PNR_RUN) flow/lvs_netlist.tcl,lvs_netlist)

$(SCAN_TABLES) &: $(VIEWS)/cbr.v scripts/scan_chains scripts/check_scan scripts/netlist.py
	@mkdir -p $(BUILD)/scan
	$(PYTHON) scripts/scan_chains $(VIEWS)/cbr.v --summary $(BUILD)/scan/cbr_scan_chains.tsv \
	  --flops $(BUILD)/scan/cbr_scan_flops.tsv

$(SPARE_TABLE): $(BUILD)/final.def $(SCAN_TABLES) scripts/spare_table scripts/defread.py
	$(PYTHON) scripts/spare_table --def $(BUILD)/final.def --flops $(BUILD)/scan/cbr_scan_flops.tsv --out $@

# ---------------------------------------------------------------------------
# Timing model against the routed design
# ---------------------------------------------------------------------------

MODEL_CHECK   := $(BUILD)/model_check
MODEL_PLACED  := $(MODEL_CHECK)/placed
MODEL_CORNERS := ss ff
MODEL_LAYOUT  ?= route-15
MODEL_RECORD  := runs/timing_model.rst
MODEL_RECORD_1G6 := runs/timing_model_1g6.rst
MODEL_CHECK_RUN = $(PYTHON) scripts/model_check

.PHONY: model-check model-record test-model-check

model-figures-%: $(BUILD)/final.odb $(VIEWS)/cbr_%.lib $(VIEWS)/cbr_%.spef $(VIEWS)/cbr_model.sdc FORCE
	@mkdir -p $(MODEL_CHECK)
	@rm -f $(MODEL_CHECK)/design_$*.txt $(MODEL_CHECK)/model_$*.txt
	$(MODEL_CHECK_RUN) wrapper --lib $(VIEWS)/cbr_$*.lib --out $(MODEL_CHECK)/cbr_shell_$*.v
	$(call logged,env CHECK_CORNER=$* CHECK_SIDE=design CHECK_DIR=$(MODEL_CHECK) \
	  $(PNR_RUN) flow/model_check.tcl,model_check_design_$*)
	$(call logged,env CHECK_CORNER=$* CHECK_SIDE=model CHECK_DIR=$(MODEL_CHECK) CHECK_MODEL=$(VIEWS)/cbr_$*.lib \
	  $(PNR_RUN) flow/model_check.tcl,model_check_model_$*)

# The same views against the routed design under the 1.6 GHz grade's
# constraints, in a folder of their own
MODEL_CHECK_1G6 := $(MODEL_CHECK)/1g6

model-figures-1g6-%: $(BUILD)/final.odb $(VIEWS)/cbr_%.lib $(VIEWS)/cbr_%.spef $(VIEWS)/cbr_model_1g6.sdc FORCE
	@mkdir -p $(MODEL_CHECK_1G6)
	@rm -f $(MODEL_CHECK_1G6)/design_$*.txt $(MODEL_CHECK_1G6)/model_$*.txt
	$(MODEL_CHECK_RUN) wrapper --lib $(VIEWS)/cbr_$*.lib --out $(MODEL_CHECK_1G6)/cbr_shell_$*.v
	$(call logged,env CHECK_CORNER=$* CHECK_SIDE=design CHECK_DIR=$(MODEL_CHECK_1G6) CHECK_SDC=$(VIEWS)/cbr_model_1g6.sdc \
	  $(PNR_RUN) flow/model_check.tcl,model_check_1g6_design_$*)
	$(call logged,env CHECK_CORNER=$* CHECK_SIDE=model CHECK_DIR=$(MODEL_CHECK_1G6) CHECK_MODEL=$(VIEWS)/cbr_$*.lib \
	  CHECK_SDC=$(VIEWS)/cbr_model_1g6.sdc $(PNR_RUN) flow/model_check.tcl,model_check_1g6_model_$*)

MODEL_GRADE_FIGURES = $(if $(filter 1g6,$(OTHER_GRADES)),$(MODEL_CORNERS:%=model-figures-1g6-%))

model-check: $(MODEL_CORNERS:%=model-figures-%) $(MODEL_GRADE_FIGURES)
	@status=0; \
	for corner in $(MODEL_CORNERS); do \
	  $(MODEL_CHECK_RUN) compare --corner $$corner --layout "$(MODEL_LAYOUT), 1.45 GHz" \
	    --design $(MODEL_CHECK)/design_$$corner.txt --model $(MODEL_CHECK)/model_$$corner.txt \
	    --out $(MODEL_CHECK)/table_$$corner.rst || status=1; \
	  if [ -n "$(MODEL_GRADE_FIGURES)" ]; then \
	  $(MODEL_CHECK_RUN) compare --corner $$corner --layout "$(MODEL_LAYOUT), 1.6 GHz" \
	    --design $(MODEL_CHECK_1G6)/design_$$corner.txt --model $(MODEL_CHECK_1G6)/model_$$corner.txt \
	    --out $(MODEL_CHECK_1G6)/table_$$corner.rst || status=1; \
	  fi; \
	done; \
	exit $$status

# A model written from the placed database, which has no clock tree, must
# fail the comparison on misses (exit 1), not on unreadable figures (exit 2)
test-model-check: model-figures-ss $(BUILD)/place.odb
	@rm -rf $(MODEL_PLACED)
	@mkdir -p $(MODEL_PLACED)
	$(call logged,env VIEW_CORNER=ss VIEW_DB=$(BUILD)/place.odb VIEW_OUT=$(MODEL_PLACED) VIEW_THREADS=$(THREADS) \
	  $(PNR_RUN) flow/timing_view.tcl,model_check_placed_view)
	$(MODEL_CHECK_RUN) wrapper --lib $(MODEL_PLACED)/cbr_ss.lib --out $(MODEL_PLACED)/cbr_shell_ss.v
	$(call logged,env CHECK_CORNER=ss CHECK_SIDE=model CHECK_DIR=$(MODEL_PLACED) CHECK_MODEL=$(MODEL_PLACED)/cbr_ss.lib \
	  $(PNR_RUN) flow/model_check.tcl,model_check_placed_model)
	@$(MODEL_CHECK_RUN) compare --corner ss --layout "$(MODEL_LAYOUT), placed model" \
	  --design $(MODEL_CHECK)/design_ss.txt --model $(MODEL_PLACED)/model_ss.txt \
	  --out $(MODEL_PLACED)/table_ss.rst > /dev/null; \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "test-model-check: the placed model fails, as it must"; \
	else echo "test-model-check: the placed model gave exit $$status, not 1"; exit 1; fi

model-record: $(MODEL_CORNERS:%=model-figures-%) $(MODEL_CORNERS:%=model-figures-1g6-%) test-model-check
	$(MODEL_CHECK_RUN) record --record $(MODEL_RECORD) --layout "$(MODEL_LAYOUT)" --check-dir $(MODEL_CHECK) \
	  --corners $(MODEL_CORNERS) --placed-dir $(MODEL_PLACED) --placed-corner ss
	$(MODEL_CHECK_RUN) record --record $(MODEL_RECORD_1G6) --layout "$(MODEL_LAYOUT), 1.6 GHz grade" \
	  --check-dir $(MODEL_CHECK_1G6) --corners $(MODEL_CORNERS) --placed-dir $(MODEL_PLACED) --placed-corner ss

# ---------------------------------------------------------------------------
# Pictures and figures
# ---------------------------------------------------------------------------

# The pictures are named by this prefix in runs/
IMAGE_PREFIX ?= cbr

image: runs/$(IMAGE_PREFIX)_placed.png

$(STAMPS)/image: $(BUILD)/place.def FORCE
	@$(STAMP) $@ $(BUILD)/place.def flow/image.tcl $(PLATFORM_FILES)

runs/$(IMAGE_PREFIX)_placed.png: $(STAMPS)/image
	$(call logged,env QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit flow/image.tcl,image)
	convert $(BUILD)/cbr_place_full.png -resize 900x -colors 64 \
	  -set comment "Generated by make image (flow/image.tcl) from $(BUILD)/place.def" $@

image-routed: runs/$(IMAGE_PREFIX)_routed.png

$(STAMPS)/image_routed: $(BUILD)/final.def FORCE
	@$(STAMP) $@ $(BUILD)/final.def flow/image.tcl $(PLATFORM_FILES)

runs/$(IMAGE_PREFIX)_routed.png: $(STAMPS)/image_routed
	$(call logged,env QT_QPA_PLATFORM=offscreen IMAGE_STAGE=final $(VIEWER) -no_init -exit flow/image.tcl,image_routed)
	convert $(BUILD)/cbr_final_full.png -resize 900x -colors 64 \
	  -set comment "Generated by make image-routed (flow/image.tcl) from $(BUILD)/final.def" $@

utilization: $(BUILD)/place.def
	$(PYTHON) scripts/utilization $(BUILD)/place.def

# A derivative names its slot's outline here (--die WIDTH HEIGHT), which
# the check holds the layout to beside the settings
OUTLINE_ARGS ?=

check-floorplan: $(BUILD)/place.def
	$(PYTHON) scripts/check_floorplan --def $(BUILD)/place.def $(OUTLINE_ARGS)

# The final layout, with its spare cells held to their plan and every other
# instance to its place in the repaired layout that the spares stage read
check-final: $(BUILD)/final.def $(BUILD)/eco.def
	$(PYTHON) scripts/check_floorplan --routed --def $(BUILD)/final.def --spares $(BUILD)/eco.def $(OUTLINE_ARGS)

# The spare check fails on each planted fault of the final layout
test-spares: $(BUILD)/final.def $(BUILD)/eco.def $(PLATFORM)/platform.json
	$(PYTHON) scripts/check_cases.py spares

# The final layout under each grade's functional constraints, as the spares
# stage timed it, each under keys of its own: flow_* for 1.45 GHz,
# flow_1g6_* for 1.6 GHz
check-route: $(BUILD)/final.def
	$(PYTHON) scripts/check_route --summary flow $(REPORTS)/spares_summary.txt \
	  $(foreach grade,$(OTHER_GRADES),--summary flow_$(grade) $(REPORTS)/spares_$(grade)_summary.txt)

# ---------------------------------------------------------------------------
# Clock tree and SRAM path reports
# ---------------------------------------------------------------------------

CLOCK_REPORTS  := $(REPORTS)/clock
CLOCK_CORNERS  := ss ff
# The tree under each grade's functional constraints, and in shift
CLOCK_MODES    ?= func func_1g6 shift
SIGNOFF_RUN    ?= build/signoff/cbr
SIGNOFF_RUN_1G6 ?= build/signoff/cbr_1g6
LAYOUT_NAME    ?= the current layout

.PHONY: clock-report clock-record check-clock-views worst-paths test-clock-report test-clock-record \
        test-worst-paths

# The reports read the built layout and views as they stand and never
# rebuild them, so that no layout stage reruns behind a report: make final
# and views first.
define clock_session
.PHONY: $(1)-$(2)-$(3)
$(1)-$(2)-$(3): private THREADS = 4
$(1)-$(2)-$(3):
	$$(call logged,env REPORT_MODE=$(2) REPORT_CORNER=$(3) $$(PNR_RUN) flow/$(subst -,_,$(1)).tcl,$(subst -,_,$(1))_$(2)_$(3))
	@tail -n 6 $$(LOGS)/$(subst -,_,$(1))_$(2)_$(3).log | grep -E '^(clock report|SRAM paths)'
endef

$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_session,clock-report,$(mode),$(corner)))))
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_session,sram-paths,func,$(corner))))

# The same report under the constraints that the timing views were written
# from, which drive clk without a cell; propagation is added on top
define model_session
.PHONY: clock-model-$(1)
clock-model-$(1): private THREADS = 4
clock-model-$(1):
	@mkdir -p $$(CLOCK_REPORTS)/model
	echo 'set_propagated_clock [all_clocks]' > $$(CLOCK_REPORTS)/model/propagate.sdc
	$$(call logged,env REPORT_MODE=func REPORT_CORNER=$(1) REPORT_OUT=$$(CLOCK_REPORTS)/model REPORT_NO_DERATES=1 \
	  REPORT_SDC="$$(VIEWS)/cbr_model.sdc $$(CLOCK_REPORTS)/model/propagate.sdc" $$(PNR_RUN) flow/clock_report.tcl,clock_model_$(1))
	@tail -n 1 $$(LOGS)/clock_model_$(1).log
endef

$(foreach corner,$(CLOCK_CORNERS),$(eval $(call model_session,$(corner))))

clock-report: $(foreach mode,$(CLOCK_MODES),$(CLOCK_CORNERS:%=clock-report-$(mode)-%)) $(CLOCK_CORNERS:%=sram-paths-func-%) \
              $(CLOCK_CORNERS:%=clock-model-%)

clock-record: clock-report
	$(PYTHON) scripts/clock_record.py record --reports $(CLOCK_REPORTS) --views $(VIEWS) --record runs/clock_tree.rst \
	  --signoff $(SIGNOFF_RUN)/report.json --signoff-1g6 $(SIGNOFF_RUN_1G6)/report.json

check-clock-views: clock-report
	$(PYTHON) scripts/clock_record.py check-views --reports $(CLOCK_REPORTS) --views $(VIEWS)

worst-paths:
	$(PYTHON) scripts/worst_paths.py $(SIGNOFF_RUN)/timing --record runs/clock_tree.rst --label "$(LAYOUT_NAME)"
	$(PYTHON) scripts/worst_paths.py $(SIGNOFF_RUN_1G6)/timing --record runs/speed_grade.rst \
	  --label "$(LAYOUT_NAME), 1.6 GHz grade"

# Each bad input must stop its script with the message named
define expect_failure
	@if $(2) > $(LOGS)/$(3).log 2>&1; then echo "$(3): passed on a bad input"; exit 1; fi
	@grep -q "$(1)" $(LOGS)/$(3).log || { tail -n 5 $(LOGS)/$(3).log; echo "$(3): failed without '$(1)'"; exit 1; }
	@echo "$(3): failed as it should: $$(grep -m 1 '$(1)' $(LOGS)/$(3).log | sed 's/^Error: //')"
endef

CLOCK_TEST     := $(BUILD)/test_clock
CLOCK_TEST_RUN := env REPORT_MODE=func REPORT_CORNER=ss REPORT_OUT=$(CLOCK_TEST) $(PNR_RUN) flow/clock_report.tcl

test-clock-report: private THREADS = 4
test-clock-report:
	@mkdir -p $(LOGS)
	$(call expect_failure,is not propagated,env REPORT_SDC=$(SDC_FUNC) $(CLOCK_TEST_RUN),test_clock_ideal)
	$(call expect_failure,no clock buffer between,env REPORT_ODB=$(BUILD)/place.odb $(CLOCK_TEST_RUN),test_clock_placed)
	$(call expect_failure,sink clock pins have no arrival,env REPORT_SDC="$(VIEWS)/cbr_func.sdc tests/cases/clock_leaf_cut.sdc" $(CLOCK_TEST_RUN),test_clock_cut)
	$(call expect_failure,SRAM paths: clock clk is not propagated,env REPORT_SDC=$(SDC_FUNC) $(subst clock_report,sram_paths,$(CLOCK_TEST_RUN)),test_sram_ideal)
	$(call expect_failure,register clock pins are not on the tree,env REPORT_SDC="$(VIEWS)/cbr_func.sdc tests/cases/clock_register_off_tree.sdc" $(CLOCK_TEST_RUN),test_clock_off_tree)

CLOCK_CASES := tests/cases/clock_views

test-clock-record:
	@mkdir -p $(LOGS)
	$(PYTHON) scripts/clock_record.py check-views --reports $(CLOCK_CASES)/reports --views $(CLOCK_CASES)/matching
	$(call expect_failure,outside the tolerance,$(PYTHON) scripts/clock_record.py check-views --reports $(CLOCK_CASES)/reports --views $(CLOCK_CASES)/shifted,test_clock_views_shifted)
	$(call expect_failure,is missing,$(PYTHON) scripts/clock_record.py check-views --reports $(CLOCK_CASES)/reports --views $(CLOCK_CASES),test_clock_views_missing)

PATHS_TEST := $(BUILD)/test_worst_paths

test-worst-paths:
	@mkdir -p $(LOGS)
	@rm -rf $(PATHS_TEST)
	@for mode in func shift; do for corner in SS FF; do \
	  mkdir -p $(PATHS_TEST)/good/$$mode/$$corner && cp tests/fixtures/worst_paths/*.rpt $(PATHS_TEST)/good/$$mode/$$corner/; \
	done; done
	$(PYTHON) scripts/worst_paths.py $(PATHS_TEST)/good > $(LOGS)/test_worst_paths_good.log
	@cp -r $(PATHS_TEST)/good $(PATHS_TEST)/garbled
	@sed -i '0,/library setup time/s//library setup tme/' $(PATHS_TEST)/garbled/shift/FF/setup.rpt
	$(call expect_failure,unknown line,$(PYTHON) scripts/worst_paths.py $(PATHS_TEST)/garbled,test_worst_paths_garbled)
	@cp -r $(PATHS_TEST)/good $(PATHS_TEST)/short
	@rm $(PATHS_TEST)/short/func/FF/hold.rpt
	$(call expect_failure,is missing,$(PYTHON) scripts/worst_paths.py $(PATHS_TEST)/short,test_worst_paths_missing)

# ---------------------------------------------------------------------------
# Own checks of the final layout
# ---------------------------------------------------------------------------

FINAL_NETLIST := $(VIEWS)/cbr.v
FINAL_DEF     := $(BUILD)/final.def
FINAL_GDS     := $(BUILD)/final.gds
FINAL_LEF     := $(VIEWS)/cbr.lef

.PHONY: checks check-scan check-reset check-slvt check-layers check-equivalence check-route test-route test-grade-paths \
        test-checks test-equivalence

checks: check-scan check-reset check-slvt check-layers check-equivalence check-route check-feed-points check-final

check-scan: $(FINAL_NETLIST)
	$(PYTHON) scripts/check_scan $(FINAL_NETLIST)

# A derivative of a revision checks that revision's RTL (RESET_ARGS)
RESET_ARGS ?=

check-reset:
	$(PYTHON) scripts/check_reset $(RESET_ARGS)

check-slvt: $(FINAL_DEF)
	$(PYTHON) scripts/check_slvt $(FINAL_DEF)

check-layers: $(FINAL_GDS) $(FINAL_LEF)
	$(PYTHON) scripts/check_layers --gds $(FINAL_GDS) --def $(FINAL_DEF) --lef $(FINAL_LEF)

# The design file whose RTL the final netlist must equal, and the name of
# the check's work folder
EQUIV_DESIGN ?= design.json
EQUIV_NAME   ?= cbr

check-equivalence: $(FINAL_NETLIST)
	env EQ_DESIGN=$(EQUIV_DESIGN) EQ_STAGES=$(BUILD)/synth_stages $(EQUIV_RUN) $(FINAL_NETLIST) $(EQUIV_NAME)

# ---------------------------------------------------------------------------
# Unit properties: the bench runs with tb/formal bound in, and their proofs
# ---------------------------------------------------------------------------

.PHONY: properties check-assertions check-scan-assertions check-intervals check-queues proofs test-properties test-intervals \
        test-queues

properties: check-assertions check-scan-assertions check-intervals check-queues proofs

check-assertions:
	$(PYTHON) scripts/check_assertions

# Each tile interval of the measured segments against the limit, of which
# the bench checks only the mean
check-intervals:
	$(PYTHON) scripts/check_intervals

# Every stream of two tiles of up to 32 vertices against the sizes of the
# detector's waiting queues
check-queues:
	$(PYTHON) model/detector_queues.py

# Scan shift in mid-traffic and the reset after it, with the property files
# bound in. The run fails on any assertion, on a wrong output beat and on a
# missing PASS line. SCAN_BENCH_LIST may name another RTL's bench file list.
SCAN_BENCH_LIST ?= tb/cbr_tb.f
SCAN_BENCH_WORK := $(BUILD)/checks/scan_assertions

check-scan-assertions:
	@mkdir -p $(SCAN_BENCH_WORK)
	@grep -v -e '^//' -e 'tb/cbr_tb.sv' $(SCAN_BENCH_LIST) > $(SCAN_BENCH_WORK)/files.f
	@echo tb/unit/scan_assert_tb.sv >> $(SCAN_BENCH_WORK)/files.f
	@env SIM_START=zero SIM_START_MODULE=cbr timeout 300 $(SIM_RUN) $(SCAN_BENCH_WORK)/files.f scan_assert_tb 1 \
	  $(SCAN_BENCH_ARGS) > $(SCAN_BENCH_WORK)/run.log 2>&1; \
	status=$$?; \
	last=$$(grep -v '^[[:space:]]*$$' $(SCAN_BENCH_WORK)/run.log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "scan_assert_tb: PASS" ] \
	   && ! grep -q -i -E 'assertion failed|%Error|^ERROR|^Error|FAIL' $(SCAN_BENCH_WORK)/run.log; then \
	  grep '^scan_assert_tb:' $(SCAN_BENCH_WORK)/run.log; echo "check-scan-assertions: PASS"; \
	else \
	  grep -m 6 -i -E 'assertion failed|%Error|^ERROR|^Error|FAIL' $(SCAN_BENCH_WORK)/run.log | sed 's/^/      /'; \
	  echo "check-scan-assertions: FAIL (exit $$status)"; exit 1; \
	fi

proofs:
	$(PYTHON) scripts/check_proofs

# ---------------------------------------------------------------------------
# Checks of the checks
# ---------------------------------------------------------------------------

tests: test-power-views test-feed-points test-platform test-check-floorplan test-check-views test-check-handoff test-checks test-route test-grade-paths \
       test-clock-record test-worst-paths test-properties test-intervals test-queues

test-properties:
	$(PYTHON) scripts/check_bad_inputs.py assertions scan-assertions proofs

test-intervals:
	@mkdir -p $(LOGS)
	$(call expect_failure,intervals above 268,$(PYTHON) scripts/check_intervals --patch tests/cases/intervals_one_pick.patch,test_intervals)
	$(call expect_failure,intervals above 268,$(PYTHON) scripts/check_intervals --patch tests/cases/mutant_take_incoming_off.patch,test_intervals_take_incoming)
	$(call expect_failure,no transfer for,$(PYTHON) scripts/check_intervals --patch tests/cases/mutant_drop_keeps_mask.patch,test_intervals_drop)

test-queues:
	@mkdir -p $(LOGS)
	$(call expect_failure,input held,$(PYTHON) model/detector_queues.py --slots 5,test_queues)

test-checks: $(PLATFORM)/platform.json
	$(PYTHON) scripts/check_bad_inputs.py scan reset slvt layers

test-equivalence: $(BUILD)/synth.v
	$(PYTHON) scripts/check_bad_inputs.py equivalence --equivalence "$(EQUIV_RUN)"

# The grade's path classes fail on an unreadable slack row and a missing table
test-grade-paths:
	! $(PYTHON) scripts/grade_paths tests/cases/grade_paths_bad
	! $(PYTHON) scripts/grade_paths tests/cases/no_such_run

# A bad summary fails; a grade's miss fails under the grade's key alone while
# the 1.45 GHz keys pass, and stands open only when that key is listed
test-route:
	@mkdir -p $(BUILD)
	! $(PYTHON) scripts/check_route --summary flow tests/cases/route_summary_bad.txt --pending /dev/null
	! $(PYTHON) scripts/check_route --summary flow tests/cases/route_summary_good.txt \
	  --summary flow_1g6 tests/cases/route_summary_grade_bad.txt --pending /dev/null > $(BUILD)/test_route.txt
	grep -q '^FAIL  flow_1g6_setup ' $(BUILD)/test_route.txt
	test "$$(grep -c '^PASS  flow_' $(BUILD)/test_route.txt)" = 5
	$(PYTHON) scripts/check_route --summary flow tests/cases/route_summary_good.txt \
	  --summary flow_1g6 tests/cases/route_summary_grade_bad.txt --pending tests/cases/route_pending_grade.txt
	! $(PYTHON) scripts/check_route --summary flow tests/cases/route_summary_grade_bad.txt \
	  --summary flow_1g6 tests/cases/route_summary_good.txt --pending tests/cases/route_pending_grade.txt

test-platform: $(PLATFORM)/platform.json
	$(PYTHON) scripts/check_cases.py platform

test-check-floorplan: $(PLATFORM)/platform.json
	$(PYTHON) scripts/check_cases.py floorplan

test-check-views:
	$(PYTHON) scripts/check_cases.py views

test-check-handoff: $(PLATFORM)/platform.json
	$(PYTHON) scripts/check_cases.py handoff

clean:
	rm -rf $(BUILD) $(PLATFORM)

# ---------------------------------------------------------------------------
# Sign-off: the layout from a clean build, the command and the own checks
# ---------------------------------------------------------------------------

.PHONY: signoff

# Six cores keep the run within the machine's memory. Both speed grades are
# judged on the one layout, one whole run after the other, and each verdict
# is printed even when the first fails. SIGNOFF_ARGS passes more options,
# such as --release.
SIGNOFF_CORES ?= 6
SIGNOFF_ARGS  ?=
GRADES        := cbr cbr_1g6

signoff: final gds views power-views
	$(MAKE) handoff
	@status=0; \
	$(MAKE) -k checks model-check check-clock-views || { echo "checks: FAIL"; status=1; }; \
	for grade in $(GRADES); do \
	  echo "signoff run signoff/$$grade.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)"; \
	  signoff run signoff/$$grade.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Power views of the macros for sign-off
# ---------------------------------------------------------------------------

# The kit's Liberty views without their internal power, so that sign-off
# takes each macro at the specification's figure; derived at every call,
# in under a second, and compared with the kit's view arc by arc
.PHONY: power-views test-power-views

MACROS      := fakeregfile_128x64 fakeram_256x128 fakeram7_256x34
POWER_VIEWS := build/power_views

power-views:
	@for macro in $(MACROS); do \
	  $(PYTHON) scripts/macro_view derive $(KIT)/lib/NLDM/$$macro.lib --out $(POWER_VIEWS)/$$macro.lib || exit 1; \
	done

test-power-views: power-views
	$(PYTHON) scripts/check_cases.py power-views

# ---------------------------------------------------------------------------
# Sign-off's supply feed at the north and south die edges
# ---------------------------------------------------------------------------

.PHONY: feed-points check-feed-points test-feed-points

# Writes the committed feed file from the grid settings
FEED_FILE     ?= signoff/cbr.feed.toml
FEED_SETTINGS := --settings flow/settings.tcl $(LAYOUT_SETTINGS:%=--settings %)

feed-points:
	$(PYTHON) scripts/feed_points write $(FEED_SETTINGS) --out $(FEED_FILE)

# The committed file is what the settings give, and fits the routed grid
check-feed-points: $(FINAL_DEF)
	@mkdir -p $(BUILD)/feed
	$(PYTHON) scripts/feed_points write $(FEED_SETTINGS) --out $(BUILD)/feed/$(notdir $(FEED_FILE))
	cmp $(FEED_FILE) $(BUILD)/feed/$(notdir $(FEED_FILE))
	$(PYTHON) scripts/feed_points check --def $(FINAL_DEF) --feed $(FEED_FILE)

test-feed-points:
	$(PYTHON) scripts/check_cases.py feed

# ---------------------------------------------------------------------------
# Static drop in a case in common with sign-off
# ---------------------------------------------------------------------------

# The layout of the build, the feed of signoff/cbr.feed.toml and the
# per-instance powers of a sign-off run (SIGNOFF_RUN), solved by the layout
# tool and by OpenROAD, the solver that sign-off runs, beside sign-off's
# own figure. A record for the power-grid notes, not a sign-off item.
.PHONY: ir-common

IR_COMMON_ENV = IR_POWERS=$(SIGNOFF_RUN)/power/instances.tsv IR_SOURCES=$(FEED_FILE)

ir-common: $(BUILD)/final.odb
	$(call logged,env $(IR_COMMON_ENV) IR_SUMMARY=$(REPORTS)/ir_common_layout.txt $(PNR_RUN) flow/ir_common.tcl,ir_common_layout)
	$(call logged,env $(IR_COMMON_ENV) IR_SUMMARY=$(REPORTS)/ir_common_openroad.txt IR_READ_DEF=1 \
	  $(VIEWER) -no_init -threads 4 -exit flow/ir_common.tcl,ir_common_openroad)
	@echo "layout tool:"; cat $(REPORTS)/ir_common_layout.txt
	@echo "OpenROAD:"; cat $(REPORTS)/ir_common_openroad.txt
	@$(PYTHON) -c "import json, sys; f = json.load(open(sys.argv[1]))['figures']; \
	  print('sign-off: %.2f mV, %.2f%% (worst rail), %.2f mW' % (f['ir_drop_mv'], f['ir_drop_pct'], f['power_mw']))" \
	  $(SIGNOFF_RUN)/report.json

# ---------------------------------------------------------------------------
# The derivative cbr_short in a shorter slot
# ---------------------------------------------------------------------------

include flow/short.mk
