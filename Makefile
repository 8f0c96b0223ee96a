FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
LANES ?= 2
VARIANT := $(if $(filter 2,$(LANES)),base,lanes$(LANES))

FLOW_WORK := build/flow
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/westerly_trs/$(VARIANT)
REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/westerly_trs/$(VARIANT)
LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/westerly_trs/$(VARIANT)
STAMPS := $(FLOW_WORK)/stamps/$(VARIANT)
FLOW_SDC := $(FLOW_WORK)/constraints/westerly_trs.sdc

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_SOURCES ?= flow/constraints/westerly_trs.sdc flow/constraints/westerly_trs_scan.sdc
PDN_SCRIPT := flow/scripts/pdn.tcl

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
  FLOW_VARIANT=$(VARIANT) LANES=$(LANES) NUM_CORES=6 \
  VERILOG_FILES="$(abspath $(RTL_FILES))" SDC_FILE=$(CURDIR)/$(FLOW_SDC)

SYNTH_INPUTS := design.json $(RTL_FILES)
FLOORPLAN_INPUTS := $(PDN_SCRIPT) $(addprefix flow/scripts/,floorplan_hook.tcl \
  pins.tcl scan_swap.tcl macro_place.tcl row_cut.tcl make_tracks.tcl fastroute.tcl)
GLOBAL_PLACE_INPUTS := $(addprefix flow/scripts/,spares_scan.tcl spares.tcl scan_stitch.tcl)
PLACE_INPUTS := $(addprefix flow/scripts/,place_repair.tcl place_report.tcl macro_diodes.tcl)

.PHONY: all synth floorplan global_place place ci-place check-floorplan cell-count placed-timing picture clock-picture \
  times clean-flow FORCE
all: place

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, and each stage
# depends on its stamp alone, so a build/ restored under a new checkout is reused.
# Each stamp also holds its own sections of the flow settings.
define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@awk '/^# [A-Z ]+$$/ {keep = ($$0 ~ /^# ($(2))$$/)} NR == 1 {keep = "$(3)" != ""} keep' flow/config.mk >> $@.new
	@echo "LANES=$(LANES)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

$(FLOW_SDC): FORCE
	@mkdir -p $(@D)
	@cat $(SDC_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/synth: $(FLOW_SDC) FORCE
	$(call write_stamp,$(SYNTH_INPUTS) $(FLOW_SDC),DESIGN|MACROS|CORNERS|SYNTHESIS,top)

$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	$(call write_stamp,$(STAMPS)/synth $(FLOORPLAN_INPUTS),FLOORPLAN|PINS|SCAN|ROUTING)

$(STAMPS)/global_place: $(STAMPS)/floorplan FORCE
	$(call write_stamp,$(STAMPS)/floorplan $(GLOBAL_PLACE_INPUTS),GLOBAL PLACEMENT)

$(STAMPS)/place: $(STAMPS)/global_place FORCE
	$(call write_stamp,$(STAMPS)/global_place $(PLACE_INPUTS),DETAILED PLACEMENT)

# STAGES
$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/global_place $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(STAMPS)/place $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

synth: $(RESULTS)/1_synth.odb cell-count
floorplan: $(RESULTS)/2_floorplan.odb
global_place: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb

cell-count: $(RESULTS)/1_synth.odb
	$(PYTHON) flow/scripts/cell_count.py $(REPORTS)/synth_stat.txt

# CI
# Synthesis through global placement, then the setup, constraint, macro and
# supply checks on the placed database and the floorplan check with its test.
CI_MODES := flow func shift
ci-place: $(RESULTS)/3_3_place_gp.odb
	@mkdir -p $(REPORTS)
	@for mode in $(CI_MODES); do \
	  CI_MODE=$$mode CI_DATABASE=$(RESULTS)/3_3_place_gp.odb CI_SDC="$(SDC_SOURCES)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  openroad -no_init -no_splash -threads 6 -exit flow/scripts/ci_checks.tcl \
	    > $(REPORTS)/ci_checks_$$mode.log 2>&1; \
	done
	$(PYTHON) flow/scripts/ci_log_check.py $(foreach mode,$(CI_MODES),$(REPORTS)/ci_checks_$(mode).log)
	$(MAKE) --no-print-directory check-floorplan DATABASE=$(RESULTS)/3_3_place_gp.odb
	$(PYTHON) -m pytest -q tests/test_check_floorplan.py tests/test_ci_checks.py

DATABASE ?= $(RESULTS)/3_place.odb
check-floorplan:
	openroad -python -no_splash -exit scripts/check_floorplan.py -- \
	  --config flow/config.mk --database $(DATABASE)

# RECORDS
placed-timing: $(RESULTS)/3_place.odb
	TIMING_DATABASE=$(RESULTS)/3_place.odb TIMING_SDC=$(RESULTS)/3_place.sdc REPORTS_DIR=$(REPORTS) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  openroad -no_init -no_splash -threads 6 -exit flow/scripts/timing_report.tcl
	$(PYTHON) flow/scripts/path_summary.py $(REPORTS)/3_placed_timing.rpt > $(REPORTS)/3_placed_paths.txt

PICTURE_DATABASE ?= $(RESULTS)/3_place.odb
PICTURE_FILE ?= runs/placement.png
picture:
	PICTURE_DATABASE=$(PICTURE_DATABASE) PICTURE_BOXES=$(REPORTS)/picture_boxes.txt \
	  openroad -python -no_splash -exit flow/scripts/picture_boxes.py
	PICTURE_BOXES=$(REPORTS)/picture_boxes.txt PICTURE_FILE=$(PICTURE_FILE) \
	  klayout -zz -r flow/scripts/picture.py

CLOCK_PICTURE_DATABASE ?= $(RESULTS)/4_cts.odb
clock-picture:
	PICTURE_CLOCK=1 PICTURE_DATABASE=$(CLOCK_PICTURE_DATABASE) PICTURE_BOXES=$(REPORTS)/clock_boxes.txt \
	  openroad -python -no_splash -exit flow/scripts/picture_boxes.py
	PICTURE_BOXES=$(REPORTS)/clock_boxes.txt PICTURE_FILE=runs/clock_tree.png \
	  klayout -zz -r flow/scripts/picture.py

times:
	@$(PYTHON) $(FLOW_HOME)/util/genElapsedTime.py -d $(LOGS)

clean-flow:
	rm -rf $(FLOW_WORK)/results/ihp-sg13g2/westerly_trs/$(VARIANT) $(STAMPS)

# TESTS
# The README's test command. Sign-off groups run with their own out folders,
# since every signoff run empties its folder first.
SIGNOFF_CONFIG := signoff/westerly_trs.toml
ECO_CONFIG := signoff/westerly_trs_eco.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

.PHONY: ci unit-tests function-signoff early-signoff x-check
ci: function-signoff ci-place early-signoff x-check unit-tests

# Some check tests read the database that ci-place builds.
unit-tests: $(RESULTS)/3_3_place_gp.odb
	$(PYTHON) -m pytest -q tests

function-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

early-signoff: $(RESULTS)/3_3_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

x-check:
	tests/x_after_reset/run.sh

# BACK END
# Clock tree to GDS on ten threads. Metrics reports stay off because timing
# reports that start at a port with a reference pin can run without end; each
# hook writes its own slack summary instead.
BACKEND_ORFS = $(ORFS) NUM_CORES=10 SKIP_REPORT_METRICS=1
CTS_INPUTS := $(addprefix flow/scripts/,cts_stage.tcl cts_pre.tcl cts_post.tcl clock_tree.tcl scan_leaf_order.tcl stage_timing.tcl \
  clock_tools.tcl hold_tools.tcl) $(SDC_SOURCES)

.PHONY: cts global_route route route_eco final gds route-picture
$(STAMPS)/cts: $(STAMPS)/place FORCE
	$(call write_stamp,$(STAMPS)/place $(CTS_INPUTS),CLOCK TREE)

# The stage runs the project's own tree script in place of the flow's.
$(RESULTS)/4_cts.odb: $(STAMPS)/cts $(RESULTS)/3_place.odb
	$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/cts_stage.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(BACKEND_ORFS) do-4_cts

cts: $(RESULTS)/4_cts.odb

GLOBAL_ROUTE_INPUTS := $(addprefix flow/scripts/,route_pre.tcl route_post.tcl clock_detours.tcl)
DETAIL_ROUTE_INPUTS := $(addprefix flow/scripts/,route_repair.tcl decap.tcl hold_tools.tcl route_rules.tcl clock_tree.tcl \
  clock_tools.tcl)
ROUTE_ECO_INPUTS := $(addprefix flow/scripts/,route_eco.tcl route_touchup.tcl route_eco_names.py stage_timing.tcl \
  hold_tools.tcl clock_tools.tcl)
FINISH_INPUTS := flow/scripts/final_report.tcl
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

$(STAMPS)/global_route: $(STAMPS)/cts FORCE
	$(call write_stamp,$(STAMPS)/cts $(GLOBAL_ROUTE_INPUTS),GLOBAL ROUTE)

$(STAMPS)/detail_route: $(STAMPS)/global_route FORCE
	$(call write_stamp,$(STAMPS)/global_route $(DETAIL_ROUTE_INPUTS),DETAILED ROUTE)

$(STAMPS)/route_eco: $(STAMPS)/detail_route FORCE
	$(call write_stamp,$(STAMPS)/detail_route $(ROUTE_ECO_INPUTS),ROUTE ECO)

$(STAMPS)/finish: $(STAMPS)/route_eco FORCE
	$(call write_stamp,$(STAMPS)/route_eco $(FINISH_INPUTS),FINISH)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/global_route $(RESULTS)/4_cts.odb
	$(BACKEND_ORFS) do-5_1_grt

$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/detail_route $(RESULTS)/5_1_grt.odb
	$(BACKEND_ORFS) do-5_2_route do-5_3_fillcell

# The route ECO reads the filled, detail-routed database and writes the name
# that the finish steps read (5_route.odb). The unrepaired database stays as
# 5_3_fillcell.odb. A second round runs the same script on the first round's
# database in a folder of its own, where that database takes the input's
# name: on the fourth layout the first round left 2 setup, 9 hold, 22
# capacitance and 3 slew misses at sign-off, on parasitics that now read as
# sign-off's. Two touch-up rounds follow the same way, mending by name the
# slew, capacitance and hold misses left (route_touchup.tcl). The second
# touch-up sees on extracted parasitics the hold that the first one's
# buffers took from short paths.
route_eco_round = $(FLOW_WORK)/results/ihp-sg13g2/westerly_trs/$(VARIANT)_round$(1)
ROUND2_RESULTS := $(call route_eco_round,2)
ROUND3_RESULTS := $(call route_eco_round,3)
ROUND4_RESULTS := $(call route_eco_round,4)

# A later round: $(1) its number, $(2) the database that it reads, $(3) its
# log name, $(4) its mode. insert_buffer gives the touch-up's cells names of
# their own, so only a repair round renames the tree buffer copies before it.
define route_eco_later_round
	rm -rf $(call route_eco_round,$(1)) $(subst /results/,/reports/,$(call route_eco_round,$(1)))
	mkdir -p $(call route_eco_round,$(1)) $(subst /results/,/reports/,$(call route_eco_round,$(1)))
	$(if $(filter repair,$(4)),openroad -python -no_splash -exit flow/scripts/route_eco_names.py --,cp) \
	  $(2) $(call route_eco_round,$(1))/5_3_fillcell.odb
	ln -s $(CURDIR)/$(RESULTS)/5_1_grt.sdc $(CURDIR)/$(RESULTS)/clock_period.txt $(call route_eco_round,$(1))/
	$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=$(3) \
	  RESULTS_DIR=$(CURDIR)/$(call route_eco_round,$(1)) \
	  REPORTS_DIR=$(CURDIR)/$(subst /results/,/reports/,$(call route_eco_round,$(1))) ROUTE_ECO_MODE=$(4)
endef

$(RESULTS)/5_4_route_eco.odb: $(STAMPS)/route_eco $(RESULTS)/5_3_fillcell.odb
	$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco
	mv $(RESULTS)/5_route.odb $@
	mv $(RESULTS)/5_route.spef $(RESULTS)/5_4_route_eco.spef

$(ROUND2_RESULTS)/5_route.odb: $(STAMPS)/route_eco $(RESULTS)/5_4_route_eco.odb
	$(call route_eco_later_round,2,$(RESULTS)/5_4_route_eco.odb,5_5_route_eco,repair)

$(ROUND3_RESULTS)/5_route.odb: $(STAMPS)/route_eco $(ROUND2_RESULTS)/5_route.odb
	$(call route_eco_later_round,3,$(ROUND2_RESULTS)/5_route.odb,5_6_route_touchup,touchup)

$(RESULTS)/5_route.odb: $(STAMPS)/route_eco $(ROUND3_RESULTS)/5_route.odb
	$(call route_eco_later_round,4,$(ROUND3_RESULTS)/5_route.odb,5_7_route_touchup,touchup)
	cp $(ROUND4_RESULTS)/5_route.odb $(ROUND4_RESULTS)/5_route.spef $(RESULTS)/
	$(BACKEND_ORFS) do-5_route.sdc

$(RESULTS)/6_final.odb: $(STAMPS)/finish $(RESULTS)/5_route.odb
	$(BACKEND_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# The SRAM layouts are merged from the kit, since the flow's GDS list holds
# only the standard cells.
SRAM_GDS = $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist, \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(BACKEND_ORFS) ADDITIONAL_GDS="$(strip $(SRAM_GDS))" do-gds

# Activ and metal fill, in the top cell of the GDS only
$(RESULTS)/6_final_fill.gds: $(RESULTS)/6_final.gds flow/scripts/gds_fill.py
	$(PYTHON) flow/scripts/gds_fill.py $< $@ --jobs 4

global_route: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_3_fillcell.odb
route_eco: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final_fill.gds

# HAND-OFF VIEWS
# From the post-ECO database and its sign-off run: GDS with fill, netlist,
# SPEF per corner from sign-off's extraction, SDC per mode and corner,
# Liberty per corner (one session a corner) and the LEF abstract. Each SDC
# is written on sign-off's SPEF of its corner, so that it counts the port
# budgets from the register that sign-off timed there, and the check below
# compares the two. The timing models are written without the ports'
# driving cells, since write_timing_model adds the clock port's driver to
# every arc and so reads hold at the top too well.
HANDOFF := build/handoff
HANDOFF_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/westerly_trs/eco
HANDOFF_SIGNOFF ?= build/signoff/eco
VIEW_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
VIEW_MODES := func shift

.PHONY: handoff
handoff:
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_RESULTS)/6_final_fill.gds $(HANDOFF)/westerly_trs.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/westerly_trs.v
	for corner in $(VIEW_CORNERS); do \
	  cp $(HANDOFF_SIGNOFF)/parasitics/$${corner#*:}.spef $(HANDOFF)/westerly_trs_$${corner%%:*}.spef || exit 1; \
	  for mode in $(VIEW_MODES); do \
	    MODE=$$mode VIEW_CORNER=$${corner%%:*} VIEW_DATABASE=$(HANDOFF_RESULTS)/6_final.odb \
	    VIEW_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$${corner#*:}.spef VIEW_SDC="$(SDC_SOURCES)" VIEW_DIR=$(HANDOFF) \
	    PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -threads 2 -exit flow/scripts/mode_sdc.tcl \
	      > $(HANDOFF)/sdc_$${mode}_$${corner%%:*}.log 2>&1 || exit 1; \
	  done; \
	  grep -v '^set_driving_cell ' $(HANDOFF)/westerly_trs_func_$${corner%%:*}.sdc > $(HANDOFF)/views_func_$${corner%%:*}.sdc; \
	  VIEW_CORNER=$${corner%%:*} VIEW_DATABASE=$(HANDOFF_RESULTS)/6_final.odb \
	  VIEW_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$${corner#*:}.spef VIEW_SDC=$(HANDOFF)/views_func_$${corner%%:*}.sdc \
	  VIEW_DIR=$(HANDOFF) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -no_splash -threads 2 -exit flow/scripts/final_views.tcl \
	    > $(HANDOFF)/views_$${corner%%:*}.log 2>&1 || exit 1; \
	done
	$(PYTHON) scripts/check_reference_pins.py --handoff $(HANDOFF) --signoff $(HANDOFF_SIGNOFF) \
	  --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) > $(HANDOFF)/reference_pins.txt 2>&1; \
	  status=$$?; cat $(HANDOFF)/reference_pins.txt; exit $$status

# SIGN-OFF
# The whole build to GDS, then the sign-off command and the project's own
# checks, then the late change's ECO and its sign-off. The ECO's build runs
# beside the frozen layout's sign-off, but its own sign-off waits for it:
# two sign-off runs at once, each with its DRC, have run this machine out of
# memory twice. Every check runs, and the target fails if any of them failed.
ECO_BUILD_LOG := build/signoff/eco_build.log
.PHONY: signoff signoff-eco
signoff: $(RESULTS)/6_final_fill.gds
	@mkdir -p build/signoff; rm -f $(ECO_BUILD_LOG); \
	$(MAKE) --no-print-directory eco > $(ECO_BUILD_LOG) 2>&1 & eco_build=$$!; \
	failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory antenna-strict > build/signoff/antenna_strict.log 2>&1 & antenna_strict=$$!; \
	$(PYTHON) scripts/check_lvs_shorts.py build/signoff/full/report.json $(RESULTS)/6_final_fill.gds \
	  || failed="$$failed check_lvs_shorts"; \
	openroad -python -no_splash -exit scripts/check_area.py -- --config flow/config.mk $(RESULTS)/6_final.odb \
	  || failed="$$failed check_area"; \
	openroad -python -no_splash -exit scripts/check_spares.py -- $(RESULTS)/6_final.odb || failed="$$failed check_spares"; \
	$(PYTHON) scripts/scan_shift/run.py $(RESULTS)/6_final.v --work build/owncheck/scan_shift --threads 4 \
	  || failed="$$failed scan_shift"; \
	$(PYTHON) scripts/check_tm2_spacing.py $(RESULTS)/6_final_fill.gds || failed="$$failed check_tm2_spacing"; \
	$(PYTHON) scripts/ir_by_region.py build/signoff/full || failed="$$failed ir_by_region"; \
	openroad -python -no_splash -exit scripts/check_floorplan.py -- --config flow/config.mk \
	  --database $(RESULTS)/6_final.odb --stage final || failed="$$failed check_floorplan"; \
	$(PYTHON) scripts/check_keepout.py $(RESULTS)/6_final_fill.gds || failed="$$failed check_keepout"; \
	tests/x_after_reset/run.sh || failed="$$failed x_after_reset"; \
	$(MAKE) --no-print-directory clock-report || failed="$$failed clock_report"; \
	wait $$antenna_strict || failed="$$failed antenna_strict"; cat build/signoff/antenna_strict.log; \
	wait $$eco_build || echo "ECO build failed first in the background ($(ECO_BUILD_LOG)), made again below"; \
	echo "== late change: ECO, its sign-off and spares"; \
	$(MAKE) --no-print-directory signoff-eco SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || failed="$$failed eco_branch"; \
	failed="$$(echo $$failed)"; \
	if [ -n "$$failed" ]; then echo "sign-off failed: $$failed"; exit 1; fi; \
	echo "sign-off passed"

# The late change alone, on a frozen layout that is already built
signoff-eco:
	@failed=""; \
	$(MAKE) --no-print-directory eco || failed="$$failed eco"; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/eco || failed="$$failed signoff_eco"; \
	$(PYTHON) scripts/check_lvs_shorts.py build/signoff/eco/report.json $(ECO_RESULTS)/6_final_fill.gds \
	  || failed="$$failed check_lvs_shorts_eco"; \
	$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ECO_RESULTS)/6_final_fill.gds \
	  ANTENNA_WORK=build/owncheck/antenna_strict_eco || failed="$$failed antenna_strict_eco"; \
	openroad -python -no_splash -exit scripts/check_spares.py -- --used-max 1000 $(ECO_RESULTS)/6_final.odb \
	  || failed="$$failed check_spares_eco"; \
	failed="$$(echo $$failed)"; \
	if [ -n "$$failed" ]; then echo "ECO sign-off failed: $$failed"; exit 1; fi; \
	echo "ECO sign-off passed"

# Insertion delay, skew and sink slew per clock at each corner, on sign-off's
# parasitics of the final database
CLOCK_REPORT := $(REPORTS)/clock_latency.txt
SIGNOFF_SPEF := build/signoff/full/parasitics
.PHONY: clock-report
clock-report:
	@rm -f $(CLOCK_REPORT)
	@for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	  CLOCK_CORNER=$${corner%%:*} CLOCK_SPEF=$(SIGNOFF_SPEF)/$${corner#*:}.spef \
	  CLOCK_DATABASE=$(RESULTS)/6_final.odb CLOCK_SDC=$(FLOW_SDC) CLOCK_REPORT=$(CLOCK_REPORT) \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -threads 4 -exit flow/scripts/clock_report.tcl \
	    > $(REPORTS)/clock_report_$${corner%%:*}.log 2>&1 || exit 1; \
	done
	@cat $(CLOCK_REPORT)
	@if grep -q '^MISS' $(CLOCK_REPORT); then echo "clock aims missed"; exit 1; fi

# Antenna rules on the filled GDS in the strict reading of the kit's deck,
# which counts a diode only where the layers up to each metal join it to the
# gate. It takes over half an hour on the block.
ANTENNA_GDS ?= $(RESULTS)/6_final_fill.gds
ANTENNA_WORK ?= build/owncheck/antenna_strict
ANTENNA_THREADS ?= 8
.PHONY: antenna-strict
antenna-strict:
	$(PYTHON) scripts/check_antenna_strict.py $(ANTENNA_GDS) --top westerly_trs --work $(ANTENNA_WORK) \
	  --threads $(ANTENNA_THREADS)

route-picture: $(RESULTS)/6_final_fill.gds
	PICTURE_GDS=$(RESULTS)/6_final_fill.gds PICTURE_LYP=$(PLATFORM_DIR)/sg13g2.lyp PICTURE_FILE=runs/route.png \
	  klayout -zz -r flow/scripts/route_picture.py

# LATE CHANGE
# The overflow status bit is a patch on copies of rtl/ and tb/, so that the
# frozen sources still rebuild the frozen database.
ECO_WORK := build/eco
ECO_PATCHES := eco/overflow_rtl.patch eco/overflow_tb.patch

.PHONY: eco-rtl
eco-rtl:
	rm -rf $(ECO_WORK)/rtl $(ECO_WORK)/tb
	mkdir -p $(ECO_WORK)
	cp -r rtl tb $(ECO_WORK)/
	for patch_file in $(ECO_PATCHES); do \
	  patch -d $(ECO_WORK) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch_file || exit 1; \
	done

# The metal-only ECO reads the frozen final database and uses its spare cells
# alone. The patched RTL is synthesized into its own variant, for the mapping
# and for equivalence.
ECO_VARIANT := eco
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/westerly_trs/$(ECO_VARIANT)
ECO_STAMPS := $(FLOW_WORK)/stamps/$(ECO_VARIANT)
ECO_FROZEN ?= $(RESULTS)/6_final.odb
ECO_RTL_FILES = $(patsubst build/eco/%,$(ECO_WORK)/%,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))'))
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
  FLOW_VARIANT=$(ECO_VARIANT) LANES=$(LANES) NUM_CORES=4 SKIP_REPORT_METRICS=1 \
  VERILOG_FILES="$(abspath $(ECO_RTL_FILES))" SDC_FILE=$(CURDIR)/$(FLOW_SDC)
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_MACRO_LIBERTY = $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist, \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: eco
$(ECO_STAMPS)/synth: $(FLOW_SDC) FORCE
	$(call write_stamp,$(ECO_PATCHES) $(SYNTH_INPUTS) $(FLOW_SDC),DESIGN|MACROS|CORNERS|SYNTHESIS,top)

$(ECO_STAMPS)/route: $(ECO_STAMPS)/synth FORCE
	$(call write_stamp,$(ECO_STAMPS)/synth flow/scripts/eco_map.py scripts/net_trace.py scripts/check_spares.py \
	  flow/scripts/eco_route.tcl flow/scripts/clock_tools.tcl,DETAILED ROUTE)

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_STAMPS)/synth
	$(MAKE) --no-print-directory eco-rtl
	$(ECO_ORFS) do-yosys-canonicalize do-yosys

# Spare mapping, then rewiring and routing on a copy of the frozen database
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMPS)/route $(ECO_RESULTS)/1_2_yosys.v $(ECO_FROZEN)
	cp $(ECO_FROZEN) $(ECO_RESULTS)/6_0_frozen.odb
	cp $(ECO_FROZEN:.odb=.sdc) $(ECO_RESULTS)/6_0_frozen.sdc
	openroad -python -no_splash -exit flow/scripts/eco_map.py -- \
	  --frozen $(ECO_FROZEN) --netlist $(ECO_RESULTS)/1_2_yosys.v \
	  --liberty $(ECO_LIBERTY) --macro-liberty $(ECO_MACRO_LIBERTY) \
	  --work $(ECO_WORK)/map --changes $(ECO_RESULTS)/eco_changes.txt
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route \
	  ECO_CHANGES=$(CURDIR)/$(ECO_RESULTS)/eco_changes.txt
	cp $(ECO_RESULTS)/6_0_frozen.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_0_frozen.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) ADDITIONAL_GDS="$(strip $(SRAM_GDS))" do-gds

$(ECO_RESULTS)/6_final_fill.gds: $(ECO_RESULTS)/6_final.gds flow/scripts/gds_fill.py
	$(PYTHON) flow/scripts/gds_fill.py $< $@ --jobs 4

eco: $(ECO_RESULTS)/6_final_fill.gds
