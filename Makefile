SHELL := /bin/bash

NUM_THREADS ?= 8
export NUM_THREADS

include tools/tools.mk
include tools/equivalence.mk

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
	$$(call stamp,$$@,$(3)/5_route.def flow/$(1)/setup.tcl flow/final.tcl $(FLOW_COMMON) $(call sdc_files,$(1)) $(6) $(7) $(subst _SS,_FF,$(7)),$(FLOW_SETTINGS) $(LIB_FILES_FF) $(RCX_RULES))

# Hold repair at the fast corner in each mode (shift too) and fill, then the timing of each mode at each corner.
$(3)/final.odb: $(3)/final.sha
	@export MODE=high; $$(call $(2)_stage,final_high,flow/final.tcl)
	@export MODE=shift; $$(call $(2)_stage,final_shift,flow/final.tcl)
	@export MODE=low; $$(call $(2)_stage,final_low,flow/final.tcl)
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

# LAYOUT CHECKS
# The saved stage of a level, checked for placement, supplies, routes and router
# violations in one session, and timed in every mode at SS (setup) and FF (hold), each
# in a session of its own; then every miss not listed in signoff/pending fails.
# CHECK_RESULTS is the folder the stage is read from, CHECK_DIR the one that gets
# reports/ and logs/; both default to the level's build folder.
CHECK_MODES := high low shift
CHECK_STAGE ?= final
CHECK_PENDING ?= signoff/pending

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
	@$$(PYTHON_EXE) scripts/check_layout.py --level $(1) --reports $$($(2)_check_dir)/reports \
	  --pending $$(CHECK_PENDING) --modes "$$(CHECK_MODES)"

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
	  TOP_CHECK_STAGE=$(or $(TOP_CHECK_STAGE),final) QUAD_VIEWS=$(or $(QUAD_VIEWS),$(QUAD)) \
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

ci:
	bash scripts/ci.sh
