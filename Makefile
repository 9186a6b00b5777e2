# lopburi_bank build: synthesis to GDS and hand-off views, one checkpoint a stage

DESIGN := lopburi_bank

# The four-lane bank is built with BANK=lanes4, or by the lanes4-* targets: sign-off level lopburi_bank_lanes4, the
# same top, constraints and stage scripts, LANES = 4, and the late kit update from synthesis on.
BANK ?=
LANES4_BUILD_DIR ?= build/$(DESIGN)_lanes4
ifeq ($(BANK),lanes4)
LEVEL := $(DESIGN)_lanes4
LANES := 4
DESIGN_JSON := designs/$(LEVEL).json
else ifeq ($(BANK),)
LEVEL := $(DESIGN)
LANES ?= 2
DESIGN_JSON := design.json
else
$(error BANK is lanes4, or unset for the two-lane bank)
endif

THREADS := 4
# The stages from the clock tree on take 8 threads: they are most of the run and scale well.
ROUTE_THREADS := 8
OPENROAD_LATE := openroad -threads $(ROUTE_THREADS) -no_init -exit
DETAIL_ROUTE_THREADS := 8
SIGNOFF_JOBS ?= 8
# Extra flags for both whole sign-off runs of make signoff, such as --release
SIGNOFF_FLAGS ?=
PYTHON_EXE ?= python3
BUILD_DIR ?= build/$(LEVEL)
export BUILD_DIR

B := $(BUILD_DIR)
OPENROAD := openroad -threads $(THREADS) -no_init -exit
YOSYS := yosys

ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
else
RTL_PACKAGES := rtl/lopburi_pkg.sv rtl/lopburi_gf_pkg.sv
RTL_FILES := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
endif

SETTINGS := flow/settings.tcl
LATE_SETTINGS := flow/late_settings.tcl
ROUTE_SETTINGS := flow/route_settings.tcl
SDC := constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc

# A flow script runs as it is for the two-lane bank. For the four-lane bank flow/lanes4_stage.tcl runs it and reads
# flow/lanes4_settings.tcl after each settings file, and every stage hashes the four-lane settings and the updated kit.
ifeq ($(BANK),lanes4)
stage = STAGE_SCRIPT=$(2) $(1) flow/lanes4_stage.tcl
SETTINGS += flow/lanes4_stage.tcl flow/lanes4_settings.tcl $(B)/kit_update/banned_cells.txt \
  $(B)/kit_update/layer_rc.tcl $(B)/kit_update/rcx_patterns.rules
ROUTE_SETTINGS += flow/lanes4_route_settings.tcl
else
stage = $(1) $(2)
endif

.PHONY: synth floorplan pdn scan global place tree cts groute route repair final gds views power-sources signoff ci-flow check-floorplan model clean ci FORCE
.DELETE_ON_ERROR:

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
scan: $(B)/4_scan.odb
global: $(B)/5_1_global.odb
place: $(B)/5_place.odb
tree: $(B)/6_1_tree.odb
cts: $(B)/6_cts.odb
groute: $(B)/7_groute.odb
route: $(B)/8_route.odb
repair: $(B)/8_1_repair.odb
final: $(B)/6_final.odb
gds: $(B)/6_final.gds

# Stages are redone when the content of their inputs changes: each stage depends on a hash of its inputs, and
# the hash file is rewritten only when the hash differs.
define hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(B)/hash/synth.sha: FORCE
	$(call hash,$(RTL_FILES) flow/synth.tcl flow/clock_gate_map.v flow/abc.constr $(SETTINGS),LANES=$(LANES) $(RTL_FILES))
$(B)/hash/floorplan.sha: $(B)/1_synth.v FORCE
	$(call hash,$< flow/floorplan.tcl $(SETTINGS))
$(B)/hash/pdn.sha: $(B)/2_floorplan.odb FORCE
	$(call hash,$< flow/pdn.tcl $(SETTINGS))
$(B)/hash/scan.sha: $(B)/3_pdn.odb FORCE
	$(call hash,$< flow/scan.tcl $(SETTINGS))
$(B)/hash/global.sha: $(B)/4_scan.odb FORCE
	$(call hash,$< flow/global_place.tcl $(SETTINGS) $(SDC))
$(B)/hash/place.sha: $(B)/5_1_global.odb FORCE
	$(call hash,$< flow/place.tcl $(SETTINGS) $(SDC))
$(B)/hash/tree.sha: $(B)/5_place.odb FORCE
	$(call hash,$< flow/clock_tree.tcl $(SETTINGS) $(LATE_SETTINGS) $(SDC))
$(B)/hash/cts.sha: $(B)/6_1_tree.odb FORCE
	$(call hash,$< flow/cts.tcl flow/hold_delay.tcl $(SETTINGS) $(LATE_SETTINGS) $(SDC))
$(B)/hash/groute.sha: $(B)/6_cts.odb FORCE
	$(call hash,$< flow/global_route.tcl $(SETTINGS) $(LATE_SETTINGS) $(SDC))
$(B)/hash/route.sha: $(B)/7_groute.odb FORCE
	$(call hash,$< flow/detail_route.tcl $(SETTINGS) $(LATE_SETTINGS))
$(B)/hash/repair.sha: $(B)/8_route.odb FORCE
	$(call hash,$< flow/route_repair.tcl flow/route_swap.tcl $(SETTINGS) $(LATE_SETTINGS) $(ROUTE_SETTINGS) $(SDC))
$(B)/hash/final.sha: $(B)/8_1_repair.odb FORCE
	$(call hash,$< flow/final.tcl $(SETTINGS) $(LATE_SETTINGS) $(ROUTE_SETTINGS) $(SDC))

$(B)/1_synth.v: $(B)/hash/synth.sha
	@mkdir -p $(B)/logs $(B)/reports
	$(call stage,LANES=$(LANES) RTL_FILES="$(RTL_FILES)" $(YOSYS) -q -l $(B)/logs/1_synth.log -c,flow/synth.tcl)

$(B)/2_floorplan.odb: $(B)/hash/floorplan.sha
	$(call stage,$(OPENROAD) -log $(B)/logs/2_floorplan.log,flow/floorplan.tcl)

$(B)/3_pdn.odb: $(B)/hash/pdn.sha
	$(call stage,$(OPENROAD) -log $(B)/logs/3_pdn.log,flow/pdn.tcl)

$(B)/4_scan.odb: $(B)/hash/scan.sha
	$(call stage,$(OPENROAD) -log $(B)/logs/4_scan.log,flow/scan.tcl)

$(B)/5_1_global.odb: $(B)/hash/global.sha
	$(call stage,$(OPENROAD) -log $(B)/logs/5_1_global.log,flow/global_place.tcl)

$(B)/5_place.odb: $(B)/hash/place.sha
	$(call stage,$(OPENROAD) -log $(B)/logs/5_place.log,flow/place.tcl)

$(B)/6_1_tree.odb: $(B)/hash/tree.sha
	$(call stage,$(OPENROAD_LATE) -log $(B)/logs/6_1_tree.log,flow/clock_tree.tcl)

$(B)/6_cts.odb: $(B)/hash/cts.sha
	$(call stage,$(OPENROAD_LATE) -log $(B)/logs/6_cts.log,flow/cts.tcl)

$(B)/7_groute.odb: $(B)/hash/groute.sha
	$(call stage,$(OPENROAD_LATE) -log $(B)/logs/7_groute.log,flow/global_route.tcl)

# Detailed routing is half the run. At 12 threads run R5 held 37 GB, and 8 leave room for a second job.
$(B)/8_route.odb: $(B)/hash/route.sha
	$(call stage,openroad -threads $(DETAIL_ROUTE_THREADS) -no_init -exit -log $(B)/logs/8_route.log,flow/detail_route.tcl)

$(B)/8_1_repair.odb: $(B)/hash/repair.sha
	$(call stage,$(OPENROAD_LATE) -log $(B)/logs/8_1_repair.log,flow/route_repair.tcl)
	$(call stage,$(OPENROAD) -log $(B)/logs/8_1_swap.log,flow/route_swap.tcl)

$(B)/6_final.odb: $(B)/hash/final.sha
	$(call stage,$(OPENROAD_LATE) -log $(B)/logs/6_final.log,flow/final.tcl)

# GDS: the routed DEF streamed by the flow's merge utility with the kit's cell layouts. The SRAM macros have
# no layout in the kit and stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# The RVT layouts serve the hold swaps on the routed database.
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

$(B)/hash/layout_lefs.sha: FORCE
	$(call hash,$(SETTINGS),$(LAYOUT_LEFS))

$(B)/klayout.lyt: $(B)/hash/layout_lefs.sha
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(LAYOUT_LEFS) --reference-dir $(B)

$(B)/6_final.gds: $(B)/6_final.odb $(B)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(B)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(B)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(B)/logs/6_gds.log 2>&1 || { tail -20 $(B)/logs/6_gds.log; exit 1; }

# Hand-off views: abstract LEF and a late and an early Liberty model a corner, each corner in a session of its own
# that writes both models (the early one, lopburi_bank_CORNER_early.lib, is not a target of its own, and the views
# check fails without it), beside links to the GDS, netlist, DEF and SPEF of the final stage and copies of the SDC
# of each mode. The kit's extraction rules hold one process corner, so one SPEF serves SS, TT and FF.
VIEW_LIBS := $(DESIGN)_SS.lib $(DESIGN)_TT.lib $(DESIGN)_FF.lib

views: $(addprefix $(B)/views/,$(VIEW_LIBS)) $(B)/6_final.gds
	$(call gather_views,$(B))

define gather_views
	cd $(1)/views && for view in 6_final.gds 6_final.v 6_final_pg.v 6_final.def 6_final.spef; do \
	  ln -sfn ../$$view $(DESIGN)$${view#6_final}; done
	cp $(SDC) $(1)/views/
	python3 scripts/check_views.py $(1)/views $(1)/6_final.def $(1)/6_final.v
	$(call handoff_sdc,$(1))
endef

# Hand-off SDC in plain SDC for each mode and corner, with the port budgets in numbers, each checked against the
# committed SDC's timing in a plain OpenSTA session. The six run side by side on one thread each.
define handoff_sdc
	@mkdir -p $(1)/logs
	rm -f $(1)/logs/check_handoff_sdc_*.txt; jobs=""; for mode in func shift; do for corner in SS TT FF; do \
	  sdc=$(1)/views/$(DESIGN).$$mode.$$corner.sdc; \
	  ( BUILD_DIR=$(1) MODE=$$mode CORNER=$$corner OUT=$$sdc $(call stage,openroad -threads 1 -no_init -exit \
	      -log $(1)/logs/handoff_sdc_$${mode}_$$corner.log,flow/handoff_sdc.tcl) > /dev/null && \
	    python3 scripts/check_handoff_sdc.py $(1) $$mode $$corner $$sdc \
	      > $(1)/logs/check_handoff_sdc_$${mode}_$$corner.txt 2>&1 || { rm -f $$sdc; exit 1; } ) & jobs="$$jobs $$!"; \
	done; done; \
	failed=0; for job in $$jobs; do wait $$job || failed=1; done; \
	cat $(1)/logs/check_handoff_sdc_*.txt; test $$failed -eq 0
endef

$(B)/hash/views.sha: $(B)/6_final.odb FORCE
	$(call hash,$< $(B)/6_final.spef flow/views.tcl scripts/early_model.py scripts/liberty_supplies.py $(SETTINGS) $(LATE_SETTINGS) \
	  $(ROUTE_SETTINGS))

$(B)/views/$(DESIGN)_%.lib: $(B)/hash/views.sha
	CORNER=$* $(call stage,$(OPENROAD) -log $(B)/logs/views_$*.log,flow/views.tcl)

# The Liberty models at SS and FF against flat timing of the netlist and SPEF, port group by port group
.PHONY: compare-model eco-compare-model
compare-model: $(B)/views/$(DESIGN)_SS.lib $(B)/views/$(DESIGN)_FF.lib
	python3 scripts/compare_model.py $(B) $(B)/views $(B)/compare_model

# Supply entry points for the static IR run, from the power grid
power-sources: $(B)/3_pdn.odb
	ODB=$< $(call stage,$(OPENROAD) -log $(B)/logs/power_sources.log,scripts/power_sources.tcl)

# The same, written from this run's grid into the build folder and compared with the committed file
POWER_FILE := signoff/$(LEVEL).power.toml
.PHONY: power-sources-check
power-sources-check: $(B)/3_pdn.odb
	ODB=$< POWER_FILE=$(B)/power.toml $(call stage,$(OPENROAD) -log $(B)/logs/power_sources.log,scripts/power_sources.tcl)
	@if git ls-files --error-unmatch $(POWER_FILE) > /dev/null 2>&1 && cmp -s $(B)/power.toml $(POWER_FILE); then \
	  echo "PASS $(POWER_FILE) holds the supply entry points of this run's grid"; \
	else \
	  echo "FAIL the supply entry points of this run's grid differ from the committed $(POWER_FILE):" \
	    "copy $(B)/power.toml to $(POWER_FILE), commit it and run again"; \
	  exit 1; \
	fi

# Static drop of a database before routing, with the instance powers of an earlier sign-off run's power report
IR_ODB ?= $(B)/5_place.odb
IR_POWER ?= build/signoff/$(LEVEL)/power/instances.tsv

.PHONY: ir-estimate
ir-estimate:
	ODB=$(IR_ODB) POWER=$(IR_POWER) REPORT=$(B)/reports/ir_estimate.rpt $(OPENROAD) -log $(B)/logs/ir_estimate.log \
	  scripts/ir_estimate.tcl

ifeq ($(BANK),lanes4)
# Own checks of the four-lane bank: the updated kit against the installed one, no banned cell in the final
# database, the start utilisation and the SLVT share
.PHONY: checks
checks: $(B)/eco/6_final.odb
	python3 scripts/kit_update.py --check-only $(B)/kit_update
	ODB=$(B)/eco/6_final.odb $(call stage,$(OPENROAD) -log $(B)/logs/check_banned.log,scripts/check_banned_cells.tcl)
	STAGE=start ODB=$(B)/2_floorplan.odb $(call stage,$(OPENROAD) -log $(B)/logs/check_start.log,scripts/check_targets.tcl)
	STAGE=final ODB=$(B)/eco/6_final.odb $(call stage,$(OPENROAD) -log $(B)/logs/check_final.log,scripts/check_targets.tcl)

# Sign-off of the four-lane bank: the flow to GDS, the closing ECO on the routed database (what the flow left, with
# the ECO stage of the two-lane bank and the four-lane settings) and its views, the supply entry points against the
# committed file, the scan shift, the own checks and the whole sign-off run
# The views, the scan shift and the own checks run beside the sign-off run, and each one's failure fails the target.
signoff: $(B)/eco/6_final.gds $(B)/eco/6_final.spef
	$(MAKE) power-sources-check
	@mkdir -p $(B)/logs
	$(MAKE) eco-views > $(B)/logs/signoff_views.log 2>&1 & views=$$!; \
	{ $(MAKE) scan-shift NETLIST=$(B)/eco/6_final.v && $(MAKE) checks; } > $(B)/logs/signoff_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); signed=$$?; \
	wait $$views; viewed=$$?; wait $$checks; checked=$$?; \
	tail -n 5 $(B)/logs/signoff_views.log; tail -n 12 $(B)/logs/signoff_checks.log; \
	echo "signoff run exit $$signed, views exit $$viewed, scan shift and own checks exit $$checked"; \
	test $$signed -eq 0 && test $$viewed -eq 0 && test $$checked -eq 0
else
# Sign-off from a clean checkout: the flow to GDS and its closing ECO, the views, the project's own checks and the
# whole sign-off run, then the same for the late update's ECO on the signed-off database, and last the four-lane
# bank's sign-off
# The signed-off two-lane database is the closing ECO's ($(B)/closing, flow/eco.mk).
signoff: $(B)/closing/6_final.gds $(B)/closing/6_final.spef closing-views
	$(MAKE) power-sources-check
	$(MAKE) scan-shift NETLIST=$(B)/closing/6_final.v
	bash scripts/four_state_sim.sh
	STAGE=start ODB=$(B)/2_floorplan.odb $(OPENROAD) -log $(B)/logs/check_start.log scripts/check_targets.tcl
	STAGE=final ODB=$(B)/closing/6_final.odb $(OPENROAD) -log $(B)/logs/check_final.log scripts/check_targets.tcl
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) eco-signoff
	$(MAKE) lanes4-signoff

# Release 1.1's two-lane netlist: synthesis of the two-lane bank must give the same file, byte for byte. It holds
# for the RTL up to commit 31feebb; the RTL fixes after it change the two-lane netlist, so it is not run in CI.
.PHONY: netlist-check
netlist-check: $(B)/1_synth.v
	@expected=$$(cut -d' ' -f1 flow/release_1_1_netlist.sha256); actual=$$(sha256sum < $< | cut -d' ' -f1); \
	if [ -n "$$expected" ] && [ "$$actual" = "$$expected" ]; then \
	  echo "PASS $< is release 1.1's two-lane netlist, sha256 $$actual"; \
	else \
	  echo "FAIL $< has sha256 $$actual, release 1.1's two-lane netlist has $$expected"; exit 1; \
	fi
endif

# The two-lane bank's review and cover benches on the four-lane RTL (listed in tb/pending while they fail)
.PHONY: lanes4-locked-benches
lanes4-locked-benches:
	bash scripts/locked_benches.sh

# Any target of the four-lane bank, in its own build folder
lanes4-%:
	$(MAKE) BANK=lanes4 BUILD_DIR=$(LANES4_BUILD_DIR) $*

# CI: the flow through global placement, its checks in both modes, and the floorplan and scan targets
# For the four-lane bank also the start utilisation and no banned cell after synthesis and port buffering
ci-flow: $(B)/5_1_global.odb
	MODE=func ODB=$< $(call stage,$(OPENROAD) -log $(B)/logs/check_func.log,flow/check_flow.tcl)
	MODE=shift ODB=$< $(call stage,$(OPENROAD) -log $(B)/logs/check_shift.log,flow/check_flow.tcl)
	ODB=$< $(call stage,$(OPENROAD) -log $(B)/logs/check_floorplan.log,scripts/check_floorplan.tcl)
ifeq ($(BANK),lanes4)
	STAGE=start ODB=$(B)/2_floorplan.odb $(call stage,$(OPENROAD) -log $(B)/logs/check_start.log,scripts/check_targets.tcl)
	ODB=$< $(call stage,$(OPENROAD) -log $(B)/logs/check_banned.log,scripts/check_banned_cells.tcl)
endif

check-floorplan:
	ODB=$(or $(ODB),$(B)/5_place.odb) $(call stage,$(OPENROAD) -log $(B)/logs/check_floorplan.log,scripts/check_floorplan.tcl)

model:
	$(MAKE) -C model model

clean:
	rm -rf $(B)

# CI, the README's test command: model tests, the four-state check, the clock probe, the bench, its coverage and mutants by
# sign-off for both banks, the four-lane flow through global placement with its checks, and the early sign-off of
# its placed database

# The four-lane flow to global placement (4 threads) and both banks' bench checks (CI_JOBS each) run side by side,
# then the four-lane flow checks beside the early sign-off. Each one's failure fails CI.
CI_JOBS ?= 5
LANES4_LOGS := $(LANES4_BUILD_DIR)/logs

ci:
	python3 model/run_tests.py
	@echo "CI: model tests passed"
	bash scripts/four_state_sim.sh
	LANES=4 bash scripts/four_state_sim.sh
	@echo "CI: four-state simulation passed at both lane counts"
	bash scripts/clock_probe.sh
	@mkdir -p $(B)/logs $(LANES4_LOGS)
	$(MAKE) lanes4-global > $(LANES4_LOGS)/ci_flow.log 2>&1 & flow=$$!; \
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) \
	  --out build/signoff/ci > $(B)/logs/ci_bench.log 2>&1 & bench=$$!; \
	signoff run signoff/$(DESIGN)_lanes4.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) \
	  --out build/signoff/ci_lanes4 > $(LANES4_LOGS)/ci_bench.log 2>&1 & bench_lanes4=$$!; \
	wait $$bench; checks=$$?; wait $$bench_lanes4; checks_lanes4=$$?; wait $$flow; built=$$?; \
	cat $(B)/logs/ci_bench.log $(LANES4_LOGS)/ci_bench.log $(LANES4_LOGS)/ci_flow.log; \
	echo "CI: bench checks exit $$checks (two lanes) and $$checks_lanes4 (four lanes)," \
	  "four-lane flow to global placement exit $$built"; \
	test $$checks -eq 0 && test $$checks_lanes4 -eq 0 && test $$built -eq 0
	$(MAKE) lanes4-ci-flow > $(LANES4_LOGS)/ci_checks.log 2>&1 & flow_checks=$$!; \
	signoff run signoff/$(DESIGN)_lanes4.toml --early $(LANES4_BUILD_DIR)/5_1_global.odb -j $(SIGNOFF_JOBS); \
	early=$$?; wait $$flow_checks; checked=$$?; \
	cat $(LANES4_LOGS)/ci_checks.log; \
	echo "CI: four-lane early sign-off exit $$early, flow and floorplan checks exit $$checked"; \
	test $$early -eq 0 && test $$checked -eq 0
	@echo "CI: four-lane flow checks and early sign-off of the globally placed database passed"

# The late kit update and its ECO on the frozen routed database
include flow/eco.mk

ifeq ($(BANK),lanes4)
# The four-lane bank is synthesised on the updated kit, so synthesis waits for it.
$(B)/hash/synth.sha: $(KIT_UPDATE)
endif

# Scan shift simulation of a gate-level netlist, by default the final one
NETLIST ?= $(B)/6_final.v

# Clock bounds and clock-stop rules of the integration notes, zero-delay probes at both lane counts
.PHONY: clock-probe
clock-probe:
	bash scripts/clock_probe.sh

.PHONY: scan-shift
scan-shift:
	python3 scripts/scan_shift_sim $(NETLIST) --chain-report $(B)/reports/scan_chains.rpt --work $(B)/scan_shift
