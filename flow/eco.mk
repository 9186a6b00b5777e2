# ECOs on a routed database, included by the Makefile. The two-lane bank's closing ECO mends what its flow left
# and writes $(B)/closing, the two-lane bank's signed-off database. The late kit update's ECO starts from the
# signed-off database (the two-lane closing one; the four-lane bank's final one, whose closing ECO is its update
# ECO) and writes to $(B)/kit_update and $(B)/eco. An RTL or test change for an ECO would be a patch in eco/,
# applied by make to a copy of the checkout; these change cells and wires only, so they have none.

.PHONY: kit-update eco eco-views eco-signoff closing closing-views closing-compare-model

ECO_SETTINGS := $(SETTINGS) $(LATE_SETTINGS) $(ROUTE_SETTINGS) flow/eco_settings.tcl
KIT_UPDATE := $(B)/kit_update/banned_cells.txt
ifeq ($(BANK),lanes4)
FROZEN := $(B)
else
FROZEN := $(B)/closing
endif

kit-update: $(KIT_UPDATE)
eco: $(B)/eco/6_final.gds $(B)/eco/6_final.spef
closing: $(B)/closing/6_final.gds $(B)/closing/6_final.spef

# Updated kit: banned cells, extraction rules and layer RC, derived from the installed kit at build time
$(B)/hash/kit_update.sha: FORCE
	$(call hash,scripts/kit_update.py $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
	  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*))

$(KIT_UPDATE): $(B)/hash/kit_update.sha
	@mkdir -p $(B)/logs
	python3 scripts/kit_update.py $(B)/kit_update > $(B)/logs/kit_update.log || { tail -5 $(B)/logs/kit_update.log; exit 1; }
	@tail -4 $(B)/logs/kit_update.log

# ECO stages, each redone when the content of its inputs changes
$(B)/hash/eco_extract.sha: $(FROZEN)/6_final.spef $(KIT_UPDATE) FORCE
	$(call hash,$(FROZEN)/6_final.odb $< $(B)/kit_update/rcx_patterns.rules flow/eco_extract.tcl $(ECO_SETTINGS) $(SDC))
ifneq ($(BANK),lanes4)
$(B)/hash/eco.sha: $(B)/eco/frozen.spef FORCE
	$(call hash,$< $(FROZEN)/6_final.odb $(B)/kit_update/banned_cells.txt $(B)/kit_update/layer_rc.tcl flow/eco.tcl \
	  flow/eco_replace.tcl flow/eco_swap.tcl $(ECO_SETTINGS) $(SDC))
endif
$(B)/hash/eco_route.sha: $(B)/eco/eco_placed.odb FORCE
	$(call hash,$< flow/eco_route.tcl $(ECO_SETTINGS))
$(B)/hash/eco_final.sha: $(B)/eco/6_final.odb FORCE
	$(call hash,$< $(B)/kit_update/rcx_patterns.rules flow/eco_final.tcl $(ECO_SETTINGS) $(SDC))

$(B)/eco/frozen.spef: $(B)/hash/eco_extract.sha
	@mkdir -p $(B)/eco $(B)/logs
	$(call stage,$(OPENROAD) -log $(B)/logs/eco_extract.log,flow/eco_extract.tcl)

ifeq ($(BANK),lanes4)
# The four-lane bank is built on the updated kit, so its ECO is a closing one: flow/closing.tcl mends what the
# flow left under the final stage's extraction, and the routing and final stages follow as above.
$(B)/hash/eco.sha: $(B)/6_final.odb FORCE
	$(call hash,$< $(B)/6_final.spef flow/closing.tcl $(ECO_SETTINGS) $(SDC))

$(B)/eco/eco_placed.odb: $(B)/hash/eco.sha
	@mkdir -p $(B)/eco/reports
	rm -f $(B)/eco/eco_route_victims.txt
	$(call stage,$(OPENROAD) -log $(B)/logs/eco.log,flow/closing.tcl)
else
$(B)/eco/eco_placed.odb: $(B)/hash/eco.sha
	rm -f $(B)/eco/eco_route_victims.txt
	$(call stage,$(OPENROAD) -log $(B)/logs/eco.log,flow/eco.tcl)
	$(call stage,$(OPENROAD) -log $(B)/logs/eco_swap.log,flow/eco_swap.tcl)
endif

# A pin that the router finds without access point (DRT-1231), or a signal net with a violation left (FLW-0093), is
# listed for the next attempt, at most five. The list belongs to the placed ECO database and is kept when only the
# routing stage is run again. An attempt that finds nothing new to list fails the stage.
$(B)/eco/6_final.odb: $(B)/hash/eco_route.sha
	$(call eco_route,eco,update)

# Routing of an ECO's placed database in folder $(1) with ECO=$(2)
define eco_route
	for attempt in 1 2 3 4 5; do \
	  ECO=$(2) $(call stage,$(OPENROAD_LATE) -log $(B)/logs/$(1)_route.log,flow/eco_route.tcl) && exit 0; \
	  cp $(B)/logs/$(1)_route.log $(B)/logs/$(1)_route_attempt_$$attempt.log; \
	  touch $(B)/$(1)/eco_route_victims.txt; \
	  { grep -o 'DRT-1231\] Pin [^ ]* does not have access point' $(B)/logs/$(1)_route.log \
	      | sed 's/^DRT-1231\] Pin //; s/ does not have access point$$//'; \
	    if grep -q 'FLW-0093' $(B)/logs/$(1)_route.log; then \
	      grep -o 'net:[^ ]*' $(B)/$(1)/reports/eco_route_drc.rpt | grep -v -x -e 'net:VDD' -e 'net:VSS'; fi; } \
	    | sort -u | grep -v -x -F -f $(B)/$(1)/eco_route_victims.txt > $(B)/$(1)/eco_route_new_victims.txt; \
	  test -s $(B)/$(1)/eco_route_new_victims.txt || exit 1; \
	  cat $(B)/$(1)/eco_route_new_victims.txt >> $(B)/$(1)/eco_route_victims.txt; \
	done; exit 1
endef

$(B)/eco/6_final.spef: $(B)/hash/eco_final.sha
	$(call stage,$(OPENROAD) -log $(B)/logs/eco_final.log,flow/eco_final.tcl)

# GDS as in the frozen flow, with a technology file whose LEF paths count from the ECO's DEF folder
$(B)/eco/klayout.lyt $(B)/closing/klayout.lyt: $(B)/%/klayout.lyt: $(B)/hash/layout_lefs.sha
	@mkdir -p $(B)/$*
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(LAYOUT_LEFS) --reference-dir $(B)/$*

$(B)/eco/6_final.gds $(B)/closing/6_final.gds: $(B)/%/6_final.gds: $(B)/%/6_final.odb $(B)/%/klayout.lyt
	@mkdir -p $(B)/logs
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(B)/$*/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(B)/$*/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(B)/logs/$*_gds.log 2>&1 || { tail -20 $(B)/logs/$*_gds.log; exit 1; }

# Hand-off views of the ECO'd database: the frozen flow's view script, one session a corner, on the ECO folder
eco-views: $(addprefix $(B)/eco/views/,$(VIEW_LIBS)) $(B)/eco/6_final.gds
	ln -sfn ../kit_update $(B)/eco/kit_update
	$(call gather_views,$(B)/eco)

$(B)/hash/eco_views.sha: $(B)/eco/6_final.spef FORCE
	$(call hash,$< $(B)/eco/6_final.odb flow/views.tcl scripts/early_model.py scripts/liberty_supplies.py $(ECO_SETTINGS))

$(B)/eco/views/$(DESIGN)_%.lib: $(B)/hash/eco_views.sha
	@mkdir -p $(B)/eco/logs
	BUILD_DIR=$(B)/eco CORNER=$* $(OPENROAD) -log $(B)/logs/eco_views_$*.log flow/views.tcl

eco-compare-model: $(B)/eco/views/$(DESIGN)_SS.lib $(B)/eco/views/$(DESIGN)_FF.lib
	python3 scripts/compare_model.py $(B)/eco $(B)/eco/views $(B)/eco/compare_model

ifneq ($(BANK),lanes4)
# The two-lane bank's closing ECO: flow/closing.tcl on the flow's final database with the kit as installed, then
# the ECO's routing and final stages, the GDS and the views, all in $(B)/closing. Its database is the two-lane
# bank's signed-off one and the late update's ECO starts from it.
$(B)/hash/closing.sha: $(B)/6_final.odb FORCE
	$(call hash,$< $(B)/6_final.spef flow/closing.tcl $(ECO_SETTINGS) $(SDC))

$(B)/closing/eco_placed.odb: $(B)/hash/closing.sha
	@mkdir -p $(B)/closing/reports $(B)/logs
	rm -f $(B)/closing/eco_route_victims.txt
	ECO=closing $(call stage,$(OPENROAD) -log $(B)/logs/closing.log,flow/closing.tcl)

$(B)/hash/closing_route.sha: $(B)/closing/eco_placed.odb FORCE
	$(call hash,$< flow/eco_route.tcl $(ECO_SETTINGS))

$(B)/closing/6_final.odb: $(B)/hash/closing_route.sha
	$(call eco_route,closing,closing)

$(B)/hash/closing_final.sha: $(B)/closing/6_final.odb FORCE
	$(call hash,$< flow/eco_final.tcl $(ECO_SETTINGS) $(SDC))

$(B)/closing/6_final.spef: $(B)/hash/closing_final.sha
	ECO=closing $(call stage,$(OPENROAD) -log $(B)/logs/closing_final.log,flow/eco_final.tcl)

# Hand-off views of the signed-off two-lane bank: the flow's view script, one session a corner, on the closing folder
closing-views: $(addprefix $(B)/closing/views/,$(VIEW_LIBS)) $(B)/closing/6_final.gds
	$(call gather_views,$(B)/closing)

$(B)/hash/closing_views.sha: $(B)/closing/6_final.spef FORCE
	$(call hash,$< $(B)/closing/6_final.odb flow/views.tcl scripts/early_model.py scripts/liberty_supplies.py \
	  $(SETTINGS) $(LATE_SETTINGS) $(ROUTE_SETTINGS))

$(B)/closing/views/$(DESIGN)_%.lib: $(B)/hash/closing_views.sha
	@mkdir -p $(B)/closing/logs
	BUILD_DIR=$(B)/closing CORNER=$* $(OPENROAD) -log $(B)/logs/closing_views_$*.log flow/views.tcl

closing-compare-model: $(B)/closing/views/$(DESIGN)_SS.lib $(B)/closing/views/$(DESIGN)_FF.lib
	python3 scripts/compare_model.py $(B)/closing $(B)/closing/views $(B)/closing/compare_model
endif

# Sign-off of the ECO: the project's own checks, then the whole sign-off run of its configuration
eco-signoff: eco eco-views
	python3 scripts/kit_update.py --check-only $(B)/kit_update
	ODB=$(B)/eco/6_final.odb $(OPENROAD) -log $(B)/logs/eco_banned.log scripts/check_banned_cells.tcl
	ODB=$(B)/eco/6_final.odb $(OPENROAD) -log $(B)/logs/eco_frozen.log scripts/check_eco_frozen.tcl
	STAGE=final ODB=$(B)/eco/6_final.odb $(OPENROAD) -log $(B)/logs/eco_check_final.log scripts/check_targets.tcl
	$(MAKE) scan-shift NETLIST=$(B)/eco/6_final.v
	signoff run signoff/$(DESIGN)-eco.toml -D build_dir=$(B) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
