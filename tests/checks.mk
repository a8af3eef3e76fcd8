CHECK_DIR ?= build/checks
NETLIST_CHECKPOINT ?= 6_final
CHECKPOINT_DIR ?= $(BUILD_DIR)
SCAN_REPORT ?= $(BUILD_DIR)/4_cts_scan_chains.txt
SCAN_NETLIST := $(CHECK_DIR)/$(NETLIST_CHECKPOINT)
CHECK_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
MODELS := $(sort $(wildcard tests/models/*.v))

.PHONY: check-scan check-scan-bad check-x check-x-bad

# cell models
$(CHECK_DIR)/cells.v: tests/scan_cells.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) OUTPUT_DIR=$(@D) yosys -q -c tests/scan_cells.tcl > $(@D)/cells.log 2>&1 \
	    || { tail -5 $(@D)/cells.log; exit 1; }

# The netlist is written on every run but replaces the old one only when it differs, so the
# simulator is built again only for a new database. The database is a prerequisite, so that
# make -j writes the netlist only after the stage that makes it.
$(SCAN_NETLIST).v: $(CHECKPOINT_DIR)/$(NETLIST_CHECKPOINT).odb FORCE
	@mkdir -p $(CHECK_DIR)/new
	@test -f $(CHECKPOINT_DIR)/$(NETLIST_CHECKPOINT).odb \
	    || { echo "$(CHECKPOINT_DIR)/$(NETLIST_CHECKPOINT).odb does not exist"; exit 1; }
	NETLIST_CHECKPOINT=$(NETLIST_CHECKPOINT) CHECKPOINT_DIR=$(CHECKPOINT_DIR) OUTPUT_DIR=$(CHECK_DIR)/new \
	    openroad -no_init -exit -threads 4 tests/scan_netlist.tcl > $(SCAN_NETLIST).log 2>&1 \
	    || { tail -5 $(SCAN_NETLIST).log; exit 1; }
	@for file in $(NETLIST_CHECKPOINT).v $(NETLIST_CHECKPOINT).chains; do \
	    cmp -s $(CHECK_DIR)/new/$$file $(CHECK_DIR)/$$file || mv -f $(CHECK_DIR)/new/$$file $(CHECK_DIR)/$$file; \
	done

$(SCAN_NETLIST).sim/scan_sim: $(SCAN_NETLIST).v $(CHECK_DIR)/cells.v tests/scan_tb.sv $(MODELS)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --top-module scan_tb -CFLAGS -O1 -Mdir $(@D) -o scan_sim \
	    tests/scan_tb.sv $(SCAN_NETLIST).v $(CHECK_DIR)/cells.v $(MODELS) > $(SCAN_NETLIST).verilator.log 2>&1 \
	    || { grep -m5 %Error $(SCAN_NETLIST).verilator.log; exit 1; }

# Stitched lengths come from the chain report of the scan stage and the parity from the traced
# netlist. Verilator has no X, so flops start from random values instead, and a chain that does
# not flush them fails the compare.
check-scan: $(SCAN_NETLIST).sim/scan_sim
	@test -f $(SCAN_REPORT) || { echo "$(SCAN_REPORT) does not exist"; exit 1; }
	@awk 'NR == FNR { stitched[FNR] = $$4; next } { print stitched[FNR], $$3 }' \
	    $(SCAN_REPORT) $(SCAN_NETLIST).chains > $(SCAN_NETLIST).expect
	@$< +chains=$(SCAN_NETLIST).expect +verilator+rand+reset+2 +verilator+seed+1 > $(SCAN_NETLIST).sim.log 2>&1; \
	    grep -E '^(chain|PASS|FAIL)' $(SCAN_NETLIST).sim.log
	@grep -q '^PASS' $(SCAN_NETLIST).sim.log

# The check must reject a netlist in which one flop has been taken out of its chain.
check-scan-bad:
	@mkdir -p $(CHECK_DIR)
	NETLIST_CHECKPOINT=$(NETLIST_CHECKPOINT) CHECKPOINT_DIR=$(CHECKPOINT_DIR) OUTPUT_DIR=$(CHECK_DIR) \
	    openroad -no_init -exit tests/cases/scan_bypass.tcl > $(CHECK_DIR)/scan_bypass.log 2>&1
	@grep bypassed $(CHECK_DIR)/scan_bypass.log
	@if $(CHECK_MAKE) check-scan CHECKPOINT_DIR=$(CHECK_DIR) NETLIST_CHECKPOINT=$(NETLIST_CHECKPOINT)_bypass \
	        SCAN_REPORT=$(SCAN_REPORT); then \
	    echo "the scan check passed a chain with a bypassed flop"; exit 1; \
	else \
	    echo "the scan check rejected the bypassed flop, as it must"; \
	fi

# four-state reset check of the RTL
X_RTL ?= $(RTL)
X_SIM ?= $(CHECK_DIR)/x_sim

check-x:
	@mkdir -p $(dir $(X_SIM))
	iverilog -g2012 -s x_tb -o $(X_SIM) tests/x_tb.v $(X_RTL) $(MODELS)
	@vvp -n $(X_SIM) > $(X_SIM).log 2>&1; grep -E '^(PASS|FAIL)' $(X_SIM).log
	@grep -q '^PASS' $(X_SIM).log

# The check must reject RTL in which scan_out follows a bitmap bit, which is X between beats.
X_BAD_DIR := $(CHECK_DIR)/x_bad

check-x-bad:
	@rm -rf $(X_BAD_DIR)
	@mkdir -p $(X_BAD_DIR)
	@cp $(RTL) $(X_BAD_DIR)/
	@sed -i 's/assign scan_out = 16.d0;/assign scan_out = {16{sel_bits[0]}};/' $(X_BAD_DIR)/dgu.v
	@grep -q 'scan_out = {16{sel_bits' $(X_BAD_DIR)/dgu.v || { echo "rtl/dgu.v no longer ties scan_out"; exit 1; }
	@if $(CHECK_MAKE) check-x X_RTL="$(addprefix $(X_BAD_DIR)/,$(notdir $(RTL)))" X_SIM=$(X_BAD_DIR)/x_sim; then \
	    echo "the X check passed a scan_out that follows sel_bits"; exit 1; \
	else \
	    echo "the X check rejected the X on scan_out, as it must"; \
	fi

# Results of this build against those of another build folder, file by file
# (tests/compare_builds.txt); the release record runs it against the signed-off build.
PYTHON_EXE ?= python3
REFERENCE_BUILD ?=

.PHONY: compare-builds compare-builds-bad
compare-builds:
	@test -n "$(REFERENCE_BUILD)$(REFERENCE_DIGESTS)" || { echo "neither REFERENCE_BUILD nor REFERENCE_DIGESTS names a build to compare with"; exit 1; }
	$(if $(REFERENCE_BUILD),$(PYTHON_EXE) tests/compare_builds.py $(REFERENCE_BUILD) build tests/compare_builds.txt,$(PYTHON_EXE) tests/compare_builds.py --digests $(REFERENCE_DIGESTS) build tests/compare_builds.txt)

# the digest list of this build's results, for later rebuilds to compare with (REFERENCE_DIGESTS)
.PHONY: build-digests
DIGESTS_FILE ?= build/digests.md5
build-digests:
	$(PYTHON_EXE) tests/compare_builds.py --write-digests build tests/compare_builds.txt > $(DIGESTS_FILE).new
	@mv $(DIGESTS_FILE).new $(DIGESTS_FILE)
	@echo "$(DIGESTS_FILE): $$(grep -vc '^#' $(DIGESTS_FILE)) files"

# The comparison must reject a build whose base GDS and SPEF are the ECO revision's and whose
# DEF is missing, and a digest list whose GDS digests of the two revisions are swapped.
COMPARE_BAD_DIR := $(CHECK_DIR)/compare_bad

compare-builds-bad: build/dgu/6_final.gds build/dgu-eco/6_final.gds
	@rm -rf $(COMPARE_BAD_DIR)
	@mkdir -p $(COMPARE_BAD_DIR)/dgu
	@ln -s $(abspath build/dgu-eco/6_final.gds) $(COMPARE_BAD_DIR)/dgu/6_final.gds
	@ln -s $(abspath build/dgu-eco/6_final.spef) $(COMPARE_BAD_DIR)/dgu/6_final.spef
	@printf 'dgu/6_final.spef\ndgu/6_final.gds\ndgu/6_final.def\n' > $(COMPARE_BAD_DIR)/list
	@if $(PYTHON_EXE) tests/compare_builds.py build $(COMPARE_BAD_DIR) $(COMPARE_BAD_DIR)/list; then \
	    echo "the comparison passed another revision's files"; exit 1; \
	else \
	    echo "the comparison rejected the other revision's files, as it must"; \
	fi
	@printf 'dgu/6_final.gds\ndgu-eco/6_final.gds\n' > $(COMPARE_BAD_DIR)/list_digests
	@$(PYTHON_EXE) tests/compare_builds.py --write-digests build $(COMPARE_BAD_DIR)/list_digests > $(COMPARE_BAD_DIR)/digests.md5
	@sed -i 's|  dgu/6_final.gds$$|  SWAP|; s|  dgu-eco/6_final.gds$$|  dgu/6_final.gds|; s|  SWAP$$|  dgu-eco/6_final.gds|' $(COMPARE_BAD_DIR)/digests.md5
	@if $(PYTHON_EXE) tests/compare_builds.py --digests $(COMPARE_BAD_DIR)/digests.md5 build $(COMPARE_BAD_DIR)/list_digests; then \
	    echo "the digest comparison passed swapped GDS digests"; exit 1; \
	else \
	    echo "the digest comparison rejected the swapped GDS digests, as it must"; \
	fi

# bench at six and seven lanes
# Sign-off runs the bench at the design's eight lanes only. Each copy of rtl/, model/ and tb/
# has the default LANES of dgu and of the model package set to N, and the bench is built with
# sign-off's Verilator options and runs every run of design.json. Each run is meaningful at
# six and seven lanes, because the bench and model take LANES from the model package. Three
# checks are judged differently below eight lanes, where a dense beat takes three groups: dense
# beats across a chunk boundary are held to 13 cycles instead of 12, the conflicts run draws
# beats of LANES or 2 x LANES survivors so that RETRIES stays exact, and its short chunks sent
# ahead of their start compare values only, since a third beat need not wait in the idle skid.
# The throughput run's chunks of alternating beat populations are also allowed one cycle below
# eight lanes, for the short group that can precede a chunk's final beat there.
# The C++ is compiled without optimization because the bench's long process takes over ten
# minutes at -O1, which sign-off also avoids by compiling that process plainly.
BENCH_LANES := 6 7
BENCH_LANES_DIR := build/bench-lanes
BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique
BENCH_JSON = $(PYTHON_EXE) -c 'import json; bench = json.load(open("design.json"))["bench"]; print(*$(1), sep="\n")'

.PHONY: bench-lanes $(addprefix bench-lanes-,$(BENCH_LANES))
bench-lanes: $(addprefix bench-lanes-,$(BENCH_LANES))

$(addprefix bench-lanes-,$(BENCH_LANES)): bench-lanes-%:
	@rm -rf $(BENCH_LANES_DIR)-$*
	@mkdir -p $(BENCH_LANES_DIR)-$*
	@cp -r rtl model tb $(BENCH_LANES_DIR)-$*/
	@sed -i 's/^  parameter LANES = 8$$/  parameter LANES = $*/' $(BENCH_LANES_DIR)-$*/rtl/dgu.v
	@sed -i 's/^  localparam int LANES = 8;$$/  localparam int LANES = $*;/' $(BENCH_LANES_DIR)-$*/model/dgu_model.sv
	@for file in rtl/dgu.v model/dgu_model.sv; do \
	    diff $$file $(BENCH_LANES_DIR)-$*/$$file > $(BENCH_LANES_DIR)-$*/lanes.diff; \
	    if [ "$$(grep -c '^[<>]' $(BENCH_LANES_DIR)-$*/lanes.diff)" != 2 ] || \
	        ! grep -qE '^> +(parameter|localparam int) LANES = $*;?$$' $(BENCH_LANES_DIR)-$*/lanes.diff; then \
	        echo "$$file: the copy does not change exactly the default LANES line to $*"; exit 1; \
	    fi; \
	done
	@$(call BENCH_JSON,json.load(open("design.json"))["files"] + bench["files"]) > $(BENCH_LANES_DIR)-$*/files
	@$(call BENCH_JSON,[bench["top"]]) > $(BENCH_LANES_DIR)-$*/top
	@$(call BENCH_JSON,bench["plusargs"]) > $(BENCH_LANES_DIR)-$*/runs
	@test -s $(BENCH_LANES_DIR)-$*/runs || { echo "design.json names no bench run"; exit 1; }
	cd $(BENCH_LANES_DIR)-$* && verilator $(BENCH_FLAGS) -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	    --top-module $$(cat top) --Mdir obj -o bench $(abspath $(MODELS)) $$(cat files) \
	    > build.log 2>&1 || { grep -m5 %Error build.log; exit 1; }
	@failed=0; \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	    log=$(BENCH_LANES_DIR)-$*/run.$$name.log; \
	    $(BENCH_LANES_DIR)-$*/obj/bench +verilator+seed+1 $$plusargs +period_ns=1.0 > $$log 2>&1; \
	    code=$$?; \
	    last=$$(grep -vE '^(FIGURE |- )' $$log | grep -v '^ *$$' | tail -1); \
	    if [ $$code = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' $$log; then \
	        echo "lanes $*, $$name: BENCH PASS"; \
	    else \
	        echo "lanes $*, $$name: FAILED, $$(grep -m1 '^ERROR' $$log || echo "$$last")"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done < $(BENCH_LANES_DIR)-$*/runs; \
	[ $$failed = 0 ]
