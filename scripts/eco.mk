# Release 1.1: the extrinsic scale of 11/16 as an ECO on the routed 1.0 layout

ECO_NAME := eco1
ECO_PATCH := eco/extrinsic-scale.patch
ECO_SOURCES ?= build/$(ECO_NAME)
TILE_ECO ?= build/fec_tile-$(ECO_NAME)
ARRAY_ECO ?= build/fec_array-$(ECO_NAME)
TILE_ECO_RTL = $(addprefix $(ECO_SOURCES)/,$(TILE_RTL))
ARRAY_ECO_RTL = $(addprefix $(ECO_SOURCES)/,$(ARRAY_RTL))

.PHONY: eco-sources tile-eco-synth tile-eco tile-eco-gds tile-eco-views array-eco array-eco-views eco

eco-sources: $(ECO_SOURCES)/applied
tile-eco-synth: $(TILE_ECO)/1_synth.v
tile-eco: $(TILE_ECO)/6_final.odb
tile-eco-gds: $(TILE_ECO)/6_final.gds
tile-eco-views: $(TILE_ECO)/views/fec_tile.lef $(TILE_ECO)/views/fec_tile_ss.lib $(TILE_ECO)/views/fec_tile_tt.lib $(TILE_ECO)/views/fec_tile_ff.lib
array-eco: $(ARRAY_ECO)/6_final.gds $(ARRAY_ECO)/1_synth.v
array-eco-views: $(ARRAY_ECO)/views/fec_array.lef $(ARRAY_ECO)/views/fec_array_ss.lib $(ARRAY_ECO)/views/fec_array_tt.lib $(ARRAY_ECO)/views/fec_array_ff.lib
eco: tile-eco-gds tile-eco-views array-eco array-eco-views

# Copy the 1.0 RTL and benches and apply the patch to the copy
$(ECO_SOURCES)/applied: $(call sources,eco_sources,$(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv models/*.v))
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb models $(ECO_SOURCES)/
	patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	touch $@

# Resynthesize the patched tile with the settings of 1.0
$(TILE_ECO)/1_synth.v: $(ECO_SOURCES)/applied $(call sources,tile_eco_synth,$(TILE_DESIGN) $(TILE_SDC) $(SYNTH_SCRIPT) $(ECO_PATCH))
	mkdir -p $(TILE_ECO)/logs $(TILE_ECO)/reports
	SYNTH_TOP=fec_tile SYNTH_FILES="$(TILE_ECO_RTL)" SYNTH_SDC=constraints/fec_tile.func.sdc \
	SYNTH_LIBS="$(LIB_FILES) $(SRAM_LIBS)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TILE_ECO)/reports/synth \
	SYNTH_STAGES=$(TILE_ECO)/synth_stages SYNTH_THREADS=$(THREADS) SYNTH_RESET=rst_n \
	SYNTH_PARAMETERS="PM_W=$(PM_W)" \
	$(call synthesize,$(TILE_ECO)/logs/1_synth.log)

# Settings of the tile's ECO stages, as for the tile
$(TILE_ECO)/%: export DESIGN_NAME := fec_tile
$(TILE_ECO)/%: export RESULTS_DIR := $(TILE_ECO)
$(TILE_ECO)/%: export REPORTS_DIR := $(TILE_ECO)/reports
$(TILE_ECO)/%: export SDC_FILE := constraints/fec_tile.func.sdc
$(TILE_ECO)/%: export ADDITIONAL_LEFS := $(SRAM_LEFS)
$(TILE_ECO)/%: export ADDITIONAL_LIBS := $(SRAM_LIBS)

# Registers whose next state the change reaches: both held Le values, the
# pending Le of step 2j + 1, and the Le field of each copy of the traffic
ECO_REGISTERS := 'u_extrinsic\.held_le\[[01]\]\[[0-4]\].*' 'u_extrinsic\.pending\[[5-9]\].*' \
	'u_extrinsic\.traffic\[([5-9]|1[7-9]|2[01]|29|3[0-3]|4[1-5])\].*'

# Cone of those registers in the resynthesized netlist
$(TILE_ECO)/eco_cone.tcl: $(TILE_ECO)/1_synth.v $(call sources,tile_eco_cone,scripts/eco_cone.py)
	$(PYTHON) scripts/eco_cone.py --netlist $< --lef $(SC_LEF) $(SRAM_LEFS) --registers $(ECO_REGISTERS) \
	  --out $@ > $(TILE_ECO)/logs/eco_cone.log || (cat $(TILE_ECO)/logs/eco_cone.log; exit 1)
	grep -v "edge register" $(TILE_ECO)/logs/eco_cone.log

# Swap the cone in the routed 1.0 tile, then finish it as the flow does
ECO_START ?= $(TILE)/6_final.odb
ECO_START_SUM := eco/fec_tile-1.0.sum
$(TILE_ECO)/5_route.odb: $(ECO_START) $(TILE_ECO)/eco_cone.tcl $(call sources,tile_eco_route,flow/fec_tile/setup.tcl flow/fec_tile/eco.tcl $(ECO_START_SUM))
	ECO_START=$(ECO_START) ECO_START_SUM=$(ECO_START_SUM) ECO_CONE=$(TILE_ECO)/eco_cone.tcl ECO_PREFIX=$(ECO_NAME)_ \
	  $(call layout,flow/fec_tile/eco.tcl,$(TILE_ECO)/logs/5_eco.log) \
	  || (grep -E "^(FAIL|eco:|Error)" $(TILE_ECO)/logs/5_eco.log; exit 1)
	grep -E "^(eco:|FAIL)" $(TILE_ECO)/logs/5_eco.log

$(TILE_ECO)/6_final.odb $(TILE_ECO)/6_final.def $(TILE_ECO)/6_final.v $(TILE_ECO)/6_final.spef $(TILE_ECO)/6_final_latency.txt &: $(TILE_ECO)/5_route.odb $(call sources,tile_eco_final,flow/fec_tile/setup.tcl flow/fec_tile/final.tcl)
	$(call layout,flow/fec_tile/final.tcl,$(TILE_ECO)/logs/6_final.log)

$(TILE_ECO)/6_final.gds: $(TILE_ECO)/6_final.def $(call sources,tile_eco_gds,scripts/gds_merge.py)
	$(PYTHON) scripts/gds_merge.py --def $< --top fec_tile --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram.*' \
	  --out $@ > $(TILE_ECO)/logs/6_gds.log 2>&1 || (tail -n 5 $(TILE_ECO)/logs/6_gds.log; exit 1)

# Views of the patched tile, one session a corner, by the 1.0 script
$(TILE_ECO)/views/fec_tile.lef $(TILE_ECO)/views/fec_tile_ss.lib &: $(TILE_ECO)/6_final.odb $(call sources,tile_eco_views,flow/fec_tile/views.tcl)
	mkdir -p $(TILE_ECO)/views
	VIEW_CORNER=ss $(call layout,flow/fec_tile/views.tcl,$(TILE_ECO)/logs/views_ss.log)

$(TILE_ECO)/views/fec_tile_%.lib: $(TILE_ECO)/6_final.odb $(call sources,tile_eco_views,flow/fec_tile/views.tcl)
	mkdir -p $(TILE_ECO)/views
	VIEW_CORNER=$* LIB_FILES="$(call corner_libs,$(shell echo $* | tr a-z A-Z))" \
	$(call layout,flow/fec_tile/views.tcl,$(TILE_ECO)/logs/views_$*.log)

# The top keeps its 1.0 netlist, placement and routing, and takes the
# patched tile's GDS and views
$(ARRAY_ECO)/%: export DESIGN_NAME := fec_array
$(ARRAY_ECO)/%: export RESULTS_DIR := $(ARRAY_ECO)
$(ARRAY_ECO)/%: export REPORTS_DIR := $(ARRAY_ECO)/reports
$(ARRAY_ECO)/%: export SDC_FILE := constraints/fec_array.func.sdc
$(ARRAY_ECO)/%: export ADDITIONAL_LEFS := $(TILE_ECO)/views/fec_tile.lef
$(ARRAY_ECO)/%: export ADDITIONAL_LIBS := $(TILE_ECO)/views/fec_tile_ss.lib
$(ARRAY_ECO)/%: export ADDITIONAL_FAST_LIBS := $(TILE_ECO)/views/fec_tile_ff.lib

ARRAY_KEPT := 3_place.odb 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc
$(addprefix $(ARRAY_ECO)/,$(ARRAY_KEPT)) &: $(addprefix $(ARRAY)/,$(ARRAY_KEPT))
	mkdir -p $(ARRAY_ECO)/logs $(ARRAY_ECO)/reports
	cp $(addprefix $(ARRAY)/,$(ARRAY_KEPT)) $(ARRAY_ECO)/

# Resynthesize the top from the patched copy on the patched tile's view
$(ARRAY_ECO)/1_synth.v: $(ECO_SOURCES)/applied $(TILE_ECO)/views/fec_tile_ss.lib $(call sources,array_eco_synth,$(ARRAY_DESIGN) $(ARRAY_SDC) $(SYNTH_SCRIPT) $(ECO_PATCH))
	mkdir -p $(ARRAY_ECO)/logs $(ARRAY_ECO)/reports
	SYNTH_TOP=fec_array SYNTH_FILES="$(ARRAY_ECO_RTL)" SYNTH_SDC=constraints/fec_array.func.sdc \
	SYNTH_LIBS="$(LIB_FILES) $(TILE_ECO)/views/fec_tile_ss.lib" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ARRAY_ECO)/reports/synth \
	SYNTH_STAGES=$(ARRAY_ECO)/synth_stages SYNTH_THREADS=$(THREADS) SYNTH_BLACKBOXES=fec_tile \
	SYNTH_PARAMETERS="PM_W=$(PM_W)" \
	$(call synthesize,$(ARRAY_ECO)/logs/1_synth.log)

$(ARRAY_ECO)/6_final.gds: $(ARRAY_ECO)/6_final.def $(TILE_ECO)/6_final.gds $(TILE_ECO)/views/fec_tile.lef $(call sources,array_eco_gds,scripts/gds_merge.py)
	$(PYTHON) scripts/gds_merge.py --def $< --top fec_array --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(TILE_ECO)/views/fec_tile.lef --gds $(CELL_GDS) $(TILE_ECO)/6_final.gds \
	  --out $@ > $(ARRAY_ECO)/logs/6_gds.log 2>&1 || (tail -n 5 $(ARRAY_ECO)/logs/6_gds.log; exit 1)

$(ARRAY_ECO)/views/fec_array.lef $(ARRAY_ECO)/views/fec_array_ss.lib &: $(ARRAY_ECO)/6_final.odb $(TILE_ECO)/views/fec_tile_ss.lib $(call sources,array_eco_views,flow/fec_array/views.tcl)
	mkdir -p $(ARRAY_ECO)/views
	VIEW_CORNER=ss $(call layout,flow/fec_array/views.tcl,$(ARRAY_ECO)/logs/views_ss.log)

$(ARRAY_ECO)/views/fec_array_%.lib: $(ARRAY_ECO)/6_final.odb $(TILE_ECO)/views/fec_tile_%.lib $(call sources,array_eco_views,flow/fec_array/views.tcl)
	mkdir -p $(ARRAY_ECO)/views
	VIEW_CORNER=$* LIB_FILES="$(call corner_libs,$(shell echo $* | tr a-z A-Z))" ADDITIONAL_LIBS=$(TILE_ECO)/views/fec_tile_$*.lib \
	$(call layout,flow/fec_array/views.tcl,$(ARRAY_ECO)/logs/views_$*.log)

# The project's own checks on the 1.1 layout: the patched tile's netlist,
# parasitics and views, the top as 1.0 left it, and the patched benches
ECO_CHECK_SETTINGS = \
	SCAN_TILE_NETLIST=$(TILE_ECO)/6_final.v SCAN_ARRAY_NETLIST=$(ARRAY_ECO)/6_final.v \
	SCAN_BUILD=$(abspath $(ARRAY_ECO))/scan_sim RESET_BUILD=$(abspath $(ARRAY_ECO))/scan_sim \
	DESIGN_FILE=designs/fec_array-eco1.json \
	TARGETS_DIR=$(ARRAY_ECO)/targets TARGETS_TILE_LEF=$(TILE_ECO)/views/fec_tile.lef \
	TARGETS_TILE_VIEW=$(TILE_ECO)/views/fec_tile_ss.lib \
	TILE_DATABASE=$(TILE_ECO)/6_final.odb TILE_SPEF=$(TILE_ECO)/6_final.spef TILE_NETLIST=$(TILE_ECO)/6_final.v \
	ARRAY_DATABASE=$(ARRAY_ECO)/6_final.odb ARRAY_SPEF=$(ARRAY_ECO)/6_final.spef ARRAY_NETLIST=$(ARRAY_ECO)/6_final.v \
	POWER=$(ARRAY_ECO)/idle_power POWER_BENCH=$(ECO_SOURCES)/tb \
	POWER_TILE_NETLIST=$(TILE_ECO)/6_final.v POWER_ARRAY_NETLIST=$(ARRAY_ECO)/6_final.v \
	POWER_TILE_SPEF=$(TILE_ECO)/6_final.spef POWER_ARRAY_SPEF=$(ARRAY_ECO)/6_final.spef \
	POWER_TILE_VIEW=$(TILE_ECO)/views/fec_tile_ss.lib POWER_TILE_LEF=$(TILE_ECO)/views/fec_tile.lef \
	HTREE_DATABASE=$(ARRAY_ECO)/3_place.odb HTREE_TILE=$(TILE_ECO) HTREE_REPORTS=$(ARRAY_ECO)/reports \
	EXTRINSIC_RTL=$(ECO_SOURCES)/rtl EXTRINSIC_BENCH=$(ECO_SOURCES)/tb EXTRINSIC_BUILD=$(abspath $(ARRAY_ECO))/unit_sim

# Run one own check on the 1.1 layout: make eco-check CHECK=flat-timing
.PHONY: eco-check
eco-check:
	$(MAKE) $(CHECK) $(ECO_CHECK_SETTINGS)

# Hand-off of 1.1: the patched tile's views, and the top's with it
$(TILE_ECO)/views/fec_tile_%.sdc: $(TILE_ECO)/6_final.odb $(TILE_ECO)/6_final.spef \
	  $(call sources,tile_eco_mode_sdc,scripts/write_mode_sdc.tcl $(TILE_SDC))
	mkdir -p $(TILE_ECO)/views
	SDC_FILE=constraints/fec_tile.$*.sdc MODE_SDC=$@ \
	$(call layout,scripts/write_mode_sdc.tcl,$(TILE_ECO)/logs/mode_sdc_$*.log)

$(ARRAY_ECO)/views/fec_array_%.sdc: $(ARRAY_ECO)/6_final.odb $(ARRAY_ECO)/6_final.spef $(TILE_ECO)/views/fec_tile.lef \
	  $(TILE_ECO)/views/fec_tile_ss.lib $(call sources,array_eco_mode_sdc,scripts/write_mode_sdc.tcl $(ARRAY_SDC))
	mkdir -p $(ARRAY_ECO)/views
	SDC_FILE=constraints/fec_array.$*.sdc MODE_SDC=$@ \
	$(call layout,scripts/write_mode_sdc.tcl,$(ARRAY_ECO)/logs/mode_sdc_$*.log)

HANDOFF_11 ?= build/handoff-1.1
HANDOFF_ECO_RUNS ?= eco-1 (the ECO and its sign-off), release-2 (make signoff of the release commit)
HANDOFF_ECO_FILES = \
	$(call level_views,fec_array,$(ARRAY_ECO)) \
	$(call level_views,fec_tile,$(TILE_ECO)) \
	fec_tile/fec_tile.budget.sdc=constraints/fec_tile.budget.sdc \
	htree/htree.tcl=flow/fec_array/htree.tcl \
	htree/htree_routing.tcl=tools/hooks/htree_routing.tcl

.PHONY: handoff-1.1
# Copy every view of release 1.1 into one folder and list them with their checksums
handoff-1.1: $(foreach pair,$(HANDOFF_ECO_FILES),$(lastword $(subst =, ,$(pair)))) scripts/handoff_manifest.py
	rm -rf $(HANDOFF_11)/fec_array $(HANDOFF_11)/fec_tile $(HANDOFF_11)/htree $(HANDOFF_11)/MANIFEST.txt
	mkdir -p $(HANDOFF_11)
	$(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF_11) --release 1.1 --runs "$(HANDOFF_ECO_RUNS)" \
	  --signoff-dir $(SIGNOFF_DIR) \
	  --report fec_tile=$(SIGNOFF_DIR)/fec_tile-$(ECO_NAME)/report.json --report fec_array=$(SIGNOFF_DIR)/fec_array-$(ECO_NAME)/report.json \
	  --level fec_tile-$(ECO_NAME)=$(TILE_ECO) --level fec_array-$(ECO_NAME)=$(ARRAY_ECO) \
	  --missing "SRAM layouts: the kit's fakeram_256x64 and fakeram7_64x256 have no layout, so both GDS files hold them as empty cells" \
	  --note "1.1: the tile's extrinsic cone was replaced by an ECO on the routed 1.0 tile; its LEF, pins, clock tree and every other cell are those of 1.0, and the top's netlist, placement and routing are those of 1.0" \
	  --note "SPEF: each level is extracted once, with the kit's one extraction rule file (rcx_patterns.rules), and that SPEF serves SS, TT and FF" \
	  --note "Liberty: each corner is written from the routed level in a session of that corner alone, from constraints without driving cells" \
	  --note "SDC: each mode's constraints are read on the routed level and written back with the reference pin of the mean clock arrival resolved" \
	  --note "fec_array: the GDS contains the tile's, and the netlist and SPEF hold the four tiles as instances of fec_tile, which the tile's own netlist and SPEF complete" \
	  --note "fec_tile: the budget SDC states the budgets of each port group in both modes (set budget_mode to func or shift before reading it)" \
	  --note "htree: the top's clock stage sources htree.tcl and then htree_routing.tcl on the placed top" \
	  $(HANDOFF_ECO_FILES)

# The top's layout files of 1.1 must be those of 1.0, byte for byte
ARRAY_UNCHANGED := 3_place.odb 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc
.PHONY: array-eco-unchanged
array-eco-unchanged:
	@status=0; \
	for file in $(ARRAY_UNCHANGED); do \
	  if cmp -s $(ARRAY)/$$file $(ARRAY_ECO)/$$file; then \
	    echo "PASS  $(ARRAY_ECO)/$$file equals $(ARRAY)/$$file"; \
	  else \
	    echo "FAIL  $(ARRAY_ECO)/$$file differs from $(ARRAY)/$$file, or one is missing"; status=1; \
	  fi; \
	done; \
	exit $$status
