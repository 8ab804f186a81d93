SIGNOFF_JOBS ?= 6
CI_DIR := $(BUILD_ROOT)/ci

.PHONY: ci ci-function ci-early ci-checks

# what every landing must pass
ci: ci-place ci-function ci-early ci-checks
	@echo "ci: function, placement, early sign-off and own checks passed"

# Bench, coverage and mutants on RTL, at the top, where the slices are tested in place, for both
# revisions side by side. The top's configuration reads the slice's views, so early ones are
# written from its placed database first.
ci-function: $(EARLY_VIEWS)
	@mkdir -p $(CI_DIR)
	@$(SIGNOFF_RUN) signoff/wacc.toml --only lock,design,bench,coverage,mutants -D slice_views=$(BUILD_ROOT)/wacc_slice/views_early \
	  -j $(SIGNOFF_JOBS) --out $(CI_DIR)/wacc-function > $(CI_DIR)/wacc-function.log 2>&1 & base=$$!; \
	$(SIGNOFF_RUN) signoff/wacc.toml --only design,bench,coverage,mutants -D design=designs/wacc_final.json \
	  -D slice_views=$(BUILD_ROOT)/wacc_slice/views_early -j $(SIGNOFF_JOBS) --out $(CI_DIR)/wacc-function-final \
	  > $(CI_DIR)/wacc-function-final.log 2>&1 & final=$$!; \
	wait $$base; base_code=$$?; wait $$final; final_code=$$?; \
	cat $(CI_DIR)/wacc-function.log $(CI_DIR)/wacc-function-final.log; \
	test $$base_code -eq 0 -a $$final_code -eq 0
	$(SIGNOFF_RUN) signoff/wacc_slice.toml --only lock,design -j $(SIGNOFF_JOBS) --out $(CI_DIR)/wacc_slice-function
	$(SIGNOFF_RUN) signoff/wacc_slice.toml --only design -D design=designs/wacc_slice_final.json -j $(SIGNOFF_JOBS) \
	  --out $(CI_DIR)/wacc_slice-function-final

# constraints and taps of the placed slice, and of the top's synthesized netlist
ci-early: $(BUILD_ROOT)/wacc_slice/3_1_place_gp.odb $(BUILD_ROOT)/wacc/1_synth.v
	$(SIGNOFF_RUN) signoff/wacc_slice.toml --early $(BUILD_ROOT)/wacc_slice/3_1_place_gp.odb -j $(SIGNOFF_JOBS) --out $(CI_DIR)/wacc_slice-early
	$(SIGNOFF_RUN) signoff/wacc.toml --early $(BUILD_ROOT)/wacc/1_synth.v -j $(SIGNOFF_JOBS) --out $(CI_DIR)/wacc-early

# floorplan and scan targets of the legalized slice, the four-state run, clock reach of the synthesized
# levels, and each check failing on its bad input
ci-checks: $(BUILD_ROOT)/wacc_slice/3_3_place_dp.odb
	$(MAKE) check-floorplan-wacc_slice check-four-state check-clock-reach check-cases CHECK_PLACED=3_3_place_dp.odb \
	  CLOCK_REACH_SOURCE=synth
