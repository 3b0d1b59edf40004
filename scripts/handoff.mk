# Hand-off to chip integration

HANDOFF_10 ?= build/handoff-1.0
HANDOFF_10_RUNS ?= release-1 (make signoff of the release commit of 1.0)
SIGNOFF_DIR ?= build/signoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff

# Write each mode's constraints back from the routed level
$(TILE)/views/fec_tile_%.sdc: $(TILE)/6_final.odb $(TILE)/6_final.spef \
	  $(call sources,tile_mode_sdc,scripts/write_mode_sdc.tcl $(TILE_SDC))
	mkdir -p $(TILE)/views
	SDC_FILE=constraints/fec_tile.$*.sdc MODE_SDC=$@ \
	$(call layout,scripts/write_mode_sdc.tcl,$(TILE)/logs/mode_sdc_$*.log)

$(ARRAY)/views/fec_array_%.sdc: $(ARRAY)/6_final.odb $(ARRAY)/6_final.spef $(TILE)/views/fec_tile.lef \
	  $(TILE)/views/fec_tile_ss.lib $(call sources,array_mode_sdc,scripts/write_mode_sdc.tcl $(ARRAY_SDC))
	mkdir -p $(ARRAY)/views
	SDC_FILE=constraints/fec_array.$*.sdc MODE_SDC=$@ \
	$(call layout,scripts/write_mode_sdc.tcl,$(ARRAY)/logs/mode_sdc_$*.log)

# Views of a level under the names that integration gets: DEST=SOURCE
level_views = \
	$(1)/$(1).gds=$(2)/6_final.gds \
	$(1)/$(1).lef=$(2)/views/$(1).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib=$(2)/views/$(1)_$(corner).lib) \
	$(1)/$(1).v=$(2)/6_final.v \
	$(1)/$(1).spef=$(2)/6_final.spef \
	$(foreach mode,$(HANDOFF_MODES),$(1)/$(1)_$(mode).sdc=$(2)/views/$(1)_$(mode).sdc)

HANDOFF_FILES = \
	$(call level_views,fec_array,$(ARRAY)) \
	$(call level_views,fec_tile,$(TILE)) \
	fec_tile/fec_tile.budget.sdc=constraints/fec_tile.budget.sdc \
	htree/htree.tcl=flow/fec_array/htree.tcl \
	htree/htree_routing.tcl=tools/hooks/htree_routing.tcl

.PHONY: handoff-1.0

# Copy every view of release 1.0 into one folder and list them with their
# checksums (make handoff builds those of 1.1, in scripts/eco.mk)
handoff-1.0: $(foreach pair,$(HANDOFF_FILES),$(lastword $(subst =, ,$(pair)))) scripts/handoff_manifest.py
	rm -rf $(HANDOFF_10)/fec_array $(HANDOFF_10)/fec_tile $(HANDOFF_10)/htree $(HANDOFF_10)/MANIFEST.txt
	mkdir -p $(HANDOFF_10)
	$(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF_10) --release 1.0 --runs "$(HANDOFF_10_RUNS)" --signoff-dir $(SIGNOFF_DIR) \
	  --level fec_tile=$(TILE) --level fec_array=$(ARRAY) \
	  --missing "SRAM layouts: the kit's fakeram_256x64 and fakeram7_64x256 have no layout, so both GDS files hold them as empty cells" \
	  --note "SPEF: each level is extracted once, with the kit's one extraction rule file (rcx_patterns.rules), and that SPEF serves SS, TT and FF" \
	  --note "Liberty: each corner is written from the routed level in a session of that corner alone, from constraints without driving cells" \
	  --note "SDC: each mode's constraints are read on the routed level and written back with the reference pin of the mean clock arrival resolved" \
	  --note "fec_array: the GDS contains the tile's, and the netlist and SPEF hold the four tiles as instances of fec_tile, which the tile's own netlist and SPEF complete" \
	  --note "fec_tile: the budget SDC states the budgets of each port group in both modes (set budget_mode to func or shift before reading it)" \
	  --note "htree: the top's clock stage sources htree.tcl and then htree_routing.tcl on the placed top" \
	  $(HANDOFF_FILES)
