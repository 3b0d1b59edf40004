# Release 1.3: spare cells in the routed 1.2 layout of both levels

ECO3_NAME := eco3
TILE_ECO3 ?= build/fec_tile-$(ECO3_NAME)
ARRAY_ECO3 ?= build/fec_array-$(ECO3_NAME)

include flow/spare_settings.mk

# $(call spare_stage,LEVEL,FOLDER,START_FOLDER,GRID_X,GRID_Y,CENTRES_IN_MACROS)
spare_stage = mkdir -p $(2)/logs $(2)/reports && \
	SPARE_START=$(3)/6_final.odb SPARE_START_SUM=eco/$(1)-1.2.sum SPARE_SPEF=$(3)/6_final.spef \
	SPARE_SETUP_MARGIN=$(SPARE_SETUP_MARGIN) SPARE_HOLD_MARGIN=$(SPARE_HOLD_MARGIN) \
	SPARE_KEEPOUT=$(SPARE_KEEPOUT) SPARE_KEEPOUT_LAYERS="$(SPARE_KEEPOUT_LAYERS)" SPARE_GUARDED_NETS="" \
	SPARE_REFERENCE_COUNT=$(SPARE_REFERENCE_COUNT) SPARE_REFERENCE_KEEPOUT=$(SPARE_REFERENCE_KEEPOUT) \
	SPARE_CLEAR_LAYERS="M1 M2 VIA12 VIA23" SPARE_CLEAR_MARGIN=0.1 \
	SPARE_GRID_X="$(4)" SPARE_GRID_Y="$(5)" SPARE_IN_MACROS=$(6) \
	SPARE_CLUSTER="$(SPARE_GROUPS)" SPARE_TIE=$(SPARE_TIE) SPARE_FLOPS=$(SPARE_FLOPS) SPARE_ROUTE_LAYERS=$(SPARE_ROUTE_LAYERS) \
	$(call layout,flow/spares.tcl,$(2)/logs/5_spares.log) \
	|| { grep -E "^(FAIL|Error)" $(2)/logs/5_spares.log; exit 1; }; \
	grep -E "^(spares:|FAIL)" $(2)/logs/5_spares.log

.PHONY: tile-eco3 tile-eco3-gds tile-eco3-views array-eco3 array-eco3-views eco3 tile-eco3-abstract spare-wires

tile-eco3: $(TILE_ECO3)/6_final.odb
tile-eco3-gds: $(TILE_ECO3)/6_final.gds
tile-eco3-views: $(TILE_ECO3)/views/fec_tile.lef $(TILE_ECO3)/views/fec_tile_ss.lib $(TILE_ECO3)/views/fec_tile_tt.lib $(TILE_ECO3)/views/fec_tile_ff.lib
array-eco3: $(ARRAY_ECO3)/6_final.gds
array-eco3-views: $(ARRAY_ECO3)/views/fec_array.lef $(ARRAY_ECO3)/views/fec_array_ss.lib $(ARRAY_ECO3)/views/fec_array_tt.lib $(ARRAY_ECO3)/views/fec_array_ff.lib
eco3: tile-eco3-gds tile-eco3-views array-eco3 array-eco3-views

# Settings of the tile's spare stage, as for the tile
$(TILE_ECO3)/%: export DESIGN_NAME := fec_tile
$(TILE_ECO3)/%: export RESULTS_DIR := $(TILE_ECO3)
$(TILE_ECO3)/%: export REPORTS_DIR := $(TILE_ECO3)/reports
$(TILE_ECO3)/%: export SDC_FILE := constraints/fec_tile.func.sdc
$(TILE_ECO3)/%: export ADDITIONAL_LEFS := $(SRAM_LEFS)
$(TILE_ECO3)/%: export ADDITIONAL_LIBS := $(SRAM_LIBS)

# Settings of the top's, on the tile's 1.3 views
$(ARRAY_ECO3)/%: export DESIGN_NAME := fec_array
$(ARRAY_ECO3)/%: export RESULTS_DIR := $(ARRAY_ECO3)
$(ARRAY_ECO3)/%: export REPORTS_DIR := $(ARRAY_ECO3)/reports
$(ARRAY_ECO3)/%: export SDC_FILE := constraints/fec_array.func.sdc
$(ARRAY_ECO3)/%: export ADDITIONAL_LEFS := $(TILE_ECO3)/views/fec_tile.lef
$(ARRAY_ECO3)/%: export ADDITIONAL_LIBS := $(TILE_ECO3)/views/fec_tile_ss.lib
$(ARRAY_ECO3)/%: export ADDITIONAL_FAST_LIBS := $(TILE_ECO3)/views/fec_tile_ff.lib

SPARE_SOURCES := flow/spares.tcl flow/held_route.tcl flow/spare_settings.mk

# Add the spares to the routed 1.2 tile, then write and extract it as the
# flow does
$(TILE_ECO3)/5_route.odb: $(TILE_ECO2)/6_final.odb $(TILE_ECO2)/6_final.spef $(call sources,tile_spares,$(SPARE_SOURCES) flow/fec_tile/setup.tcl $(TILE_SDC) eco/fec_tile-1.2.sum)
	$(call spare_stage,fec_tile,$(TILE_ECO3),$(TILE_ECO2),$(TILE_SPARE_X),$(TILE_SPARE_Y),move)

$(TILE_ECO3)/6_final.odb $(TILE_ECO3)/6_final.def $(TILE_ECO3)/6_final.v $(TILE_ECO3)/6_final.spef $(TILE_ECO3)/6_final_latency.txt &: $(TILE_ECO3)/5_route.odb $(call sources,tile_eco3_final,flow/fec_tile/setup.tcl flow/fec_tile/final.tcl scripts/spef_compare.py)
	$(call layout,flow/fec_tile/final.tcl,$(TILE_ECO3)/logs/6_final.log)
	$(PYTHON) scripts/spef_compare.py --start $(TILE_ECO2)/6_final.spef --end $(TILE_ECO3)/6_final.spef \
	  --new 'spare_.*' --out $(TILE_ECO3)/reports/spef_compare.rpt

$(TILE_ECO3)/6_final.gds: $(TILE_ECO3)/6_final.def $(call sources,tile_eco3_gds,scripts/gds_merge.py)
	$(PYTHON) scripts/gds_merge.py --def $< --top fec_tile --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram.*' \
	  --out $@ > $(TILE_ECO3)/logs/6_gds.log 2>&1 || (tail -n 5 $(TILE_ECO3)/logs/6_gds.log; exit 1)

# Views of the tile, one session a corner
$(TILE_ECO3)/views/fec_tile.lef $(TILE_ECO3)/views/fec_tile_ss.lib &: $(TILE_ECO3)/6_final.odb $(call sources,tile_eco3_views,flow/fec_tile/views.tcl)
	mkdir -p $(TILE_ECO3)/views
	VIEW_CORNER=ss $(call layout,flow/fec_tile/views.tcl,$(TILE_ECO3)/logs/views_ss.log)

$(TILE_ECO3)/views/fec_tile_%.lib: $(TILE_ECO3)/6_final.odb $(call sources,tile_eco3_views,flow/fec_tile/views.tcl)
	mkdir -p $(TILE_ECO3)/views
	VIEW_CORNER=$* LIB_FILES="$(call corner_libs,$(shell echo $* | tr a-z A-Z))" \
	$(call layout,flow/fec_tile/views.tcl,$(TILE_ECO3)/logs/views_$*.log)

# The tile's abstract must be that of 1.2
tile-eco3-abstract: $(TILE_ECO3)/views/fec_tile.lef
	@if cmp -s $(TILE_ECO2)/views/fec_tile.lef $<; then echo "PASS  $< equals $(TILE_ECO2)/views/fec_tile.lef"; \
	else echo "FAIL  $< differs from $(TILE_ECO2)/views/fec_tile.lef"; exit 1; fi

# The same on the top, with the tile's 1.3 views
$(ARRAY_ECO3)/5_route.odb: $(ARRAY_ECO2)/6_final.odb $(ARRAY_ECO2)/6_final.spef $(TILE_ECO3)/views/fec_tile.lef $(TILE_ECO3)/views/fec_tile_ss.lib $(TILE_ECO3)/views/fec_tile_ff.lib $(call sources,array_spares,$(SPARE_SOURCES) flow/fec_array/setup.tcl $(ARRAY_SDC) eco/fec_array-1.2.sum)
	$(call spare_stage,fec_array,$(ARRAY_ECO3),$(ARRAY_ECO2),$(ARRAY_SPARE_X),$(ARRAY_SPARE_Y),drop)

$(ARRAY_ECO3)/6_final.odb $(ARRAY_ECO3)/6_final.def $(ARRAY_ECO3)/6_final.v $(ARRAY_ECO3)/6_final.spef &: $(ARRAY_ECO3)/5_route.odb $(call sources,array_eco3_final,flow/fec_array/setup.tcl flow/fec_array/final.tcl scripts/spef_compare.py)
	$(call layout,flow/fec_array/final.tcl,$(ARRAY_ECO3)/logs/6_final.log)
	$(PYTHON) scripts/spef_compare.py --start $(ARRAY_ECO2)/6_final.spef --end $(ARRAY_ECO3)/6_final.spef \
	  --new 'spare_.*' --out $(ARRAY_ECO3)/reports/spef_compare.rpt

$(ARRAY_ECO3)/6_final.gds: $(ARRAY_ECO3)/6_final.def $(TILE_ECO3)/6_final.gds $(TILE_ECO3)/views/fec_tile.lef $(call sources,array_eco3_gds,scripts/gds_merge.py)
	$(PYTHON) scripts/gds_merge.py --def $< --top fec_array --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(TILE_ECO3)/views/fec_tile.lef --gds $(CELL_GDS) $(TILE_ECO3)/6_final.gds \
	  --out $@ > $(ARRAY_ECO3)/logs/6_gds.log 2>&1 || (tail -n 5 $(ARRAY_ECO3)/logs/6_gds.log; exit 1)

$(ARRAY_ECO3)/views/fec_array.lef $(ARRAY_ECO3)/views/fec_array_ss.lib &: $(ARRAY_ECO3)/6_final.odb $(TILE_ECO3)/views/fec_tile_ss.lib $(call sources,array_eco3_views,flow/fec_array/views.tcl)
	mkdir -p $(ARRAY_ECO3)/views
	VIEW_CORNER=ss $(call layout,flow/fec_array/views.tcl,$(ARRAY_ECO3)/logs/views_ss.log)

$(ARRAY_ECO3)/views/fec_array_%.lib: $(ARRAY_ECO3)/6_final.odb $(TILE_ECO3)/views/fec_tile_%.lib $(call sources,array_eco3_views,flow/fec_array/views.tcl)
	mkdir -p $(ARRAY_ECO3)/views
	VIEW_CORNER=$* LIB_FILES="$(call corner_libs,$(shell echo $* | tr a-z A-Z))" ADDITIONAL_LIBS=$(TILE_ECO3)/views/fec_tile_$*.lib \
	$(call layout,flow/fec_array/views.tcl,$(ARRAY_ECO3)/logs/views_$*.log)

# Every worst slack of the 1.3 sign-off within 0.1 ps of 1.2's, at both levels
.PHONY: slack-compare-1.3
slack-compare-1.3: scripts/slack_compare.py
	@status=0; for level in fec_tile fec_array; do \
	  echo "$$level, sign-off of 1.3 against 1.2"; \
	  $(PYTHON) scripts/slack_compare.py --before $(SIGNOFF_DIR)/$$level-$(ECO2_NAME)/report.json \
	    --after $(SIGNOFF_DIR)/$$level-$(ECO3_NAME)/report.json || status=1; \
	done; exit $$status

# Print the nets whose extracted capacitance the spares changed
spare-wires: $(TILE_ECO3)/6_final.spef $(ARRAY_ECO3)/6_final.spef
	@head -n 3 $(TILE_ECO3)/reports/spef_compare.rpt
	@head -n 3 $(ARRAY_ECO3)/reports/spef_compare.rpt

# The project's own checks on the 1.3 layout
ECO3_CHECK_SETTINGS = \
	SCAN_TILE_NETLIST=$(TILE_ECO3)/6_final.v SCAN_ARRAY_NETLIST=$(ARRAY_ECO3)/6_final.v \
	SCAN_BUILD=$(abspath $(ARRAY_ECO3))/scan_sim RESET_BUILD=$(abspath $(ARRAY_ECO3))/scan_sim \
	DESIGN_FILE=designs/fec_array-eco1.json \
	TARGETS_DIR=$(ARRAY_ECO3)/targets TARGETS_TILE_LEF=$(TILE_ECO3)/views/fec_tile.lef \
	TARGETS_TILE_VIEW=$(TILE_ECO3)/views/fec_tile_ss.lib \
	TILE_DATABASE=$(TILE_ECO3)/6_final.odb TILE_SPEF=$(TILE_ECO3)/6_final.spef TILE_NETLIST=$(TILE_ECO3)/6_final.v \
	ARRAY_DATABASE=$(ARRAY_ECO3)/6_final.odb ARRAY_SPEF=$(ARRAY_ECO3)/6_final.spef ARRAY_NETLIST=$(ARRAY_ECO3)/6_final.v \
	POWER=$(ARRAY_ECO3)/idle_power POWER_BENCH=$(ECO_SOURCES)/tb POWER_SWAPS=$(TILE_ECO2)/swaps.txt \
	POWER_TILE_NETLIST=$(TILE_ECO3)/6_final.v POWER_ARRAY_NETLIST=$(ARRAY_ECO3)/6_final.v \
	POWER_TILE_SPEF=$(TILE_ECO3)/6_final.spef POWER_ARRAY_SPEF=$(ARRAY_ECO3)/6_final.spef \
	POWER_TILE_VIEW=$(TILE_ECO3)/views/fec_tile_ss.lib POWER_TILE_LEF=$(TILE_ECO3)/views/fec_tile.lef \
	HTREE_DATABASE=$(ARRAY_ECO)/3_place.odb HTREE_TILE=$(TILE_ECO3) HTREE_REPORTS=$(ARRAY_ECO3)/reports \
	EXTRINSIC_RTL=$(ECO_SOURCES)/rtl EXTRINSIC_BENCH=$(ECO_SOURCES)/tb EXTRINSIC_BUILD=$(abspath $(ARRAY_ECO3))/unit_sim

# Run one own check on the 1.3 layout: make eco3-check CHECK=flat-timing
.PHONY: eco3-check
eco3-check:
	$(MAKE) $(CHECK) $(ECO3_CHECK_SETTINGS)

# The whole design's idle standard-cell leakage at SS must fall to 60% of
# that of 1.1, with the same workload. 1.1 and 1.2 are measured again first;
# the measurement of 1.3, which counts its spares, is the own check's.
LEAKAGE_LIMIT ?= 0.60
.PHONY: leakage-target-1.3 leakage-compare-1.3
leakage-target-1.3:
	$(MAKE) eco-check CHECK=idle-power > $(ARRAY_ECO3)/logs/idle_power_1.1.log 2>&1 \
	  || { tail -n 5 $(ARRAY_ECO3)/logs/idle_power_1.1.log; echo "FAIL  no idle power of 1.1"; exit 1; }
	$(MAKE) eco2-check CHECK=idle-power > $(ARRAY_ECO3)/logs/idle_power_1.2.log 2>&1 \
	  || { tail -n 5 $(ARRAY_ECO3)/logs/idle_power_1.2.log; echo "FAIL  no idle power of 1.2"; exit 1; }
	$(MAKE) leakage-compare-1.3

leakage-compare-1.3:
	@awk -v limit=$(LEAKAGE_LIMIT) ' \
	  FNR == 1 { release = (FILENAME ~ /$(ECO3_NAME)/) ? "1.3" : (FILENAME ~ /$(ECO2_NAME)/) ? "1.2" : "1.1" } \
	  $$2 == "idle" && ($$1 == "tiles" || $$1 == "top" || $$1 == "whole") { leakage[release, $$1] = $$5; seen[release]++ } \
	  END { \
	    if (seen["1.1"] != 3 || seen["1.2"] != 3 || seen["1.3"] != 3) { print "FAIL  no idle leakage of all three releases"; exit 1 } \
	    split("tiles top whole", levels, " "); split("1.2 1.3", releases, " "); failed = 0; \
	    for (r = 1; r <= 2; r++) { \
	      for (i = 1; i <= 3; i++) \
	        printf "idle leakage at SS, %-5s 1.1 %.3f mW, %s %.3f mW, %.2f%%\n", levels[i], leakage["1.1", levels[i]], \
	          releases[r], leakage[releases[r], levels[i]], 100 * leakage[releases[r], levels[i]] / leakage["1.1", levels[i]]; \
	      ratio = leakage[releases[r], "whole"] / leakage["1.1", "whole"]; \
	      verdict = (ratio <= limit) ? "PASS" : "FAIL"; failed += verdict != "PASS"; \
	      printf "%s  %s: the whole design leaks %.2f%% of 1.1 while idle, limit %.0f%%\n", verdict, releases[r], 100 * ratio, 100 * limit }; \
	    exit failed > 0 }' $(ARRAY_ECO)/idle_power/idle_power.rpt $(ARRAY_ECO2)/idle_power/idle_power.rpt $(ARRAY_ECO3)/idle_power/idle_power.rpt

# Hand-off of 1.3: the views of both levels and a map of their spares
$(TILE_ECO3)/views/fec_tile_%.sdc: $(TILE_ECO3)/6_final.odb $(TILE_ECO3)/6_final.spef \
	  $(call sources,tile_eco3_mode_sdc,scripts/write_mode_sdc.tcl $(TILE_SDC))
	mkdir -p $(TILE_ECO3)/views
	SDC_FILE=constraints/fec_tile.$*.sdc MODE_SDC=$@ \
	$(call layout,scripts/write_mode_sdc.tcl,$(TILE_ECO3)/logs/mode_sdc_$*.log)

$(ARRAY_ECO3)/views/fec_array_%.sdc: $(ARRAY_ECO3)/6_final.odb $(ARRAY_ECO3)/6_final.spef $(TILE_ECO3)/views/fec_tile.lef \
	  $(TILE_ECO3)/views/fec_tile_ss.lib $(call sources,array_eco3_mode_sdc,scripts/write_mode_sdc.tcl $(ARRAY_SDC))
	mkdir -p $(ARRAY_ECO3)/views
	SDC_FILE=constraints/fec_array.$*.sdc MODE_SDC=$@ \
	$(call layout,scripts/write_mode_sdc.tcl,$(ARRAY_ECO3)/logs/mode_sdc_$*.log)

HANDOFF_ECO3_RUNS ?= eco-3 (the spares and their sign-off), release-4 (make signoff of the release commit)
HANDOFF_ECO3_FILES = \
	$(call level_views,fec_array,$(ARRAY_ECO3)) \
	$(call level_views,fec_tile,$(TILE_ECO3)) \
	fec_array/fec_array.spares.txt=$(ARRAY_ECO3)/reports/spare_map.txt \
	fec_tile/fec_tile.spares.txt=$(TILE_ECO3)/reports/spare_map.txt \
	fec_tile/fec_tile.budget.sdc=constraints/fec_tile.budget.sdc \
	htree/htree.tcl=flow/fec_array/htree.tcl \
	htree/htree_routing.tcl=tools/hooks/htree_routing.tcl

.PHONY: handoff-1.3
HANDOFF_13 ?= build/handoff-1.3
# Copy every view of release 1.3 into one folder and list them with their checksums
handoff-1.3: $(foreach pair,$(HANDOFF_ECO3_FILES),$(lastword $(subst =, ,$(pair)))) scripts/handoff_manifest.py
	rm -rf $(HANDOFF_13)/fec_array $(HANDOFF_13)/fec_tile $(HANDOFF_13)/htree $(HANDOFF_13)/MANIFEST.txt
	mkdir -p $(HANDOFF_13)
	$(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF_13) --release 1.3 --runs "$(HANDOFF_ECO3_RUNS)" \
	  --signoff-dir $(SIGNOFF_DIR) \
	  --report fec_tile=$(SIGNOFF_DIR)/fec_tile-$(ECO3_NAME)/report.json --report fec_array=$(SIGNOFF_DIR)/fec_array-$(ECO3_NAME)/report.json \
	  --level fec_tile-$(ECO3_NAME)=$(TILE_ECO3) --level fec_array-$(ECO3_NAME)=$(ARRAY_ECO3) \
	  --missing "SRAM layouts: the kit's fakeram_256x64 and fakeram7_64x256 have no layout, so both GDS files hold them as empty cells" \
	  --note "1.3: spare cells with their tie cells were added to free sites of both routed 1.2 levels; no cell moved, no wire of 1.2 changed, and the tile's LEF and pins are those of 1.2" \
	  --note "spares: each level's spares.txt lists every spare and tie cell (instance, master, place in um, orientation, tie net); inputs are tied low and outputs are open" \
	  --note "SPEF: each level is extracted once, with the kit's one extraction rule file (rcx_patterns.rules), and that SPEF serves SS, TT and FF" \
	  --note "Liberty: each corner is written from the routed level in a session of that corner alone, from constraints without driving cells" \
	  --note "SDC: each mode's constraints are read on the routed level and written back with the reference pin of the mean clock arrival resolved" \
	  --note "fec_array: the GDS contains the tile's, and the netlist and SPEF hold the four tiles as instances of fec_tile, which the tile's own netlist and SPEF complete" \
	  --note "fec_tile: the budget SDC states the budgets of each port group in both modes (set budget_mode to func or shift before reading it)" \
	  --note "htree: the top's clock stage sources htree.tcl and then htree_routing.tcl on the placed top" \
	  $(HANDOFF_ECO3_FILES)

# Distance from every logic cell to the nearest spare of each kind
.PHONY: spare-reach spare-images
spare-reach: $(TILE_ECO3)/6_final.def $(ARRAY_ECO3)/6_final.def $(TILE_ECO3)/views/fec_tile.lef scripts/spare_reach.py
	$(PYTHON) scripts/spare_reach.py --level fec_tile --def $(TILE_ECO3)/6_final.def --map $(TILE_ECO3)/reports/spare_map.txt \
	  --lef $(SC_LEF) $(SRAM_LEFS) --out $(TILE_ECO3)/reports/spare_reach.rpt
	$(PYTHON) scripts/spare_reach.py --level fec_array --def $(ARRAY_ECO3)/6_final.def --map $(ARRAY_ECO3)/reports/spare_map.txt \
	  --lef $(SC_LEF) $(TILE_ECO3)/views/fec_tile.lef --out $(ARRAY_ECO3)/reports/spare_reach.rpt

# Pictures of both levels with the spares marked by kind
spare-images: $(TILE_ECO3)/6_final.def $(ARRAY_ECO3)/6_final.def $(TILE_ECO3)/views/fec_tile.lef scripts/spare_image.py scripts/spare_reach.py scripts/vt_image.py
	QT_QPA_PLATFORM=offscreen $(PYTHON) scripts/spare_image.py --def $(TILE_ECO3)/6_final.def --map $(TILE_ECO3)/reports/spare_map.txt \
	  --lef $(SC_LEF) $(SRAM_LEFS) --out doc/images/fec_tile_spares_1.3.png --title "fec_tile 1.3 spare cells"
	QT_QPA_PLATFORM=offscreen $(PYTHON) scripts/spare_image.py --def $(ARRAY_ECO3)/6_final.def --map $(ARRAY_ECO3)/reports/spare_map.txt \
	  --lef $(SC_LEF) $(TILE_ECO3)/views/fec_tile.lef --out doc/images/fec_array_spares_1.3.png --title "fec_array 1.3 spare cells"

# A fix in metal only on a scratch copy of the 1.3 tile, never released: an
# inverter pair of a cluster taken into a two-pin net with slack to spare,
# routed with every other wire held, then judged by sign-off against the
# 1.3 layout with its base layers kept. The placement check only measures
# the die area that a locked goal bounds. SPARE_USE_FROM and SPARE_USE_REACH
# bound the load's distance from the pair in um.
SPARE_USE ?= build/spare-use
SPARE_USE_FROM ?= 0
SPARE_USE_REACH ?= 10
.PHONY: spare-use
spare-use: $(TILE_ECO3)/6_final.odb $(TILE_ECO3)/6_final.spef flow/spare_use.tcl flow/held_route.tcl
	mkdir -p $(SPARE_USE)/reports
	DESIGN_NAME=fec_tile RESULTS_DIR=$(SPARE_USE) REPORTS_DIR=$(SPARE_USE)/reports SDC_FILE=constraints/fec_tile.func.sdc \
	ADDITIONAL_LEFS="$(SRAM_LEFS)" ADDITIONAL_LIBS="$(SRAM_LIBS)" \
	SPARE_USE_START=$(TILE_ECO3)/6_final.odb SPARE_USE_SPEF=$(TILE_ECO3)/6_final.spef \
	SPARE_USE_FROM=$(SPARE_USE_FROM) SPARE_USE_REACH=$(SPARE_USE_REACH) SPARE_USE_SETUP=300 SPARE_USE_HOLD=30 SPARE_USE_LAYERS=M2-M3 \
	$(call layout,flow/spare_use.tcl,$(SPARE_USE)/spare_use.log) \
	  || { grep -E "^(FAIL|Error)" $(SPARE_USE)/spare_use.log; exit 1; }
	grep -E "^(spare use|FAIL)" $(SPARE_USE)/spare_use.log
	sed -e 's|@DEF@|$(SPARE_USE)/6_final.def|' signoff/spare-use.toml.in > $(SPARE_USE)/spare-use.toml
	$(PIN) signoff run $(SPARE_USE)/spare-use.toml -j $(THREADS) --only frozen,goals,placement --out $(SPARE_USE)/signoff
