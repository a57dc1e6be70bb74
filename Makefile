SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.NOTINTERMEDIATE:

include tools/tools.mk

# DESIGN
DESIGN := spu
REDUCE_LANES ?= 64
RTL := $(sort $(wildcard rtl/*.sv))
MODELS := $(sort $(wildcard tb/models/*.v))
BENCH := tb/spu_tb.sv $(sort $(wildcard tb/spu_tb_*.sv)) $(MODELS)
SIM_TESTS = workload strides sizes par_backpressure map_backpressure mixed core_reset ring_reset \
	boot_order duplicates latency random $(if $(filter eco2,$(ECO_NAME)),input_stalls)
CONFIG := signoff/$(DESIGN).toml

# METAL-ONLY CHANGES
# ECO_NAME=eco1 builds that change on the release's routed database, in a folder of its own. Its
# RTL and bench are a copy with the change's patches applied, and its routed database comes from
# the change's script in place of the flow's stages up to routing. The release stays as it is.
ECO_NAME ?=
ECOS := eco1
RELEASE_DIR := build/$(DESIGN)

# SPEED GRADES
# GRADE=1g2 builds the 1.2 GHz grade from synthesis in a folder of its own. Its RTL and bench are a
# copy with the revision change of release 1.1 and the grade's own patches applied, and it has its
# own constraints, flow settings and sign-off configuration. The release stays as it is.
# GRADE=1g2_lp builds release 2.1, the same grade laid out again for power: 2.0's patches, then its
# own from lp/, 2.0's sign-off constraints, and its own flow settings and sign-off configuration.
# GRADE=1g2_compact builds release 3.0, release 2.1 laid out again in a smaller outline: 2.1's
# patches, then its own from compact/, and its own flow settings and sign-off configuration.
# GRADE=1g2_slot128 builds release 4.0, release 3.1's function with the feature slots in eight
# 256x128 macros, from synthesis in 3.0's outline and pins: 3.0's patches, 3.1's change, then its own
# from slot128/, 3.0's sign-off constraints, and its own flow settings and sign-off configuration.
# GRADE=1g2_margin builds release 3.2, release 3.1's function and 3.0's memories from synthesis in
# 3.0's outline and pins: 3.0's patches, 3.1's change, then its own from margin/, 3.0's sign-off
# constraints, and its own flow settings and sign-off configuration.
GRADE ?=
GRADES := 1g2 1g2_lp 1g2_compact 1g2_slot128 1g2_margin
GRADE_ECOS_1g2 := eco1
PERIOD_NS_1g2 := 0.833
GRADE_RTL_1g2 := rtl/spu_revision_bit.sv
GRADE_MODELS_1g2 := tb/models/INVx1_ASAP7_75t_R.v
GRADE_PATCHES_1g2 := $(sort $(wildcard grade/1g2_*.patch))
GRADE_ECOS_1g2_lp := $(GRADE_ECOS_1g2)
PERIOD_NS_1g2_lp := $(PERIOD_NS_1g2)
GRADE_RTL_1g2_lp := $(GRADE_RTL_1g2)
GRADE_MODELS_1g2_lp := $(GRADE_MODELS_1g2)
GRADE_PATCHES_1g2_lp := $(GRADE_PATCHES_1g2) $(sort $(wildcard lp/1g2_lp_*.patch))
SDC_GRADE_1g2_lp := 1g2
GRADE_ECOS_1g2_compact := $(GRADE_ECOS_1g2)
PERIOD_NS_1g2_compact := $(PERIOD_NS_1g2)
GRADE_RTL_1g2_compact := $(GRADE_RTL_1g2)
GRADE_MODELS_1g2_compact := $(GRADE_MODELS_1g2)
GRADE_PATCHES_1g2_compact := $(GRADE_PATCHES_1g2_lp) $(sort $(wildcard compact/1g2_compact_*.patch))
SDC_GRADE_1g2_compact := 1g2
SDC_SOURCED_1g2_compact := constraints/$(DESIGN)_1g2_lp_flow.sdc
GRADE_ECOS_1g2_slot128 := $(GRADE_ECOS_1g2)
PERIOD_NS_1g2_slot128 := $(PERIOD_NS_1g2)
GRADE_RTL_1g2_slot128 := $(GRADE_RTL_1g2) rtl/spu_sram_256x128.sv
GRADE_MODELS_1g2_slot128 := $(GRADE_MODELS_1g2) tb/models/fakeram_256x128.v
GRADE_DROPPED_1g2_slot128 := rtl/spu_sram_256x256.sv tb/models/fakeram7_256x256.v
GRADE_PATCHES_1g2_slot128 := $(GRADE_PATCHES_1g2_compact) $(sort $(wildcard eco/eco2_*.patch)) \
	$(sort $(wildcard slot128/1g2_slot128_*.patch))
SDC_GRADE_1g2_slot128 := 1g2
SDC_FLOW_GRADE_1g2_slot128 := 1g2_compact
SDC_SOURCED_1g2_slot128 := constraints/$(DESIGN)_1g2_compact_flow.sdc $(SDC_SOURCED_1g2_compact)
MACROS_1g2_slot128 := fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram7_64x28
GRADE_ECOS_1g2_margin := $(GRADE_ECOS_1g2)
PERIOD_NS_1g2_margin := $(PERIOD_NS_1g2)
GRADE_RTL_1g2_margin := $(GRADE_RTL_1g2)
GRADE_MODELS_1g2_margin := $(GRADE_MODELS_1g2)
GRADE_PATCHES_1g2_margin := $(GRADE_PATCHES_1g2_compact) $(sort $(wildcard eco/eco2_*.patch)) \
	$(sort $(wildcard margin/1g2_margin_*.patch))
SDC_GRADE_1g2_margin := 1g2
SDC_FLOW_GRADE_1g2_margin := 1g2_compact
SDC_SOURCED_1g2_margin := $(SDC_SOURCED_1g2_slot128)
PERIOD_NS := $(or $(PERIOD_NS_$(GRADE)),0.889)

# A grade that follows a metal-only change on another grade is signed off after that change.
LATE_GRADES := 1g2_slot128 1g2_margin

# METAL-ONLY CHANGES ON A GRADE
# GRADE=1g2_compact ECO_NAME=eco2 builds release 3.1, a change on release 3.0's routed database: 3.0's
# patches, then the change's own, with 3.0's flow settings, in build/spu_1g2_compact_eco2. The
# grade's build stays as it is.
CHANGES_ON_1g2_compact := eco2
VARIANT := $(if $(GRADE),$(GRADE)$(if $(ECO_NAME),_$(ECO_NAME)),$(ECO_NAME))

# The routed database that a metal-only change starts from: the release's, or its grade's.
ECO_BASE_DIR := build/$(DESIGN)$(if $(GRADE),_$(GRADE))

# THREADS
SYNTH_THREADS := 4
PNR_THREADS := 8
SIM_THREADS := 4

# FOLDERS
BUILD_DIR := build/$(DESIGN)$(if $(VARIANT),_$(VARIANT))
LOG_DIR := $(BUILD_DIR)/logs
REPORT_DIR := $(BUILD_DIR)/reports
STAMP_DIR := $(BUILD_DIR)/stamps
SYNTH_DIR := $(BUILD_DIR)/synth
EQ_DIR := $(BUILD_DIR)/eq
SIM_DIR := $(BUILD_DIR)/sim

# KIT
# OpenROAD-flow-scripts as the machine installs it, unless the environment names another.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS := $(or $(MACROS_$(GRADE)),fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram7_64x28)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Kit cells come first, so that their units (ps, fF) hold for the constraints. The SRAM views
# are typical only and serve every corner.
kit_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
LIB_SLOW := $(call kit_libs,SS) $(MACRO_LIBS)
LIB_FAST := $(call kit_libs,FF) $(MACRO_LIBS)
LIB_TYPICAL := $(call kit_libs,TT) $(MACRO_LIBS)

# Flip-flops must map to DFFHQN, which has a scan twin, and scan flops and clock gates are
# placed only where the RTL or the scan insertion puts them.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *DFFHQx4* DFFLQ*

# CONSTRAINTS
# A grade times the functional mode at its own period, in files of its own beside the release's, or
# in those of the grade that SDC_GRADE_<grade> names. A flow-only constraint of its own goes in
# constraints/<design>_<grade>_flow.sdc, and SDC_SOURCED_<grade> names another grade's file that it
# sources. SDC_FLOW_GRADE_<grade> names the grade whose flow-only constraint it takes whole. Shift mode
# is the same for every grade.
SDC_GRADE := $(or $(SDC_GRADE_$(GRADE)),$(GRADE))
GRADE_SDC := $(sort $(wildcard $(foreach grade,$(GRADES),constraints/$(DESIGN)_$(grade)_*.sdc)))
GRADE_OWN_SDC := $(if $(GRADE),$(wildcard $(addprefix constraints/$(DESIGN)_$(SDC_GRADE)_,flow.sdc func.sdc views_func.sdc) \
	$(if $(filter-out $(SDC_GRADE),$(GRADE)),constraints/$(DESIGN)_$(GRADE)_flow.sdc)) $(SDC_SOURCED_$(GRADE)))
SDC_FILES := $(filter-out $(GRADE_SDC),$(sort $(wildcard constraints/*.sdc))) $(GRADE_OWN_SDC)
SDC_PREFIX := constraints/$(DESIGN)$(if $(GRADE),_$(SDC_GRADE))
SDC_FLOW := $(or $(filter constraints/$(DESIGN)_$(or $(SDC_FLOW_GRADE_$(GRADE)),$(GRADE))_flow.sdc,$(GRADE_OWN_SDC)),$(SDC_PREFIX)_flow.sdc)
SDC_FUNC := $(SDC_PREFIX)_func.sdc
SDC_SHIFT := constraints/$(DESIGN)_shift.sdc
VIEW_SDC_func := $(SDC_PREFIX)_views_func.sdc
VIEW_SDC_shift := constraints/$(DESIGN)_views_shift.sdc

# FLOW SETTINGS
# A grade's settings are read after the release's and change only what they name. A grade in the
# release's outline copies the release's pins, which the metal-only changes keep. A grade in an
# outline of its own places its pins again in the release's order on each edge. The release copies
# its own pins from RELEASE_PINS, because placing them again follows the netlist, and a new
# synthesis would move every release's pins.
RELEASE_PINS := flow/$(DESIGN)_pins.def
GRADE_SETTINGS := $(if $(GRADE),flow/settings_$(GRADE).tcl)
# A grade in another grade's outline copies that grade's pins and shares its bumps and tables.
OWN_OUTLINE_GRADES := 1g2_compact
OUTLINE_OF_1g2_slot128 := 1g2_compact
OUTLINE_OF_1g2_margin := 1g2_compact
OUTLINE_GRADE := $(or $(OUTLINE_OF_$(GRADE)),$(filter $(OWN_OUTLINE_GRADES),$(GRADE)))
PIN_SOURCE_DIR := $(if $(OUTLINE_OF_$(GRADE)),build/$(DESIGN)_$(OUTLINE_OF_$(GRADE)),$(RELEASE_DIR))
export PIN_SOURCE_DEF := $(if $(GRADE),$(if $(filter-out $(OWN_OUTLINE_GRADES),$(GRADE)),$(PIN_SOURCE_DIR)/2_floorplan.def),$(RELEASE_PINS))
export PIN_ORDER_DEF := $(if $(filter $(OWN_OUTLINE_GRADES),$(GRADE)),$(RELEASE_DIR)/2_floorplan.def)

# The bump feed points of the grid, committed for sign-off, and their table in the notes.
export POWER_SOURCES := flow/power_sources$(if $(OUTLINE_GRADE),_$(OUTLINE_GRADE)).toml
BUMP_TABLE := doc/bump_table$(if $(OUTLINE_GRADE),_$(OUTLINE_GRADE)).rst

# LAYOUT SCRIPTS
# A stage reads its own script, every script that it sources from flow/, and the picture script
# that the stage reports run in a second tool.
sourced = $(shell sed -n 's|^ *source \[file join \[file dirname \[info script\]\] \([a-z0-9_]*\.tcl\)\].*|flow/\1|p' $(1) 2>/dev/null)
flow_inputs = $(sort $(1) flow/picture.tcl $(GRADE_SETTINGS) $(call sourced,$(GRADE_SETTINGS)) $(foreach script,$(call sourced,$(1)),$(call flow_inputs,$(script))))

export DESIGN BUILD_DIR LOG_DIR REPORT_DIR PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS
export LIB_SLOW LIB_FAST LIB_TYPICAL DONT_USE REDUCE_LANES
export SDC_FLOW SDC_FUNC SDC_SHIFT GRADE
export NETLIST := $(SYNTH_DIR)/$(DESIGN).v
export SEED := 1

# PATCHED COPY
# A grade takes the patches of the metal-only changes that it carries, then its own, and a metal-only
# change on a grade takes the grade's patches, then its own.
ifneq ($(VARIANT),)
SOURCE_DIR := $(BUILD_DIR)/source
ECO_PATCHES := $(if $(GRADE),$(foreach eco,$(GRADE_ECOS_$(GRADE)),$(sort $(wildcard eco/$(eco)_*.patch))) \
	$(GRADE_PATCHES_$(GRADE)))
ECO_PATCHES += $(if $(ECO_NAME),$(sort $(wildcard eco/$(ECO_NAME)_*.patch)))
RELEASE_RTL := $(RTL)
RELEASE_BENCH := $(BENCH)
RTL := $(addprefix $(SOURCE_DIR)/,$(filter-out $(GRADE_DROPPED_$(GRADE)),$(RTL)) $(GRADE_RTL_$(GRADE)))
MODELS := $(addprefix $(SOURCE_DIR)/,$(filter-out $(GRADE_DROPPED_$(GRADE)),$(MODELS)) $(GRADE_MODELS_$(GRADE)))
BENCH := $(addprefix $(SOURCE_DIR)/,$(filter-out $(GRADE_DROPPED_$(GRADE)),$(BENCH)) $(GRADE_MODELS_$(GRADE)))
CONFIG := signoff/$(DESIGN)_$(VARIANT).toml

# The copy's design file names the copy's sources.
$(SOURCE_DIR)/design.json $(RTL) $(BENCH) &: $(RELEASE_RTL) $(RELEASE_BENCH) design.json $(ECO_PATCHES)
	@rm -rf $(SOURCE_DIR) && mkdir -p $(SOURCE_DIR)
	@cp -r rtl tb design.json $(SOURCE_DIR)/
	@for patch in $(ECO_PATCHES); do echo "patch: $$patch"; patch -s -d $(SOURCE_DIR) -p1 < $$patch; done
	@sed -i -E 's#"(rtl|tb)/#"$(SOURCE_DIR)/\1/#' $(SOURCE_DIR)/design.json
endif

.PHONY: source
SOURCES := $(if $(VARIANT),$(SOURCE_DIR)/design.json)
source: $(SOURCES)

.PHONY: all synth floorplan power-sources place cts route finish views views-commit eco eq eq-synth signoff ci sim check-floorplan clean FORCE \
	ci-design ci-eco ci-grade ci-reach ci-place ci-eq ci-early ci-check-floorplan ci-model check-scan check-xreset check-latency \
	check-clocks check-vt check-lef check-views check-slow-ingest picture cell-classes power-split spare-table power-analysis leakage check-leakage

# The release's views, then those of each metal-only change on it, then those of each grade, then
# those of each change on a grade.
GRADE_CHANGES := $(foreach grade,$(GRADES),$(addprefix $(grade)_,$(CHANGES_ON_$(grade))))

all: views $(if $(VARIANT),,$(addprefix views-,$(ECOS) $(GRADES) $(GRADE_CHANGES)))

$(addprefix views-,$(ECOS)): views-%: views
	@$(MAKE) --no-print-directory ECO_NAME=$* views

$(addprefix views-,$(GRADES)): views-%: $(addprefix views-,$(ECOS))
	@$(MAKE) --no-print-directory GRADE=$* views

define grade_change_views
views-$(1)_$(2): $(addprefix views-,$(GRADES))
	@$$(MAKE) --no-print-directory GRADE=$(1) ECO_NAME=$(2) views
endef
$(foreach grade,$(GRADES),$(foreach eco,$(CHANGES_ON_$(grade)),$(eval $(call grade_change_views,$(grade),$(eco)))))

# STAMPS
# A stamp holds the sums of a stage's inputs and changes only when they do, so a stage is redone
# for a change of content, not of date.
define stamp
@mkdir -p $(STAMP_DIR)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call layout,STAGE,SCRIPT[,RUN NAME,VARIABLES])
define layout
@mkdir -p $(LOG_DIR) $(REPORT_DIR)
@echo "$(or $(3),$(1)): $(2)"
@$(4) STAGE_SCRIPT=$(2) STAGE_CHECKS="$(PNR_CHECKS_$(1))" THREADS=$(PNR_THREADS) \
	$(call PNR_RUN,$(or $(3),$(1)),$(1)) > $(LOG_DIR)/$(or $(3),$(1)).log 2>&1 \
	|| { tail -n 40 $(LOG_DIR)/$(or $(3),$(1)).log; exit 1; }
endef

# SYNTHESIS
$(STAMP_DIR)/synth: $(SOURCES) FORCE
	$(call stamp,$(RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk,REDUCE_LANES=$(REDUCE_LANES) $(LIB_SLOW) $(DONT_USE))

$(NETLIST): $(STAMP_DIR)/synth
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	@echo "synthesis: REDUCE_LANES=$(REDUCE_LANES)"
	@THREADS=$(SYNTH_THREADS) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC_FLOW) SYNTH_DIR=$(SYNTH_DIR) \
		$(SYNTH_RUN) > $(LOG_DIR)/synth.log 2>&1 || { tail -n 40 $(LOG_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/counts.txt

synth: $(NETLIST)

# FLOORPLAN
$(STAMP_DIR)/floorplan: $(NETLIST) $(PIN_SOURCE_DEF) $(PIN_ORDER_DEF) FORCE
	$(call stamp,$(NETLIST) $(PIN_SOURCE_DEF) $(PIN_ORDER_DEF) $(call flow_inputs,flow/floorplan.tcl) $(SDC_FILES) tools/pnr_stage.tcl tools/tools.mk,$(LIB_SLOW) $(LIB_FAST) $(DONT_USE))

$(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/2_floorplan.def &: $(STAMP_DIR)/floorplan
	$(call layout,floorplan,flow/floorplan.tcl)

floorplan: $(BUILD_DIR)/2_floorplan.odb

# A grade's pins come from the release's floorplan, or from that of the grade whose outline it takes,
# which their own rules bring up to date.
ifneq ($(GRADE),)
$(RELEASE_DIR)/2_floorplan.def: FORCE
	@$(MAKE) --no-print-directory GRADE= floorplan
endif
ifneq ($(OUTLINE_OF_$(GRADE)),)
$(PIN_SOURCE_DIR)/2_floorplan.def: FORCE
	@$(MAKE) --no-print-directory GRADE=$(OUTLINE_OF_$(GRADE)) ECO_NAME= floorplan
endif

# The grid stage writes the bump feed points and stops when the committed copy differs. The
# integration notes' bump table is generated from the copy.
power-sources:
	@test -f $(BUILD_DIR)/power_sources.toml || { echo "no $(BUILD_DIR)/power_sources.toml: run make floorplan"; exit 1; }
	cp $(BUILD_DIR)/power_sources.toml $(POWER_SOURCES)
	python3 flow/bump_table.py $(POWER_SOURCES) > $(BUMP_TABLE)

# PLACEMENT
$(STAMP_DIR)/place: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD_DIR)/2_floorplan.odb $(call flow_inputs,flow/placement.tcl) $(SDC_FILES) tools/pnr_stage.tcl tools/tools.mk,$(SEED))

$(BUILD_DIR)/2_place.odb $(BUILD_DIR)/2_place.def $(BUILD_DIR)/2_place.v &: $(STAMP_DIR)/place
	$(call layout,place,flow/placement.tcl)

place: $(BUILD_DIR)/2_place.odb

# CLOCK TREE
$(STAMP_DIR)/cts: $(BUILD_DIR)/2_place.odb FORCE
	$(call stamp,$(BUILD_DIR)/2_place.odb $(call flow_inputs,flow/cts.tcl) $(SDC_FILES) tools/pnr_stage.tcl tools/tools.mk)

$(BUILD_DIR)/3_cts.odb $(BUILD_DIR)/3_cts.def $(BUILD_DIR)/3_cts.v &: $(STAMP_DIR)/cts
	$(call layout,cts,flow/cts.tcl)

cts: $(BUILD_DIR)/3_cts.odb

ifeq ($(ECO_NAME),)
# ROUTING
$(STAMP_DIR)/route: $(BUILD_DIR)/3_cts.odb FORCE
	$(call stamp,$(BUILD_DIR)/3_cts.odb $(call flow_inputs,flow/route.tcl) $(SDC_FILES) tools/pnr_stage.tcl tools/tools.mk)

$(BUILD_DIR)/4_route.odb $(BUILD_DIR)/4_route.def $(BUILD_DIR)/4_route.v &: $(STAMP_DIR)/route
	$(call layout,route,flow/route.tcl)

route: $(BUILD_DIR)/4_route.odb

else
# THE CHANGE ON THE ROUTED RELEASE
# The script rewires spare cells in the final database that the change starts from and routes the
# nets it touched. Its routed database takes the flow's name for this stage, so that finish and the
# views run on it as they do on the release. That database is brought up to date by its own rules.
$(ECO_BASE_DIR)/5_final.odb: FORCE
	@$(MAKE) --no-print-directory ECO_NAME= finish

$(STAMP_DIR)/route: $(ECO_BASE_DIR)/5_final.odb FORCE
	$(call stamp,$(ECO_BASE_DIR)/5_final.odb eco/$(ECO_NAME).tcl \
		$(call flow_inputs,flow/setup.tcl flow/reports.tcl flow/figures.tcl flow/closing.tcl) $(SDC_FILES) tools/pnr_stage.tcl tools/tools.mk)

$(BUILD_DIR)/4_route.odb $(BUILD_DIR)/4_route.def $(BUILD_DIR)/4_route.v &: $(STAMP_DIR)/route
	$(call layout,eco,eco/$(ECO_NAME).tcl,$(ECO_NAME),RELEASE_DIR=$(ECO_BASE_DIR))
	@grep -h "spare groups within\|nets rewired\|ring paths\|violations" $(REPORT_DIR)/$(ECO_NAME).rpt | cut -c1-160
	@python3 eco/route_diff.py $(ECO_BASE_DIR)/5_final.def $(BUILD_DIR)/4_route.def > $(REPORT_DIR)/route_diff_$(ECO_NAME).rpt
	@head -n 2 $(REPORT_DIR)/route_diff_$(ECO_NAME).rpt

route: $(BUILD_DIR)/4_route.odb

# The nets whose wiring differs from the release's, and the layers of the wires that differ.
.PHONY: route-diff
route-diff: $(BUILD_DIR)/5_final.def
	@python3 eco/route_diff.py $(ECO_BASE_DIR)/5_final.def $< > $(REPORT_DIR)/route_diff.rpt
	@head -n 2 $(REPORT_DIR)/route_diff.rpt
endif

# HAND-OFF VIEWS
FINAL := $(addprefix $(BUILD_DIR)/5_final.,odb def v gds lef spef) $(BUILD_DIR)/$(DESIGN).sdc

$(STAMP_DIR)/finish: $(BUILD_DIR)/4_route.odb FORCE
	$(call stamp,$(BUILD_DIR)/4_route.odb $(call flow_inputs,flow/finish.tcl) flow/merge_gds.py $(SDC_FILES) tools/pnr_stage.tcl tools/tools.mk)

$(FINAL) &: $(STAMP_DIR)/finish
	$(call layout,finish,flow/finish.tcl)

# Each timing model is written in a session of its own, one corner and one mode, so that no
# corner's clock-to-output leaks into another's model. Each mode's SDC is written with both corners
# loaded.
VIEW_LIBS := $(foreach mode,func shift,$(foreach view,ss ff,$(BUILD_DIR)/$(DESIGN)_$(mode)_$(view).lib))
VIEW_SDCS := $(BUILD_DIR)/$(DESIGN)_func.sdc $(BUILD_DIR)/$(DESIGN)_shift.sdc

$(STAMP_DIR)/views: $(BUILD_DIR)/5_final.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_final.odb $(sort $(call flow_inputs,flow/views.tcl) $(call flow_inputs,flow/views_sdc.tcl)) $(SDC_FILES) tools/pnr_stage.tcl tools/tools.mk)

$(BUILD_DIR)/$(DESIGN)_%_ss.lib: $(STAMP_DIR)/views
	$(call layout,views,flow/views.tcl,views_$*_ss,MODE=$* CORNER=slow VIEW_SDC=$(VIEW_SDC_$*))

$(BUILD_DIR)/$(DESIGN)_%_ff.lib: $(STAMP_DIR)/views
	$(call layout,views,flow/views.tcl,views_$*_ff,MODE=$* CORNER=fast VIEW_SDC=$(VIEW_SDC_$*))

$(BUILD_DIR)/$(DESIGN)_%.sdc: $(STAMP_DIR)/views
	$(call layout,views,flow/views_sdc.tcl,views_$*_sdc,MODE=$* MODE_SDC=$(if $(filter func,$*),$(SDC_FUNC),$(SDC_SHIFT)))

finish: $(FINAL)

# The pin table of the integration notes, from the abstract.
$(BUILD_DIR)/$(DESIGN)_pins.rst: $(BUILD_DIR)/5_final.lef flow/pin_table.py
	@python3 flow/pin_table.py $< $@

views: $(FINAL) $(VIEW_LIBS) $(VIEW_SDCS) $(BUILD_DIR)/$(DESIGN)_pins.rst

# COMMITTED VIEWS
# The timing models are kept in views/ for the integrator, those of a metal-only change in a folder
# of its name, and the pin table in the integration notes, one for each outline. A model's first
# line, the writer's stamp, gives way to one that names this target.
VIEW_COMMIT_DIR := views$(if $(VARIANT),/$(VARIANT))

PIN_TABLE := doc/pin_table$(if $(OUTLINE_GRADE),_$(OUTLINE_GRADE)).rst

# The release's pins, from the PINS section of a floorplan DEF (PIN_DEF, by default the release's).
PIN_DEF ?= $(RELEASE_DIR)/2_floorplan.def

.PHONY: pins-commit
pins-commit:
	@test -z "$(GRADE)$(ECO_NAME)" || { echo "pins-commit writes the release's pins: run it without GRADE or ECO_NAME"; exit 1; }
	@grep -q '^END PINS' $(PIN_DEF) || { echo "no PINS section in $(PIN_DEF)"; exit 1; }
	@{ echo "# Written by make pins-commit from the PINS section of a floorplan DEF of the release. Do not edit."; \
		sed -n '/^PINS [0-9]* ;/,/^END PINS/p' $(PIN_DEF); } > $(RELEASE_PINS)
	@echo "$(RELEASE_PINS): $$(grep -c '+ PLACED' $(RELEASE_PINS)) pins"

views-commit: $(VIEW_LIBS) $(BUILD_DIR)/$(DESIGN)_pins.rst
	@cp $(BUILD_DIR)/$(DESIGN)_pins.rst $(PIN_TABLE)
	@echo $(PIN_TABLE)
	@mkdir -p $(VIEW_COMMIT_DIR)
	@for lib in $(VIEW_LIBS); do \
		{ echo "/* Written by make views-commit$(if $(ECO_NAME), ECO_NAME=$(ECO_NAME))$(if $(GRADE), GRADE=$(GRADE)) from $$lib, the model that make views builds. Do not edit. */"; \
		sed '1{/^\/\*.*\*\/$$/d}' $$lib; } > $(VIEW_COMMIT_DIR)/$$(basename $$lib); \
		echo "$(VIEW_COMMIT_DIR)/$$(basename $$lib)"; \
	done

# ECO
# A scripted round of repair on the finished database, with sign-off's parasitics where a run has
# left them.
ECO_PARASITICS ?= build/signoff/$(DESIGN)/parasitics
ECO := $(addprefix $(BUILD_DIR)/6_eco.,odb def v gds)

$(STAMP_DIR)/eco: $(BUILD_DIR)/5_final.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_final.odb $(call flow_inputs,flow/eco.tcl) flow/merge_gds.py $(wildcard $(ECO_PARASITICS)/*.spef) $(SDC_FILES) tools/pnr_stage.tcl tools/tools.mk)

$(ECO) &: $(STAMP_DIR)/eco
	$(call layout,eco,flow/eco.tcl,,ECO_PARASITICS=$(ECO_PARASITICS))

eco: $(BUILD_DIR)/6_eco.odb

# EQUIVALENCE
# The placed netlist carries stitched scan chains: the check holds scan_en at 0 and leaves the
# scan outputs out of both designs. It runs in the real build folder with its inputs one level
# down, as the checker refuses links and inputs beside its job.
EQ_NETLIST_synth := $(NETLIST)
EQ_NETLIST_place := $(BUILD_DIR)/2_place.v
comma := ,
EQ_LIBS := $(subst ' ','$(comma) ',$(foreach lib,$(LIB_SLOW),'$(lib)'))

$(STAMP_DIR)/eq-%: $$(EQ_NETLIST_$$*) $(NETLIST) $(SOURCES) FORCE
	$(call stamp,$(EQ_NETLIST_$*) $(NETLIST) $(RTL) $(EQUIV_JOB) tools/eq_strip_ports.py tools/tools.mk,REDUCE_LANES=$(REDUCE_LANES))

# $(call eq_prepare,RUN) fills the run's folder with the reference, the netlist and the job.
define eq_prepare
@rm -rf $(EQ_DIR)/$(1) && mkdir -p $(EQ_DIR)/$(1)/in
@echo "equivalence: $(EQ_NETLIST_$(1)) against the RTL"
@$(call SYNTH_REFERENCE,$(EQ_DIR)/$(1)/in/ref.v,$(EQ_DIR)/$(1)/in/ref.found) > $(EQ_DIR)/$(1)/reference.log 2>&1
@python3 tools/eq_strip_ports.py $(EQ_NETLIST_$(1)) $(EQ_DIR)/$(1)/in/net.v $(DESIGN) scan_out
@cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/$(1)/in/stages
@sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBS@|$(EQ_LIBS)|" -e "s|@THREADS@|$(SYNTH_THREADS)|" \
	$(EQUIV_JOB) > $(EQ_DIR)/$(1)/job.yaml
endef

$(EQ_DIR)/%/passed: $(STAMP_DIR)/eq-%
	$(call eq_prepare,$*)
	@cd "$$(realpath $(EQ_DIR)/$*)" && $(EQUIV_RUN) > run.log 2>&1 || { tail -n 20 run.log; exit 1; }
	@$(call EQUIV_VERDICT,$(EQ_DIR)/$*/run.log)
	@touch $@

# A metal-only change has no placed netlist of its own: its synthesis is proved against its RTL,
# and sign-off proves its layout against that synthesis. Its final netlist can be proved against
# its RTL directly, and the final netlist that it started from must be found to differ from it: a
# verdict of not equivalent passes, and an equivalent one or no answer fails.
EQ_NETLIST_final := $(BUILD_DIR)/5_final.v
EQ_NETLIST_base := $(ECO_BASE_DIR)/5_final.v

eq: $(EQ_DIR)/$(if $(ECO_NAME),synth,place)/passed
eq-synth: $(EQ_DIR)/synth/passed
eq-final: $(EQ_DIR)/final/passed

.PHONY: eq-final eq-base-differs
eq-base-differs: $(EQ_DIR)/base/differs

$(EQ_DIR)/base/differs: $(STAMP_DIR)/eq-base
	$(call eq_prepare,base)
	@cd "$$(realpath $(EQ_DIR)/base)" && { status=0; $(EQUIV_RUN) > run.log 2>&1 || status=$$?; echo "exit $$status"; \
		$(call EQUIV_VERDICT,run.log); $(call EQUIV_DIFFERS,$$status,run.log); } \
		|| { tail -n 20 run.log; echo "FAIL: $(EQ_NETLIST_base) was not found to differ from the RTL"; exit 1; }
	@touch $@

# SIMULATION
sim: $(SOURCES)
	@mkdir -p $(SIM_DIR)
	@failed=0; for test in $(SIM_TESTS); do \
		log=$(SIM_DIR)/$$test.log; \
		if $(SIM_RUN) $(RTL) $(BENCH) --top spu_tb --seed 1 +test=$$test +period_ns=$(PERIOD_NS) > $$log 2>&1 \
			&& grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "PASS test=$$test"; \
		else echo "FAIL test=$$test ($$log)"; failed=$$((failed + 1)); fi; \
	done; exit $$failed

# DRAIN RATE
# Parent rate against the par_ready duty, on the peak workload and on tiles of eight children a
# parent, each setting in a run of its own.
.PHONY: drain
SIM_TESTS += drain
DRAIN_DUTIES := 50 75 90 100
DRAIN_CHILDREN := 1 8

drain: $(SOURCES)
	@mkdir -p $(SIM_DIR)
	@failed=0; for children in $(DRAIN_CHILDREN); do for duty in $(DRAIN_DUTIES); do \
		log=$(SIM_DIR)/drain_duty$${duty}_children$${children}.log; \
		if $(SIM_RUN) $(RTL) $(BENCH) --top spu_tb --seed 1 +test=drain +duty=$$duty +children=$$children +period_ns=$(PERIOD_NS) \
			> $$log 2>&1 && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then grep '^FIGURE drain_' $$log; \
		else echo "FAIL test=drain +duty=$$duty +children=$$children ($$log)"; failed=$$((failed + 1)); fi; \
	done; done; exit $$failed

# RING PATHS
# Slack of the ring's paths on the final database, as the functional mode times them.
.PHONY: ring-paths
ring-paths: $(BUILD_DIR)/5_final.odb
	$(call layout,views,eco/ring_paths.tcl,ring_paths,RING_DATABASE=$< RING_REPORT=$(REPORT_DIR)/ring_paths.rpt)
	@cat $(REPORT_DIR)/ring_paths.rpt

# SLOT PATHS
# Slack of the paths from the slot macros' read data and into their inputs, as the functional mode
# times them on the final database.
.PHONY: slot-paths
slot-paths: $(BUILD_DIR)/5_final.odb
	$(call layout,views,flow/slot_paths.tcl,slot_paths,SLOT_DATABASE=$< SLOT_REPORT=$(REPORT_DIR)/slot_paths.rpt)
	@cat $(REPORT_DIR)/slot_paths.rpt

# PATHS BY CLASS
# Failing endpoints by class, with the worst path of each, in both modes at both corners. CLASS_DATABASE
# can name another database, such as the release's, to time it with this build's constraints.
.PHONY: class-slack
CLASS_DATABASE ?= $(BUILD_DIR)/5_final.odb
CLASS_NAME ?= $(basename $(notdir $(CLASS_DATABASE)))
CLASS_WINDOW ?= 100

# The database is read as it stands, so that the report never starts a rebuild under a running check.
class-slack:
	@test -f $(CLASS_DATABASE) || { echo "no $(CLASS_DATABASE)"; exit 1; }
	@status=0; for mode in func shift; do \
		sdc=$$([ $$mode = func ] && echo $(SDC_FUNC) || echo $(SDC_SHIFT)); \
		$(MAKE) --no-print-directory class-slack-run MODE=$$mode CLASS_SDC=$$sdc || status=1; \
	done; exit $$status

.PHONY: class-slack-run
class-slack-run:
	$(call layout,views,flow/class_slack.tcl,class_slack_$(CLASS_NAME)_$(MODE),CLASS_DATABASE=$(CLASS_DATABASE) \
		MODE=$(MODE) CLASS_SDC=$(CLASS_SDC) CLASS_WINDOW=$(CLASS_WINDOW) CLASS_REPORT=$(REPORT_DIR)/class_slack_$(CLASS_NAME)_$(MODE).rpt)
	@cat $(REPORT_DIR)/class_slack_$(CLASS_NAME)_$(MODE).rpt

# ANALYSIS OF THE FINAL DATABASE
# Reports for the run records, each read from the final database as it stands: hold cells by the
# endpoints that they pad, with the launch and capture clock arrivals at FF; SLVT cells by the setup
# slack through them at SS, and leakage by threshold flavour and unit; register clock arrivals by
# group at both corners. ANALYSIS_DATABASE can name another database.
.PHONY: hold-groups vt-slack clock-groups drop-map
ANALYSIS_DATABASE ?= $(BUILD_DIR)/5_final.odb

hold-groups vt-slack clock-groups:
	@test -f $(ANALYSIS_DATABASE) || { echo "no $(ANALYSIS_DATABASE)"; exit 1; }
	$(call layout,views,flow/$(subst -,_,$@).tcl,$(subst -,_,$@),ANALYSIS_DATABASE=$(ANALYSIS_DATABASE) \
		ANALYSIS_REPORT=$(REPORT_DIR)/$(subst -,_,$@).rpt)
	@cat $(REPORT_DIR)/$(subst -,_,$@).rpt

# Sign-off's static drop on each rail: the worst points, the bumps and straps that feed them, and
# the drop by region of the core.
drop-map:
	@test -f $(SIGNOFF_RUN_DIR)/ir/VDD.voltage.csv || { echo "no $(SIGNOFF_RUN_DIR)/ir/VDD.voltage.csv: run make signoff"; exit 1; }
	@mkdir -p $(REPORT_DIR)
	@python3 flow/drop_map.py $(SIGNOFF_RUN_DIR)/ir $(POWER_SOURCES) $(BUILD_DIR)/5_final.def > $(REPORT_DIR)/drop_map.rpt
	@cat $(REPORT_DIR)/drop_map.rpt

# SLOT CONGESTION
# The routing stage's global route over the slot macros and their channels, and over the band under
# each column: the gcell edges at or above their adjusted capacity and the fullest of them.
.PHONY: slot-congestion
CONGESTION_DATABASE ?= $(BUILD_DIR)/3_cts.odb

slot-congestion:
	@test -f $(CONGESTION_DATABASE) || { echo "no $(CONGESTION_DATABASE)"; exit 1; }
	$(call layout,views,flow/slot_congestion.tcl,slot_congestion,CONGESTION_DATABASE=$(CONGESTION_DATABASE) \
		CONGESTION_REPORT=$(REPORT_DIR)/slot_congestion.rpt)
	@cat $(REPORT_DIR)/slot_congestion.rpt

# CHECKS
# A layout check writes its items to its log. The console gets its main figures, any failed item
# and a count of both. $(call check_summary,LOG NAME,PATTERN OF THE MAIN FIGURES)
check_summary = grep -h -E '$(2)|^FAIL' $(LOG_DIR)/$(1).log; \
	echo "$(1): $$(grep -c '^PASS' $(LOG_DIR)/$(1).log) passed, $$(grep -c '^FAIL' $(LOG_DIR)/$(1).log) failed"

# A metal-only change moves no cell, so its floorplan is the release's.
PLACED_DIR := $(if $(ECO_NAME),$(ECO_BASE_DIR),$(BUILD_DIR))

check-floorplan: $(PLACED_DIR)/2_place.odb $(PLACED_DIR)/2_floorplan.def
	$(call layout,place,checks/floorplan_check.tcl,check_floorplan,CHECK_PLACED=$(PLACED_DIR)/2_place.odb \
		CHECK_FLOORPLAN=$(PLACED_DIR)/2_floorplan.def)
	@$(call check_summary,check_floorplan,^PASS first_utilisation|^PASS scan_balance|rules:)

# The README's picture of the routed block, drawn from the final DEF.
picture: $(BUILD_DIR)/5_final.def
	@mkdir -p doc/images
	@STAGE_DEF=$(BUILD_DIR)/5_final.def STAGE_IMAGE=doc/images/spu_layout.png STAGE_IMAGE_WIDTH=1000 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
		|| { tail -n 20 $(LOG_DIR)/picture.log; exit 1; }

# The spare groups by their distance from the ring node, for the integration notes.
.PHONY: spare-table
spare-table: $(BUILD_DIR)/5_final.def
	@python3 flow/spare_table.py $< doc/spare_table$(if $(VARIANT),_$(VARIANT)).rst

# Cells that layout added to the synthesized netlist, by class.
cell-classes: $(BUILD_DIR)/5_final.v
	@python3 flow/cell_classes.py $(NETLIST) $< | tee $(REPORT_DIR)/cell_classes.rpt

# Sign-off's power by group: cells, the macros' Liberty power and their stated figures.
SIGNOFF_POWER := build/signoff/$(DESIGN)$(if $(VARIANT),_$(VARIANT))/power/instances.tsv

power-split:
	@test -f $(SIGNOFF_POWER) || { echo "no $(SIGNOFF_POWER): run make signoff"; exit 1; }
	@python3 flow/power_split.py $(SIGNOFF_POWER) signoff/$(DESIGN)$(if $(VARIANT),_$(VARIANT)).limits.toml | tee $(REPORT_DIR)/power_split.rpt

# Sign-off's power on the peak workload, read for the run records: registers by clock gate with each
# gate's enable ratio, and hold cells by the paths that they pad.
SIGNOFF_RUN_DIR := build/signoff/$(DESIGN)$(if $(VARIANT),_$(VARIANT))

.PHONY: power-analysis
power-analysis:
	@test -f $(SIGNOFF_RUN_DIR)/power/instances.tsv || { echo "no $(SIGNOFF_RUN_DIR)/power/instances.tsv: run make signoff"; exit 1; }
	@mkdir -p $(REPORT_DIR)
	@python3 flow/power_split.py $(SIGNOFF_POWER) signoff/$(DESIGN)$(if $(VARIANT),_$(VARIANT)).limits.toml > $(REPORT_DIR)/power_split.rpt
	@python3 flow/gate_ratios.py $(SIGNOFF_RUN_DIR)/layout/final.v $(SIGNOFF_RUN_DIR)/activity/activity.tcl \
		$(SIGNOFF_POWER) > $(REPORT_DIR)/gate_ratios.rpt
	@python3 flow/hold_classes.py $(SIGNOFF_RUN_DIR)/layout/final.v $(SIGNOFF_POWER) > $(REPORT_DIR)/hold_classes.rpt
	@cat $(REPORT_DIR)/power_split.rpt $(REPORT_DIR)/hold_classes.rpt
	@echo "$(REPORT_DIR)/gate_ratios.rpt"

# Leakage by threshold flavour at SS and FF on the final database. Release 2.1 may not leak more than
# release 2.0 at either corner. Release 3.0's is reported against 2.1's. Release 4.0 may not leak
# more than 3.0 at SS, and its FF figure is reported. Release 3.2 may not leak more than release 2.1
# as released, 185.074 uW at SS (2.1's database of 3371fc2), since the 2.1 that this commit builds is
# another database.
LEAKAGE_BASE_1g2_lp := build/$(DESIGN)_1g2
LEAKAGE_BASE_1g2_compact := build/$(DESIGN)_1g2_lp
LEAKAGE_REPORTED_1g2_compact := --report-only
LEAKAGE_BASE_1g2_slot128 := build/$(DESIGN)_1g2_compact
LEAKAGE_REPORTED_1g2_slot128 := --held slow
LEAKAGE_LIMIT_1g2_margin := --limit slow=185.074
LEAKAGE_REPORT := $(REPORT_DIR)/leakage.tsv

$(LEAKAGE_REPORT): $(BUILD_DIR)/5_final.odb flow/leakage.tcl
	$(call layout,views,flow/leakage.tcl,leakage,LEAKAGE_DATABASE=$< LEAKAGE_REPORT=$@)

.PHONY: leakage check-leakage
leakage: $(LEAKAGE_REPORT)
	@cat $<

check-leakage: $(LEAKAGE_REPORT)
ifneq ($(LEAKAGE_LIMIT_$(GRADE)),)
	@python3 checks/leakage_compare.py $(LEAKAGE_LIMIT_$(GRADE)) $<
else
	@test -n "$(LEAKAGE_BASE_$(GRADE))" || { echo "FAIL leakage: no earlier release to compare with"; exit 1; }
	@$(MAKE) --no-print-directory GRADE=$(patsubst build/$(DESIGN)_%,%,$(LEAKAGE_BASE_$(GRADE))) leakage > /dev/null
	@python3 checks/leakage_compare.py $(LEAKAGE_REPORTED_$(GRADE)) $(LEAKAGE_BASE_$(GRADE))/reports/leakage.tsv $<
endif

check-clocks: $(BUILD_DIR)/5_final.odb
	$(call layout,views,checks/clock_report.tcl,check_clocks)
	@$(call check_summary,check_clocks,^PASS [a-z_]+_skew)

check-vt: $(BUILD_DIR)/5_final.odb
	$(call layout,check,checks/vt_share.tcl,check_vt)
	@$(call check_summary,check_vt,^cells:|slvt_share)

CHECK_DIR := build/checks$(if $(VARIANT),_$(VARIANT))
SCAN_NETLIST := $(firstword $(wildcard $(BUILD_DIR)/5_final.v) $(BUILD_DIR)/2_place.v)
# A metal-only change keeps the release's chains.
SCAN_REPORT := $(if $(ECO_NAME),$(ECO_BASE_DIR),$(BUILD_DIR))/reports/scan_chains.rpt
XRESET_NETLIST := $(NETLIST)
MACRO_MODELS := $(foreach macro,$(MACROS),$(filter %/$(macro).v,$(MODELS)))

# The kit's dff.v repeats its flip-flops for another simulator.
CELL_MODELS := $(filter-out %/dff.v,$(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v)))

# The kit's cell models are RVT only. The three flavours of a cell share its function, so the
# simulator reads a copy of the netlist that names the RVT cell throughout.
rvt_copy = mkdir -p $(CHECK_DIR) && sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' $(1) > $(2)

# $(call own_check,NAME,TOP,FILES AND PLUSARGS,PASS LINE)
own_check = { echo "$(1)"; $(call SIM_CHECK_RUN,$(2)) $(3) > $(CHECK_DIR)/$(1).log 2>&1 \
	&& grep -q '^$(4)$$' $(CHECK_DIR)/$(1).log && grep -v ': warning:' $(CHECK_DIR)/$(1).log; } \
	|| { grep -v ': warning:' $(CHECK_DIR)/$(1).log | tail -n 20; echo "FAIL $(1) ($(CHECK_DIR)/$(1).log)"; false; }

check-scan: $(SCAN_NETLIST)
	@$(call rvt_copy,$<,$(CHECK_DIR)/scan_netlist.v)
	@$(call own_check,scan,spu_scan_check,$(SIM_NETLIST_OPTIONS) checks/scan_check.sv $(CHECK_DIR)/scan_netlist.v \
		$(CELL_MODELS) $(MACRO_MODELS) +chains=$(SCAN_REPORT),SCAN PASS)

# The RTL and the netlist both run, so that a failure of one hides nothing of the other.
check-xreset: $(XRESET_NETLIST) $(SOURCES)
	@$(call rvt_copy,$<,$(CHECK_DIR)/xreset_netlist.v)
	@status=0; \
	$(call own_check,xreset_rtl,spu_reset_check,checks/reset_check.sv $(RTL) $(MODELS),RESET PASS) \
		|| status=1; \
	$(call own_check,xreset_netlist,spu_reset_check,$(SIM_NETLIST_OPTIONS) checks/reset_check.sv \
		$(CHECK_DIR)/xreset_netlist.v $(CELL_MODELS) $(MACRO_MODELS),RESET PASS) || status=1; \
	exit $$status

check-latency: $(SOURCES)
	@mkdir -p $(CHECK_DIR)
	@$(call own_check,latency,spu_latency_check,checks/latency_check.sv $(RTL) $(MODELS),LATENCY PASS)

# LEF ABSTRACT
# Pins on their sides and layers, supply pins on every top strap, and every routed layer blocked.
# CHECK_LEF can name another abstract.
CHECK_LEF ?= $(BUILD_DIR)/5_final.lef

check-lef: $(CHECK_LEF) $(BUILD_DIR)/5_final.def
	@python3 checks/lef_check.py $(CHECK_LEF) $(BUILD_DIR)/5_final.def doc/interface.rst flow/settings.tcl

# VIEWS READ BACK
# A top of registers around the block is timed once with the abstract and a timing model and once
# with the routed netlist and its parasitics, in each mode at each corner, and the two are compared
# port by port. CHECK_LIB_DIR can name other models.
CHECK_LIB_DIR ?= $(BUILD_DIR)
VIEWS_BOUND_PS := 5
VIEWS_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,$(foreach view,model flat,$(mode)_$(corner)_$(view))))
view_run = $(word $(1),$(subst _, ,$*))

# The wrapper's nets that reach the block take the block's port nets whole, which reading the
# block's SPEF into the wrapper leaves without parasitics.
$(CHECK_DIR)/views/ports_%.spef: $(BUILD_DIR)/5_final_%.spef checks/views_port_spef.py tests/cases/spu_wrapper.v
	@mkdir -p $(CHECK_DIR)/views
	@python3 checks/views_port_spef.py $< tests/cases/spu_wrapper.v $@

$(CHECK_DIR)/views/%.txt: $(VIEW_LIBS) $(CHECK_LEF) $(BUILD_DIR)/5_final.v checks/views_check.tcl tests/cases/spu_wrapper.v \
		$(CHECK_DIR)/views/ports_slow.spef $(CHECK_DIR)/views/ports_fast.spef FORCE
	@mkdir -p $(CHECK_DIR)/views
	$(call layout,integration,checks/views_check.tcl,check_views_$*,MODE=$(call view_run,1) CORNER=$(call view_run,2) \
		CHECK_VIEW=$(call view_run,3) CHECK_FIGURES=$@ CHECK_LEF=$(CHECK_LEF) CHECK_WRAPPER=tests/cases/spu_wrapper.v \
		CHECK_PORT_SPEF=$(CHECK_DIR)/views/ports_$(call view_run,2).spef \
		CHECK_LIB=$(CHECK_LIB_DIR)/$(DESIGN)_$(call view_run,1)_$(if $(filter slow,$(call view_run,2)),ss,ff).lib)

check-views: $(foreach run,$(VIEWS_RUNS),$(CHECK_DIR)/views/$(run).txt)
	@python3 checks/views_compare.py --bound $(VIEWS_BOUND_PS) $(CHECK_DIR)/views

# INGEST HOLD
# A stuck record_held in the ingest's pop condition would change the unit only in a cycle in which
# the sorter is not ready, the record register is empty and the beat at the head may pop. The proof
# looks for such a cycle from reset, with later resets free. Its model gives the clock-gated
# registers the core clock and their gate's enable, and frees the macros' read data and the ring
# side. The bounded task covers 40 cycles after reset; HOLD_TASK=unbounded runs the unbounded proof.
.PHONY: check-ingest-hold
HOLD_DIR := $(CHECK_DIR)/ingest_hold
HOLD_TASK ?= bounded

check-ingest-hold: $(SOURCES)
	@rm -rf $(HOLD_DIR) && mkdir -p $(HOLD_DIR)
	@echo "ingest_hold: $(HOLD_TASK)"
	@yosys -q -l $(HOLD_DIR)/model.log -p "read_verilog -sv -lib checks/ingest_hold_boxes.v; \
		read_slang --top spu --ignore-timing --ignore-assertions $(RTL); script checks/ingest_hold.ys" > /dev/null
	@python3 checks/gated_enables.py $(HOLD_DIR)/spu_cut.json $(HOLD_DIR)/spu_gated.json
	@cp checks/ingest_hold.sby checks/ingest_hold_proof.sv $(HOLD_DIR)/
	@cd $(HOLD_DIR) && sby -f ingest_hold.sby $(HOLD_TASK) > sby.log 2>&1 \
		|| { tail -n 20 sby.log; echo "FAIL ingest_hold $(HOLD_TASK) ($(HOLD_DIR)/sby.log)"; false; }
	@grep -h "DONE (PASS" $(HOLD_DIR)/sby.log && echo "INGEST HOLD PASS ($(HOLD_TASK))"

# The same cycle in simulation: the bench's tests, as sign-off runs them for the mutants, each with a
# monitor that sorts the cycles in which the sorter is not ready by what keeps the ingest still and
# counts those in which nothing does. A test fails if it fails, if the monitor prints no count, if a
# cycle is unknown, or if such a cycle comes. REACH_SEEDS can name more bench seeds.
.PHONY: ingest-hold-reach
REACH_DIR := $(CHECK_DIR)/ingest_hold_reach
REACH_SEEDS ?= 1
REACH_TESTS := $(filter-out drain,$(SIM_TESTS))

ingest-hold-reach: $(SOURCES)
	@rm -rf $(REACH_DIR) && mkdir -p $(REACH_DIR)
	@failed=0; for seed in $(REACH_SEEDS); do for test in $(REACH_TESTS); do \
		log=$(REACH_DIR)/$${test}_seed$$seed.log; \
		$(SIM_RUN) $(RTL) $(BENCH) checks/ingest_hold_reach.sv --top spu_tb --top spu_ingest_hold_reach --seed 1 \
			+test=$$test +seed=$$seed +period_ns=$(PERIOD_NS) > $$log 2>&1 || true; \
		line=$$(grep -h '^INGEST HOLD REACH ' $$log || true); \
		if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && [ -n "$$line" ] \
			&& echo "$$line" | grep -q ' unknown=0 difference=0$$'; then echo "PASS test=$$test seed=$$seed: $${line#INGEST HOLD REACH }"; \
		else echo "FAIL test=$$test seed=$$seed: $${line:-no count} ($$log)"; failed=$$((failed + 1)); fi; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "INGEST HOLD REACH FAIL: $$failed runs"; exit 1; fi; echo "INGEST HOLD REACH PASS"

# WRONG BANK
# Release 4.0 reads each reduce column's channels from two slot macros. With channels 16 to 31 read
# from the macro of channels 0 to 15, the bench's workload run must fail, and its first error must
# name a channel from 16 to 31.
.PHONY: check-wrong-bank
WRONG_BANK_DIR := $(CHECK_DIR)/wrong_bank
WRONG_BANK_PATCH := tests/cases/slot128_wrong_bank.patch

check-wrong-bank: $(SOURCES)
	@rm -rf $(WRONG_BANK_DIR) && mkdir -p $(WRONG_BANK_DIR)
	@cp -r $(SOURCE_DIR)/rtl $(SOURCE_DIR)/tb $(WRONG_BANK_DIR)/
	@patch -s -d $(WRONG_BANK_DIR) -p1 < $(WRONG_BANK_PATCH)
	@log=$(WRONG_BANK_DIR)/workload.log; \
	$(SIM_RUN) $(subst $(SOURCE_DIR)/,$(WRONG_BANK_DIR)/,$(RTL) $(BENCH)) --top spu_tb --seed 1 +test=workload \
		+period_ns=$(PERIOD_NS) > $$log 2>&1 && status=0 || status=$$?; \
	first=$$(grep -m 1 '^ERROR .*channel [0-9]* expected' $$log || true); \
	channel=$$(echo "$$first" | sed -n 's/.*channel \([0-9]*\) expected.*/\1/p'); \
	if [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $$log && [ -n "$$channel" ] && [ $$channel -ge 16 ] && [ $$channel -le 31 ]; then \
		echo "WRONG BANK PASS: the workload run fails at channel $$channel ($$log)"; \
	else echo "FAIL wrong bank: the workload run did not fail on channels 16 to 31 (exit $$status, $$log)"; exit 1; fi

# SLOW INGEST
# With the ingest taking a beat only every other cycle, a tile takes about twice the throughput
# limit at the build's 64 lanes, and the bench's workload run must fail on it.
.PHONY: check-slow-ingest
SLOW_INGEST_DIR := $(CHECK_DIR)/slow_ingest
SLOW_INGEST_PATCH := tests/cases/slow_ingest.patch
SLOW_INGEST_ROOT := $(if $(VARIANT),$(SOURCE_DIR),.)

check-slow-ingest: $(SOURCES)
	@rm -rf $(SLOW_INGEST_DIR) && mkdir -p $(SLOW_INGEST_DIR)
	@cp -r $(SLOW_INGEST_ROOT)/rtl $(SLOW_INGEST_ROOT)/tb $(SLOW_INGEST_DIR)/
	@patch -s -d $(SLOW_INGEST_DIR) -p1 < $(SLOW_INGEST_PATCH)
	@log=$(SLOW_INGEST_DIR)/workload.log; \
	$(SIM_RUN) $(addprefix $(SLOW_INGEST_DIR)/,$(patsubst $(SOURCE_DIR)/%,%,$(RTL) $(BENCH))) --top spu_tb --seed 1 \
		+test=workload +seed=1 +period_ns=$(PERIOD_NS) > $$log 2>&1 && status=0 || status=$$?; \
	line=$$(grep -m 1 '^ERROR .*throughput: .* cycles a full tile at 64 lanes, above 272 at full width' $$log || true); \
	if [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $$log && [ -n "$$line" ]; then \
		echo "SLOW INGEST PASS: $${line#*test=workload: } ($$log)"; \
	else echo "FAIL slow ingest: the workload run did not fail on its throughput at 64 lanes (exit $$status, $$log)"; exit 1; fi

# SIGN-OFF
# The whole sign-off, then the project's own checks of what it does not measure; each runs
# whatever failed before it, so that one failure hides no other. A metal-only change also proves its
# final netlist against its RTL and finds its starting database different from that RTL.
OWN_CHECKS := check-floorplan check-vt check-clocks check-latency check-scan check-xreset check-lef check-views check-slow-ingest \
	$(if $(LEAKAGE_BASE_$(GRADE))$(LEAKAGE_LIMIT_$(GRADE)),check-leakage) $(if $(ECO_NAME),eq-final eq-base-differs) \
	$(if $(filter 1g2_slot128,$(GRADE)),check-wrong-bank)

# Reports for the run records: the ring's slack, and what a metal-only change rerouted.
SIGNOFF_REPORTS := ring-paths $(if $(ECO_NAME),route-diff)

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_ARGS ?=

# The release comes first, since each metal-only change starts from its database, then each grade,
# since it keeps the pins of the last metal change, and each change on a grade after the grades. A
# grade whose frozen table names such a change's database comes last.
signoff:
	@status=0; $(MAKE) --no-print-directory signoff-one || status=1; \
	for eco in $(ECOS); do $(MAKE) --no-print-directory ECO_NAME=$$eco signoff-one || status=1; done; \
	for grade in $(filter-out $(LATE_GRADES),$(GRADES)); do $(MAKE) --no-print-directory GRADE=$$grade signoff-one || status=1; done; \
	$(foreach grade,$(GRADES),for eco in $(CHANGES_ON_$(grade)); do \
		$(MAKE) --no-print-directory GRADE=$(grade) ECO_NAME=$$eco signoff-one || status=1; done;) \
	for grade in $(LATE_GRADES); do $(MAKE) --no-print-directory GRADE=$$grade signoff-one || status=1; done; \
	exit $$status

.PHONY: signoff-one
signoff-one: views eq
	@echo "sign-off: $(CONFIG)"
	@status=0; signoff run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS) $(SIGNOFF_REPORTS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# CI runs each step on its own (.ci/run), so that one failure does not hide the others. Every
# configuration gets lock, design and bench. Mutants and coverage run on the configuration under
# work, and the flow through global placement with the early sign-off, equivalence and the floorplan
# check on the release and on the layout under work. The placements of the other grades, 4.0's among
# them, are left out to keep CI near 20 minutes: make signoff rebuilds them and compares their
# databases with the release's digests.
CI_SIGNOFF := lock,design,bench
CI_WORK_SIGNOFF := $(CI_SIGNOFF),coverage,mutants
CI_WORK := 1g2_margin
CI_LAYOUT_GRADES := 1g2_margin

ci:
	@bash .ci/run

# The release's bench, a slowed copy that must fail on its throughput, and the latency check, which
# times parents from the feature read because the bench counts them from the map stream, which the
# design moves too.
ci-design:
	signoff run $(CONFIG) --only $(CI_SIGNOFF) --out build/signoff-ci -j $(SIM_THREADS)
	$(MAKE) --no-print-directory check-slow-ingest
	$(MAKE) --no-print-directory check-latency

ci-place: place

ci-eq: eq

ci-early: place
	signoff run $(CONFIG) --early $(BUILD_DIR)/2_place.def --out build/signoff-early

ci-check-floorplan: check-floorplan

ci-reach: ingest-hold-reach

# Each metal-only change's patched RTL and bench, those on a grade after the grades' own.
ci-eco:
	@status=0; \
	$(foreach eco,$(ECOS),$(MAKE) --no-print-directory ECO_NAME=$(eco) source \
		&& signoff run signoff/$(DESIGN)_$(eco).toml --only $(if $(filter $(eco),$(CI_WORK)),$(CI_WORK_SIGNOFF),$(CI_SIGNOFF)) \
			--out build/signoff-ci-$(eco) -j $(SIM_THREADS) \
		|| status=1;) \
	$(foreach grade,$(GRADES),$(foreach eco,$(CHANGES_ON_$(grade)),$(MAKE) --no-print-directory GRADE=$(grade) ECO_NAME=$(eco) source \
		&& signoff run signoff/$(DESIGN)_$(grade)_$(eco).toml \
			--only $(if $(filter $(grade)_$(eco),$(CI_WORK)),$(CI_WORK_SIGNOFF),$(CI_SIGNOFF)) \
			--out build/signoff-ci-$(grade)_$(eco) -j $(SIM_THREADS) \
		|| status=1;)) \
	exit $$status

# Each grade's patched RTL and bench, and for the newest layout its flow through global placement
# with the early sign-off, the equivalence of its placed netlist, its floorplan and scan check, the
# slow-ingest check and the latency check.
ci-grade:
	@status=0; for grade in $(GRADES); do \
		$(MAKE) --no-print-directory GRADE=$$grade source \
		&& signoff run signoff/$(DESIGN)_$$grade.toml --only $$([ $$grade = $(CI_WORK) ] && echo $(CI_WORK_SIGNOFF) || echo $(CI_SIGNOFF)) \
			--out build/signoff-ci-$$grade -j $(SIM_THREADS) \
		|| status=1; \
	done; \
	for grade in $(CI_LAYOUT_GRADES); do \
		$(MAKE) --no-print-directory GRADE=$$grade place \
		&& signoff run signoff/$(DESIGN)_$$grade.toml --early build/$(DESIGN)_$$grade/2_place.def --out build/signoff-early-$$grade \
		|| status=1; \
		$(MAKE) --no-print-directory GRADE=$$grade eq || status=1; \
		$(MAKE) --no-print-directory GRADE=$$grade check-floorplan || status=1; \
		$(MAKE) --no-print-directory GRADE=$$grade check-slow-ingest || status=1; \
		$(MAKE) --no-print-directory GRADE=$$grade check-latency || status=1; \
	done; exit $$status

ci-model:
	python3 -m pytest -q tests

clean:
	rm -rf $(BUILD_DIR) build/signoff build/signoff-ci build/signoff-early build/signoff-design \
		$(foreach variant,$(ECOS) $(GRADES) $(GRADE_CHANGES),build/$(DESIGN)_$(variant) build/signoff-ci-$(variant) build/checks_$(variant)) \
		$(foreach grade,$(GRADES),build/signoff-early-$(grade))
