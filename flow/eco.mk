# ECO revision: dictionary pins to the south edge on the routed base
ECO_DIR ?= build/dgu-eco
ECO_SDC_FILE ?= constraints/dgu_eco_func.sdc
ECO_INPUTS := $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef $(PNR_FLOW)/eco.tcl $(PNR_FLOW)/common.tcl \
    $(PNR_FLOW)/timing_report.tcl $(ECO_SDC_FILE) constraints/dgu_func.sdc
ECO_VIEW_DIR ?= build/views-eco
ECO_VIEW_CHECK_DIR ?= build/checks/views-eco
ARRIVAL_DIR ?= build/checks/arrival

.PHONY: eco eco-views check-eco-views check-arrival check-arrival-bad check-eco report-clock-caps

ECO_ROUTE_INPUTS := $(ECO_DIR)/5_eco_grt.def $(PNR_FLOW)/eco_route.tcl $(PNR_FLOW)/eco_check.tcl
ECO_FINAL_INPUTS := $(ECO_DIR)/5_eco_route.odb $(PNR_FLOW)/eco_fill.tcl $(PNR_FLOW)/eco_final.tcl $(PNR_FLOW)/common.tcl
ECO_ROUNDS ?= 5

# A stage runs again only when the digest of its inputs changes.
$(ECO_DIR)/eco.digest: $(ECO_INPUTS) FORCE
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@{ sha256sum $(ECO_INPUTS); echo "$(PNR_VTS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/eco_route.digest: $(ECO_ROUTE_INPUTS) FORCE
	@{ sha256sum $(ECO_ROUTE_INPUTS); echo "$(PNR_VTS) $(ROUTE_THREADS) $(ECO_ROUNDS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/eco_final.digest: $(ECO_FINAL_INPUTS) FORCE
	@{ sha256sum $(ECO_FINAL_INPUTS); echo "$(PNR_VTS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# pins and port buffers moved, global route
$(ECO_DIR)/5_eco_grt.def: $(ECO_DIR)/eco.digest
	@echo "eco: $(PNR_FLOW)/eco.tcl"
	@ECO_DIR=$(ECO_DIR) ECO_SDC_FILE=$(ECO_SDC_FILE) \
	    /usr/bin/time -f "eco %e s %M kB" -o $(ECO_DIR)/logs/eco.time \
	    $(OPENROAD) -no_init -exit $(PNR_FLOW)/eco.tcl > $(ECO_DIR)/logs/eco.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/eco.log; rm -f $@; exit 1; }
	@cat $(ECO_DIR)/logs/eco.time

# detailed route of the changed nets with every other net held, then a rule check of the new
# wiring; marked ECO nets are routed again around the marked spots, at most ECO_ROUNDS times
$(ECO_DIR)/5_eco_route.odb: $(ECO_DIR)/eco_route.digest
	@rm -f $(ECO_DIR)/5_eco_route_*.odb $(ECO_DIR)/5_eco_route_*.def $(ECO_DIR)/reports/eco_markers_*.txt
	@for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    echo "eco: $(PNR_FLOW)/eco_route.tcl round $$round ROUTE_THREADS=$(ROUTE_THREADS)"; \
	    ECO_DIR=$(ECO_DIR) ECO_ROUND=$$round ROUTE_THREADS=$(ROUTE_THREADS) \
	        /usr/bin/time -f "eco_route $$round %e s %M kB" -o $(ECO_DIR)/logs/eco_route_$$round.time \
	        $(OPENROAD) -no_init -exit $(PNR_FLOW)/eco_route.tcl > $(ECO_DIR)/logs/eco_route_$$round.log 2>&1 \
	        || { tail -20 $(ECO_DIR)/logs/eco_route_$$round.log; exit 1; }; \
	    cat $(ECO_DIR)/logs/eco_route_$$round.time; \
	    ECO_DIR=$(ECO_DIR) ECO_ROUND=$$round ROUTE_THREADS=$(ROUTE_THREADS) \
	        $(OPENROAD) -no_init -exit $(PNR_FLOW)/eco_check.tcl > $(ECO_DIR)/logs/eco_check_$$round.log 2>&1 \
	        || { tail -20 $(ECO_DIR)/logs/eco_check_$$round.log; exit 1; }; \
	    grep "^round" $(ECO_DIR)/logs/eco_check_$$round.log; \
	    if [ ! -s $(ECO_DIR)/reports/eco_markers_$$round.txt ]; then \
	        cp $(ECO_DIR)/5_eco_route_$$round.odb $@; exit 0; \
	    fi; \
	done; \
	echo "markers on ECO nets remain after $(ECO_ROUNDS) rounds"; exit 1

# fill, extraction and timing
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/eco_final.digest
	@echo "eco: $(PNR_FLOW)/eco_fill.tcl"
	@BUILD_DIR=$(ECO_DIR) $(OPENROAD) -no_init -exit $(PNR_FLOW)/eco_fill.tcl > $(ECO_DIR)/logs/eco_fill.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/eco_fill.log; rm -f $@; exit 1; }
	@BUILD_DIR=$(ECO_DIR) ECO_SDC_FILE=$(ECO_SDC_FILE) \
	    $(OPENROAD) -no_init -exit $(PNR_FLOW)/eco_final.tcl > $(ECO_DIR)/logs/eco_final.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/eco_final.log; rm -f $@; exit 1; }
	@cat $(ECO_DIR)/reports/eco_final_timing.txt

# written with the final ECO database, named for make -j as in flow/pnr.mk
$(ECO_DIR)/6_final.spef $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v: $(ECO_DIR)/6_final.odb
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb $(PNR_FLOW)/stream_gds.py
	klayout -zz -r $(PNR_FLOW)/stream_gds.py -rd design=dgu \
	    -rd def_file=$(ECO_DIR)/6_final.def -rd gds_file=$@ > $(ECO_DIR)/logs/6_gds.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/6_gds.log; rm -f $@; exit 1; }

$(ECO_DIR)/final.png: $(ECO_DIR)/6_final.odb $(PNR_FLOW)/layout_image.tcl
	BUILD_DIR=$(ECO_DIR) IMAGE_CHECKPOINT=6_final IMAGE_NAME=final \
	    $(OPENROAD) -no_init -exit $(PNR_FLOW)/layout_image.tcl > $(ECO_DIR)/logs/final_image.log 2>&1

eco: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds $(ECO_DIR)/final.png

# clock arrivals of the ECO against the base, a corner a session
$(ARRIVAL_DIR)/base_%.txt: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef $(PNR_FLOW)/report_arrival.tcl
	@mkdir -p $(@D)
	CHECK_CORNER=$* ARRIVAL_DATABASE=$(BUILD_DIR)/6_final ARRIVAL_FILE=$@ SDC_FILE=constraints/dgu_func.sdc \
	    $(OPENROAD) -no_init -exit $(PNR_FLOW)/report_arrival.tcl > $(@D)/base_$*.log 2>&1 \
	    || { tail -5 $(@D)/base_$*.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/base_$*.log

check-arrival: $(ARRIVAL_DIR)/base_SS.txt $(ARRIVAL_DIR)/base_FF.txt $(ECO_DIR)/6_final.odb
	@for corner in SS FF; do \
	    CHECK_CORNER=$$corner ARRIVAL_DATABASE=$(ECO_DIR)/6_final ARRIVAL_FILE=$(ARRIVAL_DIR)/eco_$$corner.txt \
	        ARRIVAL_REFERENCE=$(ARRIVAL_DIR)/base_$$corner.txt SDC_FILE=constraints/dgu_func.sdc \
	        $(OPENROAD) -no_init -exit $(PNR_FLOW)/report_arrival.tcl > $(ARRIVAL_DIR)/eco_$$corner.log 2>&1; \
	    status=$$?; tail -1 $(ARRIVAL_DIR)/eco_$$corner.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# The check must reject the base against a reference in which one flop's clock arrives 6 ps later.
check-arrival-bad: $(ARRIVAL_DIR)/base_SS.txt
	awk 'NR == 1 { $$2 = sprintf("%.3f", $$2 + 6.0) } { print }' $< > $(ARRIVAL_DIR)/shifted_SS.txt
	@if CHECK_CORNER=SS ARRIVAL_DATABASE=$(BUILD_DIR)/6_final ARRIVAL_FILE=$(ARRIVAL_DIR)/bad_SS.txt \
	        ARRIVAL_REFERENCE=$(ARRIVAL_DIR)/shifted_SS.txt SDC_FILE=constraints/dgu_func.sdc \
	        $(OPENROAD) -no_init -exit $(PNR_FLOW)/report_arrival.tcl > $(ARRIVAL_DIR)/bad_SS.log 2>&1; then \
	    tail -1 $(ARRIVAL_DIR)/bad_SS.log; echo "the arrival check passed a flop shifted by 6 ps"; exit 1; \
	else \
	    tail -1 $(ARRIVAL_DIR)/bad_SS.log; echo "the arrival check rejected the shifted flop, as it must"; \
	fi

# hand-off views of the ECO revision
eco-views: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds $(PNR_FLOW)/views.tcl $(PNR_FLOW)/eco_apply.txt
	@mkdir -p $(ECO_VIEW_DIR)
	@for mode in func shift; do \
	    sdc=constraints/dgu_$$mode.sdc; \
	    if [ $$mode = func ]; then sdc=$(ECO_SDC_FILE); fi; \
	    for corner in SS FF; do \
	        echo "eco-views: $$mode $$corner"; \
	        BUILD_DIR=$(ECO_DIR) SDC_FILE=$$sdc VIEW_CHECKPOINT=6_final VIEW_CORNER=$$corner VIEW_MODE=$$mode \
	            VIEW_DIR=$(ECO_VIEW_DIR) VIEW_WORK_DIR=$(ECO_DIR)/logs \
	            $(OPENROAD) -no_init -exit $(PNR_FLOW)/views.tcl > $(ECO_DIR)/logs/views_$${mode}_$$corner.log 2>&1 \
	            || { tail -20 $(ECO_DIR)/logs/views_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
	cp $(ECO_DIR)/6_final.gds $(ECO_VIEW_DIR)/dgu.gds
	cp $(ECO_DIR)/6_final.v $(ECO_VIEW_DIR)/dgu.v
	cp $(ECO_DIR)/6_final.spef $(ECO_VIEW_DIR)/dgu.spef
	cp $(PNR_FLOW)/eco_apply.txt $(ECO_VIEW_DIR)/ECO_README.txt
	cp $(PNR_FLOW)/eco.tcl $(PNR_FLOW)/eco_route.tcl $(PNR_FLOW)/eco_check.tcl $(PNR_FLOW)/eco_fill.tcl $(PNR_FLOW)/eco_final.tcl $(ECO_VIEW_DIR)/

# the view check of check-views on the ECO revision
check-eco-views: $(patsubst $(VIEW_DIR)/%,$(ECO_VIEW_DIR)/%,$(VIEW_FILES))
	$(CHECK_MAKE) check-views VIEW_DIR=$(ECO_VIEW_DIR) VIEW_CHECK_DIR=$(ECO_VIEW_CHECK_DIR)

# clock net capacitance of the ECO against the base, from the two extractions
report-clock-caps: $(BUILD_DIR)/6_final.spef $(ECO_DIR)/6_final.spef
	python3 $(PNR_FLOW)/clock_caps.py $(BUILD_DIR)/6_final.spef $(ECO_DIR)/6_final.spef $(ECO_DIR)/reports/clock_nets.txt

# the project's own checks on the ECO database
check-eco: check-arrival report-clock-caps
	BUILD_DIR=$(ECO_DIR) CHECK_CORNER=SS $(OPENROAD) -no_init -exit $(PNR_FLOW)/report_clock.tcl
	BUILD_DIR=$(ECO_DIR) CHECK_CORNER=FF $(OPENROAD) -no_init -exit $(PNR_FLOW)/report_clock.tcl
	BUILD_DIR=$(ECO_DIR) $(OPENROAD) -no_init -exit $(PNR_FLOW)/report_vt.tcl
	$(CHECK_MAKE) check-scan CHECKPOINT_DIR=$(ECO_DIR) CHECK_DIR=build/checks/eco SCAN_REPORT=$(SCAN_REPORT)
