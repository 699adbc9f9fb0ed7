BUILD ?= build
LEVEL ?= lane
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

# synthesis
export VT_LIST := LVT RVT SLVT
export FLOP_VT := LVT
export SLVT_LIMIT := 0.35
export GATE_MIN_FLOPS := 4
export CLOCK_PERIOD := 888.889

# every stage
export PLATFORM_DIR
export FLOW_DIR := flow
export SRAMS := fakeram_256x64 fakeram_256x128
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

LEVELS := lane hub top
STAGE ?= cts
STAGES := synth floorplan pdn global_place place cts global_route route trim balance eco reroute final views

# clock tree
export CLOCK_INSERTION := 350
# Rounds of the top's partition clock pin balance: delay stages in each but the
# last, buffer sizes in the last (flow/top_balance.tcl).
BALANCE_ROUNDS := 5

# Routes repeat exactly only at a fixed thread count, so each level has its own.
# The hub's detailed route and whole reroute are the longest path of a build
# (122 and 106 min at 8 threads in r19, with the machine's other cores idle
# once the lane is done), and the top runs after the partitions, so both take
# 14 of the 15 cores; the lane keeps the 8 at which it signed off.
threads_lane := 8
threads_hub := 14
threads_top := 14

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
utilization_top := 0.35

sdc_lane ?= constraints/bert_lane.func.sdc
sdc_hub ?= constraints/bert_hub.func.sdc
sdc_top ?= constraints/bert_top.func.sdc

# The top is floorplanned and placed on the partitions' placed abstracts and
# carried from its clock tree on their routed views. Both have the same LEF,
# since pins and blockages are fixed at the partitions' floorplans.
views_lane :=
views_hub :=
views_top = $(foreach name,lane hub,$(BUILD)/$(name)/views/$(design_$(name)).lef \
  $(foreach corner,SS FF,$(BUILD)/$(name)/views/$(design_$(name))_$(corner).lib))
front_views_lane :=
front_views_hub :=
front_views_top = $(foreach name,lane hub,$(BUILD)/$(name)/abstract/$(design_$(name)).lef \
  $(BUILD)/$(name)/abstract/$(design_$(name)).lib)
gds_top = $(BUILD)/lane/final.gds $(BUILD)/hub/final.gds

setup_scripts := flow/setup.tcl flow/platform.tcl
platform_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)

# Each run records its time and peak memory beside its log.
run = @/usr/bin/time -f "%e s, %M kB peak" -o $(BUILD)/$(1)/$(2).time
openroad = openroad -no_init -exit

.PHONY: all help clean ci-place $(STAGES) $(LEVELS) FORCE
.SECONDARY:

all: $(addsuffix -place,$(LEVELS))

help:
	@echo "make <level>-<stage>        level: $(LEVELS); stage: $(STAGES)"
	@echo "make <stage> LEVEL=<level>  the same"
	@echo "make <level>                the level through placement"
	@echo "make ci-place               lane through global placement, with its checks"
	@echo "BUILD=$(BUILD); threads: lane $(threads_lane), hub $(threads_hub), top $(threads_top)"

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
$(1)_env = THREADS=$(threads_$(1)) LEVEL=$(1) DESIGN=$(design_$(1)) OUT_DIR=$(BUILD)/$(1) SDC=$(sdc_$(1)) \
  UTILIZATION=$(utilization_$(1)) \
  PARTITION_LEFS="$(filter %.lef,$(views_$(1)))" PARTITION_LIBS="$(filter %.lib,$(views_$(1)))"

$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-pdn: $(BUILD)/$(1)/pdn.odb
$(1)-global_place: $(BUILD)/$(1)/global_place.odb
$(1)-place: $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/place.png
$(1)-abstract: $(BUILD)/$(1)/abstract/$(design_$(1)).lib
$(1)_front_env = PARTITION_LEFS="$(filter %.lef,$(front_views_$(1)))" PARTITION_LIBS="$(filter %.lib,$(front_views_$(1)))"

$(eval $(call stamp,$(1),synth,flow/synth.tcl flow/platform.tcl $(rtl_$(1)),$(VT_LIST) $(FLOP_VT) $(SLVT_LIMIT) $(DONT_USE) $(GATE_MIN_FLOPS) $(CLOCK_PERIOD)))
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.hash
	@echo "== $(1) synth"
	$(call run,$(1),synth) env RTL_FILES="$(rtl_$(1))" BLACKBOXES="$(blackboxes_$(1))" $$($(1)_env) \
	  yosys -q -l $(BUILD)/$(1)/synth.log -c flow/synth.tcl

$(eval $(call stamp,$(1),floorplan,$(BUILD)/$(1)/synth.v $(sdc_$(1)) $(front_views_$(1)) $(setup_scripts) flow/floorplan.tcl flow/floorplan_$(1).tcl flow/outline.tcl flow/pins.tcl flow/grid.tcl flow/scan_swap.tcl,$(utilization_$(1)) $(DONT_USE)))
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.hash
	@echo "== $(1) floorplan"
	$(call run,$(1),floorplan) env NETLIST=$(BUILD)/$(1)/synth.v $$($(1)_env) $$($(1)_front_env) \
	  $(openroad) -log $(BUILD)/$(1)/floorplan.log flow/floorplan.tcl

$(eval $(call stamp,$(1),pdn,$(BUILD)/$(1)/floorplan.odb $(front_views_$(1)) $(setup_scripts) flow/pdn.tcl flow/pdn_top.tcl flow/grid.tcl))
$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.hash
	@echo "== $(1) pdn"
	$(call run,$(1),pdn) env IN_DB=$(BUILD)/$(1)/floorplan.odb $$($(1)_env) $$($(1)_front_env) \
	  $(openroad) -log $(BUILD)/$(1)/pdn.log flow/pdn.tcl

$(eval $(call stamp,$(1),global_place,$(BUILD)/$(1)/pdn.odb $(sdc_$(1)) $(front_views_$(1)) $(setup_scripts) flow/global_place.tcl flow/scan_stitch.tcl,$(DONT_USE)))
$(BUILD)/$(1)/global_place.odb: $(BUILD)/$(1)/global_place.hash
	@echo "== $(1) global_place"
	$(call run,$(1),global_place) env IN_DB=$(BUILD)/$(1)/pdn.odb $$($(1)_env) $$($(1)_front_env) \
	  $(openroad) -log $(BUILD)/$(1)/global_place.log flow/global_place.tcl

$(eval $(call stamp,$(1),place,$(BUILD)/$(1)/global_place.odb $(sdc_$(1)) $(front_views_$(1)) $(setup_scripts) flow/place.tcl,$(DONT_USE)))
$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.hash
	@echo "== $(1) place"
	$(call run,$(1),place) env IN_DB=$(BUILD)/$(1)/global_place.odb $$($(1)_env) $$($(1)_front_env) \
	  $(openroad) -log $(BUILD)/$(1)/place.log flow/place.tcl

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.odb flow/layout_image.py
	@klayout -zz -r flow/layout_image.py -rd def_file=$(BUILD)/$(1)/place.def -rd image=$$@ \
	  -rd lef_files="$(platform_lefs) $(filter %.lef,$(front_views_$(1)))"

$(BUILD)/$(1)/abstract/$(design_$(1)).lib: $(BUILD)/$(1)/place.odb flow/abstract.tcl $(setup_scripts) $(sdc_$(1))
	@echo "== $(1) abstract"
	@mkdir -p $(BUILD)/$(1)/abstract
	$(call run,$(1),abstract) env IN_DB=$(BUILD)/$(1)/place.odb $$($(1)_env) \
	  $(openroad) -log $(BUILD)/$(1)/abstract.log flow/abstract.tcl

$(BUILD)/$(1)/abstract/$(design_$(1)).lef: $(BUILD)/$(1)/abstract/$(design_$(1)).lib
endef

$(foreach name,$(LEVELS),$(eval $(call level_rules,$(name))))

back_scripts := $(setup_scripts) flow/corners.tcl flow/reports.tcl flow/netlist_names.tcl

# The database that the final stage takes: a whole detailed route of the
# ECO's (flow/reroute.tcl), whose router judges the rerouted nets against
# every other net again. The ECO then keeps its repair with the global routes
# of its changed nets. Held-wire routes left 4 markers on the hub in r11, and
# on the top in r15, after the balance stage and an ECO of 31 hold cells, 12
# that sign-off's routing check found and the router did not.
# The ECO starts from the lane's routed database with its port registers'
# delay chains trimmed on the extracted clock (flow/trim.tcl), and from the
# top's with its partition clock pins balanced (flow/top_balance.tcl).
eco_input_lane := trim
eco_input_hub := route
eco_input_top := balance

final_input_lane := reroute
final_input_hub := reroute
final_input_top := reroute

# Once the top's tree is built, its far clock leaves move to their registers,
# M7 is blocked over the partitions' M6 pins, and its long nets get repeaters.
post_cts_top := flow/top_post_cts.tcl
cell_gds = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define back_rules
$(1)-cts: $(BUILD)/$(1)/cts.odb
$(1)-global_route: $(BUILD)/$(1)/global_route.odb
$(1)-route: $(BUILD)/$(1)/route.odb
$(1)-trim: $(BUILD)/$(1)/trim.odb
$(1)-balance: $(BUILD)/$(1)/balance.odb
$(1)-eco: $(BUILD)/$(1)/eco.odb
$(1)-reroute: $(BUILD)/$(1)/reroute.odb
$(1)-final: $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.png
$(1)-views: $(foreach corner,SS TT FF,$(BUILD)/$(1)/views/$(design_$(1))_$(corner).lib)

$(eval $(call stamp,$(1),cts,$(BUILD)/$(1)/place.odb $(sdc_$(1)) $(views_$(1)) $(back_scripts) flow/cts.tcl $(post_cts_$(1)),$(CLOCK_INSERTION) $(threads_$(1))))
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.hash
	@echo "== $(1) cts"
	$(call run,$(1),cts) env IN_DB=$(BUILD)/$(1)/place.odb $$($(1)_env) \
	  $(openroad) -log $(BUILD)/$(1)/cts.log flow/cts.tcl
	$(if $(post_cts_$(1)),$(call run,$(1),post_cts) env IN_DB=$(BUILD)/$(1)/cts.odb $$($(1)_env) \
	  $(openroad) -log $(BUILD)/$(1)/post_cts.log $(post_cts_$(1)))

$(eval $(call stamp,$(1),global_route,$(BUILD)/$(1)/cts.odb $(sdc_$(1)) $(views_$(1)) $(back_scripts) flow/global_route.tcl,$(threads_$(1))))
$(BUILD)/$(1)/global_route.odb: $(BUILD)/$(1)/global_route.hash
	@echo "== $(1) global_route"
	$(call run,$(1),global_route) env IN_DB=$(BUILD)/$(1)/cts.odb $$($(1)_env) \
	  $(openroad) -log $(BUILD)/$(1)/global_route.log flow/global_route.tcl

$(eval $(call stamp,$(1),route,$(BUILD)/$(1)/global_route.odb $(sdc_$(1)) $(views_$(1)) $(back_scripts) flow/detail_route.tcl,$(threads_$(1))))
$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.hash
	@echo "== $(1) route"
	$(call run,$(1),route) env IN_DB=$(BUILD)/$(1)/global_route.odb $$($(1)_env) \
	  $(openroad) -log $(BUILD)/$(1)/route.log flow/detail_route.tcl

$(eval $(call stamp,$(1),trim,$(BUILD)/$(1)/route.odb $(sdc_$(1)) $(views_$(1)) $(back_scripts) flow/trim.tcl flow/eco_routing.tcl,$(threads_$(1))))
$(BUILD)/$(1)/trim.odb: $(BUILD)/$(1)/trim.hash
	@echo "== $(1) trim"
	$(call run,$(1),trim) env IN_DB=$(BUILD)/$(1)/route.odb IN_SPEF=$(BUILD)/$(1)/route.spef $$($(1)_env) \
	  $(openroad) -log $(BUILD)/$(1)/trim.log flow/trim.tcl

$(eval $(call stamp,$(1),balance,$(BUILD)/$(1)/route.odb $(sdc_$(1)) $(views_$(1)) $(back_scripts) flow/top_balance.tcl flow/eco_routing.tcl flow/route_repair.tcl,$(threads_$(1)) $(BALANCE_ROUNDS)))
$(BUILD)/$(1)/balance.odb: $(BUILD)/$(1)/balance.hash
	@rm -f $(BUILD)/$(1)/balance_dropped
	@for round in $$(shell seq $(BALANCE_ROUNDS)); do \
	  if [ $$$$round -eq 1 ]; then input=$(BUILD)/$(1)/route; else input=$(BUILD)/$(1)/balance_$$$$((round - 1)); fi; \
	  echo "== $(1) balance round $$$$round"; \
	  /usr/bin/time -f "%e s, %M kB peak" -o $(BUILD)/$(1)/balance_$$$$round.time \
	    env BALANCE_ROUND=$$$$round BALANCE_ROUNDS=$(BALANCE_ROUNDS) IN_DB=$$$$input.odb IN_SPEF=$$$$input.spef $$($(1)_env) \
	    $(openroad) -log $(BUILD)/$(1)/balance_$$$$round.log flow/top_balance.tcl || exit 1; \
	done
	@cp $(BUILD)/$(1)/balance_$(BALANCE_ROUNDS).odb $(BUILD)/$(1)/balance.odb
	@cp $(BUILD)/$(1)/balance_$(BALANCE_ROUNDS).spef $(BUILD)/$(1)/balance.spef
	@if [ -f $(BUILD)/$(1)/balance_dropped ]; then echo "WARNING $(1): $$$$(cat $(BUILD)/$(1)/balance_dropped)"; fi

$(eval $(call stamp,$(1),eco,$(BUILD)/$(1)/$(eco_input_$(1)).odb $(sdc_$(1)) $(views_$(1)) $(back_scripts) flow/eco.tcl flow/eco_routing.tcl flow/eco_markers.tcl flow/route_repair.tcl,$(threads_$(1)) $(final_input_$(1))))
$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.hash
	@echo "== $(1) eco"
	$(call run,$(1),eco) env IN_DB=$(BUILD)/$(1)/$(eco_input_$(1)).odb IN_SPEF=$(BUILD)/$(1)/$(eco_input_$(1)).spef $$($(1)_env) \
	  ECO_REROUTE=$(if $(filter reroute,$(final_input_$(1))),1,0) \
	  $(openroad) -log $(BUILD)/$(1)/eco.log flow/eco.tcl
	@while [ -f $(BUILD)/$(1)/eco_next_round ]; do \
	  round=$$$$(cat $(BUILD)/$(1)/eco_next_round); \
	  [ "$$$$round" -le 3 ] || { echo "eco: round $$$$round is past the last"; exit 1; }; \
	  echo "== $(1) eco round $$$$round"; \
	  /usr/bin/time -f "%e s, %M kB peak" -o $(BUILD)/$(1)/eco_round_$$$$round.time \
	    env IN_DB=$(BUILD)/$(1)/$(eco_input_$(1)).odb IN_SPEF=$(BUILD)/$(1)/$(eco_input_$(1)).spef $$($(1)_env) \
	    $(openroad) -log $(BUILD)/$(1)/eco_round_$$$$round.log flow/eco_markers.tcl || exit 1; \
	done
	@if [ -f $(BUILD)/$(1)/eco_dropped ]; then echo "WARNING $(1): $$$$(cat $(BUILD)/$(1)/eco_dropped)"; fi
	@touch $(BUILD)/$(1)/eco.odb $(BUILD)/$(1)/eco.spef

$(eval $(call stamp,$(1),reroute,$(BUILD)/$(1)/eco.odb $(sdc_$(1)) $(views_$(1)) $(back_scripts) flow/reroute.tcl,$(threads_$(1))))
$(BUILD)/$(1)/reroute.odb: $(BUILD)/$(1)/reroute.hash
	@echo "== $(1) reroute"
	$(call run,$(1),reroute) env IN_DB=$(BUILD)/$(1)/eco.odb $$($(1)_env) \
	  $(openroad) -log $(BUILD)/$(1)/reroute.log flow/reroute.tcl

$(eval $(call stamp,$(1),final,$(BUILD)/$(1)/$(final_input_$(1)).odb $(sdc_$(1)) $(views_$(1)) $(back_scripts) flow/finish.tcl))
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.hash
	@echo "== $(1) final"
	$(call run,$(1),final) env IN_DB=$(BUILD)/$(1)/$(final_input_$(1)).odb $$($(1)_env) \
	  $(openroad) -log $(BUILD)/$(1)/final.log flow/finish.tcl

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/stream.py $(gds_$(1))
	@echo "== $(1) gds"
	$(call run,$(1),gds) klayout -zz -r flow/stream.py -rd design=$(design_$(1)) \
	  -rd def_file=$(BUILD)/$(1)/final.def -rd gds_file=$$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(platform_lefs) $(filter %.lef,$(views_$(1)))" -rd gds_files="$(cell_gds)" \
	  -rd block_gds_files="$(gds_$(1))" -rd black_boxes="fakeram.*" > $(BUILD)/$(1)/gds.log 2>&1 \
	  || { tail -5 $(BUILD)/$(1)/gds.log; exit 1; }

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.odb flow/layout_image.py
	@klayout -zz -r flow/layout_image.py -rd def_file=$(BUILD)/$(1)/final.def -rd image=$$@ \
	  -rd lef_files="$(platform_lefs) $(filter %.lef,$(views_$(1)))"

# one corner a session, since with several loaded the fast view gets the
# slow clock-to-output
$(BUILD)/$(1)/views/$(design_$(1))_%.lib: $(BUILD)/$(1)/final.odb flow/views.tcl $(back_scripts) $(sdc_$(1))
	@echo "== $(1) views $$*"
	@mkdir -p $(BUILD)/$(1)/views
	$(call run,$(1),views_$$*) env CORNERS=$$* IN_DB=$(BUILD)/$(1)/final.odb $$($(1)_env) \
	  $(openroad) -log $(BUILD)/$(1)/views_$$*.log flow/views.tcl

$(BUILD)/$(1)/views/$(design_$(1)).lef: $(BUILD)/$(1)/views/$(design_$(1))_SS.lib

# Power of the clock network by part at TT on the database of one stage
# (STAGE, cts by default), with that stage's extraction where it has one:
# the figure by which a change to the tree is judged before detailed routing.
# The top's stages read the partitions' SS and FF views only, so this report
# adds their TT views.
$(1)-clock-power:
	@mkdir -p $(BUILD)/$(1)/clock_power_$(STAGE)
	env CORNERS="SS TT" IN_DB=$(BUILD)/$(1)/$(STAGE).odb IN_SPEF=$$(wildcard $(BUILD)/$(1)/$(STAGE).spef) $$($(1)_env) \
	  PARTITION_LIBS="$(filter %.lib,$(views_$(1))) $(patsubst %_SS.lib,%_TT.lib,$(filter %_SS.lib,$(views_$(1))))" \
	  THREADS=2 OUT_DIR=$(BUILD)/$(1)/clock_power_$(STAGE) $(openroad) -log $(BUILD)/$(1)/clock_power_$(STAGE)/clock_power.log flow/clock_power.tcl
	@grep "^CLOCKPOWER\|registers mean" $(BUILD)/$(1)/clock_power_$(STAGE)/clock_power.log
endef

$(foreach name,$(LEVELS),$(eval $(call back_rules,$(name))))

# The top's database holds the partitions' placed abstracts, so their routed
# views must have the same LEF.
$(BUILD)/top/cts.hash: $(BUILD)/top/abstracts_match
$(BUILD)/top/abstracts_match: $(views_top) $(front_views_top)
	@for name in lane hub; do \
	  cmp $(BUILD)/$$name/abstract/bert_$$name.lef $(BUILD)/$$name/views/bert_$$name.lef \
	    || { echo "bert_$$name: routed LEF differs from the placed abstract"; exit 1; }; \
	done
	@touch $@

.PHONY: signoff signoff-lane signoff-hub signoff-top
SIGNOFF_OUT := $(BUILD)/signoff
CHECKS := $(BUILD)/checks
JOBS ?= 8
# Each level's sign-off runs once its GDS and views exist, so that the
# partitions' runs go on beside the top's build. A run that does not pass
# still leaves its report, whose verdict the summary of make signoff reads;
# it runs again when its level's files, the limits, the pending list, the RTL,
# the tests or the constraints change.
signoff_sources := $(shell find rtl tests signoff constraints -type f 2>/dev/null)
define signoff_rule
$(SIGNOFF_OUT)/bert_$(1)/report.json: $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/views/bert_$(1)_TT.lib $(signoff_sources)
	-signoff run signoff/bert_$(1).toml -j $(JOBS) --out $(SIGNOFF_OUT)/bert_$(1)
signoff-$(1): $(SIGNOFF_OUT)/bert_$(1)/report.json
endef
$(foreach name,lane hub top,$(eval $(call signoff_rule,$(name))))

# Every own check runs (-k) even where one fails; then the summary names each
# dropped ECO repair and each level's verdict, and make fails if an own check
# failed or a level's sign-off reads FAIL.
signoff: views signoff-lane signoff-hub
	@status=0; $(MAKE) -k signoff-top \
	  reset-xsim scan-shift-lane scan-shift-hub scan-shift-top bank-latency vt-share \
	  flat-timing view-compare idle-power || status=1; \
	for name in $(LEVELS); do \
	  for file in $(BUILD)/$$name/eco_dropped $(BUILD)/$$name/balance_dropped; do \
	    if [ -f $$file ]; then echo "WARNING $$name: $$(cat $$file)"; fi; \
	  done; \
	done; \
	for name in lane hub top; do \
	  python3 -c "import json,sys; verdict = json.load(open(sys.argv[1]))['verdict']; \
	    print('bert_$$name: SIGNOFF', verdict); sys.exit(verdict == 'FAIL')" \
	    $(SIGNOFF_OUT)/bert_$$name/report.json || status=1; \
	done; \
	[ $$status -eq 0 ] || { echo "make signoff: an own check failed or a level's sign-off reads FAIL"; exit 1; }

ci-place: $(BUILD)/lane/global_place.odb
	@echo "== lane placement checks"
	$(call run,lane,check_place) env IN_DB=$< $(lane_env) \
	  $(openroad) -log $(BUILD)/lane/check_place.log flow/check_place.tcl

# own checks

.PHONY: test ci model-test function-test ci-floorplan ci-early check-floorplan-% scan-shift-% \
  reset-xsim bank-latency vt-share selftest flat-timing idle-power

test: ci

model-test:
	python3 -m pytest -q

# bench, coverage and mutants of every level, each with a folder of its own
function-test:
	signoff run signoff/bert_lane.toml --only lock,design,bench,coverage,mutants -j $(JOBS) \
	  --out $(SIGNOFF_OUT)/function_lane
	signoff run signoff/bert_hub.toml --only lock,design,bench,coverage,mutants -j $(JOBS) \
	  --out $(SIGNOFF_OUT)/function_hub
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

scan-shift-lane scan-shift-hub: scan-shift-%: $(BUILD)/%/final.odb
	env LEVEL=$* DB=$< CHECKS_DIR=$(CHECKS) bash scripts/scan_shift_sim.sh

scan-shift-top: $(BUILD)/top/final.odb $(BUILD)/lane/final.odb $(BUILD)/hub/final.odb
	env LEVEL=top DB=$< PARTITION_DBS="$(BUILD)/lane/final.odb $(BUILD)/hub/final.odb" \
	  CHECKS_DIR=$(CHECKS) bash scripts/scan_shift_sim.sh

reset-xsim:
	env CHECKS_DIR=$(CHECKS) bash scripts/reset_xsim.sh

bank-latency:
	env CHECKS_DIR=$(CHECKS) bash scripts/bank_latency.sh

final_views = $(foreach name,$(LEVELS),$(BUILD)/$(name)/views/$(design_$(name))_SS.lib $(BUILD)/$(name)/views/$(design_$(name))_FF.lib)

flat-timing: $(final_views)
	env LANE_DIR=$(BUILD)/lane HUB_DIR=$(BUILD)/hub TOP_DIR=$(BUILD)/top WORK=$(CHECKS)/flat_timing \
	  bash scripts/flat_timing.sh

idle-power: $(final_views)
	env LANE_DIR=$(BUILD)/lane HUB_DIR=$(BUILD)/hub TOP_DIR=$(BUILD)/top WORK=$(CHECKS)/idle_power \
	  bash scripts/idle_power.sh

# The report is kept in $(CHECKS) for the hand-off figures.
vt-share: $(addprefix $(BUILD)/,$(addsuffix /final.odb,$(LEVELS)))
	@mkdir -p $(CHECKS)
	python3 scripts/vt_share.py $(addprefix $(BUILD)/,$(addsuffix /final.v,$(LEVELS))) > $(CHECKS)/vt_share.log; \
	  status=$$?; cat $(CHECKS)/vt_share.log; exit $$status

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
	$(MAKE) pin-tables-selftest
	$(MAKE) handoff-figures-selftest

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

FORCE:

include handoff.mk
