SIGNOFF_DIR := $(BUILD_ROOT)/signoff
SIGNOFF_STEPS := $(SIGNOFF_DIR)/steps
SIGNOFF_SUMMARY := $(SIGNOFF_DIR)/summary.txt
ACTIVITY_DIR := $(CHECK_DIR)/activity
ACTIVITY_NETLISTS := $(CHECK_DIR)/netlists/wacc.v $(CHECK_DIR)/netlists/wacc_slice.v

# The checks read the databases that the build step left and never build them again, so a failed
# build costs its time once. What the checks derive from the databases is written afresh.
SIGNOFF_MAKE := $(MAKE) --no-print-directory $(foreach level,wacc_slice wacc,-o $(BUILD_ROOT)/$(level)/$(CHECK_FINAL) -o $(BUILD_ROOT)/$(level)/1_synth.v)

.PHONY: signoff activity

# workload activity of the final netlists, one file for each window
$(ACTIVITY_DIR)/load.vcd: $(ACTIVITY_NETLISTS) scripts/activity.sh tests/activity_window.sv models/ICGx1_ASAP7_75t_R.v models/ICGx4_ASAP7_75t_R.v \
	designs/wacc.json rtl/wacc_pkg.sv tb/wacc_model.sv tb/wacc_tb.sv models/fakeram_256x64.v models/fakeregfile_128x64.v
	ACTIVITY_DIR=$(ACTIVITY_DIR) scripts/activity.sh $(ACTIVITY_NETLISTS)
$(ACTIVITY_DIR)/idle.vcd: $(ACTIVITY_DIR)/load.vcd ;
activity: $(ACTIVITY_DIR)/load.vcd $(ACTIVITY_DIR)/idle.vcd

# The idle ratio reads this activity unless FULL_ACTIVITY or IDLE_ACTIVITY is given. The files are
# order-only, because the check's recipe passes all its other prerequisites on as netlists.
ifeq ($(FULL_ACTIVITY)$(IDLE_ACTIVITY),)
FULL_ACTIVITY := $(ACTIVITY_DIR)/load.vcd
IDLE_ACTIVITY := $(ACTIVITY_DIR)/idle.vcd
check-idle-ratio: | $(FULL_ACTIVITY) $(IDLE_ACTIVITY)
endif

# A step keeps its output in its own log and adds a line to the summary: its time, its exit code
# and the last verdict line that it printed, a failing one if it failed. A failed step stops nothing.
# signoff_step(name, command)
define signoff_step
	@start=$$(date +%s); \
	$(2) > $(SIGNOFF_STEPS)/$(1).log 2>&1; code=$$?; \
	if [ $$code -eq 0 ]; then pattern="PASS|OPEN"; else pattern="FAIL|ERROR"; fi; \
	verdict=$$(grep -E "$$pattern" $(SIGNOFF_STEPS)/$(1).log | tail -n 1); \
	[ -n "$$verdict" ] || verdict=$$(tail -n 1 $(SIGNOFF_STEPS)/$(1).log); \
	printf "%-28s %6d s  exit %-3d %s\n" $(1) $$(( $$(date +%s) - start )) $$code "$$verdict" | tee -a $(SIGNOFF_SUMMARY)
endef

# every level from its sources to GDS, the sign-off command on each, then the project's own checks
signoff:
	@rm -rf $(SIGNOFF_STEPS) $(CHECK_DIR)/netlists $(ACTIVITY_DIR)/load.vcd $(ACTIVITY_DIR)/idle.vcd
	@mkdir -p $(SIGNOFF_STEPS)
	@date +%s > $(SIGNOFF_STEPS)/start
	@printf "%-28s %8s  %-8s %s\n" step time exit verdict > $(SIGNOFF_SUMMARY)
	$(call signoff_step,build,$(MAKE) --no-print-directory -j 3 gds views-final signoff-slice)
	@$(MAKE) --no-print-directory -j 2 signoff-top signoff-checks
	@failed=$$(awk 'NR > 1 && $$5 != 0' $(SIGNOFF_SUMMARY) | wc -l); \
	printf "%-28s %6d s  %d of %d steps failed\n" total $$(( $$(date +%s) - $$(cat $(SIGNOFF_STEPS)/start) )) \
	  $$failed $$(( $$(wc -l < $(SIGNOFF_SUMMARY)) - 1 )) | tee -a $(SIGNOFF_SUMMARY); \
	test $$failed -eq 0

# The slice's sign-off runs as soon as the slice is finished, beside the top's routing, inside the
# build step (its own line in the summary).
.PHONY: signoff-slice
signoff-slice: $(BUILD_ROOT)/wacc_slice/final.gds $(BUILD_ROOT)/wacc_slice/views_final.txt
	@mkdir -p $(SIGNOFF_STEPS)
	$(call signoff_step,signoff-wacc_slice,$(SIGNOFF_RUN) signoff/wacc_slice.toml $(call signoff_design,wacc_slice) -j 8 --out $(SIGNOFF_DIR)/wacc_slice)

# The top's sign-off and the project's own checks read the same finished databases and write to
# folders of their own, so they run side by side once the slice's sign-off, which the top's reads,
# has ended.
.PHONY: signoff-top signoff-checks
signoff-top:
	$(call signoff_step,signoff-wacc,$(SIGNOFF_RUN) signoff/wacc.toml $(call signoff_design,wacc) -j 8 --out $(SIGNOFF_DIR)/wacc)

# What the checks derive from the databases (netlists, activity) is removed first, so that checks
# run on their own after a database changed never read it from the one before: make's -o above
# keeps the netlists from being rebuilt on the newer database.
signoff-checks:
	@rm -rf $(CHECK_DIR)/netlists $(ACTIVITY_DIR)/load.vcd $(ACTIVITY_DIR)/idle.vcd
	$(call signoff_step,check-scan-shift,$(SIGNOFF_MAKE) check-scan-shift)
	$(call signoff_step,check-scan-shift-wacc_slice,$(SIGNOFF_MAKE) check-scan-shift-wacc_slice)
	$(call signoff_step,check-four-state,$(SIGNOFF_MAKE) check-four-state)
	$(call signoff_step,check-four-state-netlist,$(SIGNOFF_MAKE) check-four-state-netlist)
	$(call signoff_step,check-slvt,$(SIGNOFF_MAKE) check-slvt)
	$(call signoff_step,check-floorplan-wacc_slice,$(SIGNOFF_MAKE) check-floorplan-wacc_slice CHECK_PLACED=$(CHECK_FINAL))
	$(call signoff_step,check-floorplan-wacc,$(SIGNOFF_MAKE) check-floorplan-wacc CHECK_PLACED=$(CHECK_FINAL))
	$(call signoff_step,activity,$(SIGNOFF_MAKE) activity)
	$(call signoff_step,check-idle-ratio,$(SIGNOFF_MAKE) check-idle-ratio)
	$(call signoff_step,check-flat-timing,$(SIGNOFF_MAKE) check-flat-timing)
	$(call signoff_step,check-clock-reach,$(SIGNOFF_MAKE) check-clock-reach)
	$(call signoff_step,check-cells,$(SIGNOFF_MAKE) check-cells)
ifeq ($(REVISION),final)
	$(call signoff_step,check-compare-revisions,$(SIGNOFF_MAKE) check-compare-revisions)
	$(call signoff_step,check-tile-streams,$(SIGNOFF_MAKE) check-tile-streams)
	$(call signoff_step,check-column-bias,$(SIGNOFF_MAKE) check-column-bias)
endif
