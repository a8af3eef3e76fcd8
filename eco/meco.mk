# metal-only revision: RETRIES counts conflict cycles
MECO_DIR ?= build/dgu-meco
MECO_PATCH := eco/retries_conflict_cycles.patch
MECO_CONFIG := signoff/dgu_meco.toml
MECO_SOURCES = $(shell find rtl model tb -type f | LC_ALL=C sort)

.PHONY: meco-src meco-synth meco-bench meco-bench-ci

# patched copy of the sources
# The copy is remade only when the digest of the sources and the patch changes. The patch is
# applied without fuzz and never reversed, so a patch that no longer fits the frozen sources
# stops the build.
$(MECO_DIR)/src.md5: $(MECO_PATCH) FORCE
	@mkdir -p $(@D)
	@md5sum $(MECO_SOURCES) $(MECO_PATCH) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(MECO_DIR)/src/patch.log: $(MECO_DIR)/src.md5
	@rm -rf $(MECO_DIR)/src $(MECO_DIR)/src.new
	@mkdir -p $(MECO_DIR)/src.new
	@cp -r rtl model tb $(MECO_DIR)/src.new/
	@patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -r - -d $(MECO_DIR)/src.new \
	    -i $(CURDIR)/$(MECO_PATCH) > $(MECO_DIR)/src.new/patch.log 2>&1 \
	    || { cat $(MECO_DIR)/src.new/patch.log; echo "$(MECO_PATCH) does not apply to rtl/, model/ and tb/"; exit 1; }
	@mv $(MECO_DIR)/src.new $(MECO_DIR)/src
	@cat $@

meco-src: $(MECO_DIR)/src/patch.log

# synthesis of the patched RTL
# flow/synth.tcl runs unchanged, with the patched copy as its RTL.
MECO_SYNTH_DIR := $(MECO_DIR)/synth
MECO_RTL = $(addprefix $(MECO_DIR)/src/,$(RTL))

$(MECO_SYNTH_DIR)/synth.md5: $(MECO_DIR)/src/patch.log flow/synth.tcl FORCE
	@mkdir -p $(@D)
	@{ md5sum $(MECO_RTL) flow/synth.tcl; echo '$(synth_settings)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(MECO_SYNTH_DIR)/1_synth.v: $(MECO_SYNTH_DIR)/synth.md5
	@echo "meco synth: flow/synth.tcl on $(MECO_DIR)/src/rtl"
	@BUILD_DIR=$(MECO_SYNTH_DIR) RTL_FILES="$(MECO_RTL)" /usr/bin/time -f "meco_synth %e s %M kB" -o $(MECO_SYNTH_DIR)/1_synth.time \
	    yosys -c flow/synth.tcl > $(MECO_SYNTH_DIR)/1_synth.log 2>&1 \
	    || { tail -20 $(MECO_SYNTH_DIR)/1_synth.log; exit 1; }
	@grep -A3 'Chip area for module' $(MECO_SYNTH_DIR)/1_synth.stat.rpt

meco-synth: $(MECO_SYNTH_DIR)/1_synth.v

# bench, mutants and coverage on the patched sources
meco-bench: $(MECO_DIR)/src/patch.log
	signoff run $(MECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff-meco-bench

# the patched bench on the patched RTL, for CI
meco-bench-ci: $(MECO_DIR)/src/patch.log
	signoff run $(MECO_CONFIG) -j 2 --only lock,design,bench --out build/signoff-meco-bench-ci

# the unpatched bench on the metal-only revision
# Evidence that the change is in the layout: sign-off's gate simulation runs the bench and model
# of tb/ and model/ as they stand, without the patch, on the databases of MECO_UNPATCHED_CONFIG
# (by default dgu_meco's: the patched synthesis and the final netlist). The design file is a
# copy of that configuration's with the bench and model taken from tb/ and model/. The bench's
# RETRIES check must fail: the target passes only when a gate-simulation log of the final
# netlist holds an "ERROR ... RETRIES expected" line and every item that sign-off fails names
# RETRIES, and prints those lines. With MECO_UNPATCHED_CONFIG=signoff/dgu_eco.toml (RETRIES as
# the unpatched bench expects) it finds none and fails.
MECO_UNPATCHED_CONFIG ?= $(MECO_CONFIG)
MECO_UNPATCHED_DIR := build/meco-unpatched
.PHONY: meco-unpatched
meco-unpatched: $(MECO_DIR)/src/patch.log $(MECO_DIR)/6_final.odb $(MECO_DIR)/synth/1_synth.v
	@rm -rf $(MECO_UNPATCHED_DIR) && mkdir -p $(MECO_UNPATCHED_DIR)
	@design=$$(sed -n 's/^design = "\(.*\)"$$/\1/p' $(MECO_UNPATCHED_CONFIG)); \
	    test -n "$$design" || { echo "meco-unpatched: no design line in $(MECO_UNPATCHED_CONFIG)"; exit 1; }; \
	    sed -e 's|"build/dgu-meco/src/tb/|"tb/|g' -e 's|"build/dgu-meco/src/model/|"model/|g' \
	        $$design > $(MECO_UNPATCHED_DIR)/design.json; \
	    sed -e 's|^design = ".*"$$|design = "$(MECO_UNPATCHED_DIR)/design.json"|' $(MECO_UNPATCHED_CONFIG) > $(MECO_UNPATCHED_DIR)/unpatched.toml
	@! grep -n 'build/dgu-meco/src/\(tb\|model\)' $(MECO_UNPATCHED_DIR)/design.json
	@echo "meco-unpatched: gate simulation of tb/ and model/ on the databases of $(MECO_UNPATCHED_CONFIG)"
	@signoff run $(MECO_UNPATCHED_DIR)/unpatched.toml -j $(SIGNOFF_JOBS) --only gatesim \
	    --out $(MECO_UNPATCHED_DIR)/signoff > $(MECO_UNPATCHED_DIR)/signoff.log 2>&1; \
	    echo "signoff exit status $$?" >> $(MECO_UNPATCHED_DIR)/signoff.log; \
	    cat $(MECO_UNPATCHED_DIR)/signoff.log
	@ls $(MECO_UNPATCHED_DIR)/signoff/gatesim/final/run.*.log > /dev/null 2>&1 \
	    || { echo "meco-unpatched: FAIL, no gate-simulation log of the final netlist"; exit 1; }
	@grep -l "^ERROR .*RETRIES expected" $(MECO_UNPATCHED_DIR)/signoff/gatesim/final/run.*.log \
	    > $(MECO_UNPATCHED_DIR)/retries_logs.txt \
	    || { echo "meco-unpatched: FAIL, no gate-simulation log of the final netlist holds a RETRIES miss"; exit 1; }
	@! grep -E "^ +fail " $(MECO_UNPATCHED_DIR)/signoff.log | grep -v "RETRIES expected" \
	    || { echo "meco-unpatched: FAIL, the gate simulation failed on more than RETRIES"; exit 1; }
	@echo "meco-unpatched: final-netlist logs with a RETRIES miss:"; \
	    while read -r log; do echo "$$log"; grep -m 3 "^ERROR .*RETRIES expected" "$$log"; done < $(MECO_UNPATCHED_DIR)/retries_logs.txt
