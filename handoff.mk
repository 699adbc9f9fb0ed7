# hand-off views
# Each mode's SDC sources boundary.sdc from its own folder, so a copy of it
# stands beside them.
handoff_sdc = $(foreach level,$(LEVELS),$(BUILD)/$(level)/views/boundary.sdc \
  $(foreach mode,func shift,$(BUILD)/$(level)/views/$(design_$(level)).$(mode).sdc))
handoff_files = $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds \
  $(addprefix $(BUILD)/$(level)/views/$(design_$(level)),.lef _SS.lib _TT.lib _FF.lib .v _SS.spef _FF.spef))

define handoff_rules
$(BUILD)/$(1)/views/%.sdc: constraints/%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

views: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds $(BUILD)/$(level)/views/$(design_$(level)).lef \
  $(foreach corner,SS TT FF,$(BUILD)/$(level)/views/$(design_$(level))_$(corner).lib)) $(handoff_sdc)
	@for file in $(handoff_files) $(handoff_sdc); do \
	  [ -s $$file ] || { echo "views: $$file is missing"; exit 1; }; \
	done
	@echo "views: $(words $(handoff_files) $(handoff_sdc)) hand-off files present"

.PHONY: pin-tables pin-tables-selftest handoff-figures handoff-figures-selftest view-compare

pin-tables: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb)
	python3 scripts/pin_tables.py doc/pin_orders.rst $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def)

# bad inputs, each refused with its reason
pin-tables-selftest:
	@mkdir -p $(CHECKS)/pin_tables_selftest
	@for entry in "missing:no such file" "no_pins:no PINS section" "inner_pin:lies on no side"; do \
	  name=$${entry%%:*}; \
	  if python3 scripts/pin_tables.py $(CHECKS)/pin_tables_selftest/$$name.rst tests/cases/pin_tables_$$name.def \
	    > $(CHECKS)/pin_tables_selftest/$$name.log 2>&1; then \
	    echo "FAIL $$name: accepted"; exit 1; \
	  fi; \
	  grep -q "$${entry#*:}" $(CHECKS)/pin_tables_selftest/$$name.log \
	    || { echo "FAIL $$name: no '$${entry#*:}' in $(CHECKS)/pin_tables_selftest/$$name.log"; exit 1; }; \
	  echo "PASS $$name: $$(cat $(CHECKS)/pin_tables_selftest/$$name.log)"; \
	done

# The figures are read from the files of make signoff, which this target does
# not run, so a missing file stops it and make rebuilds nothing.
handoff-figures:
	@test -n "$(RUN)" || { echo "handoff-figures: name the run, for example make handoff-figures RUN=r15"; exit 1; }
	python3 scripts/handoff_figures.py --build $(BUILD) --run $(RUN) --out doc/handoff_figures.rst

# bad copies of the build's files, each refused
handoff-figures-selftest:
	env BUILD=$(BUILD) WORK=$(CHECKS)/handoff_figures_selftest bash scripts/handoff_figures_selftest.sh

view-compare: $(final_views)
	env LANE_DIR=$(BUILD)/lane HUB_DIR=$(BUILD)/hub TOP_DIR=$(BUILD)/top WORK=$(CHECKS)/view_compare \
	  bash scripts/view_timing_compare.sh

# layout pictures of the documents, from each level's final database
.PHONY: pictures
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.png)
	for level in $(LEVELS); do cp $(BUILD)/$$level/final.png doc/images/$${level}_final.png; done
	klayout -zz -r flow/layout_image.py -rd def_file=$(BUILD)/top/final.def -rd image=doc/images/top_small.png \
	  -rd width=640 -rd lef_files="$(platform_lefs) $(filter %.lef,$(views_top))"
