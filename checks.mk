CHECK_DIR := $(BUILD_ROOT)/checks
CHECK_THREADS := 3
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_STA := sta -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_PLACED ?= 3_3_place_dp.odb
CHECK_FINAL ?= final.odb
CHECK_CASES := tests/cases

# the two revisions' views and the power run's activity windows are named on the command line
VIEWS_BASE ?=
VIEWS_FINAL ?=
POWER_SPEF ?= $(BUILD_ROOT)/wacc/final.spef $(foreach slice,0 1 2 3,$(BUILD_ROOT)/wacc_slice/final.spef=u_slice_$(slice))
FULL_ACTIVITY ?=
IDLE_ACTIVITY ?=
POWER_SCOPE ?= wacc_tb/dut

# Flat timing reads the final netlists and parasitics of both levels. FLAT_TOP_SPEF=none times the
# top without parasitics, for trials before it is routed, and its lines then say estimate.
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
FLAT_TOP_NETLIST ?= $(BUILD_ROOT)/wacc/final.v
FLAT_TOP_SPEF ?= $(BUILD_ROOT)/wacc/final.spef
FLAT_SLICE_NETLIST ?= $(BUILD_ROOT)/wacc_slice/final.v
FLAT_SLICE_SPEF ?= $(BUILD_ROOT)/wacc_slice/final.spef
FLAT_SDC ?= constraints/wacc.sdc

# A bad input must make its check exit non-zero and print a line matching each pattern.
# expect_fail(name, command, patterns)
define expect_fail
	@mkdir -p $(CHECK_DIR)
	@if $(2) > $(CHECK_DIR)/$(1).log 2>&1; then \
	  cat $(CHECK_DIR)/$(1).log; echo "$(1): the check passed a bad input"; exit 1; fi
	@for pattern in $(3); do grep -Eq "$$pattern" $(CHECK_DIR)/$(1).log \
	  || { cat $(CHECK_DIR)/$(1).log; echo "$(1): no line matches $$pattern"; exit 1; }; done
	@echo "$(1): failed as expected"
endef

.PHONY: checks check-cases
.PHONY: check-floorplan-wacc_slice check-floorplan-wacc check-floorplan-cases
.PHONY: check-four-state check-four-state-netlist check-four-state-cases
.PHONY: check-scan-shift-wacc_slice check-scan-shift check-scan-shift-cases
.PHONY: check-slvt-wacc_slice check-slvt check-slvt-cases
.PHONY: check-compare-views check-compare-views-cases check-compare-revisions check-cells
.PHONY: check-idle-ratio check-idle-ratio-cases
.PHONY: check-flat-timing check-flat-timing-cases check-clock-reach check-clock-reach-cases
.PHONY: check-tile-streams check-column-bias check-tile-streams-cases check-column-bias-cases

checks: check-floorplan-wacc_slice check-floorplan-wacc check-four-state check-four-state-netlist \
	check-scan-shift check-slvt check-compare-views check-idle-ratio check-flat-timing check-tile-streams \
	check-column-bias check-clock-reach
check-cases: check-floorplan-cases check-clock-reach-cases check-four-state-cases check-scan-shift-cases check-slvt-cases \
	check-compare-views-cases check-idle-ratio-cases check-flat-timing-cases check-column-bias-cases \
	check-tile-streams-cases

# Clock reach reads the finished netlists, or the synthesized ones (CLOCK_REACH_SOURCE=synth) in CI.
CLOCK_REACH_SOURCE ?= final
CLOCK_REACH_MODES := func shift
clock_reach_netlist = $(if $(filter synth,$(CLOCK_REACH_SOURCE)),$(BUILD_ROOT)/$(1)/1_synth.v,$(CHECK_DIR)/netlists/$(1).v)
CLOCK_REACH_SLICE_LIB := $(SLICE_VIEW_DIR)/wacc_slice_slow.lib

# databases written out as netlists, without physical-only cells
$(CHECK_DIR)/netlists/%.v: $(BUILD_ROOT)/%/$(CHECK_FINAL)
	@mkdir -p $(@D)
	DB=$< NETLIST=$@ $(CHECK_OPENROAD) scripts/write_netlist.tcl > $(CHECK_DIR)/netlists/$*.log 2>&1

# bad databases made from the slice's placed one
$(CHECK_DIR)/%.odb: $(CHECK_CASES)/%.tcl $(BUILD_ROOT)/wacc_slice/$(CHECK_PLACED) scripts/scan_trace.tcl
	@mkdir -p $(CHECK_DIR)
	SOURCE=$(BUILD_ROOT)/wacc_slice/$(CHECK_PLACED) BROKEN=$@ $(CHECK_OPENROAD) $< > $(CHECK_DIR)/$*.make.log 2>&1

# bad database made from the top's placed one
$(CHECK_DIR)/floorplan_channel.odb: $(CHECK_CASES)/floorplan_channel.tcl $(BUILD_ROOT)/wacc/$(CHECK_PLACED)
	@mkdir -p $(CHECK_DIR)
	SOURCE=$(BUILD_ROOT)/wacc/$(CHECK_PLACED) BROKEN=$@ $(CHECK_OPENROAD) $< > $(CHECK_DIR)/floorplan_channel.make.log 2>&1

# floorplan and scan targets on a placed database, and the starting utilization on the floorplan
check-floorplan-wacc_slice check-floorplan-wacc: check-floorplan-%: $(BUILD_ROOT)/%/$(CHECK_PLACED) $(BUILD_ROOT)/%/2_1_floorplan.odb
	LEVEL=$* DB=$(BUILD_ROOT)/$*/$(CHECK_PLACED) FLOORPLAN_DB=$(BUILD_ROOT)/$*/2_1_floorplan.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl

check-floorplan-cases: $(CHECK_DIR)/floorplan_broken.odb $(CHECK_DIR)/floorplan_outline.odb $(CHECK_DIR)/floorplan_channel.odb
	$(call expect_fail,floorplan_broken,LEVEL=wacc_slice DB=$(CHECK_DIR)/floorplan_broken.odb \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl,"^FAIL macro orientation" "^FAIL macro keep-out" "^FAIL macro halo" \
	  "^FAIL pin sides" "^FAIL pin layers" "^FAIL routed layers" "^FAIL scan flops" "^FAIL scan chains" \
	  "^FAIL scan enable")
	$(call expect_fail,floorplan_outline,LEVEL=wacc_slice DB=$(CHECK_DIR)/floorplan_outline.odb \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl,"^FAIL outline" "^FAIL utilization" \
	  "^FAIL macros in core" "^FAIL port nets" "^FAIL routing layers in database" "^FAIL scan ports")
	$(call expect_fail,floorplan_channel,LEVEL=wacc DB=$(CHECK_DIR)/floorplan_channel.odb \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl,"^FAIL slice channels: .*u_slice_0-u_slice_1 20.000")

# the tile streams of both revisions on RTL, equal with all biases 0 and ReLU off
check-tile-streams:
	scripts/tile_streams.sh

# The final revision's column stage with bias 0 against the base's, proved on abc pdr. Yices is
# left out because it can pass a false property over 32-bit sums.
check-column-bias:
	@mkdir -p $(CHECK_DIR)
	sby -f -d $(CHECK_DIR)/column_bias_zero tests/column_bias_zero.sby > $(CHECK_DIR)/column_bias_zero.log 2>&1 \
	  || { tail -n 5 $(CHECK_DIR)/column_bias_zero.log; echo "column_bias_zero: FAIL"; exit 1; }
	@echo "column_bias_zero: PASS"

# a bias of 1 and the final revision's own stimulus each make the revisions differ
check-column-bias-cases:
	$(call expect_fail,column_bias_one,sby -f -d $(CHECK_DIR)/column_bias_one tests/cases/column_bias_one.sby,\
	  "DONE .FAIL")
check-tile-streams-cases:
	$(call expect_fail,tile_streams_biased,FINAL_PLUSARGS=+final_stimulus scripts/tile_streams.sh,\
	  "the streams differ" "tile_streams: FAIL")

# no unknown control output after the minimum resets, on RTL and on the synthesized netlists
check-four-state:
	scripts/four_state.sh

check-four-state-netlist: $(BUILD_ROOT)/wacc/1_synth.v $(BUILD_ROOT)/wacc_slice/1_synth.v
	scripts/four_state.sh $(BUILD_ROOT)/wacc/1_synth.v $(BUILD_ROOT)/wacc_slice/1_synth.v

check-four-state-cases:
	$(call expect_fail,four_state_sync_stuck,scripts/four_state.sh $(CHECK_CASES)/four_state_sync_stuck.sv,\
	  "[1-9][0-9]* unknown control outputs after reset")

# scan shift through every chain
check-scan-shift-wacc_slice:
	scripts/scan_shift.sh $(BUILD_ROOT)/wacc_slice/$(CHECK_FINAL)

check-scan-shift:
	scripts/scan_shift.sh $(BUILD_ROOT)/wacc/$(CHECK_FINAL) $(BUILD_ROOT)/wacc_slice/$(CHECK_FINAL)

check-scan-shift-cases: $(CHECK_DIR)/scan_shift_broken.odb
	$(call expect_fail,scan_shift_broken,scripts/scan_shift.sh $(CHECK_DIR)/scan_shift_broken.odb,\
	  "^chain 2: .* [1-9][0-9]* of 200 bits wrong")

# SLVT share of the cells
check-slvt-wacc_slice: $(CHECK_DIR)/netlists/wacc_slice.v
	python3 scripts/slvt_share.py $<

check-slvt: $(CHECK_DIR)/netlists/wacc.v $(CHECK_DIR)/netlists/wacc_slice.v
	python3 scripts/slvt_share.py $^

check-slvt-cases:
	$(call expect_fail,slvt_heavy,python3 scripts/slvt_share.py $(CHECK_CASES)/slvt_heavy.v,"75.0%.*FAIL")

# outlines and pins of the two revisions
check-compare-views:
	@mkdir -p $(CHECK_DIR)
	@set -- $(VIEWS_FINAL); test $$# -gt 0 -a $$# -eq $(words $(VIEWS_BASE)) \
	  || { echo "compare_views: FAIL (VIEWS_BASE and VIEWS_FINAL must name as many views)"; exit 1; }; \
	for base in $(VIEWS_BASE); do \
	  BASE=$$base FINAL=$$1 $(CHECK_OPENROAD) scripts/compare_views.tcl > $(CHECK_DIR)/compare_views.log 2>&1 \
	    || { grep -v "^\[INFO" $(CHECK_DIR)/compare_views.log; exit 1; }; \
	  tail -n 1 $(CHECK_DIR)/compare_views.log; \
	  shift; \
	done

# placed cells of the finished databases by kind
check-cells:
	@mkdir -p $(CHECK_DIR)
	@for level in wacc_slice wacc; do \
	  DB=$(BUILD_ROOT)/$$level/$(CHECK_FINAL) $(CHECK_OPENROAD) scripts/cell_split.tcl > $(CHECK_DIR)/cells_$$level.log 2>&1; \
	  grep "^cells" $(CHECK_DIR)/cells_$$level.log || { tail -n 5 $(CHECK_DIR)/cells_$$level.log; exit 1; }; \
	done

# The final revision's finished layouts against the base's: the block exactly, the slice with its
# configuration port as the only added pins.
check-compare-revisions:
	@mkdir -p $(CHECK_DIR)
	@BASE=build/wacc/$(CHECK_FINAL) FINAL=build/final/wacc/$(CHECK_FINAL) \
	  $(CHECK_OPENROAD) scripts/compare_views.tcl > $(CHECK_DIR)/compare_revisions_wacc.log 2>&1 \
	  || { grep -v "^\[INFO" $(CHECK_DIR)/compare_revisions_wacc.log; exit 1; }
	@tail -n 1 $(CHECK_DIR)/compare_revisions_wacc.log
	@ADDED="bias_*" BASE=build/wacc_slice/$(CHECK_FINAL) FINAL=build/final/wacc_slice/$(CHECK_FINAL) \
	  $(CHECK_OPENROAD) scripts/compare_views.tcl > $(CHECK_DIR)/compare_revisions_wacc_slice.log 2>&1 \
	  || { grep -v "^\[INFO" $(CHECK_DIR)/compare_revisions_wacc_slice.log; exit 1; }
	@tail -n 1 $(CHECK_DIR)/compare_revisions_wacc_slice.log

# a moved base pin fails even where added pins are allowed
check-compare-views-cases: $(CHECK_DIR)/compare_views_moved_pin.odb
	$(call expect_fail,compare_views_moved_pin,ADDED="bias_*" BASE=$(BUILD_ROOT)/wacc_slice/$(CHECK_PLACED) \
	  FINAL=$(CHECK_DIR)/compare_views_moved_pin.odb $(CHECK_OPENROAD) scripts/compare_views.tcl,\
	  "^only in .*: pin result_valid" "compare_views: FAIL")

# idle standard-cell power against full load, on the final netlists with parasitics
check-idle-ratio: $(CHECK_DIR)/netlists/wacc.v $(CHECK_DIR)/netlists/wacc_slice.v
	POWER_NETLISTS="$^" POWER_TOP=wacc POWER_SDC=constraints/wacc.sdc POWER_SPEF="$(POWER_SPEF)" \
	  POWER_SCOPE=$(POWER_SCOPE) FULL_ACTIVITY=$(FULL_ACTIVITY) IDLE_ACTIVITY=$(IDLE_ACTIVITY) \
	  $(CHECK_STA) scripts/idle_ratio.tcl > $(CHECK_DIR)/idle_ratio.log 2>&1 || { tail -n 1 $(CHECK_DIR)/idle_ratio.log; exit 1; }
	@tail -n 1 $(CHECK_DIR)/idle_ratio.log

IDLE_CASE := $(CHECK_CASES)/idle_ratio_same_activity
check-idle-ratio-cases:
	$(call expect_fail,idle_ratio_same_activity,POWER_NETLISTS=$(IDLE_CASE)/power_case.v POWER_TOP=power_case \
	  POWER_SDC=$(IDLE_CASE)/power_case.sdc POWER_SPEF=$(IDLE_CASE)/power_case.spef POWER_SCOPE=bench/dut \
	  FULL_ACTIVITY=$(IDLE_CASE)/activity.vcd IDLE_ACTIVITY=$(IDLE_CASE)/activity.vcd $(CHECK_STA) scripts/idle_ratio.tcl,\
	  "ratio 100.0%.*FAIL")
	$(call expect_fail,idle_ratio_no_parasitics,POWER_NETLISTS=$(IDLE_CASE)/power_case.v POWER_TOP=power_case \
	  POWER_SDC=$(IDLE_CASE)/power_case.sdc POWER_SPEF=$(CHECK_CASES)/idle_ratio_no_parasitics/clock_only.spef \
	  POWER_SCOPE=bench/dut FULL_ACTIVITY=$(IDLE_CASE)/activity.vcd IDLE_ACTIVITY=$(IDLE_CASE)/activity.vcd \
	  $(CHECK_STA) scripts/idle_ratio.tcl,"FAIL .more than 0 of [0-9]+ nets have loads and no parasitics")

# flat timing of the block at each corner and mode, every run printed before the verdict
check-flat-timing:
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    log=$(CHECK_DIR)/flat_timing_$${corner}_$$mode.log; \
	    CORNER=$$corner MODE=$$mode TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	      SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_SDC=$(FLAT_SDC) \
	      $(CHECK_STA) scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	    grep -E "^(note|flat_timing)" $$log; \
	    grep -q "^flat_timing $$corner $$mode: " $$log || { echo "flat_timing $$corner $$mode: FAIL (no verdict in $$log)"; failed=1; }; \
	  done; \
	done; \
	exit $$failed

# The case needs no routed level: the top's synthesized netlist, the placed slice, and the slice's
# parasitics estimated from placement, which are also handed over as the top's.
$(CHECK_DIR)/flat_case/wacc_slice.v: $(BUILD_ROOT)/wacc_slice/$(CHECK_PLACED) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	DB=$< NETLIST=$@ $(CHECK_OPENROAD) scripts/write_netlist.tcl > $(@D)/wacc_slice.log 2>&1

$(CHECK_DIR)/flat_timing_wrong_spef.spef: $(CHECK_CASES)/flat_timing_wrong_spef.tcl $(BUILD_ROOT)/wacc_slice/$(CHECK_PLACED)
	@mkdir -p $(CHECK_DIR)
	SOURCE=$(BUILD_ROOT)/wacc_slice/$(CHECK_PLACED) BROKEN=$@ $(CHECK_OPENROAD) $< > $(CHECK_DIR)/flat_timing_wrong_spef.make.log 2>&1

check-flat-timing-cases: $(BUILD_ROOT)/wacc/1_synth.v $(CHECK_DIR)/flat_case/wacc_slice.v $(CHECK_DIR)/flat_timing_wrong_spef.spef
	$(call expect_fail,flat_timing_wrong_spef,CORNER=SS MODE=func TOP_NETLIST=$(BUILD_ROOT)/wacc/1_synth.v \
	  SLICE_NETLIST=$(CHECK_DIR)/flat_case/wacc_slice.v SLICE_SPEF=$(CHECK_DIR)/flat_timing_wrong_spef.spef \
	  TOP_SPEF=$(CHECK_DIR)/flat_timing_wrong_spef.spef $(CHECK_STA) scripts/flat_timing.tcl,\
	  "^flat_timing: FAIL .top: over [0-9]+ loaded nets without parasitics" "^flat_timing SS func: FAIL")

# both edges of a clock at every register and macro clock pin of each level, in each mode
check-clock-reach: $(call clock_reach_netlist,wacc_slice) $(call clock_reach_netlist,wacc) $(CLOCK_REACH_SLICE_LIB)
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	for level in wacc_slice wacc; do \
	  netlist=$(BUILD_ROOT)/$$level/1_synth.v; \
	  [ "$(CLOCK_REACH_SOURCE)" = synth ] || netlist=$(CHECK_DIR)/netlists/$$level.v; \
	  for mode in $(CLOCK_REACH_MODES); do \
	    log=$(CHECK_DIR)/clock_reach_$${level}_$$mode.log; \
	    LEVEL=$$level MODE=$$mode NETLIST=$$netlist SLICE_LIB=$(CLOCK_REACH_SLICE_LIB) \
	      $(CHECK_STA) scripts/clock_reach.tcl > $$log 2>&1 || failed=1; \
	    grep -E "^(note|no clock: [0-9]|clock_reach)" $$log; \
	    grep -q "^clock_reach $$level $$mode: " $$log || { echo "clock_reach $$level $$mode: FAIL (no verdict in $$log)"; failed=1; }; \
	  done; \
	done; \
	exit $$failed

check-clock-reach-cases: $(BUILD_ROOT)/wacc/1_synth.v $(CLOCK_REACH_SLICE_LIB)
	$(call expect_fail,clock_reach_gate_closed,LEVEL=wacc MODE=shift NETLIST=$(BUILD_ROOT)/wacc/1_synth.v \
	  SLICE_LIB=$(CLOCK_REACH_SLICE_LIB) CASE_TCL=$(CHECK_CASES)/clock_reach_gate_closed.tcl \
	  $(CHECK_STA) scripts/clock_reach.tcl,"^no clock: 4 pins of wacc_slice" "^clock_reach wacc shift: FAIL")
