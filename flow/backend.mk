# -----------------------------------------------------------------------------
# backend.mk: scan, clock tree, routing, finishing and hand-off views
# -----------------------------------------------------------------------------

# Included by the Makefile after its stage variables.

BACKEND_LIBRARY := $(OR_LIBRARY) flow/backend_settings.tcl flow/backend_common.tcl flow/parasitics.tcl
VIEW_CORNERS    := SS FF TT
VIEW_MODES      := func shift
VIEWS_DIR       := $(BUILD_DIR)/views
VIEW_FILES      := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_pins.txt \
                   $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
                   $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
SDC_VIEW_CHECKS := $(foreach mode,$(VIEW_MODES),$(REPORTS)/sdc_view_$(mode).txt)
STA             := sta -no_init -no_splash -exit
FINAL_FILES     := $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v \
                   $(BUILD_DIR)/final.spef $(BUILD_DIR)/final.gds

# =============================================================================
# Stages
# =============================================================================

.PHONY: scan cts groute route route-fix eco-route eco eco-hold finish gds views
scan:   $(BUILD_DIR)/4_1_scan.odb
cts:    $(BUILD_DIR)/4_2_cts.odb
groute: $(BUILD_DIR)/5_1_groute.odb
route:  $(BUILD_DIR)/5_2_route.odb
route-fix: $(BUILD_DIR)/5_2_route_fix.odb
eco-route: $(BUILD_DIR)/5_2_eco_route.odb
eco:    $(BUILD_DIR)/5_3_eco.odb
eco-hold: $(BUILD_DIR)/5_4_eco_hold.odb
finish: $(FINAL_FILES)
gds:    $(BUILD_DIR)/final.gds
views:  $(VIEW_FILES) $(SDC_VIEW_CHECKS)

$(STAMPS)/scan.sha: FORCE $(BUILD_DIR)/3_place.odb
	@$(STAMP) $@ $(BUILD_DIR)/3_place.odb $(BACKEND_LIBRARY) $(SDC_FILES) flow/scan.tcl

$(STAMPS)/cts.sha: FORCE $(BUILD_DIR)/4_1_scan.odb
	@$(STAMP) $@ $(BUILD_DIR)/4_1_scan.odb $(BACKEND_LIBRARY) $(SDC_FILES) flow/cts.tcl flow/shift_hold.tcl

$(STAMPS)/groute.sha: FORCE $(BUILD_DIR)/4_2_cts.odb
	@$(STAMP) $@ $(BUILD_DIR)/4_2_cts.odb $(BACKEND_LIBRARY) $(SDC_FILES) flow/route.tcl

$(STAMPS)/route.sha: FORCE $(BUILD_DIR)/5_1_groute.odb
	@$(STAMP) $@ $(BUILD_DIR)/5_1_groute.odb $(BACKEND_LIBRARY) $(SDC_FILES) flow/route.tcl

$(STAMPS)/route_fix.sha: FORCE $(BUILD_DIR)/5_2_route.odb
	@$(STAMP) $@ $(BUILD_DIR)/5_2_route.odb $(REPORTS)/5_2_route_drc.rpt $(BACKEND_LIBRARY) $(SDC_FILES) flow/route_fix.tcl

$(STAMPS)/eco_route.sha: FORCE $(BUILD_DIR)/5_2_route_fix.odb
	@$(STAMP) $@ $(BUILD_DIR)/5_2_route_fix.odb $(BACKEND_LIBRARY) $(SDC_FILES) flow/eco_route.tcl flow/eco_common.tcl

$(STAMPS)/eco.sha: FORCE $(BUILD_DIR)/5_2_eco_route.odb
	@$(STAMP) $@ $(BUILD_DIR)/5_2_eco_route.odb $(BACKEND_LIBRARY) $(SDC_FILES) flow/eco.tcl

$(STAMPS)/eco_hold.sha: FORCE $(BUILD_DIR)/5_3_eco.odb
	@$(STAMP) $@ $(BUILD_DIR)/5_3_eco.odb $(BACKEND_LIBRARY) $(SDC_FILES) flow/eco_hold.tcl flow/eco_common.tcl

$(STAMPS)/finish.sha: FORCE $(BUILD_DIR)/5_4_eco_hold.odb
	@$(STAMP) $@ $(BUILD_DIR)/5_4_eco_hold.odb $(BACKEND_LIBRARY) $(SDC_FILES) flow/finish.tcl flow/stream_gds.py

$(STAMPS)/views.sha: FORCE $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef
	@$(STAMP) $@ $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(BACKEND_LIBRARY) $(SDC_FILES) flow/views.tcl

$(STAMPS)/pin_order.sha: FORCE $(BUILD_DIR)/final.odb
	@$(STAMP) $@ $(BUILD_DIR)/final.odb $(OR_LIBRARY) flow/pin_order.tcl

$(STAMPS)/sdc_views.sha: FORCE $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef
	@$(STAMP) $@ $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(BACKEND_LIBRARY) $(SDC_FILES) flow/sdc_views.tcl

$(BUILD_DIR)/4_1_scan.odb $(BUILD_DIR)/scan_chains.txt &: $(STAMPS)/scan.sha
	$(OPENROAD) -log $(LOGS)/4_1_scan.log flow/scan.tcl

$(BUILD_DIR)/4_2_cts.odb: $(STAMPS)/cts.sha
	$(OPENROAD) -log $(LOGS)/4_2_cts.log flow/cts.tcl
	FLOW_STAGE=4_2_cts $(OPENROAD) -log $(LOGS)/4_2_cts_shift.log flow/shift_hold.tcl

$(BUILD_DIR)/5_1_groute.odb: $(STAMPS)/groute.sha
	FLOW_ROUTE_STEP=global $(OPENROAD) -log $(LOGS)/5_1_groute.log flow/route.tcl

$(BUILD_DIR)/5_2_route.odb: $(STAMPS)/route.sha
	FLOW_ROUTE_STEP=detailed $(OPENROAD) -log $(LOGS)/5_2_route.log flow/route.tcl

# The nets of the detailed router's last violations are routed again, with
# every other wire kept; with none left the database passes unchanged. Each
# detailed route runs in a session of its own, and one that stops on pins
# without an access point (exit code 3) has their nets released and runs
# again, three times at most.
$(BUILD_DIR)/5_2_route_fix.odb: $(STAMPS)/route_fix.sha
	rm -f $@
	$(OPENROAD) -log $(LOGS)/5_2_route_fix.log flow/route_fix.tcl
	@for attempt in 1 2 3; do \
	    [ -f $@ ] && break; \
	    FLOW_ROUTE_FIX_STEP=route $(OPENROAD) -log $(LOGS)/5_2_route_fix_route$$attempt.log flow/route_fix.tcl; \
	    status=$$?; \
	    [ $$status -eq 0 ] && break; \
	    if [ $$status -ne 3 ] || [ $$attempt -eq 3 ]; then echo "route_fix: route session $$attempt failed ($$status)"; exit 1; fi; \
	    FLOW_ROUTE_FIX_STEP=release $(OPENROAD) -log $(LOGS)/5_2_route_fix_release$$attempt.log flow/route_fix.tcl || exit 1; \
	done; \
	[ -f $@ ]

# The clock balance ECO on the extracted wires: its first session writes the
# SPEF of the route-fix database, the second takes out balance cells and
# routes the changed nets globally, and each detailed
# route runs in a session of its own, released and run again after a stop on
# pins without an access point (exit code 3), as in the route-fix stage, and
# run again after a round that gives the signal nets left beside the trunk
# the trunk's spacing (exit code 4, eco_common.tcl).
$(BUILD_DIR)/5_2_eco_route.odb: $(STAMPS)/eco_route.sha
	rm -f $@
	FLOW_ECO_ROUTE_STEP=extract $(OPENROAD) -log $(LOGS)/5_2_eco_route_extract.log flow/eco_route.tcl
	FLOW_ECO_ROUTE_STEP=prepare $(OPENROAD) -log $(LOGS)/5_2_eco_route.log flow/eco_route.tcl
	@keep=0; for attempt in 1 2 3 4 5 6; do \
	    [ -f $@ ] && break; \
	    FLOW_KEEP_ROUND=$$keep FLOW_ECO_ROUTE_STEP=route $(OPENROAD) -log $(LOGS)/5_2_eco_route_route$$attempt.log flow/eco_route.tcl; \
	    status=$$?; \
	    [ $$status -eq 0 ] && break; \
	    if [ $$status -eq 4 ] && [ $$attempt -lt 6 ]; then keep=$$((keep + 1)); continue; fi; \
	    if [ $$status -ne 3 ] || [ $$attempt -eq 6 ]; then echo "eco_route: route session $$attempt failed ($$status)"; exit 1; fi; \
	    FLOW_ECO_ROUTE_STEP=release $(OPENROAD) -log $(LOGS)/5_2_eco_route_release$$attempt.log flow/eco_route.tcl || exit 1; \
	done; \
	[ -f $@ ]

# The ECO changes threshold flavours alone, so the routed wires stay. Its
# first session extracts the routed database and writes the SPEF alone,
# since extraction drops the detailed router's patches. The others read the
# untouched database with that SPEF, one mode each, and pass their swaps on
# in a list. The last checks the layout and writes 5_3_eco.odb.
$(BUILD_DIR)/5_3_eco.odb: $(STAMPS)/eco.sha
	FLOW_ECO_STEP=extract $(OPENROAD) -log $(LOGS)/5_3_eco_extract.log flow/eco.tcl
	FLOW_ECO_STEP=func $(OPENROAD) -log $(LOGS)/5_3_eco_func.log flow/eco.tcl
	FLOW_ECO_STEP=shift $(OPENROAD) -log $(LOGS)/5_3_eco_shift.log flow/eco.tcl
	FLOW_ECO_STEP=check $(OPENROAD) -log $(LOGS)/5_3_eco.log flow/eco.tcl

# Delay cells for the hold misses that the threshold ECO left, in the
# sessions of the eco-route stage.
$(BUILD_DIR)/5_4_eco_hold.odb: $(STAMPS)/eco_hold.sha
	rm -f $@
	FLOW_ECO_HOLD_STEP=extract $(OPENROAD) -log $(LOGS)/5_4_eco_hold_extract.log flow/eco_hold.tcl
	FLOW_ECO_HOLD_STEP=prepare $(OPENROAD) -log $(LOGS)/5_4_eco_hold.log flow/eco_hold.tcl
	@keep=0; for attempt in 1 2 3 4 5 6; do \
	    [ -f $@ ] && break; \
	    FLOW_KEEP_ROUND=$$keep FLOW_ECO_HOLD_STEP=route $(OPENROAD) -log $(LOGS)/5_4_eco_hold_route$$attempt.log flow/eco_hold.tcl; \
	    status=$$?; \
	    [ $$status -eq 0 ] && break; \
	    if [ $$status -eq 4 ] && [ $$attempt -lt 6 ]; then keep=$$((keep + 1)); continue; fi; \
	    if [ $$status -ne 3 ] || [ $$attempt -eq 6 ]; then echo "eco_hold: route session $$attempt failed ($$status)"; exit 1; fi; \
	    FLOW_ECO_HOLD_STEP=release $(OPENROAD) -log $(LOGS)/5_4_eco_hold_release$$attempt.log flow/eco_hold.tcl || exit 1; \
	done; \
	[ -f $@ ]

$(FINAL_FILES) &: $(STAMPS)/finish.sha
	$(OPENROAD) -log $(LOGS)/6_final.log flow/finish.tcl

# Each view is written in a session of its own, since a session with several
# corners gives the fast view the slow clock-to-output.
$(VIEWS_DIR)/$(DESIGN).lef: $(STAMPS)/views.sha
	FLOW_VIEW=lef $(OPENROAD) -log $(LOGS)/7_view_lef.log flow/views.tcl

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(STAMPS)/views.sha
	FLOW_VIEW=$* $(OPENROAD) -log $(LOGS)/7_view_$*.log flow/views.tcl

$(VIEWS_DIR)/$(DESIGN)_pins.txt: $(STAMPS)/pin_order.sha
	$(OPENROAD) -log $(LOGS)/7_view_pins.log flow/pin_order.tcl

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(STAMPS)/sdc_views.sha
	FLOW_MODE=$* $(OPENROAD) -log $(LOGS)/7_view_$*_sdc.log flow/sdc_views.tcl

# Each stand-alone SDC must read against the final netlist in OpenSTA
# without a warning.
$(REPORTS)/sdc_view_%.txt: $(VIEWS_DIR)/$(DESIGN)_%.sdc $(BUILD_DIR)/final.v scripts/check_sdc_views.tcl
	SDC_VIEW=$< SDC_NETLIST=$(BUILD_DIR)/final.v $(STA) scripts/check_sdc_views.tcl \
	    > $(LOGS)/7_check_sdc_$*.log 2>&1 || { tail -n 1 $(LOGS)/7_check_sdc_$*.log; exit 1; }
	grep '^check_sdc_views:' $(LOGS)/7_check_sdc_$*.log | tee $@

sdc-views-cases: $(VIEWS_DIR)/$(DESIGN)_func.sdc $(BUILD_DIR)/final.v
	sh tests/cases/views/run_cases.sh "$(STA)" $(VIEWS_DIR)/$(DESIGN)_func.sdc $(BUILD_DIR)/final.v \
	    $(BUILD_DIR)/cases/views

compare-views-cases: $(VIEWS_DIR)/$(DESIGN)_FF.lib $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef
	sh tests/cases/views/compare_cases.sh "$(STA)" $(VIEWS_DIR) $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef \
	    $(BUILD_DIR)/cases/compare

# The committed copies under views/, which sign-off compares with the views
# just built. They are renewed only on request, so that a run from a clean
# checkout compares the committed views with its own.
.PHONY: update-views
update-views: $(VIEW_FILES)
	@mkdir -p views
	cp $(filter-out %.sdc,$(VIEW_FILES)) views/

# Each timing model against the final netlist and its parasitics, for the
# integration notes. Not part of the views chain.
.PHONY: compare-views
COMPARE_CORNERS ?= SS FF
COMPARE_PORTS   ?= host_h2d_req_valid tile_req_valid ahb_hwrite align host_d2h_req_valid \
                   tile_gnt_flit[0] ahb_hrdata[0]

compare-views: $(foreach corner,$(COMPARE_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
               $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef
	@for corner in $(COMPARE_CORNERS); do \
	    log=$(LOGS)/compare_views_$$corner.log; \
	    COMPARE_CORNER=$$corner COMPARE_MODEL=$(VIEWS_DIR)/$(DESIGN)_$$corner.lib \
	    COMPARE_NETLIST=$(BUILD_DIR)/final.v COMPARE_SPEF=$(BUILD_DIR)/final.spef \
	    COMPARE_PORTS="$(COMPARE_PORTS)" $(STA) scripts/compare_views.tcl > $$log 2>&1; \
	    status=$$?; \
	    sed -n '/^port /,$$p' $$log | tee $(REPORTS)/compare_views_$$corner.txt; \
	    [ $$status -eq 0 ] || { tail -n 1 $$log; exit 1; }; \
	done

# =============================================================================
# Own checks on the final layout
# =============================================================================

.PHONY: check-clocks check-clocks-cases scan-sim scan-sim-cases slvt-share slvt-share-cases \
        utilization utilization-cases backend-checks backend-cases sdc-views-cases \
        compare-views-cases

CLOCK_CHECK := CLOCKS_ODB=$(BUILD_DIR)/final.odb CLOCKS_SPEF=$(BUILD_DIR)/final.spef \
               CLOCKS_OUT=$(REPORTS)/clocks

check-clocks: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef
	$(CLOCK_CHECK) $(OPENROAD) scripts/check_clocks.tcl

check-clocks-cases: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef
	$(CLOCK_CHECK) sh tests/cases/clocks/run_cases.sh "$(OPENROAD)" $(BUILD_DIR)/cases/clocks

scan-sim: $(BUILD_DIR)/final.v $(BUILD_DIR)/scan_chains.txt
	sh scripts/scan_shift_sim.sh $(BUILD_DIR)/final.v $(BUILD_DIR)/scan_chains.txt $(BUILD_DIR)/scan_sim

scan-sim-cases: $(BUILD_DIR)/final.v $(BUILD_DIR)/scan_chains.txt
	sh tests/cases/scan/run_cases.sh $(BUILD_DIR)/final.v $(BUILD_DIR)/scan_chains.txt $(BUILD_DIR)/cases/scan

slvt-share: $(BUILD_DIR)/final.odb
	SLVT_ODB=$(BUILD_DIR)/final.odb $(OPENROAD) -log $(REPORTS)/slvt_share.txt scripts/check_slvt_share.tcl

slvt-share-cases: $(BUILD_DIR)/final.odb
	SLVT_ODB=$(BUILD_DIR)/final.odb sh tests/cases/slvt/run_cases.sh "$(OPENROAD)" $(BUILD_DIR)/cases/slvt

utilization: $(BUILD_DIR)/final.odb
	UTILIZATION_ODB=$(BUILD_DIR)/final.odb $(OPENROAD) -log $(REPORTS)/utilization.txt scripts/report_utilization.tcl

utilization-cases: $(BUILD_DIR)/final.odb
	UTILIZATION_ODB=$(BUILD_DIR)/final.odb sh tests/cases/utilization/run_cases.sh "$(OPENROAD)" \
	    $(BUILD_DIR)/cases/utilization

backend-checks: check-clocks scan-sim slvt-share utilization
backend-cases: check-clocks-cases scan-sim-cases slvt-share-cases utilization-cases sdc-views-cases \
               compare-views-cases

# =============================================================================
# Parasitic estimate against extraction
# =============================================================================

# Each parasitic source is timed in a session of its own on the global-route
# database, func mode at SS. The extracted session reads the eco stage's
# SPEF of the routed wires, or sign-off's when CORRELATION_SPEF names it.
# The global-route estimate is judged, and the placement estimate reported.
.PHONY: estimate-correlation estimate-correlation-cases
CORRELATION_ODB  ?= $(BUILD_DIR)/5_1_groute.odb
CORRELATION_SPEF ?= $(BUILD_DIR)/5_3_eco_in.spef
CORRELATION_DIR  ?= $(REPORTS)/estimate_correlation
CORRELATION_RUN  := CORRELATION_ODB=$(CORRELATION_ODB) CORRELATION_SPEF=$(CORRELATION_SPEF) \
                    CORRELATION_OUT=$(CORRELATION_DIR)

$(CORRELATION_DIR)/%/endpoints.txt: $(CORRELATION_ODB) $(CORRELATION_SPEF) scripts/estimate_correlation.tcl \
                                    $(BACKEND_LIBRARY) $(SDC_FILES)
	@mkdir -p $(CORRELATION_DIR)
	CORRELATION_SOURCE=$* $(CORRELATION_RUN) $(OPENROAD) -log $(CORRELATION_DIR)/$*.log \
	    scripts/estimate_correlation.tcl

estimate-correlation: $(foreach source,placement groute extracted,$(CORRELATION_DIR)/$(source)/endpoints.txt) \
                      scripts/estimate_correlation.py
	@python3 scripts/estimate_correlation.py judge --extracted $(CORRELATION_DIR)/extracted \
	    --estimate $(CORRELATION_DIR)/groute --reported $(CORRELATION_DIR)/placement --stages \
	    > $(CORRELATION_DIR)/judge.txt; status=$$?; cat $(CORRELATION_DIR)/judge.txt; exit $$status

estimate-correlation-cases: $(foreach source,groute extracted,$(CORRELATION_DIR)/$(source)/endpoints.txt)
	sh tests/cases/correlation/run_cases.sh $(CORRELATION_DIR) $(BUILD_DIR)/cases/correlation

# =============================================================================
# Pictures
# =============================================================================

# Each picture is drawn from a table that an OpenROAD session writes from a
# stage database. The pictures stay under build/ until update-pictures copies
# them into doc/ for the README. A finished run's folder is drawn by naming
# it in BUILD_DIR and its final DEF and two databases in -o, so that make
# rebuilds no stage and writes no stamp there.
.PHONY: congestion-picture clock-tree-picture pictures update-pictures
PICTURE_DIR ?= build/pictures
PICTURES    := $(PICTURE_DIR)/layout.png $(PICTURE_DIR)/congestion.png $(PICTURE_DIR)/clock_tree.png
KLAYOUT     := klayout -zz
PICTURE_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,$(VTS),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach macro,$(shell sed -n 's/^set libs(macros) *{\(.*\)}/\1/p' flow/settings.tcl),\
                 $(PLATFORM)/lef/$(macro).lef)

congestion-picture: $(PICTURE_DIR)/congestion.png
clock-tree-picture: $(PICTURE_DIR)/clock_tree.png
pictures:           $(PICTURES)

$(PICTURE_DIR)/congestion.txt: $(BUILD_DIR)/5_1_groute.odb scripts/congestion_table.tcl \
                               flow/route.tcl flow/backend_common.tcl flow/backend_settings.tcl
	@mkdir -p $(@D)
	CONGESTION_ODB=$< CONGESTION_OUT=$@ $(OPENROAD) -log $(PICTURE_DIR)/congestion_table.log \
	    scripts/congestion_table.tcl

$(PICTURE_DIR)/clock_tree.txt: $(BUILD_DIR)/final.odb scripts/clock_tree_table.tcl flow/backend_settings.tcl
	@mkdir -p $(@D)
	CLOCK_TREE_ODB=$< CLOCK_TREE_OUT=$@ $(OPENROAD) -log $(PICTURE_DIR)/clock_tree_table.log \
	    scripts/clock_tree_table.tcl

$(PICTURE_DIR)/layout.png: $(BUILD_DIR)/final.def scripts/floorplan_picture.py
	@mkdir -p $(@D)
	$(KLAYOUT) -r scripts/floorplan_picture.py -rd def=$< -rd lefs="$(PICTURE_LEFS)" -rd out=$@

$(PICTURE_DIR)/%.png: $(PICTURE_DIR)/%.txt scripts/%_picture.py
	$(KLAYOUT) -r scripts/$*_picture.py -rd table=$< -rd out=$@

update-pictures: $(PICTURES)
	cp $(PICTURES) doc/

# Static IR drop maps from the sign-off run's voltage files. IR_SCALE_MV
# fixes the colour scale, so that two maps can be compared.
.PHONY: ir-map-pictures
SIGNOFF_IR  ?= build/signoff/$(DESIGN)/ir
IR_SCALE_MV ?=
PYTHON      ?= $(or $(PYTHON_EXE),python3)

ir-map-pictures: $(PICTURE_DIR)/ir_VSS.png $(PICTURE_DIR)/ir_VDD.png

$(PICTURE_DIR)/ir_%.png: $(SIGNOFF_IR)/%.voltage.csv scripts/ir_map_picture.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/ir_map_picture.py $< $@ --net $* \
	    --supply $$(sed -n 's/^set ::so::volts "\(.*\)"/\1/p' $(SIGNOFF_IR)/$*.tcl) \
	    $(if $(filter VSS,$*),--ground) $(if $(IR_SCALE_MV),--scale-mv $(IR_SCALE_MV))

# =============================================================================
# Sign-off
# =============================================================================

# The command judges the build folder's files, and its verdict is printed.
# The own checks then run one after another whatever the verdict, and the
# target fails if the command or any own check fails. SIGNOFF_RUN_ARGS can
# add options, such as another --out folder. The command has a line of its
# own, so that make -n does not start it along with the sub-makes.
.PHONY: signoff
SIGNOFF_CONFIG   ?= signoff/$(DESIGN).toml
SIGNOFF_RUN_ARGS ?=
SIGNOFF_STATUS   := $(REPORTS)/signoff.status

signoff: $(FINAL_FILES) views $(BUILD_DIR)/scan_chains.txt
	@mkdir -p $(REPORTS)
	@rm -f $(SIGNOFF_STATUS)
	-signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) -j $(THREADS) $(SIGNOFF_RUN_ARGS) \
	    > $(REPORTS)/signoff.log 2>&1; echo $$? > $(SIGNOFF_STATUS)
	@echo "signoff: $$(tail -n 1 $(REPORTS)/signoff.log) (log $(REPORTS)/signoff.log)"
	@status=$$(cat $(SIGNOFF_STATUS) 2>/dev/null || echo 1); \
	for check in check-clocks scan-sim phase-sim reset-xcheck slvt-share utilization; do \
	    if $(MAKE) --no-print-directory $$check > $(REPORTS)/signoff_$$check.log 2>&1; then \
	        echo "signoff: own check $$check PASS"; \
	    else \
	        echo "signoff: own check $$check FAIL (log $(REPORTS)/signoff_$$check.log)"; status=1; \
	    fi; \
	done; \
	exit $$status
