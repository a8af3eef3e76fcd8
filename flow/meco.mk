# metal-only revision: RETRIES counts conflict cycles, on the ECO revision's final database
MECO_DIR ?= build/dgu-meco
MECO_START ?= $(ECO_DIR)/6_final
MECO_BASE ?= $(BUILD_DIR)/6_final
MECO_SYNTH ?= $(MECO_DIR)/synth/1_synth.v
MECO_SDC_FILE ?= $(ECO_SDC_FILE)
MECO_CHECK_DIR ?= build/checks/meco
MECO_ARRIVAL_DIR ?= $(MECO_CHECK_DIR)/arrival

# Scan rewires these outputs, so the patch compare leaves them out, as sign-off's equivalence does.
MECO_INSERTED := --inserted scan_out

# layers that the metal-only change may draw on
MECO_LAYERS := V1,M2,V2,M3,V3,M4,V4,M5

.PHONY: meco check-meco check-meco-arrival check-meco-patch-bad report-meco-clock-caps report-meco-changes

MECO_PATCH_INPUTS := $(MECO_SYNTH) $(MECO_START).v $(MECO_START).odb $(PNR_FLOW)/meco_patch.py $(PNR_FLOW)/meco_patch.tcl \
    $(PNR_FLOW)/meco_common.tcl
MECO_ROUTE_INPUTS := $(MECO_DIR)/5_meco_patch.odb $(PNR_FLOW)/meco_route.tcl $(PNR_FLOW)/meco_check.tcl $(PNR_FLOW)/meco_common.tcl
MECO_FINAL_INPUTS := $(MECO_DIR)/5_meco_route.odb $(MECO_START).def $(PNR_FLOW)/meco_final.tcl $(PNR_FLOW)/meco_layers.py \
    $(PNR_FLOW)/common.tcl $(PNR_FLOW)/timing_report.tcl $(MECO_SDC_FILE) constraints/dgu_func.sdc

# A stage runs again only when the digest of its inputs changes.
$(MECO_DIR)/meco_patch.digest: $(MECO_PATCH_INPUTS) FORCE
	@mkdir -p $(MECO_DIR)/logs $(MECO_DIR)/reports
	@{ sha256sum $(MECO_PATCH_INPUTS); echo "$(PNR_VTS) $(MECO_INSERTED)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(MECO_DIR)/meco_route.digest: $(MECO_ROUTE_INPUTS) FORCE
	@{ sha256sum $(MECO_ROUTE_INPUTS); echo "$(PNR_VTS) $(ROUTE_THREADS) $(MECO_ROUNDS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(MECO_DIR)/meco_final.digest: $(MECO_FINAL_INPUTS) FORCE
	@{ sha256sum $(MECO_FINAL_INPUTS); echo "$(PNR_VTS) $(MECO_LAYERS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# patch derived from the new synthesis, put on spare gates, and compared again
$(MECO_DIR)/5_meco_patch.odb: $(MECO_DIR)/meco_patch.digest
	@echo "meco: $(PNR_FLOW)/meco_patch.py derive"
	@/usr/bin/time -f "meco_derive %e s %M kB" -o $(MECO_DIR)/logs/meco_derive.time \
	    python3 $(PNR_FLOW)/meco_patch.py derive --new $(MECO_SYNTH) --old $(MECO_START).v $(MECO_INSERTED) \
	    --patch $(MECO_DIR)/meco_patch_data.tcl --report $(MECO_DIR)/reports/meco_derive.txt --work $(MECO_DIR) \
	    > $(MECO_DIR)/logs/meco_derive.log 2>&1 || { tail -20 $(MECO_DIR)/logs/meco_derive.log; exit 1; }
	@cat $(MECO_DIR)/logs/meco_derive.time
	@echo "meco: $(PNR_FLOW)/meco_patch.tcl"
	@MECO_DIR=$(MECO_DIR) MECO_START=$(MECO_START) \
	    /usr/bin/time -f "meco_patch %e s %M kB" -o $(MECO_DIR)/logs/meco_patch.time \
	    $(OPENROAD) -no_init -exit $(PNR_FLOW)/meco_patch.tcl > $(MECO_DIR)/logs/meco_patch.log 2>&1 \
	    || { tail -20 $(MECO_DIR)/logs/meco_patch.log; rm -f $@; exit 1; }
	@cat $(MECO_DIR)/logs/meco_patch.time
	@grep -E "^(spare gates used|cells added)" $(MECO_DIR)/reports/meco_connections.txt
	@echo "meco: $(PNR_FLOW)/meco_patch.py check"
	@/usr/bin/time -f "meco_compare %e s %M kB" -o $(MECO_DIR)/logs/meco_compare.time \
	    python3 $(PNR_FLOW)/meco_patch.py check --new $(MECO_SYNTH) --old $(MECO_DIR)/5_meco_patch.v $(MECO_INSERTED) \
	    --report $(MECO_DIR)/reports/meco_compare.txt > $(MECO_DIR)/logs/meco_compare.log 2>&1 \
	    || { tail -8 $(MECO_DIR)/logs/meco_compare.log; rm -f $@; exit 1; }
	@tail -1 $(MECO_DIR)/reports/meco_compare.txt

# The compare must reject the patched netlist with one spare gate of the new function replaced
# by its dual (an AND where the patch has an OR).
check-meco-patch-bad: $(MECO_DIR)/5_meco_patch.odb
	python3 tests/cases/meco_dual_gate.py $(MECO_DIR)/5_meco_patch.v $(MECO_DIR)/meco_spares.txt \
	    $(MECO_DIR)/5_meco_patch_dual.v
	@if python3 $(PNR_FLOW)/meco_patch.py check --new $(MECO_SYNTH) --old $(MECO_DIR)/5_meco_patch_dual.v \
	        $(MECO_INSERTED) > $(MECO_DIR)/logs/meco_compare_dual.log 2>&1; then \
	    tail -3 $(MECO_DIR)/logs/meco_compare_dual.log; echo "the compare passed a patch with a dual gate"; exit 1; \
	else \
	    tail -3 $(MECO_DIR)/logs/meco_compare_dual.log; echo "the compare rejected the dual gate, as it must"; \
	fi

# Detailed route of the changed nets with every other net held, then a rule check of the new
# wiring. A later round routes all changed nets again with the places that the checks before it
# marked blocked (flow/meco_route.tcl).
MECO_ROUNDS ?= 3

$(MECO_DIR)/5_meco_route.odb: $(MECO_DIR)/meco_route.digest
	@rm -f $(MECO_DIR)/5_meco_route_*.odb $(MECO_DIR)/5_meco_route_*.def $(MECO_DIR)/reports/meco_markers_*.txt \
	    $(MECO_DIR)/meco_reroute_*.txt
	@for round in $$(seq 1 $(MECO_ROUNDS)); do \
	    echo "meco: $(PNR_FLOW)/meco_route.tcl round $$round ROUTE_THREADS=$(ROUTE_THREADS)"; \
	    MECO_DIR=$(MECO_DIR) MECO_ROUND=$$round ROUTE_THREADS=$(ROUTE_THREADS) \
	        /usr/bin/time -f "meco_route $$round %e s %M kB" -o $(MECO_DIR)/logs/meco_route_$$round.time \
	        $(OPENROAD) -no_init -exit $(PNR_FLOW)/meco_route.tcl > $(MECO_DIR)/logs/meco_route_$$round.log 2>&1 \
	        || { tail -20 $(MECO_DIR)/logs/meco_route_$$round.log; exit 1; }; \
	    cat $(MECO_DIR)/logs/meco_route_$$round.time; \
	    grep "^round" $(MECO_DIR)/logs/meco_route_$$round.log; \
	    MECO_DIR=$(MECO_DIR) MECO_ROUND=$$round ROUTE_THREADS=$(ROUTE_THREADS) \
	        /usr/bin/time -f "meco_check $$round %e s %M kB" -o $(MECO_DIR)/logs/meco_check_$$round.time \
	        $(OPENROAD) -no_init -exit $(PNR_FLOW)/meco_check.tcl > $(MECO_DIR)/logs/meco_check_$$round.log 2>&1 \
	        || { tail -20 $(MECO_DIR)/logs/meco_check_$$round.log; exit 1; }; \
	    cat $(MECO_DIR)/logs/meco_check_$$round.time; \
	    grep -E "^(round|  [A-Z][0-9] )" $(MECO_DIR)/logs/meco_check_$$round.log; \
	    if [ ! -s $(MECO_DIR)/reports/meco_markers_$$round.txt ] \
	            && grep -q "router violations left: 0" $(MECO_DIR)/logs/meco_route_$$round.log; then \
	        MECO_DIR=$(MECO_DIR) MECO_ROUND=final MECO_LAST=$$round ROUTE_THREADS=$(ROUTE_THREADS) \
	            $(OPENROAD) -no_init -exit $(PNR_FLOW)/meco_route.tcl > $(MECO_DIR)/logs/meco_route_final.log 2>&1 \
	            || { tail -20 $(MECO_DIR)/logs/meco_route_final.log; exit 1; }; \
	        exit 0; \
	    fi; \
	done; \
	echo "markers or router violations on changed nets remain after $(MECO_ROUNDS) rounds"; exit 1

# fill as in the start, extraction, timing and the layers changed
$(MECO_DIR)/6_final.odb: $(MECO_DIR)/meco_final.digest
	@echo "meco: $(PNR_FLOW)/meco_final.tcl"
	@BUILD_DIR=$(MECO_DIR) MECO_SDC_FILE=$(MECO_SDC_FILE) \
	    /usr/bin/time -f "meco_final %e s %M kB" -o $(MECO_DIR)/logs/meco_final.time \
	    $(OPENROAD) -no_init -exit $(PNR_FLOW)/meco_final.tcl > $(MECO_DIR)/logs/meco_final.log 2>&1 \
	    || { tail -20 $(MECO_DIR)/logs/meco_final.log; rm -f $@; exit 1; }
	@cat $(MECO_DIR)/logs/meco_final.time
	@cat $(MECO_DIR)/reports/meco_final_timing.txt $(MECO_DIR)/reports/meco_paths.txt
	@echo "meco: $(PNR_FLOW)/meco_layers.py"
	@python3 $(PNR_FLOW)/meco_layers.py $(MECO_START).def $(MECO_DIR)/6_final.def \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --layers $(MECO_LAYERS) \
	    --report $(MECO_DIR)/reports/meco_layers.txt > $(MECO_DIR)/logs/meco_layers.log 2>&1 \
	    || { cat $(MECO_DIR)/logs/meco_layers.log; rm -f $@; exit 1; }
	@grep -E "^(masks changed|cells|PASS)" $(MECO_DIR)/reports/meco_layers.txt

# written with the final database, named for make -j as in flow/pnr.mk
$(MECO_DIR)/6_final.spef $(MECO_DIR)/6_final.def $(MECO_DIR)/6_final.v: $(MECO_DIR)/6_final.odb
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

$(MECO_DIR)/6_final.gds: $(MECO_DIR)/6_final.def $(PNR_FLOW)/stream_gds.py
	/usr/bin/time -f "meco_gds %e s %M kB" -o $(MECO_DIR)/logs/6_gds.time \
	    klayout -zz -r $(PNR_FLOW)/stream_gds.py -rd design=dgu \
	    -rd def_file=$(MECO_DIR)/6_final.def -rd gds_file=$@ > $(MECO_DIR)/logs/6_gds.log 2>&1 \
	    || { tail -20 $(MECO_DIR)/logs/6_gds.log; rm -f $@; exit 1; }
	@cat $(MECO_DIR)/logs/6_gds.time

meco: $(MECO_DIR)/6_final.odb $(MECO_DIR)/6_final.gds

# Clock arrivals of the metal-only revision against the base, not the I/O ECO, because the chip's
# timing was closed against the base and the drift of each revision adds to the last.
$(MECO_ARRIVAL_DIR)/base_%.txt: $(MECO_BASE).odb $(MECO_BASE).spef $(PNR_FLOW)/report_arrival.tcl
	@mkdir -p $(@D)
	CHECK_CORNER=$* ARRIVAL_DATABASE=$(MECO_BASE) ARRIVAL_FILE=$@ SDC_FILE=constraints/dgu_func.sdc \
	    $(OPENROAD) -no_init -exit $(PNR_FLOW)/report_arrival.tcl > $(@D)/base_$*.log 2>&1 \
	    || { tail -5 $(@D)/base_$*.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/base_$*.log

check-meco-arrival: $(MECO_ARRIVAL_DIR)/base_SS.txt $(MECO_ARRIVAL_DIR)/base_FF.txt $(MECO_DIR)/6_final.spef
	@for corner in SS FF; do \
	    CHECK_CORNER=$$corner ARRIVAL_DATABASE=$(MECO_DIR)/6_final ARRIVAL_FILE=$(MECO_ARRIVAL_DIR)/meco_$$corner.txt \
	        ARRIVAL_REFERENCE=$(MECO_ARRIVAL_DIR)/base_$$corner.txt SDC_FILE=constraints/dgu_func.sdc \
	        $(OPENROAD) -no_init -exit $(PNR_FLOW)/report_arrival.tcl > $(MECO_ARRIVAL_DIR)/meco_$$corner.log 2>&1; \
	    status=$$?; tail -1 $(MECO_ARRIVAL_DIR)/meco_$$corner.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

report-meco-clock-caps: $(MECO_BASE).spef $(MECO_DIR)/6_final.spef
	python3 $(PNR_FLOW)/clock_caps.py $(MECO_BASE).spef $(MECO_DIR)/6_final.spef $(MECO_DIR)/reports/clock_nets.txt

report-meco-changes: $(MECO_BASE).def $(MECO_START).def $(MECO_DIR)/6_final.def $(PNR_FLOW)/meco_changes.py
	python3 $(PNR_FLOW)/meco_changes.py $(MECO_BASE).def $(MECO_START).def $(MECO_DIR)/6_final.def \
	    --report $(MECO_DIR)/reports/meco_changes.txt

# the project's own checks on the metal-only database
check-meco: check-meco-arrival report-meco-clock-caps report-meco-changes
	BUILD_DIR=$(MECO_DIR) CHECK_CORNER=SS $(OPENROAD) -no_init -exit $(PNR_FLOW)/report_clock.tcl
	BUILD_DIR=$(MECO_DIR) CHECK_CORNER=FF $(OPENROAD) -no_init -exit $(PNR_FLOW)/report_clock.tcl
	BUILD_DIR=$(MECO_DIR) $(OPENROAD) -no_init -exit $(PNR_FLOW)/report_vt.tcl
	$(CHECK_MAKE) check-scan CHECKPOINT_DIR=$(MECO_DIR) CHECK_DIR=$(MECO_CHECK_DIR)/scan SCAN_REPORT=$(SCAN_REPORT)

# Merged masks of the frozen layers against the ECO revision's layout. Sign-off's frozen check
# counts each new V1 via as an M1 change, also where its M1 enclosure lies inside its pin; this
# comparison shows whether the merged mask itself changes. It failed on the metal-only revision
# of release 1.1 at 621c8ce (52 M1 areas), before the pins kept their vias and the base gave the
# free spare outputs theirs (flow/stubs.tcl).
MECO_FROZEN_LAYERS := V0,M1,V5,M6,V6,M7,V7,M8,V8,M9
.PHONY: check-meco-masks
check-meco-masks: $(MECO_START).gds $(MECO_DIR)/6_final.gds $(PNR_FLOW)/meco_masks.py
	@mkdir -p $(MECO_CHECK_DIR)
	klayout -b -r $(PNR_FLOW)/meco_masks.py -rd start=$(MECO_START).gds -rd final=$(MECO_DIR)/6_final.gds \
	    -rd layers=$(MECO_FROZEN_LAYERS) -rd report=$(MECO_CHECK_DIR)/masks.txt > $(MECO_CHECK_DIR)/masks.log 2>&1; \
	    status=$$?; grep -E "^(V|M|PASS|FAIL|meco_masks)" $(MECO_CHECK_DIR)/masks.log; exit $$status

# hand-off views of the metal-only revision, with the patch and the scripts that make it
MECO_VIEW_DIR ?= build/views-meco
MECO_VIEW_CHECK_DIR ?= build/checks/views-meco
.PHONY: meco-views check-meco-views
meco-views: $(MECO_DIR)/6_final.odb $(MECO_DIR)/6_final.gds $(PNR_FLOW)/views.tcl $(PNR_FLOW)/meco_apply.txt
	@mkdir -p $(MECO_VIEW_DIR)
	@for mode in func shift; do \
	    sdc=constraints/dgu_$$mode.sdc; \
	    if [ $$mode = func ]; then sdc=$(MECO_SDC_FILE); fi; \
	    for corner in SS FF; do \
	        echo "meco-views: $$mode $$corner"; \
	        BUILD_DIR=$(MECO_DIR) SDC_FILE=$$sdc VIEW_CHECKPOINT=6_final VIEW_CORNER=$$corner VIEW_MODE=$$mode \
	            VIEW_DIR=$(MECO_VIEW_DIR) VIEW_WORK_DIR=$(MECO_DIR)/logs \
	            $(OPENROAD) -no_init -exit $(PNR_FLOW)/views.tcl > $(MECO_DIR)/logs/views_$${mode}_$$corner.log 2>&1 \
	            || { tail -20 $(MECO_DIR)/logs/views_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
	cp $(MECO_DIR)/6_final.gds $(MECO_VIEW_DIR)/dgu.gds
	cp $(MECO_DIR)/6_final.v $(MECO_VIEW_DIR)/dgu.v
	cp $(MECO_DIR)/6_final.spef $(MECO_VIEW_DIR)/dgu.spef
	cp $(PNR_FLOW)/meco_apply.txt $(MECO_VIEW_DIR)/ECO_README.txt
	cp $(MECO_PATCH) $(MECO_VIEW_DIR)/
	cp $(PNR_FLOW)/meco_patch.py $(PNR_FLOW)/meco_patch.tcl $(PNR_FLOW)/meco_common.tcl $(PNR_FLOW)/meco_route.tcl \
	    $(PNR_FLOW)/meco_check.tcl $(PNR_FLOW)/meco_final.tcl $(MECO_VIEW_DIR)/

check-meco-views: $(patsubst $(VIEW_DIR)/%,$(MECO_VIEW_DIR)/%,$(VIEW_FILES))
	$(CHECK_MAKE) check-views VIEW_DIR=$(MECO_VIEW_DIR) VIEW_CHECK_DIR=$(MECO_VIEW_CHECK_DIR)
