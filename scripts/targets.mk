.PHONY: targets targets-measure targets-fails

TARGET_CASES := tests/cases/targets_bad
judge_targets = python3 scripts/judge_targets.py --limits scripts/targets.toml --reports $(1)

# The routed layout is measured as it stands, so that no stage of the flow starts from here.
targets-measure:
	@test -f $(LAYOUT_DATABASE) || { echo "no routed layout at $(LAYOUT_DATABASE)"; false; }
	@test -f $(BUILD)/floorplan/floorplan.rpt || { echo "no floorplan report at $(BUILD)/floorplan/floorplan.rpt"; false; }
	@mkdir -p $(TARGET_REPORTS)
	$(call run_layout,scripts/measure_targets.tcl,$(TARGET_REPORTS)/measure.log)

targets: targets-measure
	$(call judge_targets,$(TARGET_REPORTS))

# The judge must pass the common reports, which meet every limit. Each case replaces one of them:
# a case named after a target must miss that target alone, and the others must be refused as
# unreadable (exit status 2).
TARGET_MISSES := lane_spread gray_bus_skew outline_ratio
TARGET_FAULTS := missing_section unparsed_line

targets-fails:
	@rm -rf $(BUILD)/targets_fails && mkdir -p $(BUILD)/targets_fails
	@cp -r $(TARGET_CASES)/common $(BUILD)/targets_fails/common
	@$(call judge_targets,$(BUILD)/targets_fails/common) > $(BUILD)/targets_fails/common.log \
	    || { cat $(BUILD)/targets_fails/common.log; echo "the judge refused the common reports"; false; }
	@for case in $(TARGET_MISSES) $(TARGET_FAULTS); do \
	    folder=$(BUILD)/targets_fails/$$case; \
	    cp -r $(TARGET_CASES)/common $$folder && cp $(TARGET_CASES)/$$case/*.rpt $$folder/ || exit 1; \
	    $(call judge_targets,$$folder) > $$folder.log; status=$$?; \
	    case " $(TARGET_MISSES) " in *" $$case "*) expected=1;; *) expected=2;; esac; \
	    if [ $$status -ne $$expected ]; then \
	        cat $$folder.log; echo "the judge gave $$status on $$case, not $$expected"; exit 1; \
	    fi; \
	    if [ $$expected -eq 1 ] && [ "$$(grep -c 'MISS$$' $$folder.log)" != 1 -o -z "$$(grep "^$$case .*MISS$$" $$folder.log)" ]; then \
	        cat $$folder.log; echo "the judge did not miss $$case alone"; exit 1; \
	    fi; \
	    echo "the judge refused $$case, as it must: $$(grep -E 'MISS$$|^error' $$folder.log)"; \
	done
