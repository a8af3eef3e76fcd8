# ECO revision: dictionary pins to the south edge on the routed base
ECO_DIR ?= build/dgu-eco
ECO_SDC_FILE ?= constraints/dgu_eco_func.sdc
ECO_INPUTS := $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef $(PNR_FLOW)/eco.tcl $(PNR_FLOW)/common.tcl \
    $(PNR_FLOW)/timing_report.tcl $(ECO_SDC_FILE) constraints/dgu_func.sdc
ECO_VIEW_DIR ?= build/views-eco
ARRIVAL_DIR ?= build/checks/arrival

.PHONY: eco eco-views check-arrival check-arrival-bad check-eco

ECO_ROUTE_INPUTS := $(ECO_DIR)/5_eco_grt.def $(PNR_FLOW)/eco_route.tcl
ECO_CLEAN_INPUTS := $(ECO_DIR)/5_eco_route.odb $(PNR_FLOW)/eco_clean.tcl $(PNR_FLOW)/eco_final.tcl $(PNR_FLOW)/common.tcl

# A stage runs again only when the digest of its inputs changes.
$(ECO_DIR)/eco.digest: $(ECO_INPUTS) FORCE
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@{ sha256sum $(ECO_INPUTS); echo "$(PNR_VTS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/eco_route.digest: $(ECO_ROUTE_INPUTS) FORCE
	@{ sha256sum $(ECO_ROUTE_INPUTS); echo "$(PNR_VTS) $(ROUTE_THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/eco_clean.digest: $(ECO_CLEAN_INPUTS) FORCE
	@{ sha256sum $(ECO_CLEAN_INPUTS); echo "$(PNR_VTS) $(ROUTE_THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# pins and port buffers moved, global route
$(ECO_DIR)/5_eco_grt.def: $(ECO_DIR)/eco.digest
	@echo "eco: $(PNR_FLOW)/eco.tcl"
	@ECO_DIR=$(ECO_DIR) ECO_SDC_FILE=$(ECO_SDC_FILE) \
	    /usr/bin/time -f "eco %e s %M kB" -o $(ECO_DIR)/logs/eco.time \
	    $(OPENROAD) -no_init -exit $(PNR_FLOW)/eco.tcl > $(ECO_DIR)/logs/eco.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/eco.log; rm -f $@; exit 1; }
	@cat $(ECO_DIR)/logs/eco.time

# detailed route with the clock nets held
$(ECO_DIR)/5_eco_route.odb: $(ECO_DIR)/eco_route.digest
	@echo "eco: $(PNR_FLOW)/eco_route.tcl ROUTE_THREADS=$(ROUTE_THREADS)"
	@ECO_DIR=$(ECO_DIR) ROUTE_THREADS=$(ROUTE_THREADS) \
	    /usr/bin/time -f "eco_route %e s %M kB" -o $(ECO_DIR)/logs/eco_route.time \
	    $(OPENROAD) -no_init -exit $(PNR_FLOW)/eco_route.tcl > $(ECO_DIR)/logs/eco_route.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/eco_route.log; rm -f $@; exit 1; }
	@cat $(ECO_DIR)/logs/eco_route.time

# last route, fill, extraction and timing
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/eco_clean.digest
	@echo "eco: $(PNR_FLOW)/eco_clean.tcl ROUTE_THREADS=$(ROUTE_THREADS)"
	@BUILD_DIR=$(ECO_DIR) ROUTE_THREADS=$(ROUTE_THREADS) \
	    /usr/bin/time -f "eco_clean %e s %M kB" -o $(ECO_DIR)/logs/eco_clean.time \
	    $(OPENROAD) -no_init -exit $(PNR_FLOW)/eco_clean.tcl > $(ECO_DIR)/logs/eco_clean.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/eco_clean.log; rm -f $@; exit 1; }
	@cat $(ECO_DIR)/logs/eco_clean.time
	@BUILD_DIR=$(ECO_DIR) ECO_SDC_FILE=$(ECO_SDC_FILE) \
	    $(OPENROAD) -no_init -exit $(PNR_FLOW)/eco_final.tcl > $(ECO_DIR)/logs/eco_final.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/eco_final.log; rm -f $@; exit 1; }
	@cat $(ECO_DIR)/reports/eco_final_timing.txt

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
eco-views: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds $(PNR_FLOW)/views.tcl
	@mkdir -p $(ECO_VIEW_DIR)
	BUILD_DIR=$(ECO_DIR) SDC_FILE=$(ECO_SDC_FILE) VIEW_CHECKPOINT=6_final VIEW_CORNER=SS VIEW_DIR=$(ECO_VIEW_DIR) \
	    $(OPENROAD) -no_init -exit $(PNR_FLOW)/views.tcl > $(ECO_DIR)/logs/views_ss.log 2>&1
	BUILD_DIR=$(ECO_DIR) SDC_FILE=$(ECO_SDC_FILE) VIEW_CHECKPOINT=6_final VIEW_CORNER=FF VIEW_DIR=$(ECO_VIEW_DIR) \
	    $(OPENROAD) -no_init -exit $(PNR_FLOW)/views.tcl > $(ECO_DIR)/logs/views_ff.log 2>&1
	cp $(ECO_DIR)/6_final.gds $(ECO_VIEW_DIR)/dgu.gds
	cp $(ECO_DIR)/6_final.v $(ECO_VIEW_DIR)/dgu.v
	cp $(ECO_DIR)/6_final.spef $(ECO_VIEW_DIR)/dgu.spef
	cp $(ECO_SDC_FILE) constraints/dgu_func.sdc constraints/dgu_shift.sdc $(ECO_VIEW_DIR)/
	cp $(PNR_FLOW)/eco.tcl $(PNR_FLOW)/eco_route.tcl $(PNR_FLOW)/eco_clean.tcl $(PNR_FLOW)/eco_final.tcl $(ECO_VIEW_DIR)/

# the project's own checks on the ECO database
check-eco: check-arrival
	BUILD_DIR=$(ECO_DIR) CHECK_CORNER=SS $(OPENROAD) -no_init -exit $(PNR_FLOW)/report_clock.tcl
	BUILD_DIR=$(ECO_DIR) CHECK_CORNER=FF $(OPENROAD) -no_init -exit $(PNR_FLOW)/report_clock.tcl
	BUILD_DIR=$(ECO_DIR) $(OPENROAD) -no_init -exit $(PNR_FLOW)/report_vt.tcl
	$(CHECK_MAKE) check-scan CHECKPOINT_DIR=$(ECO_DIR) CHECK_DIR=build/checks/eco SCAN_REPORT=$(SCAN_REPORT)
