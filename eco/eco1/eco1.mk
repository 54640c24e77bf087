# ============================================================================
# eco1.mk : sources, model tests and bench of engineering change 1
# ============================================================================

ECO1         := eco/eco1
ECO1_SRC     := build/cbr_eco1/src
ECO1_STAMPS  := $(ECO1_SRC)/stamps
ECO1_LOGS    := $(ECO1_SRC)/logs
ECO1_DESIGN  := design_eco1.json
ECO1_PATCHES := $(ECO1)/rtl.patch $(ECO1)/model.patch $(ECO1)/gen_cases.patch
ECO1_COPIED  := $(sort $(wildcard rtl/*.sv) $(wildcard model/*.py) tb/cbr_tb.f \
                  $(filter tb/%,$(shell grep -v '^//' tb/cbr_tb.f)))
ECO1_TIMEOUT := 300

# The project's simulator hook
SIM_RUN ?= tools/sim.sh

.PHONY: eco1-sources eco1-model-test eco1-bench

# ---------------------------------------------------------------------------
# Patched copies and the cases of the change
# ---------------------------------------------------------------------------

eco1-sources: $(ECO1_SRC)/cases.txt

$(ECO1_STAMPS)/sources: FORCE
	@$(STAMP) $@ $(ECO1_COPIED) $(ECO1_PATCHES)

# A hunk that does not apply exactly, without fuzz, stops the build
$(ECO1_SRC)/cases.txt: $(ECO1_STAMPS)/sources
	@rm -rf $(addprefix $(ECO1_SRC)/,rtl model tb tests bench.f cases.txt)
	@cp --parents $(ECO1_COPIED) $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "patch -p1 < $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -s -d $(ECO1_SRC) \
	    -i $(CURDIR)/$$patch || { echo "eco1-sources: $$patch does not apply"; exit 1; }; \
	done
	@grep -v '^//' $(ECO1_SRC)/tb/cbr_tb.f | sed 's|^|$(ECO1_SRC)/|' > $(ECO1_SRC)/bench.f
	cd $(ECO1_SRC) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_cases.py --out tests/cases > cases.txt
	@cat $@

# ---------------------------------------------------------------------------
# Model tests
# ---------------------------------------------------------------------------

eco1-model-test: $(ECO1_SRC)/cases.txt
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) $(ECO1_SRC)/model/test_cbr_model.py

# ---------------------------------------------------------------------------
# Bench
# ---------------------------------------------------------------------------

# Every run of the design file, from the project's root as sign-off runs
# them, with the unit property files of the bench's file list bound in as
# make check-assertions does. The design starts from zeros, and a run that
# asks for a random start begins unknown in four states instead.
eco1-bench: $(ECO1_SRC)/cases.txt
	@mkdir -p $(ECO1_LOGS)
	@$(PYTHON) -c "import json, sys; design = json.load(open(sys.argv[1])); \
	  print(design['top'], design['bench']['top'], design['clocks'][0]['period_ns']); \
	  print('\n'.join(design['bench']['plusargs']))" $(ECO1_DESIGN) > $(ECO1_LOGS)/runs.txt
	@passed=0; failed=0; \
	{ read -r top bench period; \
	  while read -r run; do \
	    name=$$(printf '%s\n' $$run | grep -v -e '^+verilator' -e '^+cases=' | sed 's/^+//' | paste -sd, -); \
	    log=$(ECO1_LOGS)/$$(echo "$$name" | tr '=,' '_.'); \
	    seed=$$(printf '%s\n' $$run | sed -n 's/^+seed=//p'); \
	    start="SIM_START=zero SIM_START_MODULE=$$top"; \
	    case "$$run" in *+rand+reset+*) start="";; esac; \
	    env $$start timeout $(ECO1_TIMEOUT) $(SIM_RUN) $(ECO1_SRC)/bench.f $$bench $${seed:-1} $$run \
	      +period_ns=$$period > $$log.log 2> $$log.err; \
	    status=$$?; \
	    last=$$(grep -v '^[[:space:]]*$$' $$log.log | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	       && ! grep -q -E 'BENCH FAIL|%Error|[Aa]ssertion failed|^Error|^ERROR' $$log.log $$log.err; then \
	      passed=$$((passed + 1)); echo "PASS  $$name"; \
	    else \
	      failed=$$((failed + 1)); echo "FAIL  $$name (exit $$status)"; \
	      cat $$log.log $$log.err | grep -m 4 -E 'BENCH FAIL|%Error|[Aa]ssertion failed|^Error|^ERROR' | sed 's/^/      /'; \
	    fi; \
	  done; } < $(ECO1_LOGS)/runs.txt; \
	echo "eco1-bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
