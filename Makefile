include flow/config.mk

BUILD := build/dgu
CONFIG := signoff/dgu.toml
PLACED ?= $(BUILD)/3_place.odb
RTL := $(sort $(wildcard rtl/*.v))

export FLOW_HOME PLATFORM_DIR NUM_THREADS ABC_DELAY_PS
export BUILD_DIR := $(BUILD)
export RTL_FILES := $(RTL)
# SIGNOFF_FLAGS=--release applies the release bars in make signoff
SIGNOFF_FLAGS ?=
SIGNOFF := signoff run $(CONFIG) -j $(SIGNOFF_JOBS)

# unmatched objects in a constraint or script are errors
UNMATCHED := \[WARNING (STA|ORD|ODB)-[0-9]+\].*not found|^Warning: .* not found
check_log = ! grep -HE '$(UNMATCHED)' $(1)

.DELETE_ON_ERROR:
.SECONDEXPANSION:
.PHONY: all synth floorplan place cts route final bench model ci ci-flow check-setup-bad early early-synth check-floorplan signoff signoff-base signoff-eco signoff-meco checks-base checks-eco checks-meco stage-times clean FORCE

all: final

# content stamps
# A stamp holds the digest of a stage's inputs and settings and is rewritten only when that digest
# changes, so a stage reruns on new content and never on a file date alone.
$(BUILD)/%.md5: $$($$*_inputs) FORCE
	@mkdir -p $(@D)
	@{ md5sum /dev/null $($*_inputs); echo '$($*_settings)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

FORCE:

# synthesis
synth_inputs = $(RTL) flow/synth.tcl
synth_settings = abc delay $(ABC_DELAY_PS) ps, $(shell yosys -V)

$(BUILD)/1_synth.v: $(BUILD)/synth.md5
	@mkdir -p $(BUILD)/logs
	/usr/bin/time -f "1_synth %e s %M kB" -o $(BUILD)/logs/1_synth.time \
	    yosys -c flow/synth.tcl > $(BUILD)/1_synth.log 2>&1 || { tail -20 $(BUILD)/1_synth.log; exit 1; }
	grep -A3 'Chip area for module' $(BUILD)/1_synth.stat.rpt

synth: $(BUILD)/1_synth.v

# place and route
# flow/pnr.mk holds the rules from the floorplan to the final database and the floorplan check.
ifneq ($(wildcard flow/pnr.mk),)
include flow/pnr.mk
include tests/checks.mk
include flow/eco.mk
include flow/meco.mk
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
else
floorplan place cts route final check-floorplan $(PLACED):
	@echo "flow/pnr.mk is missing, so there are no rules past synthesis"
	@exit 1
endif

# metal-only revision
include eco/meco.mk

# checks
bench:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff-bench

ci-flow: $(PLACED)
	$(call check_log,$(wildcard $(BUILD)/*.log $(BUILD)/logs/*.log))
	CHECK_CHECKPOINT=3_place openroad -no_init -exit flow/check_setup.tcl > $(BUILD)/logs/check_setup.log 2>&1 \
	    || { grep -v WARNING $(BUILD)/logs/check_setup.log | tail -20; exit 1; }

# The setup check must reject a placement with a loose macro and a cell without supply.
check-setup-bad: $(PLACED)
	openroad -no_init -exit tests/cases/unconnected_supply.tcl > $(BUILD)/logs/unconnected_supply.log 2>&1
	@if CHECK_CHECKPOINT=3_place_broken openroad -no_init -exit flow/check_setup.tcl > $(BUILD)/logs/check_setup_bad.log 2>&1; then \
	    echo "the setup check passed a broken placement"; exit 1; \
	else \
	    grep -E "unconnected supply|macro not fixed" $(BUILD)/logs/check_setup_bad.log | head -3; \
	fi

early: $(PLACED)
	$(SIGNOFF) --early $(PLACED) --out build/signoff-early

early-synth: $(BUILD)/1_synth.v
	$(SIGNOFF) --early $(BUILD)/1_synth.v --out build/signoff-early-synth

CI_STEPS := check-x bench-lanes ci-flow early check-floorplan meco-bench-ci

# The bench step runs beside the flow, since each leaves cores for the other.
ci:
	@mkdir -p build
	@$(MAKE) --no-print-directory bench > build/ci_bench.log 2>&1 & bench_pid=$$!; \
	passed=0; failed=0; flow=ok; \
	for step in $(CI_STEPS); do \
	  if [ $$flow = failed ] && [ $$step != check-x ] && [ $$step != bench-lanes ] && [ $$step != meco-bench-ci ]; then \
	    echo "$$step: not run, the flow failed"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "$$step: passed"; passed=$$((passed + 1)); \
	  else \
	    echo "$$step: FAILED"; failed=$$((failed + 1)); \
	    if [ $$step = ci-flow ]; then flow=failed; fi; \
	  fi; \
	done; \
	if wait $$bench_pid; then bench=passed; passed=$$((passed + 1)); else bench=FAILED; failed=$$((failed + 1)); fi; \
	cat build/ci_bench.log; \
	echo "bench: $$bench"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each sign-off run starts as soon as its database and GDS are written, and the project's own
# checks of that configuration run beside it, so that make -j3 keeps the ECO flows going while
# the base is judged. The view checks come after .WAIT, so that they start once the views are
# written. Each run's wall time goes to build/logs.
SIGNOFF_TIME = @mkdir -p build/logs && /usr/bin/time -f "$(1) %e s %M kB" -o build/logs/$(1).time
signoff: signoff-base signoff-eco signoff-meco checks-base checks-eco checks-meco

signoff-base: final
	$(call SIGNOFF_TIME,signoff_dgu) $(SIGNOFF) $(SIGNOFF_FLAGS)

signoff-eco: eco
	$(call SIGNOFF_TIME,signoff_dgu_eco) signoff run signoff/dgu_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-meco: meco
	$(call SIGNOFF_TIME,signoff_dgu_meco) signoff run signoff/dgu_meco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

checks-base: check-floorplan check-clock check-vt check-scan check-x views .WAIT check-views
checks-eco: check-eco eco-views .WAIT check-eco-views
checks-meco: check-meco check-meco-masks meco-views meco-unpatched .WAIT check-meco-views

# wall time and peak memory of each stage of the last build
stage-times:
	@cat $(wildcard $(BUILD)/logs/*.time $(ECO_DIR)/logs/*.time $(MECO_DIR)/logs/*.time $(MECO_DIR)/synth/*.time build/logs/*.time) /dev/null

# models
ifneq ($(wildcard model/murphi/model.mk),)
include model/murphi/model.mk
else
model:
	@echo "model/murphi/model.mk is missing"
	@exit 1
endif

clean:
	rm -rf $(BUILD) build/signoff-bench build/signoff-early build/signoff-early-synth
