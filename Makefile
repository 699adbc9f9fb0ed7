BUILD ?= build
THREADS ?= 4
LEVEL ?= lane
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

# synthesis
export VT_LIST := LVT RVT SLVT
export FLOP_VT := LVT
export SLVT_LIMIT := 0.35
export GATE_MIN_FLOPS := 4
export CLOCK_PERIOD := 888.889

# every stage
export PLATFORM_DIR THREADS
export FLOW_DIR := flow
export SRAMS := fakeram_256x64 fakeram_256x128
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

LEVELS := lane hub top
STAGES := synth floorplan pdn global_place place

design_lane := bert_lane
design_hub := bert_hub
design_top := bert_top

# The top reads the partitions' RTL only for their ports.
rtl_lane = $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv))
rtl_hub = $(sort $(wildcard rtl/common/*.sv rtl/hub/*.sv))
rtl_top = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/lane/*.sv rtl/hub/*.sv))
blackboxes_top := bert_lane bert_hub

utilization_lane := 0.54
utilization_hub := 0.52
utilization_top := 0.50

sdc_lane ?= constraints/bert_lane.func.sdc
sdc_hub ?= constraints/bert_hub.func.sdc
sdc_top ?= constraints/bert_top.func.sdc

views_lane :=
views_hub :=
views_top = $(foreach name,lane hub,$(BUILD)/$(name)/$(design_$(name)).lef $(BUILD)/$(name)/$(design_$(name)).lib)

setup_scripts := flow/setup.tcl flow/platform.tcl
platform_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)

# Each run records its time and peak memory beside its log.
run = @/usr/bin/time -f "%e s, %M kB peak" -o $(BUILD)/$(1)/$(2).time
openroad = openroad -no_init -exit -threads $(THREADS)

.PHONY: all help clean ci-place $(STAGES) $(LEVELS) FORCE
.SECONDARY:

all: $(addsuffix -place,$(LEVELS))

help:
	@echo "make <level>-<stage>        level: $(LEVELS); stage: $(STAGES)"
	@echo "make <stage> LEVEL=<level>  the same"
	@echo "make <level>                the level through placement"
	@echo "make ci-place               lane through global placement, with its checks"
	@echo "BUILD=$(BUILD) THREADS=$(THREADS)"

$(STAGES): %: $(LEVEL)-%

$(LEVELS): %: %-place

# A fresh checkout has no build folder; make it a plain one.
$(BUILD)/.folder:
	@if [ -L $(BUILD) ] && [ ! -e $(BUILD) ]; then mkdir -p "$$(readlink $(BUILD))"; fi
	@mkdir -p $(BUILD)
	@touch $@

# A stage reruns when the content of its inputs or settings changes: its hash
# file is rewritten only when the hash of those inputs changes.
define stamp
$(BUILD)/$(1)/$(2).hash: $(3) FORCE | $(BUILD)/.folder
	@mkdir -p $(BUILD)/$(1)
	@{ sha256sum $(3); echo "$(4)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define level_rules
$(1)_env = LEVEL=$(1) DESIGN=$(design_$(1)) OUT_DIR=$(BUILD)/$(1) SDC=$(sdc_$(1)) \
  UTILIZATION=$(utilization_$(1)) \
  PARTITION_LEFS="$(filter %.lef,$(views_$(1)))" PARTITION_LIBS="$(filter %.lib,$(views_$(1)))"

$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-pdn: $(BUILD)/$(1)/pdn.odb
$(1)-global_place: $(BUILD)/$(1)/global_place.odb
$(1)-place: $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/place.png

$(eval $(call stamp,$(1),synth,flow/synth.tcl flow/platform.tcl $(rtl_$(1)),$(VT_LIST) $(FLOP_VT) $(SLVT_LIMIT) $(DONT_USE) $(GATE_MIN_FLOPS) $(CLOCK_PERIOD)))
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.hash
	@echo "== $(1) synth"
	$(call run,$(1),synth) env RTL_FILES="$(rtl_$(1))" BLACKBOXES="$(blackboxes_$(1))" $$($(1)_env) \
	  yosys -q -l $(BUILD)/$(1)/synth.log -c flow/synth.tcl

$(eval $(call stamp,$(1),floorplan,$(BUILD)/$(1)/synth.v $(sdc_$(1)) $(views_$(1)) $(setup_scripts) flow/floorplan.tcl flow/floorplan_$(1).tcl flow/outline.tcl flow/pins.tcl flow/grid.tcl flow/scan_swap.tcl,$(utilization_$(1)) $(DONT_USE)))
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.hash
	@echo "== $(1) floorplan"
	$(call run,$(1),floorplan) env NETLIST=$(BUILD)/$(1)/synth.v $$($(1)_env) \
	  $(openroad) -log $(BUILD)/$(1)/floorplan.log flow/floorplan.tcl

$(eval $(call stamp,$(1),pdn,$(BUILD)/$(1)/floorplan.odb $(views_$(1)) $(setup_scripts) flow/pdn.tcl flow/pdn_top.tcl flow/grid.tcl))
$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.hash
	@echo "== $(1) pdn"
	$(call run,$(1),pdn) env IN_DB=$(BUILD)/$(1)/floorplan.odb $$($(1)_env) \
	  $(openroad) -log $(BUILD)/$(1)/pdn.log flow/pdn.tcl

$(eval $(call stamp,$(1),global_place,$(BUILD)/$(1)/pdn.odb $(sdc_$(1)) $(views_$(1)) $(setup_scripts) flow/global_place.tcl flow/scan_stitch.tcl,$(DONT_USE)))
$(BUILD)/$(1)/global_place.odb: $(BUILD)/$(1)/global_place.hash
	@echo "== $(1) global_place"
	$(call run,$(1),global_place) env IN_DB=$(BUILD)/$(1)/pdn.odb $$($(1)_env) \
	  $(openroad) -log $(BUILD)/$(1)/global_place.log flow/global_place.tcl

$(eval $(call stamp,$(1),place,$(BUILD)/$(1)/global_place.odb $(sdc_$(1)) $(views_$(1)) $(setup_scripts) flow/place.tcl,$(DONT_USE)))
$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.hash
	@echo "== $(1) place"
	$(call run,$(1),place) env IN_DB=$(BUILD)/$(1)/global_place.odb $$($(1)_env) \
	  $(openroad) -log $(BUILD)/$(1)/place.log flow/place.tcl

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.odb flow/layout_image.py
	@klayout -zz -r flow/layout_image.py -rd def_file=$(BUILD)/$(1)/place.def -rd image=$$@ \
	  -rd lef_files="$(platform_lefs) $(filter %.lef,$(views_$(1)))"
endef

$(foreach name,$(LEVELS),$(eval $(call level_rules,$(name))))

# partition views for the top, from the placed partitions
define view_rules
$(eval $(call stamp,$(1),abstract,$(BUILD)/$(1)/place.odb $(sdc_$(1)) $(setup_scripts) flow/abstract.tcl))
$(BUILD)/$(1)/$(design_$(1)).lef $(BUILD)/$(1)/$(design_$(1)).lib &: $(BUILD)/$(1)/abstract.hash
	@echo "== $(1) abstract"
	$(call run,$(1),abstract) env IN_DB=$(BUILD)/$(1)/place.odb $$($(1)_env) \
	  $(openroad) -log $(BUILD)/$(1)/abstract.log flow/abstract.tcl
endef

$(foreach name,lane hub,$(eval $(call view_rules,$(name))))

ci-place: $(BUILD)/lane/global_place.odb
	@echo "== lane placement checks"
	$(call run,lane,check_place) env IN_DB=$< $(lane_env) \
	  $(openroad) -log $(BUILD)/lane/check_place.log flow/check_place.tcl

# own checks
SIGNOFF_OUT := $(BUILD)/signoff
CHECKS := $(BUILD)/checks
JOBS ?= 8

.PHONY: test ci model-test function-test ci-floorplan ci-early check-floorplan-% scan-shift-% \
  reset-xsim bank-latency vt-share selftest flat-timing idle-power

test: ci

model-test:
	python3 -m pytest -q

function-test:
	signoff run signoff/bert_top.toml --only lock,design,bench,coverage,mutants -j $(JOBS) \
	  --out $(SIGNOFF_OUT)/function

ci-floorplan: $(BUILD)/lane/global_place.odb
	env LEVEL=lane DB=$< UTILIZATION=$(utilization_lane) openroad -no_init -exit scripts/check_floorplan.tcl
	env LEVEL=lane DB=$< CHECKS_DIR=$(CHECKS) bash scripts/check_floorplan_selftest.sh

ci-early: $(BUILD)/lane/global_place.odb $(BUILD)/hub/synth.v $(BUILD)/top/synth.v
	signoff run signoff/bert_lane.toml --early $(BUILD)/lane/global_place.odb --out $(SIGNOFF_OUT)/early_lane
	signoff run signoff/bert_hub.toml --early $(BUILD)/hub/synth.v --out $(SIGNOFF_OUT)/early_hub
	signoff run signoff/bert_top.toml --early $(BUILD)/top/synth.v --out $(SIGNOFF_OUT)/early_top

ci: model-test function-test ci-place ci-floorplan ci-early

check-floorplan-%: $(BUILD)/%/place.odb
	env LEVEL=$* DB=$< UTILIZATION=$(utilization_$*) openroad -no_init -exit scripts/check_floorplan.tcl

scan-shift-lane scan-shift-hub: scan-shift-%: $(BUILD)/%/place.odb
	env LEVEL=$* DB=$< CHECKS_DIR=$(CHECKS) bash scripts/scan_shift_sim.sh

scan-shift-top: $(BUILD)/top/place.odb $(BUILD)/lane/place.odb $(BUILD)/hub/place.odb
	env LEVEL=top DB=$< PARTITION_DBS="$(BUILD)/lane/place.odb $(BUILD)/hub/place.odb" \
	  CHECKS_DIR=$(CHECKS) bash scripts/scan_shift_sim.sh

reset-xsim:
	env CHECKS_DIR=$(CHECKS) bash scripts/reset_xsim.sh

bank-latency:
	env CHECKS_DIR=$(CHECKS) bash scripts/bank_latency.sh

flat-timing:
	env LANE_DIR=$(BUILD)/lane HUB_DIR=$(BUILD)/hub TOP_DIR=$(BUILD)/top WORK=$(CHECKS)/flat_timing \
	  bash scripts/flat_timing.sh

idle-power:
	env LANE_DIR=$(BUILD)/lane HUB_DIR=$(BUILD)/hub TOP_DIR=$(BUILD)/top WORK=$(CHECKS)/idle_power \
	  bash scripts/idle_power.sh

vt-share: $(addprefix $(BUILD)/,$(addsuffix /synth.v,$(LEVELS)))
	python3 scripts/vt_share.py $^

selftest: $(BUILD)/lane/place.odb
	env LEVEL=lane DB=$< CHECKS_DIR=$(CHECKS) bash scripts/check_floorplan_selftest.sh
	env LEVEL=lane DB=$< CHECKS_DIR=$(CHECKS) bash scripts/scan_shift_selftest.sh
	env CHECKS_DIR=$(CHECKS) bash scripts/reset_xsim_selftest.sh
	env CHECKS_DIR=$(CHECKS) bash scripts/bank_latency_selftest.sh
	! python3 scripts/vt_share.py tests/cases/vt_share_slvt_over.v
	env LANE_DIR=$(BUILD)/lane HUB_DIR=$(BUILD)/hub TOP_DIR=$(BUILD)/top WORK=$(CHECKS)/flat_selftest \
	  bash scripts/flat_timing_selftest.sh
	env LANE_DIR=$(BUILD)/lane HUB_DIR=$(BUILD)/hub TOP_DIR=$(BUILD)/top WORK=$(CHECKS)/idle_selftest \
	  bash scripts/idle_power_selftest.sh

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

FORCE:
