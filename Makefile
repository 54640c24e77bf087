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
SDC_FUNC := constraints/cbr_func.sdc
SDC      := $(SDC_FUNC) constraints/cbr_shift.sdc
SDC_LIB  := /opt/signoff/sdc.tcl

KIT_FILES      := $(addprefix $(KIT)/,lef/asap7_tech_1x_201209.lef openRoad/make_tracks.tcl setRC.tcl rcx_patterns.rules)
PLATFORM_FILES := $(addprefix $(PLATFORM)/,platform.json platform.tcl tech.lef make_tracks.tcl setRC.tcl rcx_patterns.rules)
SETTINGS       := flow/settings.tcl $(PLATFORM_FILES)

# Runs a stage's command into its log, and shows the log's end if it fails
define logged
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1) -> $(LOGS)/$(2).log"
	@$(1) > $(LOGS)/$(2).log 2>&1 || { tail -n 30 $(LOGS)/$(2).log; exit 1; }
endef

.DELETE_ON_ERROR:
.PHONY: all platform synth floorplan pdn scan place cts route eco final gds views image image-routed \
        utilization check-floorplan check-final tests test-platform test-check-floorplan test-check-views \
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
	@$(STAMP) $@ $(RTL) $(SYNTH_SCRIPT) $(SDC_FUNC) $(SDC_LIB) $(PLATFORM_FILES) --text "$(SYNTH_VERSION)"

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
$(eval $(call stage,route,$(BUILD)/cts.odb,$(SDC_FUNC) $(SDC_LIB) $(SUMMARY)))
$(eval $(call stage,eco,$(BUILD)/route.odb,$(SDC) $(SDC_LIB) $(SUMMARY),final))

final: eco

# The router runs on eight threads, the other steps on six
$(BUILD)/route.odb $(BUILD)/final.odb: private THREADS = 8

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

views: $(VIEWS)/cbr.gds $(VIEWS)/cbr.lef $(VIEWS)/cbr.v $(MODES:%=$(VIEWS)/cbr_%.sdc) \
       $(VIEW_CORNERS:%=$(VIEWS)/cbr_%.lib) $(VIEW_CORNERS:%=$(VIEWS)/cbr_%.spef)
	$(PYTHON) scripts/check_views --dir $(VIEWS)

$(VIEWS)/cbr.gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(STAMPS)/abstract: $(BUILD)/final.odb FORCE
	@$(STAMP) $@ $(BUILD)/final.odb flow/abstract.tcl $(SETTINGS) $(SDC) $(SDC_LIB) --text "$(PNR_VERSION)"

$(VIEWS)/cbr.lef: $(STAMPS)/abstract
	@mkdir -p $(VIEWS)
	$(call logged,$(PNR_RUN) flow/abstract.tcl,abstract)

$(VIEWS)/cbr.v $(MODES:%=$(VIEWS)/cbr_%.sdc): $(VIEWS)/cbr.lef

# Timing views are written one corner a session, from constraints without
# the driving cell, which would count into every arc of the model
$(VIEWS)/cbr_model.sdc: $(SDC_FUNC)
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
# Pictures and figures
# ---------------------------------------------------------------------------

image: runs/cbr_placed.png

$(STAMPS)/image: $(BUILD)/place.def FORCE
	@$(STAMP) $@ $(BUILD)/place.def flow/image.tcl $(PLATFORM_FILES)

runs/cbr_placed.png: $(STAMPS)/image
	$(call logged,env QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit flow/image.tcl,image)
	convert $(BUILD)/cbr_place_full.png -resize 900x -colors 64 \
	  -set comment "Generated by make image (flow/image.tcl) from $(BUILD)/place.def" $@

image-routed: runs/cbr_routed.png

$(STAMPS)/image_routed: $(BUILD)/final.def FORCE
	@$(STAMP) $@ $(BUILD)/final.def flow/image.tcl $(PLATFORM_FILES)

runs/cbr_routed.png: $(STAMPS)/image_routed
	$(call logged,env QT_QPA_PLATFORM=offscreen IMAGE_STAGE=final $(VIEWER) -no_init -exit flow/image.tcl,image_routed)
	convert $(BUILD)/cbr_final_full.png -resize 900x -colors 64 \
	  -set comment "Generated by make image-routed (flow/image.tcl) from $(BUILD)/final.def" $@

utilization: $(BUILD)/place.def
	$(PYTHON) scripts/utilization $(BUILD)/place.def

check-floorplan: $(BUILD)/place.def
	$(PYTHON) scripts/check_floorplan --def $(BUILD)/place.def

check-final: $(BUILD)/final.def
	$(PYTHON) scripts/check_floorplan --routed --def $(BUILD)/final.def

check-route: $(BUILD)/final.def
	$(PYTHON) scripts/check_route $(REPORTS)/eco_summary.txt

# ---------------------------------------------------------------------------
# Own checks of the final layout
# ---------------------------------------------------------------------------

FINAL_NETLIST := $(VIEWS)/cbr.v
FINAL_DEF     := $(BUILD)/final.def
FINAL_GDS     := $(BUILD)/final.gds
FINAL_LEF     := $(VIEWS)/cbr.lef

.PHONY: checks check-scan check-reset check-slvt check-layers check-equivalence check-route \
        test-checks test-equivalence

checks: check-scan check-reset check-slvt check-layers check-equivalence check-route

check-scan: $(FINAL_NETLIST)
	$(PYTHON) scripts/check_scan $(FINAL_NETLIST)

check-reset:
	$(PYTHON) scripts/check_reset

check-slvt: $(FINAL_DEF)
	$(PYTHON) scripts/check_slvt $(FINAL_DEF)

check-layers: $(FINAL_GDS) $(FINAL_LEF)
	$(PYTHON) scripts/check_layers --gds $(FINAL_GDS) --def $(FINAL_DEF) --lef $(FINAL_LEF)

check-equivalence: $(FINAL_NETLIST)
	$(EQUIV_RUN) $(FINAL_NETLIST)

# ---------------------------------------------------------------------------
# Unit properties: the bench runs with tb/formal bound in, and their proofs
# ---------------------------------------------------------------------------

.PHONY: properties check-assertions proofs test-properties

properties: check-assertions proofs

check-assertions:
	$(PYTHON) scripts/check_assertions

proofs:
	$(PYTHON) scripts/check_proofs

# ---------------------------------------------------------------------------
# Checks of the checks
# ---------------------------------------------------------------------------

tests: test-platform test-check-floorplan test-check-views test-checks test-route test-properties

test-properties:
	$(PYTHON) scripts/check_bad_inputs.py assertions proofs

test-checks: $(PLATFORM)/platform.json
	$(PYTHON) scripts/check_bad_inputs.py scan reset slvt layers

test-equivalence: $(BUILD)/synth.v
	$(PYTHON) scripts/check_bad_inputs.py equivalence --equivalence "$(EQUIV_RUN)"

test-route:
	! $(PYTHON) scripts/check_route tests/cases/route_summary_bad.txt --pending /dev/null

test-platform: $(PLATFORM)/platform.json
	$(PYTHON) scripts/check_cases.py platform

test-check-floorplan: $(PLATFORM)/platform.json
	$(PYTHON) scripts/check_cases.py floorplan

test-check-views:
	$(PYTHON) scripts/check_cases.py views

clean:
	rm -rf $(BUILD) $(PLATFORM)

# ---------------------------------------------------------------------------
# Sign-off: the layout from a clean build, the command and the own checks
# ---------------------------------------------------------------------------

.PHONY: signoff

# Six cores keep the run within the machine's memory
SIGNOFF_CORES ?= 6

signoff: final gds views
	$(MAKE) checks
	signoff run signoff/cbr.toml -j $(SIGNOFF_CORES)
