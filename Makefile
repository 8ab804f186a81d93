REVISION ?= base
THREADS ?= 4
PLATFORM := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3

RTL_FILES = $(RTL)
export REVISION THREADS RTL_FILES

# build root of each revision
ifeq ($(REVISION),final)
BUILD_ROOT := build/final
else
BUILD_ROOT := build
endif
export BUILD_ROOT

# the sign-off command's design file and run name of a level, by revision
revision_suffix := $(if $(filter final,$(REVISION)),_final)
signoff_design = -D design=designs/$(1)$(revision_suffix).json -D name=$(1)$(revision_suffix)

# The sign-off configurations read their files under build/ unless they are given another root.
SIGNOFF_RUN := signoff run
ifneq ($(BUILD_ROOT),build)
SIGNOFF_RUN += -D build_root=$(BUILD_ROOT)
endif

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS := yosys -q

RTL := $(sort $(wildcard rtl/*.sv))
KIT_LIBS := $(sort $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF TT,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(corner)_nldm_2*.lib.gz))))
KIT_FILES := $(KIT_LIBS) $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib) \
	$(wildcard $(PLATFORM)/lef/*.lef) $(PLATFORM)/lib/NLDM/fakeram_256x64.lib $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

# inputs of every OpenROAD stage of a level
COMMON_wacc_slice := flow/platform.tcl flow/open.tcl flow/wacc_slice.tcl constraints/wacc_slice.sdc flow/wacc_slice_budgets.tcl
COMMON_wacc := flow/platform.tcl flow/open.tcl flow/wacc.tcl constraints/wacc.sdc flow/wacc_clock.tcl

# placement procedures of each level, read by the global placement
PLACE_SCRIPTS_wacc := flow/wacc_place.tcl

# clock-tree script of each level
CTS_SCRIPT_wacc_slice := flow/cts.tcl
CTS_SCRIPT_wacc := flow/wacc_cts.tcl

# The top reads the routed slice's views. Early views, from the placed slice or its tree, serve
# CI, which places the top but never routes the slice, and trials of the top before the slice is
# routed (SLICE_VIEW_DIR=$(BUILD_ROOT)/wacc_slice/views_early).
VIEW_SOURCE ?= 3_3_place_dp
view_files = $(1)/wacc_slice.lef $(foreach corner,slow typical fast,$(1)/wacc_slice_$(corner).lib)
EARLY_VIEWS := $(call view_files,$(BUILD_ROOT)/wacc_slice/views_early)
FINAL_VIEWS := $(call view_files,$(BUILD_ROOT)/wacc_slice/views)
ifneq ($(filter ci ci-%,$(MAKECMDGOALS)),)
SLICE_VIEW_DIR ?= $(BUILD_ROOT)/wacc_slice/views_early
endif
SLICE_VIEW_DIR ?= $(BUILD_ROOT)/wacc_slice/views
SLICE_VIEWS := $(call view_files,$(SLICE_VIEW_DIR))
export SLICE_VIEW_DIR
ifeq ($(SLICE_VIEW_DIR),$(BUILD_ROOT)/wacc_slice/views)
PLACE_VIEW_DIR := $(BUILD_ROOT)/wacc_slice/views_early
else
PLACE_VIEW_DIR := $(SLICE_VIEW_DIR)
endif

.PHONY: all synth floorplan place cts views ci-place clean FORCE
all: place

synth: $(BUILD_ROOT)/wacc_slice/1_synth.v $(BUILD_ROOT)/wacc/1_synth.v
floorplan: $(BUILD_ROOT)/wacc_slice/2_2_scan.odb $(BUILD_ROOT)/wacc/2_2_scan.odb
place: $(BUILD_ROOT)/wacc_slice/3_3_place_dp.odb $(BUILD_ROOT)/wacc/3_3_place_dp.odb
cts: $(BUILD_ROOT)/wacc_slice/4_cts.odb
views: $(EARLY_VIEWS)

# kit Liberty is unzipped once a level
$(BUILD_ROOT)/%/lib/unzipped: $(KIT_LIBS)
	@mkdir -p $(@D)
	@for lib in $(KIT_LIBS); do gunzip -c $$lib > $(@D)/$$(basename $$lib .gz); done
	@touch $@

# A stage runs when the content of its inputs changes: its .sha file is rewritten only then.
# stage(level, stage, output, inputs, command)
define stage
$(BUILD_ROOT)/$(1)/$(2).sha: FORCE $(4)
	@mkdir -p $(BUILD_ROOT)/$(1)
	@{ echo $(REVISION); sha256sum $(4) $(KIT_FILES); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD_ROOT)/$(1)/$(3): $(BUILD_ROOT)/$(1)/$(2).sha | $(BUILD_ROOT)/$(1)/lib/unzipped
	@echo "$(1): $(2)"
	@start=$$$$(date +%s); \
	export LEVEL=$(1); { $(5); } > $(BUILD_ROOT)/$(1)/$(2).log 2>&1 || { tail -20 $(BUILD_ROOT)/$(1)/$(2).log; exit 1; }; \
	echo "$(1) $(2) $$$$(( $$$$(date +%s) - start )) s" >> $(BUILD_ROOT)/$(1)/runtimes.txt
endef

# level(level, views read up to placement, views read from the clock tree on)
define level
$(eval $(call stage,$(1),1_synth,1_synth.v,$(RTL) flow/synth.tcl flow/platform.tcl flow/$(1).tcl,$(YOSYS) -c flow/synth.tcl))
$(eval $(call stage,$(1),2_1_floorplan,2_1_floorplan.odb,$(BUILD_ROOT)/$(1)/1_synth.v flow/floorplan.tcl flow/$(1)_floorplan.tcl flow/$(1)_grid.tcl $(COMMON_$(1)) $(2),$(PLACE_VIEWS_$(1)) $(OPENROAD) flow/floorplan.tcl))
$(eval $(call stage,$(1),2_2_scan,2_2_scan.odb,$(BUILD_ROOT)/$(1)/2_1_floorplan.odb flow/scan_insert.tcl $(COMMON_$(1)) $(2),$(PLACE_VIEWS_$(1)) $(OPENROAD) flow/scan_insert.tcl))
$(eval $(call stage,$(1),3_1_place_gp,3_1_place_gp.odb,$(BUILD_ROOT)/$(1)/2_2_scan.odb flow/global_place.tcl flow/scan_stitch.tcl $(PLACE_SCRIPTS_$(1)) $(COMMON_$(1)) $(2),$(PLACE_VIEWS_$(1)) $(OPENROAD) flow/global_place.tcl))
$(eval $(call stage,$(1),3_2_place_repair,3_2_place_repair.odb,$(BUILD_ROOT)/$(1)/3_1_place_gp.odb flow/repair_design.tcl $(PLACE_SCRIPTS_$(1)) $(COMMON_$(1)) $(2),$(PLACE_VIEWS_$(1)) $(OPENROAD) flow/repair_design.tcl))
$(eval $(call stage,$(1),3_3_place_dp,3_3_place_dp.odb,$(BUILD_ROOT)/$(1)/3_2_place_repair.odb flow/detail_place.tcl flow/report.tcl flow/picture.py $(COMMON_$(1)) $(2),\
  $(PLACE_VIEWS_$(1)) $(OPENROAD) flow/detail_place.tcl && $(PYTHON_EXE) flow/picture.py $(BUILD_ROOT)/$(1)/3_3_place_dp_boxes.txt $(BUILD_ROOT)/$(1)/3_3_place_dp.png))
$(eval $(call stage,$(1),4_cts,4_cts.odb,$(BUILD_ROOT)/$(1)/3_3_place_dp.odb $(CTS_SCRIPT_$(1)) flow/report.tcl flow/picture.py $(COMMON_$(1)) $(3),\
  $(OPENROAD) $(CTS_SCRIPT_$(1)) && $(PYTHON_EXE) flow/picture.py $(BUILD_ROOT)/$(1)/4_cts_boxes.txt $(BUILD_ROOT)/$(1)/4_cts.png))
endef

# The slice's outline and pins are frozen, and its abstract from placement equals the routed one, so
# the top is floorplanned and placed on the early views while the slice is routed. Its clock tree
# and every later stage read the routed slice's views, whose insertion delay the tree is built to.
PLACE_VIEWS_wacc := SLICE_VIEW_DIR=$(PLACE_VIEW_DIR)
$(eval $(call level,wacc_slice,,))
$(eval $(call level,wacc,$(call view_files,$(PLACE_VIEW_DIR)),$(SLICE_VIEWS)))

# early slice views: abstract and one timing model a corner, each written in a session of its own
$(eval $(call stage,wacc_slice,views,views_early/wacc_slice_slow.lib,$(BUILD_ROOT)/wacc_slice/$(VIEW_SOURCE).odb flow/views.tcl $(COMMON_wacc_slice),\
  for corner in fast typical slow; do VIEW_SOURCE=$(VIEW_SOURCE) CORNER=$$$$corner $(OPENROAD) flow/views.tcl || exit 1; done))
$(filter-out %_slow.lib,$(EARLY_VIEWS)): $(BUILD_ROOT)/wacc_slice/views_early/wacc_slice_slow.lib

# the slice through global placement, held to its constraints, macros and grid
ci-place: $(BUILD_ROOT)/wacc_slice/3_1_place_gp.odb flow/check_place.tcl
	@LEVEL=wacc_slice $(OPENROAD) flow/check_place.tcl > $(BUILD_ROOT)/wacc_slice/check_place.log 2>&1 || { cat $(BUILD_ROOT)/wacc_slice/check_place.log; exit 1; }
	@if grep -E "(WARNING|ERROR) STA-" $(BUILD_ROOT)/wacc_slice/check_place.log; then echo "ci: the constraints name objects that are missing"; exit 1; fi
	@grep "^ci:" $(BUILD_ROOT)/wacc_slice/check_place.log

clean:
	rm -rf $(BUILD_ROOT)/wacc_slice $(BUILD_ROOT)/wacc

FORCE:

include checks.mk
include ci.mk
include signoff.mk
include handoff.mk

# routing, fill, GDS and the slice's routed views, on eight threads
ROUTE_THREADS := 8
ROUTE_OPENROAD := THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(PLATFORM)/KLayout/asap7.lyt

.PHONY: route final gds views-final route-wacc_slice eco-wacc_slice final-wacc_slice gds-wacc_slice route-wacc eco-wacc final-wacc gds-wacc

# global-routing scripts of each level, the last one run
GRT_SCRIPTS_wacc_slice := flow/global_route.tcl
GRT_SCRIPTS_wacc := flow/global_route.tcl flow/clock_eco.tcl flow/wacc_clock_fixes.tcl flow/wacc_global_route.tcl

# finishing scripts of each level, the last one run
FINISH_SCRIPTS_wacc_slice := flow/finish.tcl
FINISH_SCRIPTS_wacc := flow/finish.tcl flow/wacc_finish.tcl

# scripts of the routed database's fix stage of each level, the last one run
ECO_SCRIPTS_wacc_slice := flow/eco_attempts.sh flow/eco.tcl flow/extract.tcl flow/clock_eco.tcl flow/wacc_slice_eco.tcl
ECO_SCRIPTS_wacc := flow/eco_attempts.sh flow/eco.tcl flow/extract.tcl flow/clock_eco.tcl flow/wacc_clock_fixes.tcl \
  flow/flat_port_hold.tcl flow/wacc_eco.tcl
# The top's fix stage times its port paths flat, with the finished slice's netlist and extraction.
ECO_INPUTS_wacc := $(BUILD_ROOT)/wacc_slice/final.v $(BUILD_ROOT)/wacc_slice/final.spef
# route_level(level, extra inputs, extra GDS)
define route_level
$(eval $(call stage,$(1),5_1_grt,5_1_grt.odb,$(BUILD_ROOT)/$(1)/4_cts.odb $(GRT_SCRIPTS_$(1)) flow/routing.tcl flow/report.tcl $(COMMON_$(1)) $(2),\
  $(ROUTE_OPENROAD) $(lastword $(GRT_SCRIPTS_$(1)))))
$(eval $(call stage,$(1),5_2_route,5_2_route.odb,$(BUILD_ROOT)/$(1)/5_1_grt.odb flow/detail_route.tcl flow/routing.tcl flow/report.tcl flow/report_extracted.tcl flow/picture.py $(COMMON_$(1)) $(2),\
  $(ROUTE_OPENROAD) flow/detail_route.tcl && $(PYTHON_EXE) flow/picture.py $(BUILD_ROOT)/$(1)/5_2_route_boxes.txt $(BUILD_ROOT)/$(1)/5_2_route.png))
$(BUILD_ROOT)/$(1)/5_2_route.spef: $(BUILD_ROOT)/$(1)/5_2_route.odb ;
$(eval $(call stage,$(1),5_3_eco,5_3_eco.odb,$(BUILD_ROOT)/$(1)/5_2_route.odb $(BUILD_ROOT)/$(1)/5_2_route.spef $(ECO_SCRIPTS_$(1)) $(ECO_INPUTS_$(1)) flow/routing.tcl flow/report.tcl flow/report_extracted.tcl $(COMMON_$(1)) $(2),\
  flow/eco_attempts.sh $(BUILD_ROOT)/$(1) env $(ROUTE_OPENROAD) $(lastword $(ECO_SCRIPTS_$(1)))))
$(eval $(call stage,$(1),6_final,final.odb,$(BUILD_ROOT)/$(1)/5_3_eco.odb $(FINISH_SCRIPTS_$(1)) flow/routing.tcl flow/report.tcl flow/report_extracted.tcl $(COMMON_$(1)) $(2),\
  $(ROUTE_OPENROAD) $(lastword $(FINISH_SCRIPTS_$(1)))))
$(eval $(call stage,$(1),6_gds,final.gds,$(BUILD_ROOT)/$(1)/final.odb $(BUILD_ROOT)/$(1)/final.def flow/gds.py $(KIT_GDS) $(3),\
  $(PYTHON_EXE) flow/gds.py $(1)))
$(BUILD_ROOT)/$(1)/final.def $(BUILD_ROOT)/$(1)/final.v $(BUILD_ROOT)/$(1)/final.spef: $(BUILD_ROOT)/$(1)/final.odb ;
route-$(1): $(BUILD_ROOT)/$(1)/5_2_route.odb
eco-$(1): $(BUILD_ROOT)/$(1)/5_3_eco.odb
final-$(1): $(BUILD_ROOT)/$(1)/final.odb
gds-$(1): $(BUILD_ROOT)/$(1)/final.gds
endef

$(eval $(call route_level,wacc_slice,,))
$(eval $(call route_level,wacc,$(SLICE_VIEWS),$(BUILD_ROOT)/wacc_slice/final.gds))

route: route-wacc_slice route-wacc
final: final-wacc_slice final-wacc
gds: gds-wacc_slice gds-wacc

# The routed slice's abstract and timing models replace the placed ones in the same folder, one
# session a corner with propagated clocks and extracted parasitics.
$(eval $(call stage,wacc_slice,views_final,views_final.txt,$(BUILD_ROOT)/wacc_slice/final.odb $(BUILD_ROOT)/wacc_slice/final.spef flow/views_final.tcl $(COMMON_wacc_slice),\
  rm -f $(BUILD_ROOT)/wacc_slice/views_final.txt; for corner in fast typical slow; do CORNER=$$$$corner $(OPENROAD) flow/views_final.tcl || exit 1; done))
views-final: $(BUILD_ROOT)/wacc_slice/views_final.txt
$(FINAL_VIEWS): $(BUILD_ROOT)/wacc_slice/views_final.txt ;
