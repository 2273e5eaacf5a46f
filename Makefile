SHELL := /bin/bash

NUM_THREADS ?= 8
export NUM_THREADS

include tools/tools.mk
include tools/equivalence.mk
include tools/checks.mk

# PLATFORM
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_ORDER := LVT RVT SLVT
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The first Vt gives the flops and the time unit.
corner_libs = $(foreach vt,$(VT_ORDER), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$1_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$1_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$1_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$1_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$1_nldm_211120.lib.gz)
export LIB_FILES_SS := $(strip $(call corner_libs,SS))
export LIB_FILES_TT := $(strip $(call corner_libs,TT))
export LIB_FILES_FF := $(strip $(call corner_libs,FF))

export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
SC_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

# The RAM ships no GDS; its cell stays empty in the merged layout.
GDS_ALLOW_EMPTY := fakeregfile_.*

RAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
RAM_LIB := $(LIB_DIR)/fakeregfile_64x64.lib

# SOURCES
export RTL_INCLUDE := rtl
COMMON_RTL := rtl/lsp_pkg.sv $(sort $(wildcard rtl/cells/*.sv))
QUAD_RTL ?= $(sort $(wildcard rtl/quad/*.sv))
TOP_RTL ?= $(QUAD_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/ram/fakeregfile_64x64.sv

CONSTRAINTS ?= constraints
sdc_file = $(CONSTRAINTS)/$1_$2.sdc
sdc_files = $(call sdc_file,$1,high) $(call sdc_file,$1,low) $(wildcard $(CONSTRAINTS)/$1_*.tcl)

QUAD := build/lsp_quad
TOP := build/lsp_top
FLOW_COMMON := flow/common.tcl tools/tools.mk tools/layout_hooks.tcl
FLOW_SETTINGS = $(TECH_LEF) $(SC_LEFS) $(LIB_FILES_SS)

# A stage reruns when the content of its inputs changes, never for a date alone:
# the stamp is rewritten only when the hash of its inputs differs.
# $(call stamp,file,inputs,settings)
define stamp
	@mkdir -p $(dir $1)
	@{ echo '$3'; sha256sum $2; } | sha256sum > $1.new
	@if cmp -s $1.new $1; then rm -f $1.new; else mv -f $1.new $1; echo "inputs of $(notdir $1) changed"; fi
endef

.PHONY: FORCE all synth-quad floorplan-quad scan-quad place-quad clock-quad eco-quad global-quad route-quad \
        final-quad gds-quad abstract-quad picture-quad route-picture-quad \
        synth-top floorplan-top scan-top place-top clock-top eco-top global-top route-top final-top gds-top \
        picture-top route-picture-top report-quad report-top equiv-quad equiv-top clean-quad clean-top \
        check-layout-quad check-layout-top layout-case-quad layout-case-top
FORCE:

.DELETE_ON_ERROR:

all: gds-quad route-picture-quad abstract-quad gds-top route-picture-top

# LEVEL RULES
# $(1) level, $(2) short name, $(3) build folder, $(4) RTL, $(5) black boxes,
# $(6) macro LEFs, $(7) macro Liberty at SS, $(8) extra inputs of synthesis,
# $(9) macro GDS
define level_rules

$(3)/synth.sha: FORCE $(8)
	$$(call stamp,$$@,$(COMMON_RTL) $(4) $(call sdc_files,$(1)) tools/synth.tcl $(8),$(1) $(5) $(SYNTH_EFFORT) $(LIB_FILES_SS) $(SC_LEFS))

$(3)/synth.v: $(3)/synth.sha
	@mkdir -p $(3)/logs $(3)/reports
	@echo "synthesis of $(1)"
	@SECONDS=0; SYNTH_TOP=$(1) SYNTH_RESULTS=$(3)/reports SYNTH_NETLIST=$$@ \
	SYNTH_RTL="$(COMMON_RTL) $(4)" SYNTH_BLACKBOXES="$(5)" \
	SYNTH_MACRO_LIBS="$(7)" SYNTH_MACRO_LEFS="$(6)" \
	SYNTH_SDC=$(call sdc_file,$(1),high) SDC_DIR=/opt/signoff SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$$(call synth_step,$(3)/logs) || { tail -20 $(3)/logs/synth.log; exit 1; }; \
	echo "synthesis of $(1): $$$$SECONDS s" | tee -a $(3)/logs/times.txt

$(2)_env = LEVEL=$(1) RESULTS=$(3) NETLIST=$(3)/synth.v MACRO_LEFS="$(6)" \
  MACRO_LIBS_SS="$(7)" MACRO_LIBS_TT="$(subst _SS,_TT,$(7))" MACRO_LIBS_FF="$(subst _SS,_FF,$(7))" \
  SDC_HIGH=$(call sdc_file,$(1),high) SDC_LOW=$(call sdc_file,$(1),low) SDC_SHIFT=$(call sdc_file,$(1),shift)

# $$(call $(2)_stage,stage,script)
$(2)_stage = mkdir -p $(3)/logs; SECONDS=0; echo "$$1 of $(1)"; \
  $$($(2)_env) STAGE=$$1 $$(call layout_step,$$2,$(3)/logs/$$1.log) || { tail -30 $(3)/logs/$$1.log; exit 1; }; \
  echo "$$1 of $(1): $$$$SECONDS s" | tee -a $(3)/logs/times.txt

# Timing of a saved stage in another mode or corner, in a session of its own.
# $$(call $(2)_report,stage,mode,corner)
$(2)_report = export REPORTED_STAGE=$$1 MODE=$$2 CORNER=$$3; $$(call $(2)_stage,$$1_$$2_$$3,flow/stage_report.tcl)

$(3)/2_floorplan.sha: FORCE $(3)/synth.v
	$$(call stamp,$$@,$(3)/synth.v flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(FLOW_COMMON) $(call sdc_files,$(1)) $(6) $(7),$(FLOW_SETTINGS))

$(3)/2_floorplan.odb: $(3)/2_floorplan.sha
	@$$(call $(2)_stage,2_floorplan,flow/$(1)/floorplan.tcl)

$(3)/2_scan.sha: FORCE $(3)/2_floorplan.odb
	$$(call stamp,$$@,$(3)/2_floorplan.def flow/$(1)/setup.tcl flow/scan.tcl $(FLOW_COMMON),$(FLOW_SETTINGS))

$(3)/2_scan.odb: $(3)/2_scan.sha
	@$$(call $(2)_stage,2_scan,flow/scan.tcl)

$(3)/3_place.sha: FORCE $(3)/2_scan.odb
	$$(call stamp,$$@,$(3)/2_scan.def flow/$(1)/setup.tcl flow/place.tcl flow/scan_chains.tcl flow/report.tcl $(FLOW_COMMON) $(call sdc_files,$(1)) $(6) $(7),$(FLOW_SETTINGS))

$(3)/3_place.odb: $(3)/3_place.sha
	@$$(call $(2)_stage,3_place,flow/place.tcl)
	@$$(call $(2)_stage,3_place_low,flow/report.tcl)

$(3)/4_cts.sha: FORCE $(3)/3_place.odb
	$$(call stamp,$$@,$(3)/3_place.def flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/scan_chains.tcl $(FLOW_COMMON) $(call sdc_files,$(1)) $(6) $(7),$(FLOW_SETTINGS))

$(3)/4_cts.odb: $(3)/4_cts.sha
	@$$(call $(2)_stage,4_cts,flow/$(1)/clock.tcl)
	@$$(call $(2)_report,4_cts,low,SS)

$(3)/4_eco.sha: FORCE $(3)/4_cts.odb
	$$(call stamp,$$@,$(3)/4_cts.def flow/$(1)/setup.tcl flow/$(1)/eco.tcl $(FLOW_COMMON) $(call sdc_files,$(1)) $(6) $(subst _SS,_FF,$(7)),$(FLOW_SETTINGS) $(LIB_FILES_FF))

$(3)/4_eco.odb: $(3)/4_eco.sha
	@export MODE=high; $$(call $(2)_stage,4_eco_high,flow/$(1)/eco.tcl)
	@export MODE=shift; $$(call $(2)_stage,4_eco_shift,flow/$(1)/eco.tcl)
	@export MODE=low; $$(call $(2)_stage,4_eco_low,flow/$(1)/eco.tcl)
	@$$(call $(2)_report,4_eco,high,SS)
	@$$(call $(2)_report,4_eco,low,SS)
	@$$(call $(2)_report,4_eco,high,FF)

$(3)/5_global.sha: FORCE $(3)/4_eco.odb
	$$(call stamp,$$@,$(3)/4_eco.def flow/$(1)/setup.tcl flow/global_route.tcl $(FLOW_COMMON) $(call sdc_files,$(1)) $(6) $(7),$(FLOW_SETTINGS))

$(3)/5_global.odb: $(3)/5_global.sha
	@$$(call $(2)_stage,5_global,flow/global_route.tcl)
	@$$(call $(2)_report,5_global,low,SS)
	@$$(call $(2)_report,5_global,high,FF)

$(3)/5_route.sha: FORCE $(3)/5_global.odb
	$$(call stamp,$$@,$(3)/5_global.def flow/$(1)/setup.tcl flow/route.tcl $(FLOW_COMMON) $(call sdc_files,$(1)) $(6) $(7),$(FLOW_SETTINGS) $(RCX_RULES))

$(3)/5_route.odb: $(3)/5_route.sha
	@$$(call $(2)_stage,5_route,flow/route.tcl)
	@$$(call $(2)_report,5_route,low,SS)
	@$$(call $(2)_report,5_route,high,FF)

$(3)/final.sha: FORCE $(3)/5_route.odb
	$$(call stamp,$$@,$(3)/5_route.def flow/$(1)/setup.tcl flow/final.tcl $(wildcard flow/$(1)/final_eco.tcl) $(wildcard flow/$(1)/final_tune.tcl) $(FLOW_COMMON) $(call sdc_files,$(1)) $(6) $(7) $(subst _SS,_FF,$(7)),$(FLOW_SETTINGS) $(LIB_FILES_FF) $(RCX_RULES))

# Hold repair at the fast corner in each mode (shift too) and fill, then the timing of
# each mode at each corner. A level with an ECO of its own runs it in high, low and
# shift in place of the low session: it mends the last hold misses, legalizes and fills.
# A level with a tuning script of its own runs it last, on the filled layout.
$(3)/final.odb: $(3)/final.sha
	@export MODE=high; $$(call $(2)_stage,final_high,flow/final.tcl)
	@export MODE=shift; $$(call $(2)_stage,final_shift,flow/final.tcl)
	@if [ ! -f flow/$(1)/final_eco.tcl ]; then export MODE=low; $$(call $(2)_stage,final_low,flow/final.tcl); fi
	@if [ -f flow/$(1)/final_eco.tcl ]; then export MODE=high; $$(call $(2)_stage,final_eco_high,flow/$(1)/final_eco.tcl); fi
	@if [ -f flow/$(1)/final_eco.tcl ]; then export MODE=low; $$(call $(2)_stage,final_eco_low,flow/$(1)/final_eco.tcl); fi
	@if [ -f flow/$(1)/final_eco.tcl ]; then export MODE=shift; $$(call $(2)_stage,final_eco_shift,flow/$(1)/final_eco.tcl); fi
	@if [ -f flow/$(1)/final_tune.tcl ]; then export MODE=high; $$(call $(2)_stage,final_tune,flow/$(1)/final_tune.tcl); fi
	@$$(call $(2)_report,final,high,SS)
	@$$(call $(2)_report,final,low,SS)
	@$$(call $(2)_report,final,high,FF)
	@$$(call $(2)_report,final,shift,FF)

# GDS of the cells, and of the blocks in $(9), merged into the routed layout.
$(3)/final.gds: $(3)/final.odb flow/gds.py $(9)
	@mkdir -p $(3)/logs; SECONDS=0; echo "6_gds of $(1)"; \
	DESIGN=$(1) DEF_FILE=$(3)/final.def GDS_OUT=$$@ KLAYOUT_TECH=$(KLAYOUT_TECH) \
	LEF_FILES="$(TECH_LEF) $(SC_LEFS) $(6)" GDS_FILES="$(SC_GDS) $(9)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" \
	$(PYTHON_EXE) flow/gds.py > $(3)/logs/6_gds.log 2>&1 || { tail -20 $(3)/logs/6_gds.log; exit 1; }; \
	echo "6_gds of $(1): $$$$SECONDS s" | tee -a $(3)/logs/times.txt

$(3)/3_place.png: $(3)/3_place.odb flow/picture.tcl
	@$$($(2)_env) STAGE=3_place $$(call picture_step,flow/picture.tcl,$(3)/logs/picture.log) || { tail -20 $(3)/logs/picture.log; exit 1; }

$(3)/final.png: $(3)/final.odb flow/picture.tcl
	@$$($(2)_env) STAGE=final $$(call picture_step,flow/picture.tcl,$(3)/logs/picture_final.log) || { tail -20 $(3)/logs/picture_final.log; exit 1; }

synth-$(2): $(3)/synth.v
floorplan-$(2): $(3)/2_floorplan.odb
scan-$(2): $(3)/2_scan.odb
place-$(2): $(3)/3_place.odb
clock-$(2): $(3)/4_cts.odb
eco-$(2): $(3)/4_eco.odb
global-$(2): $(3)/5_global.odb
route-$(2): $(3)/5_route.odb
final-$(2): $(3)/final.odb
gds-$(2): $(3)/final.gds
picture-$(2): $(3)/3_place.png
route-picture-$(2): $(3)/final.png
# Timing of a saved stage on demand: make report-quad REPORT="final high FF"
report-$(2):
	@set -- $$(REPORT); $$(call $(2)_report,$$$$1,$$$$2,$$$$3)

# Equivalence of the final netlist with the RTL
equiv-$(2): $(3)/final.odb
	@$$(call eqcheck_step,$(1),$(3),$(COMMON_RTL) $(4),$(5))

clean-$(2):
	rm -rf $(3)

endef

# QUAD
$(eval $(call level_rules,lsp_quad,quad,$(QUAD),$(QUAD_RTL),,,,))

# ABSTRACT OF THE QUAD
# One Liberty view for each corner, each written in a session of its own, from the
# routed quad. QUAD_ABSTRACT_STAGE=3_place lets the top start before the quad routes.
QUAD_ABSTRACT_STAGE ?= final
QUAD_VIEWS := $(QUAD)/lsp_quad.lef $(foreach corner,SS TT FF,$(QUAD)/lsp_quad_$(corner).lib)

$(QUAD)/abstract.sha: FORCE $(QUAD)/$(QUAD_ABSTRACT_STAGE).odb
	$(call stamp,$@,$(QUAD)/$(QUAD_ABSTRACT_STAGE).def flow/abstract.tcl $(FLOW_COMMON) $(call sdc_files,lsp_quad),$(FLOW_SETTINGS) $(LIB_FILES_TT) $(LIB_FILES_FF))

$(QUAD_VIEWS) &: $(QUAD)/abstract.sha
	@export CORNER=SS ABSTRACT_STAGE=$(QUAD_ABSTRACT_STAGE); $(call quad_stage,abstract_SS,flow/abstract.tcl)
	@export CORNER=TT ABSTRACT_STAGE=$(QUAD_ABSTRACT_STAGE); $(call quad_stage,abstract_TT,flow/abstract.tcl)
	@export CORNER=FF ABSTRACT_STAGE=$(QUAD_ABSTRACT_STAGE); $(call quad_stage,abstract_FF,flow/abstract.tcl)

abstract-quad: $(QUAD_VIEWS)

# TOP
TOP_MACRO_LEFS := $(RAM_LEF) $(QUAD)/lsp_quad.lef
TOP_MACRO_LIBS := $(RAM_LIB) $(QUAD)/lsp_quad_SS.lib
$(eval $(call level_rules,lsp_top,top,$(TOP),$(TOP_RTL),lsp_quad fakeregfile_64x64,$(TOP_MACRO_LEFS),$(TOP_MACRO_LIBS),$(QUAD_VIEWS),$(QUAD)/final.gds))

# PHY VIEW
# The PIPE interface from the PHY's side in both functional modes and the place of every
# PIPE pin, from the top's constraints and routed DEF, read back by the timer.
PHY_VIEW_DEF ?= $(TOP)/final.def
PHY_VIEW_DIR ?= build/views/phy
PHY_VIEW_TIMER ?= sta
phy_view = $(PYTHON_EXE) scripts/phy_view.py --constraints $(CONSTRAINTS) --level lsp_top --modes high low --lanes 4 \
  --timer $(PHY_VIEW_TIMER) --liberty $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

.PHONY: phy-view phy-view-cases
phy-view:
	@$(phy_view) --def $(PHY_VIEW_DEF) --out $(PHY_VIEW_DIR)

# The generator's own cases: a complete DEF and three faulty ones.
phy-view-cases:
	@PHY_VIEW="$(phy_view)" CASES_DIR=build/phy_view_cases bash tests/cases/phy_view/run_cases.sh

# LAYOUT CHECKS
# The saved stage of a level, checked for placement, supplies, routes and router
# violations in one session, and timed in every mode at SS (setup) and FF (hold), each
# in a session of its own; then every miss not listed in signoff/pending fails.
# flow/layout_pending adds the rows for findings of the flow's own extraction that
# sign-off passes, which signoff/pending may not hold.
# CHECK_RESULTS is the folder the stage is read from, CHECK_DIR the one that gets
# reports/ and logs/; both default to the level's build folder.
CHECK_MODES := high low shift
CHECK_STAGE ?= final
CHECK_PENDING ?= signoff/pending flow/layout_pending

# $(1) level, $(2) short name, $(3) build folder
define layout_check_rules

$(2)_check_results = $$(or $$(CHECK_RESULTS),$(3))
$(2)_check_dir = $$(or $$(CHECK_DIR),$(3))

# $$(call $(2)_check,part,mode,corner)
$(2)_check = echo "layout check $$2 $$3 of $(1)"; \
  $$($(2)_env) RESULTS=$$($(2)_check_results) \
  CHECK_REPORTS=$$($(2)_check_dir)/reports CHECK_STAGE=$$(CHECK_STAGE) CHECK_PART=$$1 MODE=$$2 CORNER=$$3 \
  $$(call layout_step,flow/layout_checks.tcl,$$($(2)_check_dir)/logs/layout_check_$$2_$$3.log) || \
  tail -20 $$($(2)_check_dir)/logs/layout_check_$$2_$$3.log

check-layout-$(2):
	@rm -f $$($(2)_check_dir)/reports/layout_check_*
	@mkdir -p $$($(2)_check_dir)/reports $$($(2)_check_dir)/logs
	@$$(call $(2)_check,physical,physical,SS)
	@$$(foreach corner,SS FF,$$(foreach mode,$$(CHECK_MODES),$$(call $(2)_check,timing,$$(mode),$$(corner));))
	@cat $$(CHECK_PENDING) > $$($(2)_check_dir)/reports/layout_check_pending
	@$$(PYTHON_EXE) scripts/check_layout.py --level $(1) --reports $$($(2)_check_dir)/reports \
	  --pending $$($(2)_check_dir)/reports/layout_check_pending --modes "$$(CHECK_MODES)"

# A copy of the stage with the faults of CASE planted, in CASE_DIR, for the check's own cases.
layout-case-$(2):
	@mkdir -p $$(CASE_DIR)
	@$$($(2)_env) RESULTS=$$($(2)_check_results) CHECK_STAGE=$$(CHECK_STAGE) CASE=$$(CASE) CASE_DIR=$$(CASE_DIR) \
	  $$(call layout_step,tests/cases/layout/break_layout.tcl,$$(CASE_DIR)/break.log) || \
	  { tail -20 $$(CASE_DIR)/break.log; exit 1; }

endef

$(eval $(call layout_check_rules,lsp_quad,quad,$(QUAD)))
$(eval $(call layout_check_rules,lsp_top,top,$(TOP)))

# The check's own cases: every kind of fault planted once and seen to fail. The macro
# case runs on the top's TOP_CHECK_STAGE where it exists.
.PHONY: check-layout-cases
check-layout-cases:
	@CHECK_RESULTS=$(or $(CHECK_RESULTS),$(QUAD)) CASES_DIR=$(or $(CASES_DIR),build/layout_cases) \
	  CONSTRAINTS=$(CONSTRAINTS) TOP_CHECK_RESULTS=$(or $(TOP_CHECK_RESULTS),$(TOP)) \
	  TOP_CHECK_STAGE=$(or $(TOP_CHECK_STAGE),final) QUAD_VIEWS=$(or $(CASES_QUAD_VIEWS),$(QUAD)) \
	  PYTHON_EXE=$(PYTHON_EXE) bash tests/cases/layout/run_cases.sh

# OWN CHECKS
RESET_SIM_FILES = rtl/lsp_pkg.sv $(sort $(wildcard rtl/cells/*.sv)) rtl/ram/fakeregfile_64x64.sv \
  $(QUAD_RTL) $(sort $(wildcard rtl/top/*.sv)) tests/reset/kit_cells.sv tests/reset/lsp_reset_tb.sv

.PHONY: reset-sim scan-shift-quad scan-shift-top ci
reset-sim:
	@mkdir -p build/checks
	@$(call reset_sim_step,$(RESET_SIM_FILES),lsp_reset_tb,build/checks/reset_sim.log) || { tail -20 build/checks/reset_sim.log; exit 1; }
	@tail -1 build/checks/reset_sim.log

# SCAN SHIFT
# Shifts a pattern through every chain of a level's netlist and compares scan_out with
# the chains traced in it. SCAN_BREAK=tie, open or swap simulates a copy with one fault.
SCAN_QUAD_NETLIST ?= $(QUAD)/final.v
SCAN_TOP_NETLIST ?= $(TOP)/final.v
SCAN_DIR ?= build/checks
SCAN_BREAK ?=

# $(call scan_shift,level,short name,netlists,chain report,macro models)
define scan_shift
	@dir=$(SCAN_DIR)/scan_shift_$2; SECONDS=0; \
	for netlist in $3; do test -f $$netlist || { echo "scan shift of $1: no netlist $$netlist"; exit 1; }; done; \
	$(PYTHON_EXE) scripts/scan_shift.py prepare --level $1 $(foreach netlist,$3,--netlist $(netlist)) \
	  --cells $(PLATFORM_DIR)/verilog/stdcell $(foreach model,$5,--extra $(model)) \
	  --chains $4 $(if $(SCAN_BREAK),--break $(SCAN_BREAK)) --out $$dir || exit 1; \
	$(call scan_sim_step,$$dir/files.f,scan_shift_tb,$$dir/sim.log) || \
	  { tail -20 $$dir/sim.log; echo "scan shift of $1: the simulation failed, see $$dir/sim.log"; exit 1; }; \
	$(PYTHON_EXE) scripts/scan_shift.py check --out $$dir; status=$$?; \
	echo "scan shift of $1: $$SECONDS s"; exit $$status
endef

scan-shift-quad:
	$(call scan_shift,lsp_quad,quad,$(SCAN_QUAD_NETLIST),$(QUAD)/reports/scan_chains.txt,)

scan-shift-top:
	$(call scan_shift,lsp_top,top,$(SCAN_TOP_NETLIST) $(SCAN_QUAD_NETLIST),$(TOP)/reports/scan_chains.txt,rtl/ram/fakeregfile_64x64.sv)

# FLAT TIMING, CLOCK TREES, UTILIZATION
# Parasitics of each level's final layout, then a timing session for each mode and
# corner: the quad alone, or the top linked flat with the quad's netlist in each copy.
# Inputs are read from QUAD_FINAL and TOP_FINAL, and results go to CHECK_DIR.
CHECK_DIR ?= build/checks
QUAD_FINAL ?= $(QUAD)
TOP_FINAL ?= $(TOP)
QUAD_SPEF_DIR ?= $(QUAD_FINAL)
TOP_SPEF_DIR ?= $(TOP_FINAL)
# TOP_STAGE=4_eco times the top's placed netlist with its own nets unextracted,
# for trials before the top is routed.
TOP_STAGE ?= final
# FLAT_LEVEL=quad runs flat-timing on the quad alone, and FLAT_MODES narrows its modes.
FLAT_LEVEL ?= top
FLAT_MODES ?= high low shift
# TIMING_EXTRA names constraints read last in every session, such as the failing
# cases in tests/cases/timing; VT_FIGURES judges a figures file in place of the layout's.
TIMING_EXTRA ?=
VT_FIGURES ?=

TIMING_CORNERS := SS FF
QUAD_GATES := u_test_mux_core u_clkgen/u_test_mux u_clkgen/u_div_clock_gate u_clkgen/u_div_gate \
  u_clkgen/u_fast_gate u_clkgen/u_slow_gate u_clkgen/u_pclk_or
TOP_GATES := u_test_mux_core u_test_mux_fabric g_quad_scan_clock[*].u_gate u_deskew/g_lane[*].u_lane/u_storage/u_read_gate \
  u_deskew/g_lane[*].u_lane/u_storage/u_write_gate $(addprefix u_quad*/,$(QUAD_GATES))
QUAD_COPIES := u_quad0 u_quad1 u_quad2 u_quad3
CHECK_TOP_LEFS = $(RAM_LEF) $(QUAD_FINAL)/lsp_quad.lef
TOP_NETLIST = $(if $(filter final,$(TOP_STAGE)),$(TOP_FINAL)/final.v,$(CHECK_DIR)/lsp_top/$(TOP_STAGE).v)

# $(call parasitics,level,layout folder,SPEF folder,macro LEFs)
# Extracted again only when final.odb is newer than the files.
define parasitics
	@mkdir -p $(CHECK_DIR)/logs; \
	layout=$2/final.odb; spef=$3/final_SS.spef; \
	test -s $$layout || { echo "parasitics of $1: no layout $$layout"; exit 1; }; \
	if [ -s $$spef ] && [ -s $3/final_FF.spef ] && [ $$spef -nt $$layout ]; then \
	  echo "parasitics of $1: $3/final_<corner>.spef up to date"; exit 0; fi; \
	mkdir -p $3; SECONDS=0; \
	LEVEL=$1 RESULTS=$(CHECK_DIR)/$1 LAYOUT=$$layout SPEF_DIR=$3 SPEF_CORNERS="$(TIMING_CORNERS)" \
	MACRO_LEFS="$4" MACRO_LIBS_SS="" \
	$(call timing_step,scripts/write_parasitics.tcl,$(CHECK_DIR)/logs/parasitics_$1.log) || \
	  { tail -20 $(CHECK_DIR)/logs/parasitics_$1.log; echo "parasitics of $1: extraction failed"; exit 1; }; \
	echo "parasitics of $1: $$SECONDS s"
endef

.PHONY: parasitics-quad parasitics-top
parasitics-quad:
	$(call parasitics,lsp_quad,$(QUAD_FINAL),$(QUAD_SPEF_DIR),)

# The top's placed netlist, written from its database, stands in before routing.
parasitics-top:
ifeq ($(TOP_STAGE),final)
	$(call parasitics,lsp_top,$(TOP_FINAL),$(TOP_SPEF_DIR),$(CHECK_TOP_LEFS))
else
	@mkdir -p $(CHECK_DIR)/logs $(CHECK_DIR)/lsp_top; \
	test -s $(TOP_FINAL)/$(TOP_STAGE).odb || { echo "netlist of lsp_top: no layout $(TOP_FINAL)/$(TOP_STAGE).odb"; exit 1; }; \
	LEVEL=lsp_top RESULTS=$(CHECK_DIR)/lsp_top LAYOUT=$(TOP_FINAL)/$(TOP_STAGE).odb NETLIST_OUT=$(TOP_NETLIST) \
	MACRO_LEFS="$(CHECK_TOP_LEFS)" MACRO_LIBS_SS="" \
	$(call timing_step,scripts/write_parasitics.tcl,$(CHECK_DIR)/logs/netlist_lsp_top.log) || \
	  { tail -20 $(CHECK_DIR)/logs/netlist_lsp_top.log; echo "netlist of lsp_top: failed"; exit 1; }
endif

# $(call timing_session,short name,design,netlists,SPEF pairs,Liberty,overlay,quads,gates,mode,corner)
define timing_session
	@mkdir -p $(CHECK_DIR)/logs; SECONDS=0; \
	MODE=$9 CORNER=$(10) TIMING_OUT=$(CHECK_DIR)/timing/$2/$9_$(10) TIMING_DESIGN=$2 \
	TIMING_NETLISTS="$3" TIMING_SPEFS="$4" TIMING_LIBS="$5" TIMING_OVERLAY="$6" TIMING_EXTRA="$(TIMING_EXTRA)" \
	TIMING_SDC=$(call sdc_file,$2,$9) TIMING_QUADS="$7" TIMING_GATES="$8" TIMING_MACROS="fakeregfile_*" \
	$(call timing_step,scripts/timing_session.tcl,$(CHECK_DIR)/logs/timing_$2_$9_$(10).log) || \
	  { tail -20 $(CHECK_DIR)/logs/timing_$2_$9_$(10).log; echo "timing of $2, $9 at $(10): the session failed"; exit 1; }; \
	echo "timing of $2, $9 at $(10): $$SECONDS s"
endef

quad_spefs = . $(QUAD_SPEF_DIR)/final_$1.spef
top_spefs = $(if $(filter final,$(TOP_STAGE)),. $(TOP_SPEF_DIR)/final_$1.spef) \
  $(foreach copy,$(QUAD_COPIES),$(copy) $(QUAD_SPEF_DIR)/final_$1.spef)

define timing_rules
.PHONY: timing-quad-$1-$2 timing-top-$1-$2
timing-quad-$1-$2: parasitics-quad
	$$(call timing_session,quad,lsp_quad,$(QUAD_FINAL)/final.v,$$(call quad_spefs,$2),$$(LIB_FILES_$2),,,$(QUAD_GATES),$1,$2)

timing-top-$1-$2: parasitics-quad parasitics-top
	$$(call timing_session,top,lsp_top,$$(TOP_NETLIST) $(QUAD_FINAL)/final.v,$$(call top_spefs,$2),$$(LIB_FILES_$2) $(RAM_LIB),scripts/flat_constraints.tcl,$(QUAD_COPIES),$(TOP_GATES),$1,$2)
endef
$(foreach mode,high low shift,$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_rules,$(mode),$(corner)))))

TIMING_REPORT = $(PYTHON_EXE) scripts/timing_checks.py
EXTRA_NOTE = $(if $(TIMING_EXTRA),--note "constraints added from $(TIMING_EXTRA)")
TOP_NOTES = $(EXTRA_NOTE) $(if $(filter final,$(TOP_STAGE)),,--note "top nets without parasitics, $(TOP_STAGE) netlist")
FLAT_DESIGN = $(if $(filter quad,$(FLAT_LEVEL)),lsp_quad,lsp_top)

.PHONY: flat-timing clock-report-quad clock-report-top vt-report-quad vt-report-top
flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(TIMING_CORNERS),timing-$(FLAT_LEVEL)-$(mode)-$(corner)))
	@$(TIMING_REPORT) flat --dir $(CHECK_DIR)/timing/$(FLAT_DESIGN) --modes $(FLAT_MODES) \
	  $(if $(filter quad,$(FLAT_LEVEL)),,--quads $(QUAD_COPIES)) \
	  $(if $(filter quad,$(FLAT_LEVEL)),$(EXTRA_NOTE),$(TOP_NOTES)) --out $(CHECK_DIR)/timing/$(FLAT_DESIGN)/flat_timing.txt

clock-report-quad: $(foreach mode,high low,$(foreach corner,$(TIMING_CORNERS),timing-quad-$(mode)-$(corner)))
	@$(TIMING_REPORT) clocks --dir $(CHECK_DIR)/timing/lsp_quad --modes high low \
	  --exclude 'u_clkgen/divider_q*' $(EXTRA_NOTE) \
	  --out $(CHECK_DIR)/timing/lsp_quad/clock_report.txt

clock-report-top: $(foreach mode,high low,$(foreach corner,$(TIMING_CORNERS),timing-top-$(mode)-$(corner)))
	@$(TIMING_REPORT) clocks --dir $(CHECK_DIR)/timing/lsp_top --modes high low --quads $(QUAD_COPIES) \
	  --exclude 'u_quad*/u_clkgen/divider_q*' \
	  $(TOP_NOTES) --out $(CHECK_DIR)/timing/lsp_top/clock_report.txt

# The flat timing and clock report's own cases, each seen to fail, in CASES_DIR.
.PHONY: check-timing-cases
check-timing-cases:
	@CASES_DIR=$(or $(CASES_DIR),build/timing_cases) PYTHON_EXE=$(PYTHON_EXE) QUAD_FINAL=$(QUAD_FINAL) \
	  TOP_FINAL=$(TOP_FINAL) QUAD_SPEF_DIR=$(QUAD_SPEF_DIR) TOP_SPEF_DIR=$(TOP_SPEF_DIR) \
	  bash tests/cases/timing/run_cases.sh

# $(call layout_figures,level,layout,macro LEFs)
define layout_figures
	@mkdir -p $(CHECK_DIR)/logs $(CHECK_DIR)/$1; SECONDS=0; figures=$(CHECK_DIR)/$1/layout_figures.txt; \
	if [ -n "$(VT_FIGURES)" ]; then figures=$(VT_FIGURES); else \
	  test -s $2 || { echo "figures of $1: no layout $2"; exit 1; }; \
	  LEVEL=$1 RESULTS=$(CHECK_DIR)/$1 LAYOUT=$2 FIGURES=$$figures MACRO_LEFS="$3" MACRO_LIBS_SS="" \
	  $(call timing_step,scripts/layout_figures.tcl,$(CHECK_DIR)/logs/figures_$1.log) || \
	    { tail -20 $(CHECK_DIR)/logs/figures_$1.log; echo "figures of $1: the session failed"; exit 1; }; fi; \
	$(PYTHON_EXE) scripts/timing_checks.py vt --figures $$figures $(if $(VT_FIGURES),,--flow-figures $(dir $2)reports/final_figures.txt) \
	  --out $(CHECK_DIR)/$1/vt_report.txt; status=$$?; echo "figures of $1: $$SECONDS s"; exit $$status
endef

vt-report-quad:
	$(call layout_figures,lsp_quad,$(QUAD_FINAL)/final.odb,)

vt-report-top:
	$(call layout_figures,lsp_top,$(TOP_FINAL)/final.odb,$(CHECK_TOP_LEFS))

# PORT BUFFERS
# Top ports wired straight to a quad pin, followed into the quad's netlist, where
# sign-off's view of the quad ends.
.PHONY: port-buffers-top
port-buffers-top:
	@test -s $(TOP_FINAL)/final.v && test -s $(QUAD_FINAL)/final.v || { echo "port buffers: no final netlist"; exit 1; }
	@$(PYTHON_EXE) scripts/check_port_buffers.py --top $(TOP_FINAL)/final.v --block $(QUAD_FINAL)/final.v

# RATE-CHANGE TRACE
# The workload run with +rate_trace, on the RTL and on the final netlists as sign-off's
# gate-level check flattens them, so that check must have run on the present layouts.
# Levels: quad, the quad's netlist in each copy under the RTL top; top, the top's netlist
# over RTL quads, as sign-off runs it; both, the two netlists together. The RTL runs from
# X (start x), a netlist from each of RATE_STARTS, as in sign-off's gate-level check.
# RATE_TRACE_CASE judges a saved trace instead, such as the cases in tests/cases/rate_trace.
RATE_DIR ?= build/rate
RATE_LEVELS ?= rtl quad top both
RATE_STARTS ?= random1 random2 random3 ones
RATE_GATESIM_QUAD ?= build/signoff/lsp_quad/gatesim/final
RATE_GATESIM_TOP ?= build/signoff/lsp_top/gatesim/final
RATE_PLUSARGS ?= +test=workload +seed=1 +period_ns=0.625 +rate_trace
RATE_TRACE_CASE ?=

rate_starts = $(if $(filter rtl,$1),x,$(RATE_STARTS))
rate_runs = $(foreach level,$(RATE_LEVELS),$(foreach start,$(call rate_starts,$(level)),--run $(level)/$(start) $(RATE_DIR)/$(level)/$(start).log))

# $(call rate_run,level,start)
# A failed run goes on to the others, and the check then fails on its log.
define rate_run
	@SECONDS=0; $(call bench_sim_step,$(RATE_DIR)/$1/files.f,lsp_tb,$(RATE_DIR)/$1/$2.log,$(RATE_PLUSARGS),$(filter-out x,$2),lsp_top) && \
	  echo "rate trace of $1 from $2: $$SECONDS s" || \
	  echo "rate trace of $1 from $2: the simulation failed after $$SECONDS s, see $(RATE_DIR)/$1/$2.log"

endef

# $(call rate_level,level)
define rate_level
	@mkdir -p $(RATE_DIR)/$1
	@$(PYTHON_EXE) scripts/rate_trace.py files --level $1 --out $(RATE_DIR)/$1 \
	  --gatesim-quad $(RATE_GATESIM_QUAD) --gatesim-top $(RATE_GATESIM_TOP) \
	  --layout-quad $(QUAD)/final.def --layout-top $(TOP)/final.def
$(foreach start,$(call rate_starts,$1),$(call rate_run,$1,$(start)))
endef

.PHONY: rate-change-trace rate-trace-cases
rate-change-trace:
ifeq ($(RATE_TRACE_CASE),)
	$(foreach level,$(RATE_LEVELS),$(call rate_level,$(level)))
	@$(PYTHON_EXE) scripts/rate_trace.py check $(rate_runs) --out $(RATE_DIR)/rate_trace.txt
else
	@$(PYTHON_EXE) scripts/rate_trace.py check --run rtl/x $(RATE_TRACE_CASE)
endif

rate-trace-cases:
	@PYTHON_EXE=$(PYTHON_EXE) bash tests/cases/rate_trace/run_cases.sh

# BUILD
# Both levels to GDS, with the quad's views, as CI and sign-off read them. The top's
# first pass routes whatever its slack at global route; its misses stand in
# signoff/pending.
TOP_ROUTE_START_SLACK ?= -400

.PHONY: build-quad build-top ci
build-quad: final-quad gds-quad abstract-quad

build-top: build-quad
	@ROUTE_START_SLACK=$(TOP_ROUTE_START_SLACK) $(MAKE) --no-print-directory final-top gds-top

# CI
ci:
	bash scripts/ci.sh

# SIGN-OFF
# A whole run of each level, the quad first, since the top's levels check reads the
# quad's report. The top runs whatever the quad's verdict, and the target fails unless
# both end SIGNOFF PASS.
SIGNOFF_JOBS ?= 4

# $(call signoff_runs,log suffix,options)
define signoff_runs
	@mkdir -p build/signoff; status=0; \
	for level in lsp_quad lsp_top; do \
	  log=build/signoff/$${level}$1.log; SECONDS=0; \
	  echo "sign-off of $$level, log in $$log"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $2 > $$log 2>&1; \
	  verdict=$$(tail -n 1 $$log); \
	  echo "sign-off of $$level: $$verdict ($$SECONDS s)"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; exit $$status
endef

.PHONY: signoff signoff-release
signoff: build-quad build-top
	$(call signoff_runs,,--record)

signoff-release: build-quad build-top
	$(call signoff_runs,_release,--release --record)

# HAND-OFF VIEWS
# Each level's views from its routed layout in QUAD_FINAL or TOP_FINAL, written into
# VIEWS_DIR/<level>: the GDS and netlist that the flow wrote, LEF and Liberty with one
# corner a session, SPEF, and each mode's constraints written out by the timer. The
# sessions read the layout through a link in VIEWS_DIR/work, so that nothing is
# written beside it.
VIEWS_DIR ?= build/views
VIEW_CORNERS := SS TT FF

# $(call views,level,layout folder,macro LEFs,macro Liberty at SS)
define views
	@out=$(VIEWS_DIR)/$1; work=$(VIEWS_DIR)/work/$1; SECONDS=0; \
	for file in final.odb final.v final.gds; do \
	  test -s $2/$$file || { echo "views of $1: no $2/$$file"; exit 1; }; done; \
	test $2/final.gds -nt $2/final.odb || { echo "views of $1: $2/final.gds is older than its layout"; exit 1; }; \
	rm -rf $$out $$work; mkdir -p $$out $$work/logs; \
	ln -s $(abspath $2/final.odb) $$work/final.odb; \
	cp $2/final.gds $$out/$1.gds; cp $2/final.v $$out/$1.v; \
	export LEVEL=$1 RESULTS=$$work LAYOUT=$2/final.odb MACRO_LEFS="$3" MACRO_LIBS_SS="$4" \
	  MACRO_LIBS_TT="$(subst _SS,_TT,$4)" MACRO_LIBS_FF="$(subst _SS,_FF,$4)" \
	  SDC_HIGH=$(call sdc_file,$1,high) ABSTRACT_STAGE=final; \
	for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner $(call timing_step,flow/abstract.tcl,$$work/logs/abstract_$$corner.log) || \
	    { tail -20 $$work/logs/abstract_$$corner.log; echo "views of $1: Liberty at $$corner failed"; exit 1; }; \
	  mv $$work/$1_$$corner.lib $$out/; done; \
	mv $$work/$1.lef $$out/; \
	SPEF_DIR=$$work SPEF_CORNERS="$(TIMING_CORNERS)" \
	$(call timing_step,scripts/write_parasitics.tcl,$$work/logs/parasitics.log) || \
	  { tail -20 $$work/logs/parasitics.log; echo "views of $1: extraction failed"; exit 1; }; \
	for corner in $(TIMING_CORNERS); do mv $$work/final_$$corner.spef $$out/$1_$$corner.spef; done; \
	for mode in high low shift; do \
	  SDC_FILE=$(CONSTRAINTS)/$1_$$mode.sdc SDC_OUT=$$out/$1_$$mode.sdc \
	  $(call timing_step,scripts/write_constraints.tcl,$$work/logs/constraints_$$mode.log) || \
	    { tail -20 $$work/logs/constraints_$$mode.log; echo "views of $1: constraints of $$mode failed"; exit 1; }; done; \
	echo "views of $1 in $$out: $$SECONDS s"; ls $$out
endef

.PHONY: views views-quad views-top
views: views-quad views-top

views-quad:
	$(call views,lsp_quad,$(QUAD_FINAL),,)

views-top:
	$(call views,lsp_top,$(TOP_FINAL),$(CHECK_TOP_LEFS),$(RAM_LIB) $(QUAD_FINAL)/lsp_quad_SS.lib)
