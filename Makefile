# Heron-ORX implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN      ?= heron_orx
DESIGN_JSON ?= design.json
THREADS     ?= 8
BUILD       ?= build/$(DESIGN)
SIGNOFF_TOML ?= signoff/$(DESIGN).toml

SDC_FUNC    ?= constraints/func.sdc
SDC_SHIFT   ?= constraints/shift.sdc
SDC_CAPTURE ?= constraints/capture.sdc
SDC_ALL     ?= $(sort $(wildcard constraints/*.sdc) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CAPTURE) $(wildcard /opt/signoff/sdc.tcl))

YOSYS    ?= yosys
OPENROAD ?= openroad
SIGNOFF  ?= signoff

# kit views, read in place
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
VT_TAGS      := LVT RVT SLVT
MACROS       := fakeram_256x128 fakeram7_256x32 fakeram7_64x256

define corner_libs
$(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
endef

SS_LIBS    := $(strip $(call corner_libs,SS))
FF_LIBS    := $(strip $(call corner_libs,FF))
FLOP_LIB   := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
TECH_LEF   := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

export FLOW_DIR    := $(CURDIR)/flow
export OUT_DIR     := $(BUILD)
export TOP         := $(DESIGN)
export THREADS
export SS_LIBS FF_LIBS MACRO_LIBS FLOP_LIB TECH_LEF CELL_LEFS MACRO_LEFS
export SDC_FUNC SDC_SHIFT SDC_CAPTURE

FLOW_LIB := flow/settings.tcl flow/lib.tcl

# A stage reruns only when the checksum of its inputs changes. The stamp is
# rewritten only then, so file dates alone never trigger a rerun. Each stamp
# waits for the stage before it, or make -j would sum an old database. The
# new sum goes to a file of its own, because make signoff runs several
# makes side by side over the same stamps.
define stamp
@mkdir -p $(BUILD)/stamps $(BUILD)/reports $(BUILD)/logs $(@D)
@new=$@.new.$$$$; { md5sum $(1); echo '$(2)'; } | md5sum > $$new; \
  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Run one tool, keep its log, and show the log's end when it fails. The
# third argument names another build folder.
define run
@start=$$(date +%s); \
  $(2) > $(or $(3),$(BUILD))/logs/$(1).log 2>&1 || { tail -40 $(or $(3),$(BUILD))/logs/$(1).log; echo "$(1) failed, see $(or $(3),$(BUILD))/logs/$(1).log"; exit 1; }; \
  echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(or $(3),$(BUILD))/reports/runtime_$(1).txt
endef

.PHONY: all synth floorplan grid place cts_trial cts route eco finish gds reports picture final_picture check check_damaged hold_classes worst_paths port_skew_spef clock_area check_clock_damaged own_checks views check_views_damaged signoff ci clean FORCE
FORCE:

all: grid reports cts_trial

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
grid: $(BUILD)/reports/grid.txt
place: $(BUILD)/3_place.odb
cts_trial: $(BUILD)/reports/cts_trial.txt
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
finish: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
reports: $(BUILD)/reports/timing.txt

# Synthesis, which depends only on its own part of the settings
SYNTH_SETTINGS = $(shell sed -n '/^\# Synthesis/,/^\# Floorplan/p' flow/settings.tcl)

$(BUILD)/stamps/synth: FORCE
	@test -n "$(strip $(RTL_FILES))" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(call stamp,$(RTL_FILES) flow/synth.tcl $(SS_LIBS) $(MACRO_LIBS),$(DESIGN) $(SYNTH_SETTINGS))

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	$(call run,1_synth,RTL_FILES="$(RTL_FILES)" SYNTH_LIBS="$(SS_LIBS)" $(YOSYS) -c flow/synth.tcl)
	@grep -E "Number of cells|Chip area" $(BUILD)/reports/synth_stat.txt | tail -2

# Cells and area by unit, from a second synthesis that keeps the hierarchy,
# against the flat netlist
.PHONY: unit_size
unit_size: $(BUILD)/1_synth.v
	@RTL_FILES="$(RTL_FILES)" scripts/unit_size.sh $(BUILD)/1_synth.v $(BUILD)/unit_size

# Floorplan, power grid and scan swap
$(BUILD)/stamps/floorplan: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(BUILD)/1_synth.v flow/floorplan.tcl flow/scan.tcl $(FLOW_LIB),)

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	$(call run,2_floorplan,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/floorplan.tcl)

# Power grid check of the floorplan, beside placement
$(BUILD)/stamps/grid: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb flow/grid.tcl $(FLOW_LIB),)

$(BUILD)/reports/grid.txt: $(BUILD)/stamps/grid
	$(call run,2_grid,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/grid.tcl)

# Placement and scan stitching
$(BUILD)/stamps/place: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb flow/place.tcl flow/scan.tcl $(FLOW_LIB) $(SDC_ALL),)

$(BUILD)/3_place.odb: $(BUILD)/stamps/place
	$(call run,3_place,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/place.tcl)

# Insertion and skew of the clock trees on the placed design, before any
# timing repair (the tree stage saves them as 4_1_tree.odb)
$(BUILD)/stamps/cts_trial: $(BUILD)/4_1_cts.odb FORCE
	$(call stamp,$(BUILD)/4_1_tree.odb flow/cts_trial.tcl $(FLOW_LIB) $(SDC_ALL),)

$(BUILD)/reports/cts_trial.txt: $(BUILD)/stamps/cts_trial
	$(call run,4_cts_trial,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/cts_trial.tcl)
	@cat $@

# Clock trees and setup repair, then hold repair at both corners in func,
# then in capture, then in shift
$(BUILD)/stamps/cts: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(BUILD)/3_place.odb flow/cts.tcl $(FLOW_LIB) $(SDC_ALL),)

$(BUILD)/4_1_cts.odb: $(BUILD)/stamps/cts
	$(call run,4_cts,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/cts.tcl)
	@cat $(BUILD)/reports/cts.txt

$(BUILD)/stamps/hold: $(BUILD)/4_1_cts.odb FORCE
	$(call stamp,$(BUILD)/4_1_cts.odb flow/hold.tcl $(FLOW_LIB) $(SDC_ALL) $(FF_LIBS),)

$(BUILD)/4_cts.odb: $(BUILD)/stamps/hold
	$(call run,4_hold,HOLD_MODE=func HOLD_IN=4_1_cts.odb HOLD_OUT=4_2_hold.odb $(OPENROAD) -exit -no_init -threads $(THREADS) flow/hold.tcl)
	$(call run,4_hold_capture,HOLD_MODE=capture HOLD_IN=4_2_hold.odb HOLD_OUT=4_3_hold.odb $(OPENROAD) -exit -no_init -threads $(THREADS) flow/hold.tcl)
	$(call run,4_hold_shift,HOLD_MODE=shift HOLD_IN=4_3_hold.odb HOLD_OUT=4_cts.odb $(OPENROAD) -exit -no_init -threads $(THREADS) flow/hold.tcl)
	@cat $(BUILD)/reports/hold_func.txt $(BUILD)/reports/hold_capture.txt $(BUILD)/reports/hold_shift.txt

# Global and detailed route
$(BUILD)/stamps/route: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$(BUILD)/4_cts.odb flow/route.tcl $(FLOW_LIB) $(SDC_ALL) $(FF_LIBS),)

$(BUILD)/5_route.odb: $(BUILD)/stamps/route
	$(call run,5_route,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/route.tcl)
	@cat $(BUILD)/reports/route.txt

# ECO on the routed database with extracted parasitics: Vt swaps for slew
# and hold, one session a mode
$(BUILD)/stamps/eco: $(BUILD)/5_route.odb FORCE
	$(call stamp,$(BUILD)/5_route.odb flow/eco.tcl flow/eco_apply.tcl $(FLOW_LIB) $(SDC_ALL) $(FF_LIBS),)

$(BUILD)/5_eco.odb: $(BUILD)/stamps/eco
	$(call run,5_eco_func,ECO_MODE=func $(OPENROAD) -exit -no_init -threads $(THREADS) flow/eco.tcl)
	$(call run,5_eco_shift,ECO_MODE=shift $(OPENROAD) -exit -no_init -threads $(THREADS) flow/eco.tcl)
	$(call run,5_eco_capture,ECO_MODE=capture $(OPENROAD) -exit -no_init -threads $(THREADS) flow/eco.tcl)
	$(call run,5_eco_apply,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/eco_apply.tcl)
	@cat $(BUILD)/reports/eco_func.txt $(BUILD)/reports/eco_shift.txt $(BUILD)/reports/eco_capture.txt

# Buffers on the nets whose slew the Vt swaps could not mend, with only
# those nets routed again
$(BUILD)/stamps/slew: $(BUILD)/5_eco.odb FORCE
	$(call stamp,$(BUILD)/5_eco.odb flow/slew.tcl $(FLOW_LIB) $(SDC_ALL) $(FF_LIBS),)

$(BUILD)/5_slew.odb: $(BUILD)/stamps/slew
	$(call run,5_slew,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/slew.tcl)
	@cat $(BUILD)/reports/slew.txt

# Fill, final database, netlist and parasitics
$(BUILD)/stamps/finish: $(BUILD)/5_slew.odb FORCE
	$(call stamp,$(BUILD)/5_slew.odb flow/finish.tcl $(FLOW_LIB) $(SDC_ALL) $(FF_LIBS),)

$(BUILD)/6_final.odb: $(BUILD)/stamps/finish
	$(call run,6_finish,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/finish.tcl)
	@cat $(BUILD)/reports/finish.txt

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/gds.py
	$(call run,6_gds,$${PYTHON_EXE:-python3} flow/gds.py)

# Reports after placement, one session a mode
MODES := func shift capture

$(BUILD)/stamps/reports: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(BUILD)/3_place.odb flow/report.tcl $(FLOW_LIB) $(SDC_ALL),)

$(BUILD)/reports/timing_%.txt: $(BUILD)/stamps/reports
	$(call run,5_report_$*,MODE=$* $(OPENROAD) -exit -no_init -threads 1 flow/report.tcl)

$(BUILD)/reports/timing.txt: $(foreach mode,$(MODES),$(BUILD)/reports/timing_$(mode).txt)
	cat $^ $(BUILD)/reports/design.txt > $@
	@cat $@

# Layout picture of the placed design, for the README
picture: $(BUILD)/3_place.odb
	@PICTURE_DB=$(BUILD)/3_place.odb PICTURE_DUMP=$(BUILD)/reports/layout_dump.txt \
	  $(OPENROAD) -exit -no_init scripts/layout_dump.tcl > $(BUILD)/logs/picture.log 2>&1
	@$${PYTHON_EXE:-python3} scripts/layout_picture.py $(BUILD)/reports/layout_dump.txt $(BUILD)/reports/layout.png

# Picture of the final GDS, for the README
final_picture: $(BUILD)/6_final.gds
	@$${PYTHON_EXE:-python3} scripts/gds_picture.py $(BUILD)/6_final.gds $(BUILD)/reports/layout_final.png 1200

# Floorplan and scan check
check: $(BUILD)/3_place.odb
	@CHECK_DB=$(BUILD)/3_place.odb $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
	  | tee $(BUILD)/logs/check.log | grep -E "^(FAIL|check_floorplan)"

# The check must reject a copy with a bank turned away from its channel, a
# cut chain and a pin on the wrong edge.
check_damaged: $(BUILD)/3_place.odb
	@DAMAGE_IN=$(BUILD)/3_place.odb DAMAGE_OUT=$(BUILD)/damaged.odb \
	  $(OPENROAD) -exit -no_init scripts/damage.tcl > $(BUILD)/logs/damage.log
	@if CHECK_DB=$(BUILD)/damaged.odb $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
	  > $(BUILD)/logs/check_damaged.log; then \
	  echo "check_floorplan passed a damaged database"; exit 1; fi
	@grep -E "^FAIL" $(BUILD)/logs/check_damaged.log
	@echo "check_floorplan rejected the damaged database"

# Hold buffers of the func repair after the tree, by the class of the
# endpoint that each one serves
hold_classes: $(BUILD)/4_cts.odb
	@HOLD_PHASE=endpoints HOLD_MODE=func HOLD_BEFORE=$(BUILD)/4_1_cts.odb HOLD_CLASSES=$(BUILD)/reports/hold_classes_func.list \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/hold_classes.tcl > $(BUILD)/logs/hold_classes_endpoints.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/hold_classes_endpoints.log; exit 1; }
	@HOLD_PHASE=buffers HOLD_MODE=func HOLD_BEFORE=$(BUILD)/4_1_cts.odb HOLD_AFTER=$(BUILD)/4_2_hold.odb HOLD_CLASSES=$(BUILD)/reports/hold_classes_func.list \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/hold_classes.tcl > $(BUILD)/logs/hold_classes_buffers.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/hold_classes_buffers.log; exit 1; }
	@cat $(BUILD)/reports/hold_classes_func.txt

# The 20 worst setup and hold endpoints of every mode at SS and FF (over all
# path groups) and the worst slack of each class, on the final layout with its SPEF
worst_paths: $(BUILD)/6_final.odb
	@for mode in $(MODES); do \
	  WORST_MODE=$$mode WORST_DB=$(BUILD)/6_final.odb WORST_SPEF=$(BUILD)/6_final.spef \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/worst_paths.tcl > $(BUILD)/logs/worst_paths_$$mode.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/worst_paths_$$mode.log; exit 1; }; \
	  grep "by class" $(BUILD)/reports/worst_paths_$$mode.txt; \
	done

# Clock and area figures of the final layout, and their rejection of bad input
clock_area: $(BUILD)/6_final.odb
	@scripts/run_checks.sh $(BUILD)/6_final.odb $(BUILD)/6_final.spef

check_clock_damaged: $(BUILD)/3_place.odb $(BUILD)/reports/cts_trial.txt
	@CHECK_OUT=$(BUILD)/bad_input scripts/run_checks.sh --bad-input $(BUILD)/3_place.odb $(BUILD)/4_1_tree.odb

# Port skew of the final database under another SPEF (the sign-off's, for
# example), at SS alone, against the flow's own lines in reports/finish.txt
PORT_SKEW_SPEF ?= $(BUILD)/6_final.spef
port_skew_spef: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/logs
	@PORT_SKEW_DB=$(BUILD)/6_final.odb PORT_SKEW_SPEF=$(PORT_SKEW_SPEF) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/port_skew_spef.tcl > $(BUILD)/logs/port_skew_spef.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/port_skew_spef.log; exit 1; }
	@grep -E "^(spef|port skew|arrival)" $(BUILD)/logs/port_skew_spef.log

# The project's own checks of the final layout. The capture simulation,
# the longest, runs beside the others.
own_checks: $(BUILD)/6_final.odb
	@status=0; \
	  mkdir -p $(BUILD)/logs; \
	  CAPTURE_BUILD=$(BUILD)/scan_capture CAPTURE_ROUNDS=1 tests/scan/capture.sh $(BUILD)/6_final.v $(BUILD)/reports/scan_chains.txt \
	    > $(BUILD)/logs/scan_capture.log 2>&1 & capture=$$!; \
	  scripts/run_checks.sh $(BUILD)/6_final.odb $(BUILD)/6_final.spef || status=1; \
	  $(MAKE) --no-print-directory scan_en_arrival || status=1; \
	  OCC_BUILD=$(BUILD)/occ tests/occ/layout.sh $(BUILD)/6_final.v $(BUILD)/6_final.spef > $(BUILD)/logs/occ_layout.log 2>&1 || status=1; \
	  grep -E "^(SS|FF|FAIL|OCC LAYOUT)" $(BUILD)/logs/occ_layout.log || true; \
	  RESET_BUILD=$(BUILD)/reset_rtl tests/reset/run.sh || status=1; \
	  RESET_BUILD=$(BUILD)/reset_netlist tests/reset/run.sh $(BUILD)/6_final.v || status=1; \
	  SCAN_BUILD=$(BUILD)/scan tests/scan/run.sh $(BUILD)/6_final.v $(BUILD)/reports/scan_chains.txt || status=1; \
	  POWER_BUILD=$(BUILD)/power tests/power/run.sh $(BUILD)/6_final.v $(BUILD)/6_final.spef || status=1; \
	  wait $$capture || status=1; \
	  grep -Ev "^(FAIL|   )" $(BUILD)/logs/scan_capture.log | tail -20; \
	  grep -E "^FAIL" $(BUILD)/logs/scan_capture.log | head -20 || true; \
	  exit $$status

# Hand-off views of the final layout: GDS, abstract, netlist, parasitics,
# a timing model a corner and the constraints of every mode
VIEWS        := $(BUILD)/views
VIEW_CORNERS := ss ff tt
TT_LIBS      := $(strip $(call corner_libs,TT))
STA          ?= sta
export TT_LIBS

VIEW_COPIES  := $(addprefix $(VIEWS)/$(DESIGN),.gds .v .spef)
VIEW_MODELS  := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
VIEW_SDCS    := $(foreach mode,$(MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
VIEW_SOURCES := $(patsubst constraints/%,$(VIEWS)/constraints/%,$(wildcard constraints/*.sdc))
MODEL_SDC    := $(VIEWS)/model_constraints/$(notdir $(SDC_FUNC))

views: $(BUILD)/6_final.gds $(VIEW_COPIES) $(VIEWS)/$(DESIGN).lef $(VIEW_MODELS) $(VIEW_SDCS) $(VIEW_SOURCES)
	@$${PYTHON_EXE:-python3} scripts/check_views.py $(VIEWS) --top $(DESIGN) --corners $(VIEW_CORNERS) --modes $(MODES) \
	  | tee $(BUILD)/reports/views.txt

$(VIEW_COPIES): $(VIEWS)/$(DESIGN)%: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $(BUILD)/6_final$* $@

$(VIEWS)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).lef: $(BUILD)/6_final.gds flow/views.tcl $(FLOW_LIB)
	@mkdir -p $(@D) $(BUILD)/logs $(BUILD)/reports
	$(call run,7_views_abstract,VIEW=abstract $(OPENROAD) -exit -no_init -threads $(THREADS) flow/views.tcl)

# The models are timed without a driving cell on the inputs, which
# write_timing_model would add to every arc. The copy is made at run time.
$(MODEL_SDC): $(SDC_ALL)
	@mkdir -p $(@D)
	cp $(dir $(SDC_FUNC))*.sdc $(@D)/
	sed -i -e '/^[[:space:]]*set_driving_cell/d' \
	  -e '1i # Written by make views: constraints/ports.sdc without set_driving_cell, for write_timing_model' $(@D)/ports.sdc

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/6_final.gds $(MODEL_SDC) flow/views.tcl $(FLOW_LIB)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(call run,7_views_model_$*,VIEW=model VIEW_CORNER=$* $(OPENROAD) -exit -no_init -threads $(THREADS) flow/views.tcl)

# Each written SDC must read in plain OpenSTA, without sdc.tcl, and time the
# layout like its source.
$(VIEWS)/$(DESIGN)_%.sdc: $(BUILD)/6_final.gds $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef flow/views.tcl scripts/check_view_sdc.tcl $(FLOW_LIB) $(SDC_ALL)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(call run,7_views_sdc_$*,VIEW=sdc VIEW_MODE=$* $(OPENROAD) -exit -no_init -threads $(THREADS) flow/views.tcl)
	$(call run,7_views_sdc_read_$*,VIEW_MODE=$* timeout 1800 $(STA) -no_init -exit -threads $(THREADS) scripts/check_view_sdc.tcl)
	@grep -E "^(PASS|FAIL)" $(BUILD)/logs/7_views_sdc_read_$*.log

# The view check must reject a LEF with a pin taken out or turned round and
# an empty Liberty model.
check_views_damaged: $(VIEW_COPIES) $(VIEWS)/$(DESIGN).lef $(VIEW_MODELS) $(VIEW_SDCS) $(VIEW_SOURCES)
	@scripts/check_views_damaged.sh $(VIEWS) $(BUILD)/views_damaged $(DESIGN) "$(VIEW_CORNERS)" "$(MODES)"

# Arrival of scan_en at both se_meta D pins at SS against its bound
ARRIVAL_DB   ?= $(BUILD)/6_final.odb
ARRIVAL_SPEF ?= $(BUILD)/6_final.spef
ARRIVAL_LOG  ?= $(BUILD)/logs/scan_en_arrival.log
.PHONY: scan_en_arrival
scan_en_arrival:
	@mkdir -p $(dir $(ARRIVAL_LOG))
	@status=0; \
	  ARRIVAL_DB=$(ARRIVAL_DB) ARRIVAL_SPEF=$(ARRIVAL_SPEF) $(OPENROAD) -exit -no_init scripts/scan_en_arrival.tcl \
	  > $(ARRIVAL_LOG) 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)" $(ARRIVAL_LOG) || tail -20 $(ARRIVAL_LOG); \
	  exit $$status

# Everything from a clean checkout to GDS, then the sign-off command and the
# project's own checks side by side. Both parts run even when one fails.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv. The
# sign-off refuses --record with --release: a release compares with a record
# that a run of its own wrote.
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
signoff: $(BUILD)/6_final.gds
	@status=0; \
	  $(SIGNOFF) run $(SIGNOFF_TOML) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/logs/signoff.log 2>&1 & release=$$!; \
	  $(MAKE) --no-print-directory own_checks > $(BUILD)/logs/own_checks.log 2>&1 || status=1; \
	  wait $$release || status=1; \
	  cat $(BUILD)/logs/own_checks.log $(BUILD)/logs/signoff.log; \
	  exit $$status

# The bench runs beside the flow, and its log is shown at the end.
ci:
	@mkdir -p $(BUILD)/logs
	@$(SIGNOFF) run $(SIGNOFF_TOML) --only lock,design,bench,coverage,mutants -j 8 > $(BUILD)/logs/signoff_bench.log 2>&1 & bench=$$!; \
	  status=0; \
	  { $(MAKE) --no-print-directory -j2 place grid && \
	    $(SIGNOFF) run $(SIGNOFF_TOML) --early $(BUILD)/3_place.odb && \
	    $(MAKE) --no-print-directory check; } || status=1; \
	  wait $$bench || status=1; \
	  cat $(BUILD)/logs/signoff_bench.log; \
	  exit $$status

clean:
	rm -rf $(BUILD)
