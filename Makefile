SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
include flow/config.mk

BUILD_DIR ?= build
THREADS ?= 8
# Detailed routing's memory follows the routed design rather than the thread count: run 09 ended
# in 1 h 42 min on 12 threads at a peak of 43.3 GB.
ROUTE_THREADS ?= 12
# The router runs under jemalloc. It frees each batch of route workers, but glibc's allocator kept
# the pages: run 16's detailed route still held 37.7 GB after its first iteration. Under jemalloc
# the same route fell back to 8.0 GB between batches.
ROUTE_MALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTER = env LD_PRELOAD=$(ROUTE_MALLOC) THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit
# the loader only warns about a missing preload
ROUTE_MALLOC_CHECK = @test -r $(ROUTE_MALLOC) || { echo "route allocator $(ROUTE_MALLOC) missing (Debian: libjemalloc2)"; exit 1; }
FLOW_DIR = flow
SDC_FILE = constraints/func.sdc
SIGNOFF_CONFIG = signoff/$(DESIGN_TOP).toml
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export FLOW_HOME PLATFORM_DIR BUILD_DIR THREADS FLOW_DIR SDC_FILE RTL_FILES DESIGN_TOP
export VT_LIST ABC_DELAY_PS DONT_USE
export CORE_UTILIZATION FROZEN_CORE OUTLINE_ASPECT CORE_MARGIN MACRO_HALO RESIDUAL_CHANNEL SPINE_CLEARANCE SPINE_GAP
export SPINE_POSITION JOINT_POSITION PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
export M5_STRAP_PITCH M5_STRAP_OFFSET MACRO_STRAP_PHASE
export PLACE_DENSITY GPL_TIMING_DRIVEN MIN_ROUTING_LAYER MAX_ROUTING_LAYER TOP_SUPPLY_LAYER SLVT_LIMIT_PCT
export SCAN_CHAINS CLOCK_MIN_LAYER CLOCK_WIRE_LAYER SRAM_CLOCK_LEAD_PS SRAM_CLOCK_REACH_UM
export SETUP_MARGIN HOLD_MARGIN ROUTING_ADJUSTMENT ROUTING_ADJUSTMENT_LOWEST ROUTE_ITERATIONS ECO_ROUTE_AREA RECOVERY_VT_ORDER

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
STAMPS = $(BUILD_DIR)/stamps
LOGS = $(BUILD_DIR)/logs
OPENROAD_COMMON = flow/platform.tcl flow/checks.tcl $(SDC_FILE)

.PHONY: all synth floorplan place cts route eco final check-floorplan early ci signoff clean FORCE \
  scan-flush xcheck-final trellis-loop targets formal power-breakdown hold-cells eco-route-local eco-route-local-check
all: place

# inputs and settings of each stage
inputs.synth = $(RTL_FILES) flow/synth.tcl flow/abc.script
settings.synth = $(DESIGN_TOP) $(VT_LIST) $(ABC_DELAY_PS) $(DONT_USE)
inputs.floorplan = $(BUILD_DIR)/synth.v flow/floorplan.tcl $(OPENROAD_COMMON)
settings.floorplan = $(VT_LIST) $(DONT_USE) $(CORE_UTILIZATION) $(FROZEN_CORE) $(OUTLINE_ASPECT) $(CORE_MARGIN) $(MACRO_HALO) \
  $(RESIDUAL_CHANNEL) $(SPINE_CLEARANCE) $(SPINE_GAP) $(SPINE_POSITION) $(JOINT_POSITION) $(PIN_LAYER_HORIZONTAL) $(PIN_LAYER_VERTICAL) \
  $(M5_STRAP_PITCH) $(MACRO_STRAP_PHASE)
inputs.tapcell = $(BUILD_DIR)/floorplan.odb flow/tapcell.tcl $(OPENROAD_COMMON)
settings.tapcell = $(VT_LIST) $(MACRO_HALO)
inputs.power_grid = $(BUILD_DIR)/tapcell.odb flow/power_grid.tcl $(OPENROAD_COMMON)
settings.power_grid = $(VT_LIST) $(TOP_SUPPLY_LAYER) $(M5_STRAP_PITCH) $(M5_STRAP_OFFSET)
inputs.global_place = $(BUILD_DIR)/power_grid.odb flow/global_place.tcl $(OPENROAD_COMMON)
settings.global_place = $(VT_LIST) $(DONT_USE) $(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)
inputs.scan = $(BUILD_DIR)/global_place.odb flow/scan.tcl $(OPENROAD_COMMON)
settings.scan = $(VT_LIST) $(SCAN_CHAINS)
inputs.detail_place = $(BUILD_DIR)/scan.odb flow/detail_place.tcl $(OPENROAD_COMMON)
settings.detail_place = $(VT_LIST) $(DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)
inputs.clock_tree = $(BUILD_DIR)/place.odb flow/clock_tree.tcl $(OPENROAD_COMMON)
settings.clock_tree = $(VT_LIST) $(DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_MIN_LAYER) \
  $(CLOCK_WIRE_LAYER) $(SRAM_CLOCK_LEAD_PS) $(SRAM_CLOCK_REACH_UM)
inputs.scan_reorder = $(BUILD_DIR)/clock_tree.odb flow/scan_reorder.tcl $(OPENROAD_COMMON)
settings.scan_reorder = $(VT_LIST) $(SCAN_CHAINS)
inputs.timing_repair = $(BUILD_DIR)/scan_reorder.odb flow/timing_repair.tcl flow/reports.tcl constraints/shift.sdc \
  $(OPENROAD_COMMON)
settings.timing_repair = $(VT_LIST) $(DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_MIN_LAYER) \
  $(CLOCK_WIRE_LAYER) $(SETUP_MARGIN) $(HOLD_MARGIN)
inputs.global_route = $(BUILD_DIR)/timing_repair.odb flow/global_route.tcl flow/reports.tcl $(OPENROAD_COMMON)
settings.global_route = $(VT_LIST) $(DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_MIN_LAYER) \
  $(ROUTING_ADJUSTMENT) $(ROUTING_ADJUSTMENT_LOWEST) $(SETUP_MARGIN)
inputs.detail_route = $(BUILD_DIR)/global_route.odb flow/detail_route.tcl $(OPENROAD_COMMON)
settings.detail_route = $(VT_LIST) $(ROUTE_THREADS) $(ROUTE_MALLOC) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_MIN_LAYER) $(ROUTE_ITERATIONS)
inputs.eco = $(BUILD_DIR)/detail_route.odb flow/eco.tcl flow/eco_extract.tcl flow/eco_route.tcl flow/reports.tcl \
  scripts/spef_subset.py constraints/shift.sdc $(OPENROAD_COMMON)
settings.eco = $(VT_LIST) $(ROUTE_THREADS) $(ROUTE_MALLOC) $(DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_MIN_LAYER) \
  $(SETUP_MARGIN) $(HOLD_MARGIN) $(ROUTING_ADJUSTMENT) $(ROUTING_ADJUSTMENT_LOWEST) $(ROUTE_ITERATIONS)
inputs.power_recovery = $(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco_routed.spef flow/eco_power.tcl constraints/shift.sdc \
  $(OPENROAD_COMMON)
settings.power_recovery = $(VT_LIST) $(DONT_USE) $(RECOVERY_VT_ORDER) $(SLVT_LIMIT_PCT) $(SETUP_MARGIN) $(HOLD_MARGIN)
inputs.final = $(BUILD_DIR)/power_recovery.odb $(BUILD_DIR)/net_names.txt flow/final.tcl flow/reports.tcl $(OPENROAD_COMMON)
settings.final = $(VT_LIST)
inputs.gds = $(BUILD_DIR)/final.def
settings.gds = $(GDS_FILES) $(GDS_LEF_FILES)

# A stage reruns when the content of its inputs or its settings change, never on dates alone:
# its stamp is rewritten only when the hash differs.
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo '$(settings.$*)'; sha256sum $(inputs.$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/floorplan.hash: $(BUILD_DIR)/synth.v
$(STAMPS)/tapcell.hash: $(BUILD_DIR)/floorplan.odb
$(STAMPS)/power_grid.hash: $(BUILD_DIR)/tapcell.odb
$(STAMPS)/global_place.hash: $(BUILD_DIR)/power_grid.odb
$(STAMPS)/scan.hash: $(BUILD_DIR)/global_place.odb
$(STAMPS)/detail_place.hash: $(BUILD_DIR)/scan.odb
$(STAMPS)/clock_tree.hash: $(BUILD_DIR)/place.odb
$(STAMPS)/scan_reorder.hash: $(BUILD_DIR)/clock_tree.odb
$(STAMPS)/timing_repair.hash: $(BUILD_DIR)/scan_reorder.odb
$(STAMPS)/global_route.hash: $(BUILD_DIR)/timing_repair.odb
$(STAMPS)/detail_route.hash: $(BUILD_DIR)/global_route.odb
$(STAMPS)/eco.hash: $(BUILD_DIR)/detail_route.odb
$(STAMPS)/power_recovery.hash: $(BUILD_DIR)/eco.odb
$(STAMPS)/final.hash: $(BUILD_DIR)/power_recovery.odb $(BUILD_DIR)/net_names.txt
$(STAMPS)/gds.hash: $(BUILD_DIR)/final.def

define timed
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	@start=$$(date +%s); /usr/bin/time -f %M -o $(LOGS)/$(1).peak_kb $(2) 2>&1 | tee $(LOGS)/$(1).log; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s, peak $$(( $$(tail -1 $(LOGS)/$(1).peak_kb) / 1024 )) MB" \
	  | tee -a $(LOGS)/times.txt; exit $$status
endef

$(BUILD_DIR)/synth.v: $(STAMPS)/synth.hash
	$(call timed,synth,yosys -c flow/synth.tcl)

$(BUILD_DIR)/floorplan.odb: $(STAMPS)/floorplan.hash
	$(call timed,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD_DIR)/tapcell.odb: $(STAMPS)/tapcell.hash
	$(call timed,tapcell,$(OPENROAD) flow/tapcell.tcl)

$(BUILD_DIR)/power_grid.odb: $(STAMPS)/power_grid.hash
	$(call timed,power_grid,$(OPENROAD) flow/power_grid.tcl)

$(BUILD_DIR)/global_place.odb: $(STAMPS)/global_place.hash
	$(call timed,global_place,$(OPENROAD) flow/global_place.tcl)

$(BUILD_DIR)/scan.odb: $(STAMPS)/scan.hash
	$(call timed,scan,$(OPENROAD) flow/scan.tcl)

$(BUILD_DIR)/place.odb: $(STAMPS)/detail_place.hash
	$(call timed,detail_place,$(OPENROAD) flow/detail_place.tcl)

$(BUILD_DIR)/clock_tree.odb: $(STAMPS)/clock_tree.hash
	$(call timed,clock_tree,$(OPENROAD) flow/clock_tree.tcl)

# The chains are ordered again on the built tree, and scan_reorder.v, which comes with the
# database, holds the order that the scan flush and the scan-order view are held to.
$(BUILD_DIR)/scan_reorder.odb: $(STAMPS)/scan_reorder.hash
	$(call timed,scan_reorder,$(OPENROAD) flow/scan_reorder.tcl)
$(BUILD_DIR)/scan_reorder.v: $(BUILD_DIR)/scan_reorder.odb

# The placed tree is repaired in one corner and mode a session, as the routed layout is: setup and
# slew at SS, hold at FF in both modes, and setup at SS again after the hold buffers. Hold at SS
# comes last, since only that session sees both the SS hold misses at the ports and SS setup.
REPAIR = $(OPENROAD) flow/timing_repair.tcl
$(BUILD_DIR)/timing_repair.odb: $(STAMPS)/timing_repair.hash
	$(call timed,repair_setup,env CORNER=ss REPAIR_MODE=func REPAIR=setup REPAIR_INPUT=scan_reorder \
	  REPAIR_OUTPUT=repair_setup $(REPAIR))
	$(call timed,repair_hold,env CORNER=ff REPAIR_MODE=func REPAIR=hold REPAIR_INPUT=repair_setup \
	  REPAIR_OUTPUT=repair_hold $(REPAIR))
	$(call timed,repair_shift,env CORNER=ff REPAIR_MODE=shift REPAIR=hold REPAIR_INPUT=repair_hold \
	  REPAIR_OUTPUT=repair_shift $(REPAIR))
	$(call timed,repair_resetup,env CORNER=ss REPAIR_MODE=func REPAIR=setup REPAIR_INPUT=repair_shift \
	  REPAIR_OUTPUT=repair_resetup $(REPAIR))
	$(call timed,repair_slow_hold,env CORNER=ss REPAIR_MODE=func REPAIR=hold REPAIR_INPUT=repair_resetup \
	  REPAIR_OUTPUT=timing_repair $(REPAIR))

$(BUILD_DIR)/global_route.odb: $(STAMPS)/global_route.hash
	$(call timed,global_route,env CORNER=ss $(OPENROAD) flow/global_route.tcl)

$(BUILD_DIR)/detail_route.odb: $(STAMPS)/detail_route.hash
	$(ROUTE_MALLOC_CHECK)
	$(call timed,detail_route,$(ROUTER) flow/detail_route.tcl)

# The routed layout is repaired in one corner and mode a session, each on the SPEF of the session
# before it: setup and slew at SS, hold at FF in both modes, setup at SS again after the hold
# cells, and hold at SS, where the input registers and gated shadow registers miss. Then the
# touched nets are routed again, in up to three attempts when pins of untouched nets lose access.
# A last session at SS, on the extracted route, swaps flavours only and keeps every wire.
ECO = $(OPENROAD) flow/eco.tcl
ECO_EXTRACT = $(OPENROAD) flow/eco_extract.tcl
ECO_ROUTE = env ECO_INPUT=eco_repair $(ROUTER) flow/eco_route.tcl
ECO_NO_ACCESS = $(BUILD_DIR)/reports/eco_route_no_access.txt
$(BUILD_DIR)/eco.odb: $(STAMPS)/eco.hash
	$(ROUTE_MALLOC_CHECK)
	@rm -f $(ECO_NO_ACCESS)
	$(call timed,eco_extract_route,env ECO_INPUT=detail_route $(ECO_EXTRACT))
	$(call timed,eco_setup,env CORNER=ss ECO_MODE=func ECO_REPAIR=setup ECO_INPUT=detail_route ECO_OUTPUT=eco_setup $(ECO))
	$(call timed,eco_extract_setup,env ECO_INPUT=eco_setup $(ECO_EXTRACT))
	$(call timed,eco_hold,env CORNER=ff ECO_MODE=func ECO_REPAIR=hold ECO_INPUT=eco_setup ECO_OUTPUT=eco_hold $(ECO))
	$(call timed,eco_extract_hold,env ECO_INPUT=eco_hold $(ECO_EXTRACT))
	$(call timed,eco_shift,env CORNER=ff ECO_MODE=shift ECO_REPAIR=hold ECO_INPUT=eco_hold ECO_OUTPUT=eco_shift $(ECO))
	$(call timed,eco_extract_shift,env ECO_INPUT=eco_shift $(ECO_EXTRACT))
	$(call timed,eco_resetup,env CORNER=ss ECO_MODE=func ECO_REPAIR=setup ECO_INPUT=eco_shift ECO_OUTPUT=eco_resetup $(ECO))
	$(call timed,eco_extract_resetup,env ECO_INPUT=eco_resetup $(ECO_EXTRACT))
	$(call timed,eco_slow_hold,env CORNER=ss ECO_MODE=func ECO_REPAIR=hold ECO_INPUT=eco_resetup ECO_OUTPUT=eco_repair $(ECO))
	$(call timed,eco_route,bash -c 'for attempt in 1 2 3; do $(ECO_ROUTE) && exit 0; \
	  test -s $(ECO_NO_ACCESS) || exit 1; done; exit 1')
	$(call timed,eco_extract_routed,env ECO_INPUT=eco_routed $(ECO_EXTRACT))
	$(call timed,eco_vt_swap,env CORNER=ss ECO_MODE=func ECO_REPAIR=vt_swap ECO_INPUT=eco_routed ECO_OUTPUT=eco $(ECO))
$(BUILD_DIR)/eco_routed.spef: $(BUILD_DIR)/eco.odb

# The ECO route by passes (runs 17 and 19) stays out of the eco stage until its check passes. It
# reads eco_repair.odb and writes eco_routed.odb in BUILD_DIR, so it is run on a copy of a build
# folder. A pass that stops on a pin without access point runs once more with that pin's net held.
ECO_ROUTE_PASSES = 24
ECO_LOCAL_NO_ACCESS = $(BUILD_DIR)/reports/eco_route_local_no_access.txt
eco-route-local:
	$(ROUTE_MALLOC_CHECK)
	@mkdir -p $(LOGS)
	@rm -f $(BUILD_DIR)/reports/eco_route_* $(LOGS)/eco_route_passes.txt
	$(call timed,eco_route_local,bash -c 'for pass in $$(seq $(ECO_ROUTE_PASSES)); do \
	  for attempt in 1 2; do \
	    stops=$$(cat $(ECO_LOCAL_NO_ACCESS) 2>/dev/null | wc -l); \
	    /usr/bin/time -a -o $(LOGS)/eco_route_passes.txt -f "pass $$pass attempt $$attempt %e s peak %M kB" \
	      env ECO_PASS=$$pass ECO_INPUT=eco_repair $(ROUTER) flow/eco_route_local.tcl && break; \
	    test $$attempt = 1 -a $$(cat $(ECO_LOCAL_NO_ACCESS) 2>/dev/null | wc -l) -gt $$stops || exit 1; done; \
	  test -e $(BUILD_DIR)/reports/eco_route_pending.txt || exit 0; done; \
	  echo "eco_route: nets without wires after $(ECO_ROUTE_PASSES) passes"; exit 1')
	$(MAKE) --no-print-directory eco-route-local-check

# the check alone, on the eco_routed.odb that the passes left
eco-route-local-check:
	$(ROUTE_MALLOC_CHECK)
	$(call timed,eco_route_local_check,env ECO_INPUT=eco_repair $(ROUTER) flow/eco_route_local_check.tcl)

# Power recovery on the ECO-routed layout: cells with setup slack to spare at SS move to slower
# flavours. The cells that hold needs are found at FF in both modes first; afterwards hold is
# checked at FF in both modes and leakage at TT. The kit's flavours of a cell differ only in their
# implant layers, so every wire stays and the ECO route's SPEF times all of these sessions.
POWER_RECOVERY = env ECO_SPEF=eco_routed $(OPENROAD) flow/eco_power.tcl
$(BUILD_DIR)/power_recovery.odb: $(STAMPS)/power_recovery.hash
	@rm -f $(BUILD_DIR)/eco_power_*.txt
	$(call timed,power_limits_func,env CORNER=ff ECO_MODE=func ECO_POWER=limits ECO_INPUT=eco $(POWER_RECOVERY))
	$(call timed,power_limits_shift,env CORNER=ff ECO_MODE=shift ECO_POWER=limits ECO_INPUT=eco $(POWER_RECOVERY))
	$(call timed,power_swap,env CORNER=ss ECO_MODE=func ECO_POWER=swap ECO_INPUT=eco ECO_OUTPUT=power_recovery \
	  $(POWER_RECOVERY))
	$(call timed,power_check_func,env CORNER=ff ECO_MODE=func ECO_POWER=check ECO_INPUT=power_recovery $(POWER_RECOVERY))
	$(call timed,power_check_shift,env CORNER=ff ECO_MODE=shift ECO_POWER=check ECO_INPUT=power_recovery $(POWER_RECOVERY))
	$(call timed,power_check_typical,env CORNER=tt ECO_MODE=func ECO_POWER=check ECO_INPUT=power_recovery \
	  $(POWER_RECOVERY))

# The named nets of the synthesis netlist, each with a load pin, from which the final stage gives
# back the names that buffer removal dropped.
$(BUILD_DIR)/net_names.txt: $(BUILD_DIR)/floorplan.odb flow/net_names.py
	$(call timed,net_names,openroad -python -exit flow/net_names.py $(BUILD_DIR)/floorplan.odb $@)

# final.def, final.v and final.spef come with the database
$(BUILD_DIR)/final.odb: $(STAMPS)/final.hash
	$(call timed,final,$(OPENROAD) flow/final.tcl)
$(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef: $(BUILD_DIR)/final.odb

# The layout is streamed with a technology file whose LEF paths are absolute, since the
# platform's are relative to the folder of the DEF.
$(BUILD_DIR)/final.gds: $(STAMPS)/gds.hash
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD_DIR)/klayout.lyt --reference-dir $(BUILD_DIR) --lef-files $(GDS_LEF_FILES)
	$(call timed,gds,env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_TOP) \
	  -rd in_def=$(BUILD_DIR)/final.def -rd in_files="$(GDS_FILES)" -rd seal_file= \
	  -rd out_file=$(BUILD_DIR)/final.gds -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/place.odb
cts: $(BUILD_DIR)/timing_repair.odb
route: $(BUILD_DIR)/detail_route.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds

check-floorplan: $(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/place.odb
	openroad -python -exit scripts/check_floorplan.py flow/config.mk $(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/place.odb

early: $(BUILD_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place.odb

# the bench passes, so coverage and mutants run too
SIGNOFF_CI_CHECKS = lock,design,bench,coverage,mutants

ci:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) -j $(THREADS)
	python3 -m pytest -q tests/model
	python3 -m model.generate --check
	bash tests/xcheck/run.sh
	bash tests/columns/run.sh $(BUILD_DIR)/columns
	bash tests/unit/run.sh $(BUILD_DIR)/unit
	$(MAKE) place GPL_TIMING_DRIVEN=0
	$(MAKE) check-floorplan GPL_TIMING_DRIVEN=0
	$(MAKE) early GPL_TIMING_DRIVEN=0

# Equivalence proofs of the mutants that the testbench cannot catch, about 20 minutes, outside CI
formal:
	bash tests/formal/run.sh $(BUILD_DIR)/formal

# The whole sign-off, from a clean checkout to GDS: every check of the command in both modes, then
# the project's own scripts. Each part runs even when an earlier one fails, and the target fails
# when any did. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
OWN_CHECKS = scan-flush xcheck-final trellis-loop targets

# hand-off views, from the database of `make final`

.PHONY: handoff views check-liberty

HANDOFF = $(BUILD_DIR)/handoff
HANDOFF_MODES = func shift
HANDOFF_CORNERS = ss ff
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN_TOP)_$(mode).sdc)
HANDOFF_LIBERTY = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN_TOP)_$(mode)_$(corner).lib))
HANDOFF_VIEWS = $(HANDOFF)/$(DESIGN_TOP).lef $(HANDOFF_SDC) $(HANDOFF_LIBERTY) $(HANDOFF)/$(DESIGN_TOP).scan
HANDOFF_LAYOUT = $(HANDOFF)/$(DESIGN_TOP).v $(HANDOFF)/$(DESIGN_TOP).gds $(HANDOFF)/$(DESIGN_TOP).spef

handoff: $(HANDOFF_VIEWS) $(HANDOFF)/MANIFEST

$(HANDOFF)/$(DESIGN_TOP).lef: $(BUILD_DIR)/final.odb flow/abstract.tcl flow/platform.tcl
	$(call timed,abstract,$(OPENROAD) flow/abstract.tcl)

# The integration constraints pick their reference registers with both corners loaded.
$(HANDOFF)/$(DESIGN_TOP)_%.sdc: constraints/%.sdc $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef flow/integration_sdc.tcl \
  flow/platform.tcl
	$(call timed,integration_sdc_$*,env MODE=$* $(OPENROAD) flow/integration_sdc.tcl)

# one mode and one corner a session
$(HANDOFF)/$(DESIGN_TOP)_%.lib: $(HANDOFF_SDC) $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef flow/timing_model.tcl \
  flow/platform.tcl
	$(call timed,timing_model_$*,env MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) flow/timing_model.tcl)

$(HANDOFF)/$(DESIGN_TOP).scan: $(BUILD_DIR)/scan_reorder.odb flow/scan_order.py
	$(call timed,scan_order,openroad -python -exit flow/scan_order.py)

# The kit's extraction rules hold one corner, so one SPEF serves both.
$(HANDOFF)/$(DESIGN_TOP).v: $(BUILD_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/$(DESIGN_TOP).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/$(DESIGN_TOP).spef: $(BUILD_DIR)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/MANIFEST: $(HANDOFF_VIEWS) $(HANDOFF_LAYOUT)
	cd $(HANDOFF) && for file in $(notdir $^); do \
	  echo "$$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1) $$file"; \
	done > MANIFEST

# the small text views, committed under views/ and compared with the built ones by signoff's rebuilt
views: $(HANDOFF_VIEWS)
	@mkdir -p views
	cp $(HANDOFF_VIEWS) views/

# The committed models are checked against the built database. Like the other own checks, it
# names no prerequisite.
check-liberty:
	python3 scripts/check_liberty.py $(addprefix views/,$(notdir $(HANDOFF_LIBERTY))) 2>&1 \
	  | tee $(HANDOFF)/check_liberty.log

signoff: handoff
OWN_CHECKS += check-liberty

# The project's own checks read the built views and fail when one is missing. They name no
# prerequisite, so that they never start a rebuild.
scan-flush:
	bash tests/scan/run.sh $(BUILD_DIR)/final.v $(BUILD_DIR)/scan_reorder.v

xcheck-final:
	bash tests/xcheck/run.sh --netlist $(BUILD_DIR)/final.v

trellis-loop:
	@mkdir -p $(BUILD_DIR)/targets
	CORNER=ss $(OPENROAD) scripts/trellis_loop_slack.tcl 2>&1 | tee $(BUILD_DIR)/targets/trellis_loop_ss.log
	CORNER=ff $(OPENROAD) scripts/trellis_loop_slack.tcl 2>&1 | tee $(BUILD_DIR)/targets/trellis_loop_ff.log

# Power by cell kind, unit and flavour, clock gates and hold cells, on sign-off's own workload
# activity, one corner a session.
power-breakdown:
	@mkdir -p $(BUILD_DIR)/power
	for corner in ss tt; do CORNER=$$corner ACTIVITY=$(BUILD_DIR)/signoff/$(DESIGN_TOP)/activity/activity.tcl \
	  OUTPUT=$(BUILD_DIR)/power/breakdown_$$corner.txt $(OPENROAD) scripts/power_breakdown.tcl \
	  > $(BUILD_DIR)/power/breakdown_$$corner.log 2>&1 || exit 1; done

# hold cells by the clock branches of the path they repair, at FF in each mode
hold-cells:
	@mkdir -p $(BUILD_DIR)/power
	for mode in func shift; do CORNER=ff ECO_MODE=$$mode $(OPENROAD) scripts/hold_cells_by_clock.tcl \
	  > $(BUILD_DIR)/power/hold_cells_$$mode.log 2>&1 || exit 1; done

targets:
	@mkdir -p $(BUILD_DIR)/targets
	openroad -python -exit scripts/check_targets.py $(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/final.odb \
	  $(BUILD_DIR)/final.spef 2>&1 | tee $(BUILD_DIR)/targets/check_targets.log

signoff: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

clean:
	rm -rf $(STAMPS) $(LOGS) $(BUILD_DIR)/reports $(BUILD_DIR)/synth.v $(BUILD_DIR)/abc.constr $(BUILD_DIR)/net_names.txt \
	  $(addprefix $(BUILD_DIR)/,floorplan.odb tapcell.odb power_grid.odb global_place.odb scan.odb place.odb place.v) \
	  $(addprefix $(BUILD_DIR)/,clock_tree.odb scan_reorder.odb scan_reorder.v repair_setup.odb repair_hold.odb repair_shift.odb repair_resetup.odb) \
	  $(addprefix $(BUILD_DIR)/,timing_repair.odb global_route.odb detail_route.odb) \
	  $(addprefix $(BUILD_DIR)/,eco_setup.odb eco_hold.odb eco_shift.odb eco_resetup.odb eco_repair.odb eco_routed.odb eco.odb) \
	  $(BUILD_DIR)/power_recovery.odb $(BUILD_DIR)/eco_power_*.txt \
	  $(addprefix $(BUILD_DIR)/,detail_route.spef eco_setup.spef eco_hold.spef eco_shift.spef eco_resetup.spef eco_routed.spef) \
	  $(BUILD_DIR)/eco_*_unwired.* \
	  $(addprefix $(BUILD_DIR)/,final.odb final.def final.v final.spef final.gds klayout.lyt)
