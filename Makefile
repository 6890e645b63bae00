# Stroker build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := stroker
BUILD := build
SYNTH_DIR := $(BUILD)/synth
LAYOUT := $(BUILD)/layout
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

include tools/tools.mk

# Kit views: the platform's cells, and each macro from the platform if it has one, else from the kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1) $(SRAM_DIR)/$(1)))
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(foreach macro,$(MACROS),$(call view,lef/$(macro).lef))
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach macro,$(MACROS),$(call view,lib/$(macro)_slow_1p08V_125C.lib))
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(foreach macro,$(MACROS),$(call view,lib/$(macro)_fast_1p32V_m55C.lib))

# Sources from design.json; RTL_FILES on the command line stands in while it is missing
DESIGN_JSON := design.json
json_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))')
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES ?= $(call json_list,files)
RTL_INCLUDES ?= $(call json_list,inc)
endif
RTL_INCLUDES ?=
CONTEXTS ?=
SYNTH_PARAMETERS := $(if $(CONTEXTS),CONTEXTS=$(CONTEXTS))

# Floorplan plan: outline, macro columns, ring strip, pin order and placement density
FLOORPLAN_PLAN ?= flow/plan_a.tcl
PLAN_FILES = $(FLOORPLAN_PLAN) $(shell sed -n 's/^set plan_pin_order //p' $(FLOORPLAN_PLAN))

# Constraints
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/common.sdc /opt/signoff/sdc.tcl

# Units counted after synthesis, and the decide-stage registers that keep slack for the first ECO
UNITS := seg_intake curve_analysis context_table fit_loop subdiv_stack out_link ring_node
RESERVE_PATTERN := *decide* *ctl_sel*
RESERVE_NS := 1.0

export DESIGN_NAME := $(DESIGN)
export SDC_FILE := $(SDC_FUNC)
export REPORTS_DIR := $(REPORTS)
export THREADS FLOORPLAN_PLAN PLATFORM_DIR TECH_LEF SC_LEF MACRO_LEFS SLOW_LIBS FAST_LIBS RESERVE_PATTERN RESERVE_NS

.PHONY: layout-figures all synth floorplan pdn place cts grt route eco final gds clock-report reserve-report utilization scan reset-x signoff a-signoff b-signoff early equiv equiv-routed equiv-check check-floorplan handoff handoff-views b-sources b-synth eco1 eco2 b-gds equiv-eco1 equiv-eco2 flow-ci picture clean FORCE
all: place

# Write a stage's input signature, rewritten only when its content changes, so that make skips a stage whose
# inputs are the same bytes. Stages sign the tool commands that they run, with the thread count, since results follow it.
define sign
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new || { rm -f $@.new; exit 1; }
	@printf '%s\n' '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(basename $(@F)) changed"; fi
endef

# Run a stage, keep its log, and record its run time
define timed
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "make: $(1)"
	@start=$$SECONDS; $(2) 2>&1 | tee $(LOGS)/$(1).log; status=$$?; \
	echo "$(1) $$((SECONDS - start)) s, exit $$status" | tee -a $(LOGS)/times.txt; exit $$status
endef

# Fail a stage on a constraint that failed or matched nothing
define no_sdc_faults
	@if grep -E '$(2)' $(LOGS)/$(1).log; then echo "make: $(1): a constraint failed or matched nothing"; exit 1; fi
endef

SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(SLOW_LIBS) $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
LAYOUT_INPUTS := $(PLAN_FILES) flow/setup.tcl tools/pnr_hooks.tcl $(SDC_FILES) $(PLATFORM_DIR)/setRC.tcl $(SLOW_LIBS) $(FAST_LIBS) \
                 $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

# Synthesis. SYNTH_TAKEN=1 takes the netlist in SYNTH_DIR as another build left it, and runs no synthesis.
synth: $(SYNTH_DIR)/$(DESIGN).synth.v

ifeq ($(SYNTH_TAKEN),)
$(STAMPS)/synth.sig: FORCE
	@test -n "$(RTL_FILES)" || { echo "make: no design.json; give RTL_FILES"; exit 1; }
	$(call sign,$(SYNTH_INPUTS),$(DESIGN) $(SYNTH_PARAMETERS) $(RTL_INCLUDES) $(UNITS) $(RESERVE_PATTERN) $(RESERVE_NS) $(SYNTH_RUN) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) threads $(THREADS))

$(SYNTH_DIR)/$(DESIGN).synth.v: $(STAMPS)/synth.sig
	@rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call timed,1_synth,SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(DESIGN) SYNTH_THREADS=$(THREADS) \
	    SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	    SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	    SYNTH_SDC=$(SDC_FUNC) SYNTH_UNITS="$(UNITS)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    SYNTH_RESERVE_PATTERN="$(RESERVE_PATTERN)" SYNTH_RESERVE_NS=$(RESERVE_NS) $(SYNTH_RUN))
	$(call no_sdc_faults,1_synth,$(SYNTH_SDC_FAULTS))
	@cp $(SYNTH_DIR)/units.rpt $(REPORTS)/1_synth_units.rpt && cat $(REPORTS)/1_synth_units.rpt
else
$(SYNTH_DIR)/$(DESIGN).synth.v:
	@test -f $@ || { echo "make: $@ is missing; build that synthesis first"; exit 1; }
endif

# Floorplan, with the scan swap
floorplan: $(LAYOUT)/2_1_floorplan.odb

$(STAMPS)/floorplan.sig: $(SYNTH_DIR)/$(DESIGN).synth.v FORCE
	$(call sign,$< flow/floorplan.tcl flow/scan.tcl $(LAYOUT_INPUTS),$(PNR_RUN) threads $(THREADS))

$(LAYOUT)/2_1_floorplan.odb: $(STAMPS)/floorplan.sig
	@mkdir -p $(LAYOUT)
	$(call timed,2_1_floorplan,NETLIST=$(SYNTH_DIR)/$(DESIGN).synth.v DB_OUT=$@ DEF_OUT=$(@:.odb=.def) \
	    $(PNR_RUN) flow/floorplan.tcl)
	$(call no_sdc_faults,2_1_floorplan,$(PNR_SDC_FAULTS))

# Power grid
pdn: $(LAYOUT)/2_2_pdn.odb

$(STAMPS)/pdn.sig: $(LAYOUT)/2_1_floorplan.odb FORCE
	$(call sign,$< flow/pdn.tcl $(LAYOUT_INPUTS),$(PNR_RUN) threads $(THREADS))

$(LAYOUT)/2_2_pdn.odb: $(STAMPS)/pdn.sig
	$(call timed,2_2_pdn,DB_IN=$(LAYOUT)/2_1_floorplan.odb DB_OUT=$@ DEF_OUT=$(@:.odb=.def) $(PNR_RUN) flow/pdn.tcl)

# Global placement, scan stitching and repair
place: $(LAYOUT)/3_place.odb

$(STAMPS)/place.sig: $(LAYOUT)/2_2_pdn.odb FORCE
	$(call sign,$< flow/place.tcl flow/scan.tcl $(LAYOUT_INPUTS),$(PNR_RUN) threads $(THREADS))

$(LAYOUT)/3_place.odb: $(STAMPS)/place.sig
	$(call timed,3_place,DB_IN=$(LAYOUT)/2_2_pdn.odb DB_OUT=$@ DEF_OUT=$(@:.odb=.def) NETLIST_OUT=$(@:.odb=.v) \
	    $(PNR_RUN) flow/place.tcl)
	$(call no_sdc_faults,3_place,$(PNR_SDC_FAULTS))

# Clock tree, first draft
cts: $(LAYOUT)/4_cts.odb

$(STAMPS)/cts.sig: $(LAYOUT)/3_place.odb FORCE
	$(call sign,$< flow/cts.tcl $(LAYOUT_INPUTS),$(PNR_RUN) threads $(THREADS))

$(LAYOUT)/4_cts.odb: $(STAMPS)/cts.sig
	$(call timed,4_cts,DB_IN=$(LAYOUT)/3_place.odb DB_OUT=$@ DEF_OUT=$(@:.odb=.def) $(PNR_RUN) flow/cts.tcl)

# Global route. GRT_FROM=3_place judges a placement without a tree.
GRT_FROM ?= 4_cts
FINAL_FROM ?= 5_3_eco
CLOCK_FROM ?= 4_cts
grt: $(LAYOUT)/5_1_grt.odb

$(STAMPS)/grt.sig: $(LAYOUT)/$(GRT_FROM).odb FORCE
	$(call sign,$< flow/grt.tcl flow/shift_repair.tcl $(LAYOUT_INPUTS),$(PNR_RUN) threads $(THREADS))

$(LAYOUT)/5_1_grt.odb: $(STAMPS)/grt.sig
	$(call timed,5_1_grt,DB_IN=$(LAYOUT)/$(GRT_FROM).odb DB_OUT=$(@:.odb=_func.odb) DEF_OUT=$(@:.odb=_func.def) \
	    $(PNR_RUN) flow/grt.tcl)
	$(call timed,5_1_grt_shift,DB_IN=$(@:.odb=_func.odb) DB_OUT=$@ DEF_OUT=$(@:.odb=.def) SDC_FILE=$(SDC_SHIFT) \
	    $(PNR_RUN) flow/shift_repair.tcl)

# Detailed route, with fillers ahead of it
route: $(LAYOUT)/5_2_route.odb

$(STAMPS)/route.sig: $(LAYOUT)/5_1_grt.odb FORCE
	$(call sign,$< flow/route.tcl $(LAYOUT_INPUTS),$(PNR_RUN) threads $(THREADS))

$(LAYOUT)/5_2_route.odb: $(STAMPS)/route.sig
	$(call timed,5_2_route,DB_IN=$(LAYOUT)/5_1_grt.odb DB_OUT=$@ DEF_OUT=$(@:.odb=.def) $(PNR_RUN) flow/route.tcl)

# Timing ECO on the routed design: late gated clock branches moved up the tree, then repair on extracted wires, with
# the changed nets routed again. Registers end at most 0.55 ns after the earliest macro clock pin, inside the
# specification's 0.6 ns of skew.
CLOCK_LATE_BUDGET := 0.55
eco: $(LAYOUT)/5_3_eco.odb

$(STAMPS)/eco.sig: $(LAYOUT)/5_2_route.odb FORCE
	$(call sign,$< flow/timing_eco.tcl flow/late_branches.tcl $(LAYOUT_INPUTS),$(PNR_RUN) threads $(THREADS) \
	    late budget $(CLOCK_LATE_BUDGET)$(if $(CLOCK_MACRO_DELAY), macro delay)$(if $(PORT_BUFFER_LOADS), port loads))

$(LAYOUT)/5_3_eco.odb: $(STAMPS)/eco.sig
	$(call timed,5_3_eco,DB_IN=$(LAYOUT)/5_2_route.odb DB_OUT=$@ DEF_OUT=$(@:.odb=.def) \
	    CLOCK_LATE_BUDGET=$(CLOCK_LATE_BUDGET) $(if $(CLOCK_MACRO_DELAY),CLOCK_MACRO_DELAY=$(CLOCK_MACRO_DELAY)) \
	    $(if $(PORT_BUFFER_LOADS),PORT_BUFFER_LOADS=$(PORT_BUFFER_LOADS)) \
	    $(PNR_RUN) flow/timing_eco.tcl)

# Final views: extracted parasitics, netlist and DEF
final: $(LAYOUT)/final.def

$(STAMPS)/final.sig: $(LAYOUT)/$(FINAL_FROM).odb FORCE
	$(call sign,$< flow/final.tcl $(LAYOUT_INPUTS),$(PNR_RUN) threads $(THREADS))

$(LAYOUT)/final.def: $(STAMPS)/final.sig
	$(call timed,6_final,DB_IN=$(LAYOUT)/$(FINAL_FROM).odb DEF_OUT=$@ NETLIST_OUT=$(LAYOUT)/final.v \
	    SPEF_OUT=$(LAYOUT)/final.spef $(PNR_RUN) flow/final.tcl)

# GDS, merged from the DEF and the cells' layouts by KLayout
SC_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS := $(foreach macro,$(MACROS),$(call view,gds/$(macro).gds))
PYTHON_EXE ?= python3
gds: $(LAYOUT)/final.gds

$(LAYOUT)/final.gds: $(LAYOUT)/final.def scripts/def2gds.py $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(SC_GDS) $(MACRO_GDS)
	$(call timed,gds,$(PYTHON_EXE) scripts/def2gds.py --def $< \
	    $(foreach lef,$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS),--lef $(lef)) \
	    $(foreach gds,$(SC_GDS) $(MACRO_GDS),--gds $(gds)) \
	    --map $(PLATFORM_DIR)/sg13g2.map --lyt $(PLATFORM_DIR)/sg13g2.lyt --out $@)

# Sign-off feed points at the crossings of the top's TopMetal2 straps, 100 um apart for each net (integration notes)
TOP_STRAP_PITCH := 100
TOP_STRAP_OFFSET := 25
signoff/power_sources.toml: $(LAYOUT)/final.def scripts/power_sources.py
	python3 scripts/power_sources.py $< --out $@ --pitch $(TOP_STRAP_PITCH) --offset $(TOP_STRAP_OFFSET)

# Clock tree insertion, skew and port registers, on the sign-off extraction once there is one
SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)
SIGNOFF_SPEF = $(if $(wildcard $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef), \
    SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef SPEF_FAST=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef)
CLOCK_DB ?= $(LAYOUT)/$(CLOCK_FROM).odb
clock-report: $(CLOCK_DB)
	$(call timed,clock_report,DB_IN=$< CLOCK_REPORT=$(REPORTS)/clock.rpt $(SIGNOFF_SPEF) $(PNR_RUN) \
	    scripts/clock_report.tcl)

# Setup slack kept at the decide stage and control-point select for the near-parallel ECO, on the sign-off extraction
# The floor has a name of its own, since RESERVE_NS is an input of every stage from synthesis on.
RESERVE_DB ?= $(LAYOUT)/$(FINAL_FROM).odb
RESERVE_FLOOR_NS ?= $(RESERVE_NS)
reserve-report: $(RESERVE_DB)
	$(call timed,reserve_report,DB_IN=$< RESERVE_REPORT=$(REPORTS)/reserve.rpt RESERVE_FLOOR_NS=$(RESERVE_FLOOR_NS) \
	    $(SIGNOFF_SPEF) $(PNR_RUN) \
	    scripts/reserve_report.tcl)

# Placed cell area, density in the rows outside the channels and wirelength, for floorplan trials
FIGURES_DB ?= $(LAYOUT)/3_place.odb
layout-figures: $(FIGURES_DB)
	$(call timed,layout_figures,DB_IN=$< $(PNR_RUN) scripts/layout_figures.tcl)

# Starting utilization and the outline that its targets give
utilization: $(LAYOUT)/2_1_floorplan.odb
	$(call timed,utilization,DB_IN=$< UTILIZATION_REPORT=$(REPORTS)/2_1_floorplan_utilization.rpt $(PNR_RUN) \
	    scripts/utilization.tcl)

# Scan chains of a netlist, traced and then shifted in simulation from X
SCAN_NETLIST ?= $(LAYOUT)/final.v
SCAN_DIR := $(BUILD)/scan
SCAN_SEED ?= 1
SCAN_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v) \
               $(addprefix $(SRAM_DIR)/verilog/,$(addsuffix .v,$(MACROS)) \
                 RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
scan: $(SCAN_NETLIST) scripts/scan_chains.py tb/scan_shift_tb.sv
	@mkdir -p $(SCAN_DIR)
	$(call timed,scan_chains,python3 scripts/scan_chains.py $< --out $(SCAN_DIR)/chains.txt \
	    --include $(SCAN_DIR)/scan_lengths.svh)
	$(call timed,scan_shift,$(SCAN_SIM_RUN))

# Reset of the RTL from an unknown state, in four-state simulation
reset-x: $(RTL_FILES) tb/reset_x_tb.sv
	$(call timed,reset_x,$(RESET_X_SIM_RUN))

# Sign-off of the three steppings, A, B and C in turn, each by the sign-off command and the project's own checks of
# what the command does not measure. Every check runs, whatever the ones before it gave. SIGNOFF_FLAGS=--release
# gives a release run. A whole run takes up to 31 GB at six cores, so runs go one at a time.
SIGNOFF_JOBS ?= 6
signoff:
	@status=0; \
	$(MAKE) --no-print-directory a-signoff || status=1; \
	$(MAKE) --no-print-directory b-signoff || status=1; \
	$(MAKE) --no-print-directory c-signoff || status=1; \
	$(MAKE) --no-print-directory d-signoff || status=1; \
	exit $$status

a-signoff: $(LAYOUT)/final.gds signoff/power_sources.toml
	@mkdir -p $(LOGS); status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(LOGS)/signoff.log || status=1; \
	for check in clock-report reserve-report utilization scan reset-x; do \
	    $(MAKE) --no-print-directory $$check CLOCK_FROM=5_3_eco || { echo "make: $$check failed"; status=1; }; \
	done; exit $$status

# Hand-off views of the three steppings, each from its layout folder, the database that its final views came from,
# and the sign-off run that judged it
handoff:
	@$(MAKE) --no-print-directory handoff-views STEPPING=A
	@$(MAKE) --no-print-directory handoff-views STEPPING=B STEPPING_LAYOUT=$(B_LAYOUT) \
	    STEPPING_DB=$(B_LAYOUT)/6_4_eco2_timing.odb STEPPING_SIGNOFF=$(BUILD)/signoff/$(DESIGN)-b
	@$(MAKE) --no-print-directory handoff-views STEPPING=C STEPPING_LAYOUT=$(BUILD)/c/layout \
	    STEPPING_DB=$(BUILD)/c/layout/$(FINAL_FROM).odb STEPPING_SIGNOFF=$(BUILD)/signoff/$(DESIGN)-c
	@$(MAKE) --no-print-directory handoff-views STEPPING=D STEPPING_LAYOUT=$(BUILD)/d/layout \
	    STEPPING_DB=$(BUILD)/d/layout/$(FINAL_FROM).odb STEPPING_SIGNOFF=$(BUILD)/signoff/$(DESIGN)-d \
	    FLOORPLAN_PLAN=flow/plan_d.tcl

STEPPING ?= A
STEPPING_LAYOUT ?= $(LAYOUT)
STEPPING_DB ?= $(STEPPING_LAYOUT)/$(FINAL_FROM).odb
STEPPING_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF := $(BUILD)/handoff/$(STEPPING)
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(foreach macro,$(MACROS),$(call view,lib/$(macro)_typ_1p20V_25C.lib))
corner_libs = $(if $(filter slow%,$(1)),$(SLOW_LIBS),$(if $(filter typ%,$(1)),$(TYP_LIBS),$(FAST_LIBS)))
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_PIN_ORDER := $(HANDOFF)/$(DESIGN)_pin_order.tcl
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).lef $(HANDOFF_SPEFS) \
                 $(HANDOFF_LIBS) $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc $(HANDOFF_PIN_ORDER)
HANDOFF_RUN = DB_IN=$(STEPPING_DB) $(PNR_RUN) flow/handoff.tcl
handoff-views: $(HANDOFF)/check_views.log

$(HANDOFF)/$(DESIGN).gds: $(STEPPING_LAYOUT)/final.gds
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF)/$(DESIGN).v: $(STEPPING_LAYOUT)/final.v
	@mkdir -p $(@D) && cp $< $@

# The pin order of the stepping's outline, as its floorplan placed the pins
$(HANDOFF_PIN_ORDER): $(PLAN_FILES)
	@mkdir -p $(@D) && cp $(lastword $(PLAN_FILES)) $@

$(HANDOFF)/$(DESIGN).lef: $(STEPPING_DB) flow/handoff.tcl
	@mkdir -p $(@D)
	$(call timed,handoff_$(STEPPING)_abstract,HANDOFF_STEP=abstract LEF_OUT=$@ $(HANDOFF_RUN))

# The views take sign-off's parasitics, and only from a run that judged this very DEF. The router's own extraction
# reads 2.5% more capacitance than sign-off's.
$(HANDOFF_SPEFS) &: $(STEPPING_LAYOUT)/final.def $(STEPPING_SIGNOFF)/report.json
	@mkdir -p $(HANDOFF)
	@hash=$$(sha256sum < $(STEPPING_LAYOUT)/final.def | cut -d' ' -f1); grep -q "$$hash" $(STEPPING_SIGNOFF)/report.json || \
	    { echo "make: $(STEPPING_SIGNOFF) did not judge $(STEPPING_LAYOUT)/final.def; run the sign-off on it first"; exit 1; }
	$(foreach corner,$(HANDOFF_CORNERS),cp $(STEPPING_SIGNOFF)/parasitics/$(corner).spef $(HANDOFF)/$(DESIGN)_$(corner).spef &&) true

# Timing model of each corner, written in a session of its own from the functional mode without port drivers
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN)_%.spef $(STEPPING_DB) flow/handoff.tcl $(SDC_FILES)
	$(call timed,handoff_$(STEPPING)_$*,HANDOFF_STEP=model CORNER=$* CORNER_LIBS="$(call corner_libs,$*)" \
	    SPEF_IN=$< SDC_FILE=$(SDC_FUNC) LIBERTY_OUT=$@ $(HANDOFF_RUN))
	$(call no_sdc_faults,handoff_$(STEPPING)_$*,$(PNR_SDC_FAULTS))

# Constraints of each mode as the timer read them at the flow's corners
$(HANDOFF)/$(DESIGN)_%.sdc: constraints/%.sdc $(HANDOFF_SPEFS) $(STEPPING_DB) flow/handoff.tcl $(SDC_FILES)
	$(call timed,handoff_$(STEPPING)_$*_sdc,HANDOFF_STEP=sdc SDC_FILE=$< SDC_OUT=$@ \
	    SPEF_SLOW=$(HANDOFF)/$(DESIGN)_slow_1p08V_125C.spef SPEF_FAST=$(HANDOFF)/$(DESIGN)_fast_1p32V_m40C.spef \
	    $(HANDOFF_RUN))
	$(call no_sdc_faults,handoff_$(STEPPING)_$*_sdc,$(PNR_SDC_FAULTS))

# Views held to the layout: the abstract against the DEF, then at each corner the block measured and the model
# timed as a top does
define check_corner
$(call timed,handoff_$(STEPPING)_check_$(1)_block,CORNER=$(1) CORNER_LIBS="$(call corner_libs,$(1))" \
    DB_IN=$(STEPPING_DB) SPEF_IN=$(HANDOFF)/$(DESIGN)_$(1).spef SDC_FILE=$(SDC_FUNC) ARCS_OUT=$(HANDOFF)/check/$(1).arcs \
    $(PNR_RUN) scripts/check_views.tcl)
$(call timed,handoff_$(STEPPING)_check_$(1)_model,CORNER=$(1) LIBERTY_IN=$(HANDOFF)/$(DESIGN)_$(1).lib \
    ARCS_IN=$(HANDOFF)/check/$(1).arcs $(PNR_RUN) scripts/check_views.tcl)

endef
$(HANDOFF)/check_views.log: $(HANDOFF_VIEWS) $(STEPPING_LAYOUT)/final.def scripts/check_views.tcl
	@mkdir -p $(HANDOFF)/check
	$(call timed,handoff_$(STEPPING)_check_abstract,LEF_IN=$(HANDOFF)/$(DESIGN).lef DEF_IN=$(STEPPING_LAYOUT)/final.def \
	    $(PNR_RUN) scripts/check_views.tcl)
	$(foreach corner,$(HANDOFF_CORNERS),$(call check_corner,$(corner)))
	@grep -h '^check_views:' $(LOGS)/handoff_$(STEPPING)_check_abstract.log \
	    $(foreach corner,$(HANDOFF_CORNERS),$(LOGS)/handoff_$(STEPPING)_check_$(corner)_block.log \
	    $(LOGS)/handoff_$(STEPPING)_check_$(corner)_model.log) > $@

# Floorplan and scan targets held against the placed design
check-floorplan: $(LAYOUT)/3_place.odb
	$(call timed,check_floorplan,DB_IN=$< $(PNR_RUN) scripts/check_floorplan.tcl)

# Synthesis through global placement, as CI runs it
flow-ci: place check-floorplan

# Constraints and taps of the placed design, by the sign-off command
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
early: $(LAYOUT)/3_place.def
	$(call timed,early,signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff/$(DESIGN).early)

# Equivalence of the placed netlist with the RTL, scan held off
EQ_DIR := $(BUILD)/equiv
equiv: $(LAYOUT)/3_place.odb
	$(call EQUIV_RECIPE,$<,$(RTL_FILES),$(SYNTH_DIR),$(EQ_DIR))

# Equivalence of any database with any RTL, for an ECO: EQ_DB, EQ_RTL, EQ_SYNTH (synthesis of that RTL) and EQ_OUT
# Routed netlist against the placed one, which make equiv proves against the RTL
equiv-routed: $(LAYOUT)/3_place.odb $(LAYOUT)/5_3_eco.odb
	$(call EQUIV_NETLISTS_RECIPE,$(LAYOUT)/3_place.odb,,$(LAYOUT)/5_3_eco.odb,$(BUILD)/equiv_routed)

equiv-check:
	@test -n "$(EQ_DB)" -a -n "$(EQ_RTL)" -a -n "$(EQ_SYNTH)" -a -n "$(EQ_OUT)" || { echo "make: give EQ_DB, EQ_RTL, EQ_SYNTH and EQ_OUT"; exit 1; }
	$(call EQUIV_RECIPE,$(EQ_DB),$(EQ_RTL),$(EQ_SYNTH),$(EQ_OUT))

# B stepping: each ECO's patch applied to a copy of the frozen sources, ECO 2 on top of ECO 1, and each ECO a stage
# on the routed database before it
B := $(BUILD)/b
B_LAYOUT := $(B)/layout
B_REPORTS := $(B)/reports
ECO1_PATCH := eco/eco1_near_parallel.patch
ECO2_PATCH := eco/eco2_depth_overflow.patch
B1_RTL := $(patsubst rtl/%,$(B)/eco1/rtl/%,$(RTL_FILES))
B2_RTL := $(patsubst rtl/%,$(B)/eco2/rtl/%,$(RTL_FILES))
TB_FILES := $(wildcard tb/*.sv tb/*.svh)

b-sources: $(B)/eco2/applied

$(B)/eco1/applied: $(RTL_FILES) $(TB_FILES) $(ECO1_PATCH)
	@rm -rf $(B)/eco1 && mkdir -p $(B)/eco1 && cp -r rtl tb $(B)/eco1/
	patch -p1 -s -d $(B)/eco1 < $(ECO1_PATCH)
	@touch $@

$(B)/eco2/applied: $(B)/eco1/applied $(ECO2_PATCH)
	@rm -rf $(B)/eco2 && mkdir -p $(B)/eco2 && cp -r $(B)/eco1/rtl $(B)/eco1/tb $(B)/eco2/
	patch -p1 -s -d $(B)/eco2 < $(ECO2_PATCH)
	@touch $@

# Synthesis of each patched RTL, the reference of its ECO's equivalence and sign-off's files.synth
$(B)/eco1/synth/$(DESIGN).synth.v: $(B)/eco1/applied FORCE
	@$(MAKE) --no-print-directory synth BUILD=$(B)/eco1 RTL_FILES="$(B1_RTL)"

$(B)/eco2/synth/$(DESIGN).synth.v: $(B)/eco2/applied FORCE
	@$(MAKE) --no-print-directory synth BUILD=$(B)/eco2 RTL_FILES="$(B2_RTL)"

b-synth: $(B)/eco1/synth/$(DESIGN).synth.v $(B)/eco2/synth/$(DESIGN).synth.v

# ECO 1 on the A stepping's routed database: the patch, incremental routing, the timing ECO in func and then in shift,
# where ring_clk and clk are one clock and a new path between them needs hold repair, and the final views
eco1: $(B_LAYOUT)/eco1_final.def

$(STAMPS)/eco1.sig: $(LAYOUT)/5_3_eco.odb FORCE
	$(call sign,$< flow/eco.tcl eco/eco1.tcl $(LAYOUT_INPUTS),$(PNR_RUN) threads $(THREADS))

$(B_LAYOUT)/6_1_eco1.odb: $(STAMPS)/eco1.sig
	@mkdir -p $(B_LAYOUT) $(B_REPORTS)
	$(call timed,6_1_eco1,DB_IN=$(LAYOUT)/5_3_eco.odb ECO_PATCH=eco/eco1.tcl ECO_STAGE=6_1_eco1 DB_OUT=$@ \
	    DEF_OUT=$(@:.odb=.def) REPORTS_DIR=$(B_REPORTS) $(PNR_RUN) flow/eco.tcl)

$(STAMPS)/eco1_timing.sig: $(B_LAYOUT)/6_1_eco1.odb FORCE
	$(call sign,$< flow/timing_eco.tcl $(LAYOUT_INPUTS),$(PNR_RUN) threads $(THREADS))

$(B_LAYOUT)/6_2_eco1_timing.odb: $(STAMPS)/eco1_timing.sig
	$(call timed,6_2_eco1_timing,DB_IN=$(B_LAYOUT)/6_1_eco1.odb DB_OUT=$(@:.odb=_func.odb) \
	    DEF_OUT=$(@:.odb=_func.def) REPORTS_DIR=$(B_REPORTS) $(PNR_RUN) flow/timing_eco.tcl)
	$(call timed,6_2_eco1_timing_shift,DB_IN=$(@:.odb=_func.odb) DB_OUT=$@ DEF_OUT=$(@:.odb=.def) \
	    SDC_FILE=$(SDC_SHIFT) REPORTS_DIR=$(B_REPORTS) $(PNR_RUN) flow/timing_eco.tcl)

$(B_LAYOUT)/eco1_final.def: $(B_LAYOUT)/6_2_eco1_timing.odb flow/final.tcl
	@mkdir -p $(B_REPORTS)/eco1
	$(call timed,6_2_eco1_final,DB_IN=$< DEF_OUT=$@ NETLIST_OUT=$(B_LAYOUT)/eco1_final.v \
	    SPEF_OUT=$(B_LAYOUT)/eco1_final.spef REPORTS_DIR=$(B_REPORTS)/eco1 $(PNR_RUN) flow/final.tcl)

# ECO 2 on the database after ECO 1
eco2: $(B_LAYOUT)/final.def

$(STAMPS)/eco2.sig: $(B_LAYOUT)/6_2_eco1_timing.odb FORCE
	$(call sign,$< flow/eco.tcl eco/eco2.tcl $(LAYOUT_INPUTS),$(PNR_RUN) threads $(THREADS))

$(B_LAYOUT)/6_3_eco2.odb: $(STAMPS)/eco2.sig
	$(call timed,6_3_eco2,DB_IN=$(B_LAYOUT)/6_2_eco1_timing.odb ECO_PATCH=eco/eco2.tcl ECO_STAGE=6_3_eco2 DB_OUT=$@ \
	    DEF_OUT=$(@:.odb=.def) REPORTS_DIR=$(B_REPORTS) $(PNR_RUN) flow/eco.tcl)

$(STAMPS)/eco2_timing.sig: $(B_LAYOUT)/6_3_eco2.odb FORCE
	$(call sign,$< flow/timing_eco.tcl $(LAYOUT_INPUTS),$(PNR_RUN) threads $(THREADS))

$(B_LAYOUT)/6_4_eco2_timing.odb: $(STAMPS)/eco2_timing.sig
	$(call timed,6_4_eco2_timing,DB_IN=$(B_LAYOUT)/6_3_eco2.odb DB_OUT=$(@:.odb=_func.odb) \
	    DEF_OUT=$(@:.odb=_func.def) REPORTS_DIR=$(B_REPORTS) $(PNR_RUN) flow/timing_eco.tcl)
	$(call timed,6_4_eco2_timing_shift,DB_IN=$(@:.odb=_func.odb) DB_OUT=$@ DEF_OUT=$(@:.odb=.def) \
	    SDC_FILE=$(SDC_SHIFT) REPORTS_DIR=$(B_REPORTS) $(PNR_RUN) flow/timing_eco.tcl)

$(B_LAYOUT)/final.def: $(B_LAYOUT)/6_4_eco2_timing.odb flow/final.tcl
	$(call timed,6_4_eco2_final,DB_IN=$< DEF_OUT=$@ NETLIST_OUT=$(B_LAYOUT)/final.v SPEF_OUT=$(B_LAYOUT)/final.spef \
	    REPORTS_DIR=$(B_REPORTS) $(PNR_RUN) flow/final.tcl)

b-gds: $(B_LAYOUT)/final.gds

$(B_LAYOUT)/final.gds: $(B_LAYOUT)/final.def scripts/def2gds.py $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(SC_GDS) $(MACRO_GDS)
	$(call timed,b_gds,$(PYTHON_EXE) scripts/def2gds.py --def $< \
	    $(foreach lef,$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS),--lef $(lef)) \
	    $(foreach gds,$(SC_GDS) $(MACRO_GDS),--gds $(gds)) \
	    --map $(PLATFORM_DIR)/sg13g2.map --lyt $(PLATFORM_DIR)/sg13g2.lyt --out $@)

# Equivalence of each ECO in two proofs: its patches on the placed A database against its patched RTL, then its
# routed netlist against that patched placed netlist. The checker does not decide the RTL against a routed netlist
# within its budget, because of the clock gate copies that the tree stage makes.
equiv-eco1: $(LAYOUT)/3_place.odb $(B_LAYOUT)/6_2_eco1_timing.odb $(B)/eco1/synth/$(DESIGN).synth.v
	$(call EQUIV_RECIPE,$(LAYOUT)/3_place.odb,$(B1_RTL),$(B)/eco1/synth,$(B)/equiv_eco1,eco/eco1.tcl)
	$(call EQUIV_NETLISTS_RECIPE,$(LAYOUT)/3_place.odb,eco/eco1.tcl,$(B_LAYOUT)/6_2_eco1_timing.odb,$(B)/equiv_eco1_routed)

ECO_SCRIPTS := eco/eco1.tcl eco/eco2.tcl
equiv-eco2: $(LAYOUT)/3_place.odb $(B_LAYOUT)/6_4_eco2_timing.odb $(B)/eco2/synth/$(DESIGN).synth.v
	$(call EQUIV_RECIPE,$(LAYOUT)/3_place.odb,$(B2_RTL),$(B)/eco2/synth,$(B)/equiv_eco2,$(ECO_SCRIPTS))
	$(call EQUIV_NETLISTS_RECIPE,$(LAYOUT)/3_place.odb,$(ECO_SCRIPTS),$(B_LAYOUT)/6_4_eco2_timing.odb,$(B)/equiv_eco2_routed)

# Layout pictures of the placed and the routed design, and of the placed design by unit
picture: $(REPORTS)/3_place.png $(REPORTS)/final.png $(REPORTS)/3_place_units.png

$(REPORTS)/3_place.png: $(LAYOUT)/3_place.odb flow/picture.tcl
	$(call timed,picture,DEF_IN=$(LAYOUT)/3_place.def IMAGE_OUT=$@ $(VIEWER_RUN) flow/picture.tcl)

$(REPORTS)/final.png: $(LAYOUT)/final.def flow/picture.tcl
	$(call timed,picture_final,DEF_IN=$< IMAGE_OUT=$@ $(VIEWER_RUN) flow/picture.tcl)

# Units in colour on the placed cells, with the clock trunk and H-tree taken from the routed design, in full size and
# about 600 px wide
$(REPORTS)/3_place_units.png: $(LAYOUT)/3_place.odb $(LAYOUT)/final.def scripts/unit_picture.py
	$(call timed,picture_units,$(PYTHON_EXE) scripts/unit_picture.py --def $(LAYOUT)/3_place.def \
	    --clock-def $(LAYOUT)/final.def $(foreach lef,$(SC_LEF) $(MACRO_LEFS),--lef $(lef)) \
	    --out $@ --small-out $(@:.png=_small.png))

# Units in colour on the placed cells with the global router's gcells over capacity marked, for floorplan trials
$(REPORTS)/5_1_grt_congestion.png: $(LAYOUT)/5_1_grt.odb scripts/unit_picture.py
	$(call timed,picture_congestion,$(PYTHON_EXE) scripts/unit_picture.py --def $(LAYOUT)/5_1_grt_func.def \
	    --congestion $(REPORTS)/5_1_grt_congestion.rpt $(foreach lef,$(SC_LEF) $(MACRO_LEFS),--lef $(lef)) \
	    --out $@ --width 1200)

# Macros and power grid of a stepping's DEF against the A stepping's
FROZEN_REFERENCE ?= $(LAYOUT)/final.def
FROZEN_DEF ?= $(B_LAYOUT)/final.def
.PHONY: check-frozen
check-frozen:
	$(call timed,check_frozen,$(PYTHON_EXE) scripts/check_frozen.py --reference $(FROZEN_REFERENCE) \
	    --def $(FROZEN_DEF) $(addprefix --macro ,$(MACROS)))

# Sign-off of the B stepping: the whole configuration on the layout after both ECOs, with ECO 2's own counts against
# the layout after ECO 1, then ECO 1's own counts and proof against the A stepping's layout. The own checks follow on
# the B databases, netlist and RTL. B keeps A's floorplan, so its starting utilization is A's. ECO 1 spends the
# decide-stage reserve, which the plan keeps in the A stepping alone, so in B the stage must only meet timing.
B_SIGNOFF_CONFIG := signoff/stroker_b.toml
B_SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)-b
B1_SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)-b1
B1_VARS := -D variant=b1 -D start=$(LAYOUT)/final.def -D layout=eco1_final -D eco=eco1 \
    -D 'new_flops=u_loop.u_direction.length_code*' -D 'new_stage_flops=u_loop.u_normal.u_length_1*' \
    -D 'new_flag=u_loop.u_normal.keep_start_14*'
B_RESERVE_NS := 0.0
B_OWN_CHECKS := \
    "check-frozen FROZEN_DEF=$(B_LAYOUT)/eco1_final.def" \
    "check-frozen FROZEN_DEF=$(B_LAYOUT)/final.def" \
    "clock-report CLOCK_DB=$(B_LAYOUT)/6_4_eco2_timing.odb REPORTS=$(B_REPORTS) SIGNOFF_OUT=$(B_SIGNOFF_OUT)" \
    "reserve-report RESERVE_DB=$(B_LAYOUT)/6_4_eco2_timing.odb RESERVE_FLOOR_NS=$(B_RESERVE_NS) REPORTS=$(B_REPORTS) \
        SIGNOFF_OUT=$(B_SIGNOFF_OUT)" \
    "utilization" \
    "scan SCAN_NETLIST=$(B_LAYOUT)/final.v SCAN_DIR=$(B)/scan" \
    "reset-x RTL_FILES=\"$(B2_RTL)\""
b-signoff: $(B_LAYOUT)/final.gds $(B_LAYOUT)/eco1_final.def b-synth
	@mkdir -p $(LOGS); status=0; \
	signoff run $(B_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(B_SIGNOFF_OUT) 2>&1 | tee $(LOGS)/signoff_b.log || status=1; \
	signoff run $(B_SIGNOFF_CONFIG) $(B1_VARS) -j $(SIGNOFF_JOBS) --only equiv,frozen \
	    --out $(B1_SIGNOFF_OUT) 2>&1 | tee $(LOGS)/signoff_b1.log || status=1; \
	for check in $(B_OWN_CHECKS); do \
	    eval $(MAKE) --no-print-directory $$check || { echo "make: $$check failed"; status=1; }; \
	done; exit $$status

# C stepping: a respin with both ECOs in its RTL and the hand-off buffer, built from the floorplan up in a folder of
# its own. Its sources are the B stepping's patched copies with the C patch applied on top, so make's A and B builds
# stay as they are.
C := $(BUILD)/c
C_SOURCES := $(C)/src
C_RTL_PATCH := stepping_c/handoff_rtl.patch
C_TB_PATCH := stepping_c/handoff_tb.patch
C_RTL := $(C_SOURCES)/rtl/fit_handoff.sv $(patsubst rtl/%,$(C_SOURCES)/rtl/%,$(RTL_FILES))
C_LAYOUT := $(C)/layout
C_SIGNOFF_CONFIG := signoff/stroker_c.toml
C_SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)-c
C_RESERVE_NS := 0.5
# The three-entry netlist's tree ended its latest register 0.550 ns after the earliest macro clock pin on the
# router's estimate and 0.619 ns at sign-off (run c8), so the C stepping's timing ECO stage holds it to 0.50 ns.
C_CLOCK_LATE_BUDGET := 0.50
C_MAKE = $(MAKE) --no-print-directory BUILD=$(C) RTL_FILES="$(C_RTL)" CLOCK_LATE_BUDGET=$(C_CLOCK_LATE_BUDGET) \
    CLOCK_MACRO_DELAY=1

.PHONY: c-sources c-synth c-place c-gds c-picture c-signoff
c-sources: $(C_SOURCES)/applied

$(C_SOURCES)/applied: $(B)/eco2/applied $(C_RTL_PATCH) $(wildcard $(C_TB_PATCH))
	@rm -rf $(C_SOURCES) && mkdir -p $(C_SOURCES) && cp -r $(B)/eco2/rtl $(B)/eco2/tb $(C_SOURCES)/
	patch -p1 -s -d $(C_SOURCES) < $(C_RTL_PATCH)
	$(if $(wildcard $(C_TB_PATCH)),patch -p1 -s -d $(C_SOURCES) < $(C_TB_PATCH))
	@touch $@

c-synth: c-sources
	@$(C_MAKE) synth

c-place: c-sources
	@$(C_MAKE) place check-floorplan

c-gds: c-sources
	@$(C_MAKE) gds

c-picture: c-gds
	@$(C_MAKE) picture

# Sign-off of the C stepping: the whole configuration on its own layout, then the project's own checks on its
# databases, netlist and RTL, and its macros and grid against the A stepping's. Each check stands in single quotes,
# because C_MAKE holds the RTL list in double quotes.
C_OWN_CHECKS := \
    'check-frozen FROZEN_DEF=$(C_LAYOUT)/final.def' \
    '$(C_MAKE) clock-report CLOCK_FROM=5_3_eco SIGNOFF_OUT=$(C_SIGNOFF_OUT)' \
    '$(C_MAKE) reserve-report RESERVE_FLOOR_NS=$(C_RESERVE_NS) SIGNOFF_OUT=$(C_SIGNOFF_OUT)' \
    '$(C_MAKE) utilization' \
    '$(C_MAKE) check-floorplan' \
    '$(C_MAKE) scan' \
    '$(C_MAKE) reset-x' \
    '$(MAKE) --no-print-directory c-workload-sweep'
c-signoff: c-gds
	@mkdir -p $(LOGS); status=0; \
	signoff run $(C_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(C_SIGNOFF_OUT) 2>&1 | tee $(LOGS)/signoff_c.log || status=1; \
	for check in $(C_OWN_CHECKS); do \
	    case "$$check" in check-frozen*) check="$(MAKE) --no-print-directory $$check";; esac; \
	    eval $$check || { echo "make: $$check failed"; status=1; }; \
	done; exit $$status

# The workload from every start slot of the loop, on the bench that the C sign-off run built. The sign-off run's
# workload takes one slot of each group of slots that give the same run, and this run takes all 28. The bench fails
# if a slot gives a ratio under 0.95 or a lower figure than the slots of the sign-off run.
C_BENCH ?= $(C_SIGNOFF_OUT)/bench/obj/bench
.PHONY: c-workload-sweep
c-workload-sweep:
	@test -x $(C_BENCH) || { echo "make: $(C_BENCH) is missing; run the C sign-off's bench check first"; exit 1; }
	$(call timed,c_workload_sweep,$(C_BENCH) +test=workload +start_slots=all +period_ns=7.14)
	@! grep -E 'ERROR|%Error|BENCH FAIL' $(LOGS)/c_workload_sweep.log > /dev/null && \
	    grep -qx 'BENCH PASS' $(LOGS)/c_workload_sweep.log || \
	    { echo "make: the workload sweep failed"; exit 1; }

# D derivative: the C stepping's synthesized netlist in the compact outline of flow/plan_d.tcl, built from the
# floorplan up in a folder of its own. Its RTL, constraints and testbench are C's.
D := $(BUILD)/d
D_LAYOUT := $(D)/layout
D_SIGNOFF_CONFIG := signoff/stroker_d.toml
D_SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)-d
# The routed netlist is proved against the placed one with the registers paired by name, since a search of a
# relation between them from the reset ran out of time on D (run v1).
D_MAKE = $(MAKE) --no-print-directory BUILD=$(D) RTL_FILES="$(C_RTL)" SYNTH_DIR=$(C)/synth SYNTH_TAKEN=1 CLOCK_MACRO_DELAY=1 \
    PORT_BUFFER_LOADS=1 \
    FLOORPLAN_PLAN=flow/plan_d.tcl EQUIV_NETLISTS_REGISTERS=paired

.PHONY: d-place d-flow-ci d-early d-grt d-route d-gds d-equiv d-equiv-routed d-picture d-signoff
d-place: c-synth
	@$(D_MAKE) place

d-flow-ci: c-synth
	@$(D_MAKE) place check-floorplan

d-early: d-place
	@$(D_MAKE) early SIGNOFF_CONFIG=$(D_SIGNOFF_CONFIG)

d-grt: c-synth
	@$(D_MAKE) grt

d-route: c-synth
	@$(D_MAKE) route

d-gds: c-synth
	@$(D_MAKE) gds

d-equiv: d-place
	@$(D_MAKE) equiv

d-equiv-routed: d-gds
	@$(D_MAKE) equiv-routed

d-picture: d-gds
	@$(D_MAKE) picture

signoff/power_sources_d.toml: d-gds scripts/power_sources.py
	python3 scripts/power_sources.py $(D_LAYOUT)/final.def --out $@ --pitch $(TOP_STRAP_PITCH) --offset $(TOP_STRAP_OFFSET)

# Sign-off of the D derivative: the whole configuration on its layout, then the project's own checks on its
# databases, netlists and C's RTL, with C's decide reserve. Each check stands in single quotes, because D_MAKE holds
# the RTL list in double quotes.
D_OWN_CHECKS := \
    '$(D_MAKE) clock-report CLOCK_FROM=5_3_eco SIGNOFF_OUT=$(D_SIGNOFF_OUT)' \
    '$(D_MAKE) reserve-report RESERVE_FLOOR_NS=$(C_RESERVE_NS) SIGNOFF_OUT=$(D_SIGNOFF_OUT)' \
    '$(D_MAKE) utilization' \
    '$(D_MAKE) check-floorplan' \
    '$(D_MAKE) scan' \
    '$(D_MAKE) reset-x' \
    '$(D_MAKE) equiv' \
    '$(D_MAKE) equiv-routed'
d-signoff: d-gds signoff/power_sources_d.toml
	@mkdir -p $(LOGS); status=0; \
	signoff run $(D_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(D_SIGNOFF_OUT) 2>&1 | tee $(LOGS)/signoff_d.log || status=1; \
	$(MAKE) --no-print-directory d-own-checks || status=1; \
	exit $$status

# The project's own checks of D alone, on the sign-off run's parasitics where it has them
.PHONY: d-own-checks
d-own-checks: d-gds
	@status=0; \
	for check in $(D_OWN_CHECKS); do \
	    eval $$check || { echo "make: $$check failed"; status=1; }; \
	done; exit $$status

# The kit's extra DRC rules on each stepping's GDS. The committed configuration keeps them off, as a release of this
# size does, so make writes a copy with them on under build/ and runs the DRC check alone from it.
EXTRA_DRC := $(BUILD)/drc_extra
# The extra rules of one stepping ran past 180 minutes at two cores with the other stepping beside it (run d2), so the
# copy also raises the command's patience, which multiplies its time-outs. One run took 9,540 s alone at four cores
# (run d1), and each patience step adds 60 minutes, so 6 allows 21,600 s, 2.3 times d1, for three runs side by side.
EXTRA_DRC_JOBS ?= 4
EXTRA_DRC_PATIENCE ?= 6
define extra_drc_config
@mkdir -p $(EXTRA_DRC)
@sed -e 's/^extra_rules = false$$/extra_rules = true/' -e '/^design = /a patience = $(EXTRA_DRC_PATIENCE)' $(1) > $(2)
@grep -qx 'extra_rules = true' $(2) || { echo "make: $(1) has no extra_rules line to turn on"; exit 1; }
endef

.PHONY: drc-extra drc-extra-a drc-extra-b drc-extra-c drc-extra-d
drc-extra: drc-extra-a drc-extra-b drc-extra-c drc-extra-d

drc-extra-a: $(LAYOUT)/final.gds
	$(call extra_drc_config,$(SIGNOFF_CONFIG),$(EXTRA_DRC)/$(DESIGN).toml)
	$(call timed,drc_extra_a,signoff run $(EXTRA_DRC)/$(DESIGN).toml --only drc -j $(EXTRA_DRC_JOBS) \
	    --out $(BUILD)/signoff/$(DESIGN).drc_extra)

drc-extra-b: $(B_LAYOUT)/final.gds
	$(call extra_drc_config,$(B_SIGNOFF_CONFIG),$(EXTRA_DRC)/$(DESIGN)_b.toml)
	$(call timed,drc_extra_b,signoff run $(EXTRA_DRC)/$(DESIGN)_b.toml --only drc -j $(EXTRA_DRC_JOBS) \
	    --out $(BUILD)/signoff/$(DESIGN)-b.drc_extra)

drc-extra-c: c-gds
	$(call extra_drc_config,$(C_SIGNOFF_CONFIG),$(EXTRA_DRC)/$(DESIGN)_c.toml)
	$(call timed,drc_extra_c,signoff run $(EXTRA_DRC)/$(DESIGN)_c.toml --only drc -j $(EXTRA_DRC_JOBS) \
	    --out $(BUILD)/signoff/$(DESIGN)-c.drc_extra)

drc-extra-d: d-gds
	$(call extra_drc_config,$(D_SIGNOFF_CONFIG),$(EXTRA_DRC)/$(DESIGN)_d.toml)
	$(call timed,drc_extra_d,signoff run $(EXTRA_DRC)/$(DESIGN)_d.toml --only drc -j $(EXTRA_DRC_JOBS) \
	    --out $(BUILD)/signoff/$(DESIGN)-d.drc_extra)

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT) $(REPORTS) $(LOGS) $(STAMPS) $(EQ_DIR) $(BUILD)/signoff $(BUILD)/handoff
