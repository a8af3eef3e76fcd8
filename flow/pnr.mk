NUM_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build/dgu
NETLIST ?= $(BUILD_DIR)/1_synth.v
SDC_FILE ?= constraints/dgu_func.sdc
PNR_VTS ?= L SL
ROUTE_THREADS ?= 12
OPENROAD ?= openroad
PNR_FLOW := flow

export NUM_THREADS PLATFORM_DIR BUILD_DIR NETLIST SDC_FILE PNR_VTS

.PHONY: floorplan place gds views check-views check-views-bad check-floorplan check-floorplan-bad check-clock check-clock-bad check-vt check-vt-bad clean-pnr FORCE
FORCE:

# A stage runs again only when the digest of its inputs changes, not when a file is merely touched.
# Arguments: checkpoint, script, input files, settings passed to the script.
define pnr_stage
$(BUILD_DIR)/$(1).digest: $(3) $(PNR_FLOW)/common.tcl $(PNR_FLOW)/$(2) FORCE
	@mkdir -p $(BUILD_DIR)/logs
	@{ sha256sum $(3) $(PNR_FLOW)/common.tcl $(PNR_FLOW)/$(2); echo "$(PNR_VTS) $(4)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).digest
	@echo "$(1): $(PNR_FLOW)/$(2) $(4)"
	@$(4) /usr/bin/time -f "$(1) %e s %M kB" -o $(BUILD_DIR)/logs/$(1).time \
	    $(OPENROAD) -no_init -exit $(PNR_FLOW)/$(2) > $(BUILD_DIR)/logs/$(1).log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/logs/$(1).log; rm -f $$@; exit 1; }
	@cat $(BUILD_DIR)/logs/$(1).time
endef

$(eval $(call pnr_stage,2_floorplan,floorplan.tcl,$(NETLIST),))
$(eval $(call pnr_stage,2_macros,macros.tcl,$(BUILD_DIR)/2_floorplan.odb,))
$(eval $(call pnr_stage,2_pins,pins.tcl,$(BUILD_DIR)/2_macros.odb,))
$(eval $(call pnr_stage,2_pdn,pdn.tcl,$(BUILD_DIR)/2_pins.odb,))
$(eval $(call pnr_stage,2_scan,scan.tcl,$(BUILD_DIR)/2_pdn.odb,SCAN_STEP=replace))
$(eval $(call pnr_stage,3_1_global,place.tcl,$(BUILD_DIR)/2_scan.odb $(SDC_FILE),PLACE_STEP=global))
$(eval $(call pnr_stage,3_1_spares,spares.tcl,$(BUILD_DIR)/3_1_global.odb,))
$(eval $(call pnr_stage,3_2_scan,scan.tcl,$(BUILD_DIR)/3_1_spares.odb,SCAN_STEP=stitch))
$(eval $(call pnr_stage,3_place,place.tcl,$(BUILD_DIR)/3_2_scan.odb $(SDC_FILE),PLACE_STEP=detail))
$(eval $(call pnr_stage,4_cts,cts.tcl,$(BUILD_DIR)/3_place.odb $(SDC_FILE) $(PNR_FLOW)/timing_report.tcl,))
$(eval $(call pnr_stage,5_route,route.tcl,$(BUILD_DIR)/4_cts.odb $(SDC_FILE) $(PNR_FLOW)/timing_report.tcl,ROUTE_THREADS=$(ROUTE_THREADS)))
$(eval $(call pnr_stage,5_2_repair,route_repair.tcl,$(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_route.spef $(SDC_FILE) $(PNR_FLOW)/timing_report.tcl,))
$(eval $(call pnr_stage,5_3_stubs,stubs.tcl,$(BUILD_DIR)/5_2_repair.odb $(PNR_FLOW)/meco_common.tcl,))
$(eval $(call pnr_stage,6_final,final.tcl,$(BUILD_DIR)/5_3_stubs.odb $(SDC_FILE) $(PNR_FLOW)/timing_report.tcl,))

$(BUILD_DIR)/5_route.spef: $(BUILD_DIR)/5_route.odb $(PNR_FLOW)/extract.tcl
	EXTRACT_CHECKPOINT=5_route $(OPENROAD) -no_init -exit $(PNR_FLOW)/extract.tcl > $(BUILD_DIR)/logs/5_route_spef.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/logs/5_route_spef.log; rm -f $@; exit 1; }

# The final stage writes the extraction, DEF and netlist with its database. The rule names them, so that make -j
# waits for the stage rather than stopping on a file without a rule.
$(BUILD_DIR)/6_final.spef $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v: $(BUILD_DIR)/6_final.odb
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(PNR_FLOW)/stream_gds.py
	klayout -zz -r $(PNR_FLOW)/stream_gds.py -rd design=dgu \
	    -rd def_file=$(BUILD_DIR)/6_final.def -rd gds_file=$@ > $(BUILD_DIR)/logs/6_gds.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/logs/6_gds.log; rm -f $@; exit 1; }

floorplan: $(BUILD_DIR)/2_scan.odb

place: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/place.png

$(BUILD_DIR)/place.png: $(BUILD_DIR)/3_place.odb $(PNR_FLOW)/layout_image.tcl
	IMAGE_CHECKPOINT=3_place IMAGE_NAME=place $(OPENROAD) -no_init -exit $(PNR_FLOW)/layout_image.tcl > $(BUILD_DIR)/logs/place_image.log 2>&1

check-floorplan: $(BUILD_DIR)/3_place.odb
	$(OPENROAD) -no_init -exit $(PNR_FLOW)/check_floorplan.tcl

# The check must reject a database in which one macro has been turned to R90.
check-floorplan-bad: $(BUILD_DIR)/3_place.odb
	@printf '%s\n' \
	    'read_db $(BUILD_DIR)/3_place.odb' \
	    'foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] isBlock]} { $$inst setPlacementStatus PLACED; $$inst setOrient R90; break } }' \
	    'write_db $(BUILD_DIR)/3_place_rotated.odb' > $(BUILD_DIR)/rotate_macro.tcl
	$(OPENROAD) -no_init -exit $(BUILD_DIR)/rotate_macro.tcl > $(BUILD_DIR)/logs/rotate_macro.log 2>&1
	@if CHECK_CHECKPOINT=3_place_rotated $(OPENROAD) -no_init -exit $(PNR_FLOW)/check_floorplan.tcl; then \
	    echo "the floorplan check passed a rotated macro"; exit 1; \
	else \
	    echo "the floorplan check rejected the rotated macro, as it must"; \
	fi

gds: $(BUILD_DIR)/6_final.gds

# clock skew at both corners, and the SLVT share of cells
check-clock: $(BUILD_DIR)/6_final.odb
	CHECK_CORNER=SS $(OPENROAD) -no_init -exit $(PNR_FLOW)/report_clock.tcl
	CHECK_CORNER=FF $(OPENROAD) -no_init -exit $(PNR_FLOW)/report_clock.tcl

check-vt: $(BUILD_DIR)/6_final.odb
	$(OPENROAD) -no_init -exit $(PNR_FLOW)/report_vt.tcl

# Both checks must reject the database under a limit that it cannot meet.
check-clock-bad: $(BUILD_DIR)/6_final.odb
	@if CHECK_CORNER=SS SKEW_LIMIT_PS=1 $(OPENROAD) -no_init -exit $(PNR_FLOW)/report_clock.tcl; then \
	    echo "the clock check passed a skew limit of 1 ps"; exit 1; \
	else \
	    echo "the clock check rejected a skew limit of 1 ps, as it must"; \
	fi

check-vt-bad: $(BUILD_DIR)/6_final.odb
	@if SLVT_LIMIT_PCT=1 $(OPENROAD) -no_init -exit $(PNR_FLOW)/report_vt.tcl; then \
	    echo "the SLVT check passed a limit of 1%"; exit 1; \
	else \
	    echo "the SLVT check rejected a limit of 1%, as it must"; \
	fi

clean-pnr:
	rm -f $(BUILD_DIR)/[2-6]_*.odb $(BUILD_DIR)/5_route.spef $(BUILD_DIR)/6_final.* $(BUILD_DIR)/*.digest $(BUILD_DIR)/place.png

# hand-off views of the routed block, a mode and corner a session
VIEW_DIR ?= build/views
VIEW_CHECK_DIR ?= build/checks/views
views: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds $(PNR_FLOW)/views.tcl
	@mkdir -p $(VIEW_DIR)
	@for mode in func shift; do \
	    for corner in SS FF; do \
	        echo "views: $$mode $$corner"; \
	        VIEW_CHECKPOINT=6_final VIEW_CORNER=$$corner VIEW_MODE=$$mode SDC_FILE=constraints/dgu_$$mode.sdc \
	            VIEW_DIR=$(VIEW_DIR) VIEW_WORK_DIR=$(BUILD_DIR)/logs \
	            $(OPENROAD) -no_init -exit $(PNR_FLOW)/views.tcl > $(BUILD_DIR)/logs/views_$${mode}_$$corner.log 2>&1 \
	            || { tail -20 $(BUILD_DIR)/logs/views_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
	cp $(BUILD_DIR)/6_final.gds $(VIEW_DIR)/dgu.gds
	cp $(BUILD_DIR)/6_final.v $(VIEW_DIR)/dgu.v
	cp $(BUILD_DIR)/6_final.spef $(VIEW_DIR)/dgu.spef

# Port timing of the Liberty models in a one-instance top, the late model for setup and the
# early one for hold, against the netlist with its SPEF under the same hand-off SDC. The netlist
# session runs first, because it writes the copy of the SDC that both sessions read. The views
# are prerequisites but are not rebuilt here.
VIEW_FILES := $(addprefix $(VIEW_DIR)/,dgu.lef dgu.v dgu.spef dgu_ss.lib dgu_ff.lib dgu_shift_ss.lib dgu_shift_ff.lib \
    dgu_ss_early.lib dgu_ff_early.lib dgu_shift_ss_early.lib dgu_shift_ff_early.lib \
    dgu_func_ss.sdc dgu_func_ff.sdc dgu_shift_ss.sdc dgu_shift_ff.sdc)
check-views: $(VIEW_FILES)
	@mkdir -p $(VIEW_CHECK_DIR)
	@failed=0; \
	for mode in func shift; do \
	    for corner in SS FF; do \
	        table=$(VIEW_CHECK_DIR)/netlist_$${mode}_$$(echo $$corner | tr A-Z a-z).txt; \
	        VIEW_DIR=$(VIEW_DIR) VIEW_CHECK_DIR=$(VIEW_CHECK_DIR) CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SESSION=netlist \
	            $(OPENROAD) -no_init -exit $(PNR_FLOW)/check_views.tcl > $(VIEW_CHECK_DIR)/netlist_$${mode}_$$corner.log 2>&1 \
	            || { tail -5 $(VIEW_CHECK_DIR)/netlist_$${mode}_$$corner.log; failed=1; continue; }; \
	        VIEW_DIR=$(VIEW_DIR) VIEW_CHECK_DIR=$(VIEW_CHECK_DIR) CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SESSION=model \
	            CHECK_REFERENCE=$$table \
	            $(OPENROAD) -no_init -exit $(PNR_FLOW)/check_views.tcl > $(VIEW_CHECK_DIR)/model_$${mode}_$$corner.log 2>&1 \
	            || failed=1; \
	        sed -n '/ports written/,$$p' $(VIEW_CHECK_DIR)/model_$${mode}_$$corner.log | grep . \
	            || tail -5 $(VIEW_CHECK_DIR)/model_$${mode}_$$corner.log; \
	    done; \
	done; \
	[ $$failed -eq 0 ]

# The check must reject a functional SDC in which sel_valid has lost its input delay, and the
# late model at SS offered as the early one.
BAD_VIEW_DIR := $(VIEW_CHECK_DIR)/bad
BAD_EARLY_DIR := $(VIEW_CHECK_DIR)/bad-early
check-views-bad: $(VIEW_FILES)
	@mkdir -p $(BAD_VIEW_DIR)
	grep -v 'set_input_delay .*get_ports {sel_valid}' $(VIEW_DIR)/dgu_func_ss.sdc > $(BAD_VIEW_DIR)/dgu_func_ss.sdc
	VIEW_DIR=$(VIEW_DIR) VIEW_CHECK_DIR=$(BAD_VIEW_DIR) CHECK_CORNER=SS CHECK_MODE=func CHECK_SESSION=netlist \
	    CHECK_SDC=$(BAD_VIEW_DIR)/dgu_func_ss.sdc \
	    $(OPENROAD) -no_init -exit $(PNR_FLOW)/check_views.tcl > $(BAD_VIEW_DIR)/netlist.log 2>&1
	@if VIEW_DIR=$(VIEW_DIR) VIEW_CHECK_DIR=$(BAD_VIEW_DIR) CHECK_CORNER=SS CHECK_MODE=func CHECK_SESSION=model \
	        CHECK_REFERENCE=$(BAD_VIEW_DIR)/netlist_func_ss.txt \
	        $(OPENROAD) -no_init -exit $(PNR_FLOW)/check_views.tcl > $(BAD_VIEW_DIR)/model.log 2>&1; then \
	    echo "the view check passed an SDC without the input delay of sel_valid"; exit 1; \
	elif grep -q '^sel_valid: no setup slack' $(BAD_VIEW_DIR)/model.log \
	        && grep -q '^FAIL: func SS, failures 1$$' $(BAD_VIEW_DIR)/model.log; then \
	    grep -E '^(sel_valid|FAIL)' $(BAD_VIEW_DIR)/model.log; \
	    echo "the view check rejected the missing input delay, as it must"; \
	else \
	    tail -5 $(BAD_VIEW_DIR)/model.log; echo "the view check failed for another reason"; exit 1; \
	fi
	@mkdir -p $(BAD_EARLY_DIR)
	VIEW_DIR=$(VIEW_DIR) VIEW_CHECK_DIR=$(BAD_EARLY_DIR) CHECK_CORNER=SS CHECK_MODE=func CHECK_SESSION=netlist \
	    $(OPENROAD) -no_init -exit $(PNR_FLOW)/check_views.tcl > $(BAD_EARLY_DIR)/netlist.log 2>&1
	@if VIEW_DIR=$(VIEW_DIR) VIEW_CHECK_DIR=$(BAD_EARLY_DIR) CHECK_CORNER=SS CHECK_MODE=func CHECK_SESSION=model \
	        CHECK_REFERENCE=$(BAD_EARLY_DIR)/netlist_func_ss.txt CHECK_EARLY_MODEL=$(VIEW_DIR)/dgu_ss.lib \
	        $(OPENROAD) -no_init -exit $(PNR_FLOW)/check_views.tcl > $(BAD_EARLY_DIR)/model.log 2>&1; then \
	    echo "the view check passed the late model as the early one"; exit 1; \
	elif grep -q '^dict_ready: hold slack' $(BAD_EARLY_DIR)/model.log \
	        && grep -q '^FAIL: func SS, failures' $(BAD_EARLY_DIR)/model.log \
	        && ! grep -q 'setup slack .* on the model$$' $(BAD_EARLY_DIR)/model.log; then \
	    grep -E '^(func SS output hold|dict_ready|FAIL)' $(BAD_EARLY_DIR)/model.log; \
	    echo "the view check rejected the late model as the early one, as it must"; \
	else \
	    tail -5 $(BAD_EARLY_DIR)/model.log; echo "the view check failed for another reason"; exit 1; \
	fi
