# ============================================================================
# short.mk : the derivative cbr_short, the design in the shorter slot
# ============================================================================
#
# The derivative is the base's stages with flow/short_settings.tcl sourced
# last and a build folder of its own, build/cbr_short. Each target below runs
# the base's targets in a make of its own with the derivative's variables:
# the ECO 1 revision's RTL, the 1.45 GHz constraints alone, its hand-off
# table and names, its slot's outline, its feed file.

# A trial may name another folder and a settings file that sources these
SHORT_BUILD    ?= build/cbr_short
SHORT_SETTINGS ?= flow/short_settings.tcl
SHORT_DIE   := 396.000 89.100

SHORT_VARS = BUILD=$(SHORT_BUILD) LAYOUT_SETTINGS=$(SHORT_SETTINGS) \
  SDC_FUNC=constraints/cbr_func.sdc \
  SDC="constraints/cbr_func.sdc constraints/cbr_shift.sdc" \
  OTHER_GRADES= CLOCK_MODES="func shift" \
  HANDOFF_TABLE=flow/handoff_short.tsv HANDOFF_NAME=cbr_short \
  OUTLINE_ARGS="--die $(SHORT_DIE) --stated-utilization" \
  RESET_ARGS="--work build/checks/reset_short" \
  EQUIV_NAME=short FEED_FILE=signoff/cbr_short.feed.toml \
  IMAGE_PREFIX=cbr_short MODEL_LAYOUT=cbr_short

SHORT_MAKE = $(MAKE) --no-print-directory $(SHORT_VARS)

.PHONY: short short-synth short-floorplan short-place short-layout short-views short-handoff short-checks \
        short-signoff short-feed-points short-ir-common

# Layout, GDS, views, pictures and the placed and final floorplan checks
short: short-layout

short-synth:
	$(SHORT_MAKE) synth

# Floorplan and grid with the outline check, as CI runs them
short-floorplan:
	$(SHORT_MAKE) pdn
	$(PYTHON) scripts/check_floorplan --def $(SHORT_BUILD)/floorplan.def --die $(SHORT_DIE) --floorplan-only

short-place:
	$(SHORT_MAKE) place utilization check-floorplan

short-layout:
	$(SHORT_MAKE) final gds views image image-routed utilization check-floorplan

short-handoff: short-layout
	$(SHORT_MAKE) handoff

# The own checks of the final layout, and its timing model against it
short-checks: short-layout
	$(SHORT_MAKE) -k checks model-check

short-feed-points:
	$(SHORT_MAKE) feed-points

# The drop case in common with sign-off, on the derivative's layout and a
# sign-off run of it (SIGNOFF_RUN)
short-ir-common:
	$(SHORT_MAKE) ir-common SIGNOFF_RUN=$(or $(SHORT_SIGNOFF_RUN),build/signoff/cbr_short)

# The derivative's hand-off and own checks, then sign-off of cbr_short
short-signoff: power-views
	$(MAKE) short-handoff
	@status=0; \
	$(MAKE) short-checks || { echo "short-checks: FAIL"; status=1; }; \
	echo "signoff run signoff/cbr_short.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)"; \
	signoff run signoff/cbr_short.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	exit $$status
