# Release 1.4: a zero polynomial 1 rejected, fixed in metal only on the routed 1.3 top

ECO4_NAME := eco4
ECO4_PATCHES := eco/poly1-zero.patch eco/poly1-zero-bench.patch
ECO4_SOURCES ?= build/$(ECO4_NAME)
ARRAY_ECO4 ?= build/fec_array-$(ECO4_NAME)
ARRAY_ECO4_RTL = $(addprefix $(ECO4_SOURCES)/,$(ARRAY_RTL))

.PHONY: eco4-sources array-eco4-synth array-eco4 array-eco4-views array-eco4-abstract eco4

eco4-sources: $(ECO4_SOURCES)/applied
array-eco4-synth: $(ARRAY_ECO4)/1_synth.v
array-eco4: $(ARRAY_ECO4)/6_final.gds $(ARRAY_ECO4)/1_synth.v
array-eco4-views: $(ARRAY_ECO4)/views/fec_array.lef $(ARRAY_ECO4)/views/fec_array_ss.lib $(ARRAY_ECO4)/views/fec_array_tt.lib $(ARRAY_ECO4)/views/fec_array_ff.lib
eco4: array-eco4 array-eco4-views

# Copy the 1.0 RTL and benches, then apply the patch of 1.1 and those of 1.4
$(ECO4_SOURCES)/applied: $(call sources,eco4_sources,$(ECO_PATCH) $(ECO4_PATCHES) $(wildcard rtl/*.sv tb/*.sv models/*.v))
	rm -rf $(ECO4_SOURCES)
	mkdir -p $(ECO4_SOURCES)
	cp -r rtl tb models $(ECO4_SOURCES)/
	patch -d $(ECO4_SOURCES) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	for patch in $(ECO4_PATCHES); do \
	  patch -d $(ECO4_SOURCES) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

# Settings of the top's stages, on the tile's 1.3 views
$(ARRAY_ECO4)/%: export DESIGN_NAME := fec_array
$(ARRAY_ECO4)/%: export RESULTS_DIR := $(ARRAY_ECO4)
$(ARRAY_ECO4)/%: export REPORTS_DIR := $(ARRAY_ECO4)/reports
$(ARRAY_ECO4)/%: export SDC_FILE := constraints/fec_array.func.sdc
$(ARRAY_ECO4)/%: export ADDITIONAL_LEFS := $(TILE_ECO3)/views/fec_tile.lef
$(ARRAY_ECO4)/%: export ADDITIONAL_LIBS := $(TILE_ECO3)/views/fec_tile_ss.lib
$(ARRAY_ECO4)/%: export ADDITIONAL_FAST_LIBS := $(TILE_ECO3)/views/fec_tile_ff.lib

# Synthesize the patched top on the tile's 1.3 view, for the proof of the fix
$(ARRAY_ECO4)/1_synth.v: $(ECO4_SOURCES)/applied $(TILE_ECO3)/views/fec_tile_ss.lib $(call sources,array_eco4_synth,$(ARRAY_DESIGN) $(ARRAY_SDC) $(SYNTH_SCRIPT) $(ECO_PATCH) $(ECO4_PATCHES))
	mkdir -p $(ARRAY_ECO4)/logs $(ARRAY_ECO4)/reports
	SYNTH_TOP=fec_array SYNTH_FILES="$(ARRAY_ECO4_RTL)" SYNTH_SDC=constraints/fec_array.func.sdc \
	SYNTH_LIBS="$(LIB_FILES) $(TILE_ECO3)/views/fec_tile_ss.lib" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ARRAY_ECO4)/reports/synth \
	SYNTH_STAGES=$(ARRAY_ECO4)/synth_stages SYNTH_THREADS=$(THREADS) SYNTH_BLACKBOXES=fec_tile \
	SYNTH_PARAMETERS="PM_W=$(PM_W)" \
	$(call synthesize,$(ARRAY_ECO4)/logs/1_synth.log)

# The fix: spares of the 1.3 map taken by the edit in eco/, routed on the
# lowest layers that reach them, with every other wire held
include flow/fix_settings.mk
FIX_START ?= $(ARRAY_ECO3)/6_final.odb
FIX_SOURCES := flow/metal_fix.tcl flow/held_route.tcl flow/fix_settings.mk $(FIX_EDIT) $(FIX_START_SUM)

$(ARRAY_ECO4)/5_route.odb: $(FIX_START) $(ARRAY_ECO3)/6_final.spef $(ARRAY_ECO3)/5_route.odb $(TILE_ECO3)/views/fec_tile_ff.lib \
	  $(call sources,array_fix,$(FIX_SOURCES) flow/fec_array/setup.tcl $(ARRAY_SDC))
	mkdir -p $(ARRAY_ECO4)/logs $(ARRAY_ECO4)/reports
	FIX_START=$(FIX_START) FIX_START_SUM=$(FIX_START_SUM) FIX_START_RELEASE=1.3 FIX_SPEF=$(ARRAY_ECO3)/6_final.spef \
	FIX_EDIT=$(FIX_EDIT) FIX_SPARE_MAP=$(ARRAY_ECO3)/reports/spare_map.txt \
	FIX_ROUTE_LAYERS=$(FIX_ROUTE_LAYERS) FIX_CHANGED_LAYERS="$(FIX_CHANGED_LAYERS)" \
	FIX_SETUP_MARGIN=$(FIX_SETUP_MARGIN) FIX_HOLD_MARGIN=$(FIX_HOLD_MARGIN) FIX_HOLE_MARGIN=$(FIX_HOLE_MARGIN) FIX_FAULT=$(FIX_FAULT) \
	FIX_WINDOW=$(FIX_WINDOW) FIX_KEEPOUT=$(FIX_KEEPOUT) FIX_REFERENCE_COUNT=$(FIX_REFERENCE_COUNT) FIX_REFERENCE_KEEPOUT=$(FIX_REFERENCE_KEEPOUT) \
	$(call layout,flow/metal_fix.tcl,$(ARRAY_ECO4)/logs/5_fix.log) \
	  || { grep -E "^(FAIL|Error)" $(ARRAY_ECO4)/logs/5_fix.log; exit 1; }
	grep -E "^(fix:|FAIL)" $(ARRAY_ECO4)/logs/5_fix.log

$(ARRAY_ECO4)/6_final.odb $(ARRAY_ECO4)/6_final.def $(ARRAY_ECO4)/6_final.v $(ARRAY_ECO4)/6_final.spef &: $(ARRAY_ECO4)/5_route.odb $(call sources,array_eco4_final,flow/fec_array/setup.tcl flow/fec_array/final.tcl scripts/spef_compare.py)
	$(call layout,flow/fec_array/final.tcl,$(ARRAY_ECO4)/logs/6_final.log)
	$(PYTHON) scripts/spef_compare.py --start $(ARRAY_ECO3)/6_final.spef --end $(ARRAY_ECO4)/6_final.spef \
	  --new 'fix_.*' --gone 'spare_.*_tie.*' --out $(ARRAY_ECO4)/reports/spef_compare.rpt

$(ARRAY_ECO4)/6_final.gds: $(ARRAY_ECO4)/6_final.def $(TILE_ECO3)/6_final.gds $(TILE_ECO3)/views/fec_tile.lef $(call sources,array_eco4_gds,scripts/gds_merge.py)
	$(PYTHON) scripts/gds_merge.py --def $< --top fec_array --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(TILE_ECO3)/views/fec_tile.lef --gds $(CELL_GDS) $(TILE_ECO3)/6_final.gds \
	  --out $@ > $(ARRAY_ECO4)/logs/6_gds.log 2>&1 || (tail -n 5 $(ARRAY_ECO4)/logs/6_gds.log; exit 1)

$(ARRAY_ECO4)/views/fec_array.lef $(ARRAY_ECO4)/views/fec_array_ss.lib &: $(ARRAY_ECO4)/6_final.odb $(TILE_ECO3)/views/fec_tile_ss.lib $(call sources,array_eco4_views,flow/fec_array/views.tcl)
	mkdir -p $(ARRAY_ECO4)/views
	VIEW_CORNER=ss $(call layout,flow/fec_array/views.tcl,$(ARRAY_ECO4)/logs/views_ss.log)

$(ARRAY_ECO4)/views/fec_array_%.lib: $(ARRAY_ECO4)/6_final.odb $(TILE_ECO3)/views/fec_tile_%.lib $(call sources,array_eco4_views,flow/fec_array/views.tcl)
	mkdir -p $(ARRAY_ECO4)/views
	VIEW_CORNER=$* LIB_FILES="$(call corner_libs,$(shell echo $* | tr a-z A-Z))" ADDITIONAL_LIBS=$(TILE_ECO3)/views/fec_tile_$*.lib \
	$(call layout,flow/fec_array/views.tcl,$(ARRAY_ECO4)/logs/views_$*.log)

# The top's abstract must be that of 1.3
array-eco4-abstract: $(ARRAY_ECO4)/views/fec_array.lef
	@if cmp -s $(ARRAY_ECO3)/views/fec_array.lef $<; then echo "PASS  $< equals $(ARRAY_ECO3)/views/fec_array.lef"; \
	else echo "FAIL  $< differs from $(ARRAY_ECO3)/views/fec_array.lef"; exit 1; fi

# The project's own checks on the 1.4 layout, whose tile is that of 1.3
ECO4_CHECK_SETTINGS = \
	SCAN_TILE_NETLIST=$(TILE_ECO3)/6_final.v SCAN_ARRAY_NETLIST=$(ARRAY_ECO4)/6_final.v \
	SCAN_BUILD=$(abspath $(ARRAY_ECO4))/scan_sim RESET_BUILD=$(abspath $(ARRAY_ECO4))/scan_sim \
	DESIGN_FILE=designs/fec_array-eco4.json \
	TARGETS_DIR=$(ARRAY_ECO4)/targets TARGETS_TILE_LEF=$(TILE_ECO3)/views/fec_tile.lef \
	TARGETS_TILE_VIEW=$(TILE_ECO3)/views/fec_tile_ss.lib \
	TILE_DATABASE=$(TILE_ECO3)/6_final.odb TILE_SPEF=$(TILE_ECO3)/6_final.spef TILE_NETLIST=$(TILE_ECO3)/6_final.v \
	ARRAY_DATABASE=$(ARRAY_ECO4)/6_final.odb ARRAY_SPEF=$(ARRAY_ECO4)/6_final.spef ARRAY_NETLIST=$(ARRAY_ECO4)/6_final.v \
	POWER=$(ARRAY_ECO4)/idle_power POWER_BENCH=$(ECO4_SOURCES)/tb POWER_SWAPS=$(TILE_ECO2)/swaps.txt \
	POWER_TILE_NETLIST=$(TILE_ECO3)/6_final.v POWER_ARRAY_NETLIST=$(ARRAY_ECO4)/6_final.v \
	POWER_TILE_SPEF=$(TILE_ECO3)/6_final.spef POWER_ARRAY_SPEF=$(ARRAY_ECO4)/6_final.spef \
	POWER_TILE_VIEW=$(TILE_ECO3)/views/fec_tile_ss.lib POWER_TILE_LEF=$(TILE_ECO3)/views/fec_tile.lef \
	HTREE_DATABASE=$(ARRAY_ECO)/3_place.odb HTREE_TILE=$(TILE_ECO3) HTREE_REPORTS=$(ARRAY_ECO4)/reports \
	EXTRINSIC_RTL=$(ECO_SOURCES)/rtl EXTRINSIC_BENCH=$(ECO_SOURCES)/tb EXTRINSIC_BUILD=$(abspath $(ARRAY_ECO4))/unit_sim

# Run one own check on the 1.4 layout: make eco4-check CHECK=flat-timing
.PHONY: eco4-check
eco4-check:
	$(MAKE) $(CHECK) $(ECO4_CHECK_SETTINGS)

# Worst paths through the nets that the fix changes, before and after it.
# Each must keep at least the worst slack of the 1.3 top.
FIX_PATH_NETS := _08069_ _08051_ fix_code2_n fix_code2 _08070_ _08071_
.PHONY: fix-paths
fix-paths: export DESIGN_NAME := fec_array
fix-paths: export SDC_FILE := constraints/fec_array.func.sdc
fix-paths: export ADDITIONAL_LEFS := $(TILE_ECO3)/views/fec_tile.lef
fix-paths: export ADDITIONAL_LIBS := $(TILE_ECO3)/views/fec_tile_ss.lib
fix-paths: export ADDITIONAL_FAST_LIBS := $(TILE_ECO3)/views/fec_tile_ff.lib
fix-paths: $(ARRAY_ECO4)/6_final.odb $(ARRAY_ECO4)/6_final.spef scripts/fix_paths.tcl
	PATHS_DATABASE=$(ARRAY_ECO3)/6_final.odb PATHS_SPEF=$(ARRAY_ECO3)/6_final.spef PATHS_LABEL=1.3 \
	PATHS_NETS="$(FIX_PATH_NETS)" PATHS_REPORT=$(ARRAY_ECO4)/reports/fix_paths_1.3.rpt \
	$(call layout,scripts/fix_paths.tcl,$(ARRAY_ECO4)/logs/fix_paths_1.3.log) \
	  || { grep -E "^(FAIL|Error)" $(ARRAY_ECO4)/logs/fix_paths_1.3.log; exit 1; }
	PATHS_DATABASE=$(ARRAY_ECO4)/6_final.odb PATHS_SPEF=$(ARRAY_ECO4)/6_final.spef PATHS_LABEL=1.4 \
	PATHS_NETS="$(FIX_PATH_NETS)" PATHS_REPORT=$(ARRAY_ECO4)/reports/fix_paths_1.4.rpt \
	$(call layout,scripts/fix_paths.tcl,$(ARRAY_ECO4)/logs/fix_paths_1.4.log) \
	  || { grep -E "^(FAIL|Error)" $(ARRAY_ECO4)/logs/fix_paths_1.4.log; exit 1; }
	@awk 'FNR == 1 { release = FILENAME ~ /1\.3/ ? "1.3" : "1.4"; setup[release] = $$5; hold[release] = $$11 } \
	  /^#/ || $$2 == "absent" { next } \
	  { key = $$1 " " $$2; slack[release, key] = $$3; cells[release, key] = $$4; keys[key] = 1 } \
	  END { failed = 0; \
	    for (key in keys) { \
	      split(key, parts, " "); floor = parts[2] == "setup" ? setup["1.3"] : hold["1.3"]; \
	      after = ((("1.4", key) in slack) ? slack["1.4", key] : "absent"); \
	      verdict = (after != "absent" && after + 0 >= floor + 0) ? "PASS" : "FAIL"; failed += verdict == "FAIL"; \
	      printf "%s  %-12s %-5s 1.3 %8s ps (%s cells), 1.4 %8s ps (%s cells), 1.3 worst %s ps\n", verdict, parts[1], parts[2], \
	        ((("1.3", key) in slack) ? slack["1.3", key] : "absent"), cells["1.3", key], after, cells["1.4", key], floor }; \
	    exit failed > 0 }' $(ARRAY_ECO4)/reports/fix_paths_1.3.rpt $(ARRAY_ECO4)/reports/fix_paths_1.4.rpt

# Every worst slack of the top's 1.4 sign-off within 0.1 ps of 1.3's; the
# tile of 1.4 is the tile of 1.3, with one sign-off
.PHONY: slack-compare
slack-compare: scripts/slack_compare.py
	@echo "fec_array, sign-off of 1.4 against 1.3"
	@$(PYTHON) scripts/slack_compare.py --before $(SIGNOFF_DIR)/fec_array-$(ECO3_NAME)/report.json \
	  --after $(SIGNOFF_DIR)/fec_array-$(ECO4_NAME)/report.json

# Flat timing of 1.3 in this build, then its worst slacks and links against 1.4's
.PHONY: flat-compare
flat-compare: scripts/flat_compare.py
	$(MAKE) eco3-check CHECK=flat-timing > $(ARRAY_ECO4)/logs/flat_timing_1.3.log 2>&1 \
	  || { tail -n 5 $(ARRAY_ECO4)/logs/flat_timing_1.3.log; echo "FAIL  no flat timing of 1.3"; exit 1; }
	$(PYTHON) scripts/flat_compare.py --before $(ARRAY_ECO3)/targets/logs --after $(ARRAY_ECO4)/targets/logs

# 1.0 to 1.2 are held by their layouts: each level's DEF, without its
# comment lines, must match the sum committed at its release
RELEASE_SUMS := fec_tile=1.0:$(TILE) fec_array=1.1:$(ARRAY) fec_tile=1.1:$(TILE_ECO) fec_array=1.1:$(ARRAY_ECO) \
	fec_tile=1.2:$(TILE_ECO2) fec_array=1.2:$(ARRAY_ECO2) fec_tile=1.3:$(TILE_ECO3) fec_array=1.3:$(ARRAY_ECO3)
.PHONY: release-sums
release-sums:
	@status=0; for entry in $(RELEASE_SUMS); do \
	  level=$${entry%%=*}; rest=$${entry#*=}; release=$${rest%%:*}; folder=$${rest#*:}; \
	  expected=$$(cat eco/$$level-$$release.sum) || { status=1; continue; }; \
	  if [ ! -f $$folder/6_final.def ]; then echo "FAIL  no $$folder/6_final.def"; status=1; continue; fi; \
	  sum=$$(grep -v '^#' $$folder/6_final.def | md5sum | cut -d' ' -f1); \
	  if [ "$$sum" = "$$expected" ]; then echo "PASS  $$folder/6_final.def sums to eco/$$level-$$release.sum ($$sum)"; \
	  else echo "FAIL  $$folder/6_final.def sums to $$sum, eco/$$level-$$release.sum holds $$expected"; status=1; fi; \
	done; exit $$status

# The whole design's idle leakage at SS against the target of 60% of 1.1's.
# 1.1 and 1.3 are measured again first; the measurement of 1.4 is the own
# check's.
.PHONY: leakage-target leakage-compare
leakage-target:
	$(MAKE) eco-check CHECK=idle-power > $(ARRAY_ECO4)/logs/idle_power_1.1.log 2>&1 \
	  || { tail -n 5 $(ARRAY_ECO4)/logs/idle_power_1.1.log; echo "FAIL  no idle power of 1.1"; exit 1; }
	$(MAKE) eco3-check CHECK=idle-power > $(ARRAY_ECO4)/logs/idle_power_1.3.log 2>&1 \
	  || { tail -n 5 $(ARRAY_ECO4)/logs/idle_power_1.3.log; echo "FAIL  no idle power of 1.3"; exit 1; }
	grep -h "idle standard-cell power" $(ARRAY_ECO4)/logs/idle_power_1.3.log | sed 's/^/1.3: /'
	$(MAKE) leakage-compare

leakage-compare:
	@awk -v limit=$(LEAKAGE_LIMIT) ' \
	  FNR == 1 { release = (FILENAME ~ /$(ECO4_NAME)/) ? "1.4" : (FILENAME ~ /$(ECO3_NAME)/) ? "1.3" : "1.1" } \
	  $$2 == "idle" && ($$1 == "tiles" || $$1 == "top" || $$1 == "whole") { leakage[release, $$1] = $$5; seen[release]++ } \
	  END { \
	    if (seen["1.1"] != 3 || seen["1.3"] != 3 || seen["1.4"] != 3) { print "FAIL  no idle leakage of all three releases"; exit 1 } \
	    split("tiles top whole", levels, " "); split("1.3 1.4", releases, " "); failed = 0; \
	    for (r = 1; r <= 2; r++) { \
	      for (i = 1; i <= 3; i++) \
	        printf "idle leakage at SS, %-5s 1.1 %.3f mW, %s %.3f mW, %.2f%%\n", levels[i], leakage["1.1", levels[i]], \
	          releases[r], leakage[releases[r], levels[i]], 100 * leakage[releases[r], levels[i]] / leakage["1.1", levels[i]]; \
	      ratio = leakage[releases[r], "whole"] / leakage["1.1", "whole"]; \
	      verdict = (ratio <= limit) ? "PASS" : "FAIL"; failed += verdict != "PASS"; \
	      printf "%s  %s: the whole design leaks %.2f%% of 1.1 while idle, limit %.0f%%\n", verdict, releases[r], 100 * ratio, 100 * limit }; \
	    exit failed > 0 }' $(ARRAY_ECO)/idle_power/idle_power.rpt $(ARRAY_ECO3)/idle_power/idle_power.rpt $(ARRAY_ECO4)/idle_power/idle_power.rpt

# The poly1_zero test of the patched bench on the gate-level netlists of
# 1.3 and 1.4, where it must fail and pass: a copy of the 1.4 sign-off's
# configuration whose netlists are the release's and whose bench runs that
# test alone
POLY1_GATES ?= build/poly1-gates
.PHONY: poly1-gates
poly1-gates: $(ECO4_SOURCES)/applied $(ARRAY_ECO3)/6_final.v $(ARRAY_ECO4)/6_final.v
	@mkdir -p $(POLY1_GATES)
	@$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["bench"]["plusargs"] = ["+test=poly1_zero"]; json.dump(design, open(sys.argv[2], "w"), indent=2)' \
	  designs/fec_array-eco4.json $(POLY1_GATES)/design.json
	@status=0; for release in 1.3:$(ARRAY_ECO3):FAIL 1.4:$(ARRAY_ECO4):PASS; do \
	  name=$${release%%:*}; rest=$${release#*:}; folder=$${rest%%:*}; expected=$${rest#*:}; \
	  sed -e '0,/^name = .*/s||name = "poly1-gates-'$$name'"|' -e 's|^design = .*|design = "$(POLY1_GATES)/design.json"|' \
	    -e 's|^synth = .*|synth = "'$$folder'/6_final.v"|' -e 's|^def = .*|def = "'$$folder'/6_final.def"|' \
	    -e 's|^gds = .*|gds = "'$$folder'/6_final.gds"|' signoff/fec_array-eco4.toml > $(POLY1_GATES)/$$name.toml; \
	  $(PIN) signoff run $(POLY1_GATES)/$$name.toml --only gatesim -j $(SIGNOFF_JOBS) --out $(POLY1_GATES)/$$name \
	    > $(POLY1_GATES)/$$name.log 2>&1; \
	  verdict=$$(grep -E "^(PASS|FAIL)  gatesim" $(POLY1_GATES)/$$name.log | cut -c1-4); \
	  grep -E "^(PASS|FAIL)  gatesim" $(POLY1_GATES)/$$name.log | sed "s/^/$$name: /"; \
	  if [ "$$verdict" = "$$expected" ]; then echo "PASS  poly1_zero on the $$name netlists: $$verdict as it must"; \
	  else echo "FAIL  poly1_zero on the $$name netlists: $${verdict:-no verdict}, $$expected expected"; status=1; fi; \
	done; exit $$status

# Hand-off of 1.4: the top's views, the tile's of 1.3, the spare maps with
# the used spares marked, and the change list of the fix
$(ARRAY_ECO4)/views/fec_array_%.sdc: $(ARRAY_ECO4)/6_final.odb $(ARRAY_ECO4)/6_final.spef $(TILE_ECO3)/views/fec_tile.lef \
	  $(TILE_ECO3)/views/fec_tile_ss.lib $(call sources,array_eco4_mode_sdc,scripts/write_mode_sdc.tcl $(ARRAY_SDC))
	mkdir -p $(ARRAY_ECO4)/views
	SDC_FILE=constraints/fec_array.$*.sdc MODE_SDC=$@ \
	$(call layout,scripts/write_mode_sdc.tcl,$(ARRAY_ECO4)/logs/mode_sdc_$*.log)

HANDOFF_ECO4_RUNS ?= eco-4 (the fix and its sign-off)
HANDOFF_ECO4_FILES = \
	$(call level_views,fec_array,$(ARRAY_ECO4)) \
	$(call level_views,fec_tile,$(TILE_ECO3)) \
	fec_array/fec_array.spares.txt=$(ARRAY_ECO4)/reports/spare_map.txt \
	fec_array/fec_array.changes.txt=$(ARRAY_ECO4)/reports/fix_changes.txt \
	fec_tile/fec_tile.spares.txt=$(TILE_ECO3)/reports/spare_map.txt \
	fec_tile/fec_tile.budget.sdc=constraints/fec_tile.budget.sdc \
	htree/htree.tcl=flow/fec_array/htree.tcl \
	htree/htree_routing.tcl=tools/hooks/htree_routing.tcl

.PHONY: handoff
# Copy every view of release 1.4 into one folder and list them with their checksums
handoff: $(foreach pair,$(HANDOFF_ECO4_FILES),$(lastword $(subst =, ,$(pair)))) scripts/handoff_manifest.py
	rm -rf $(HANDOFF)/fec_array $(HANDOFF)/fec_tile $(HANDOFF)/htree $(HANDOFF)/MANIFEST.txt
	mkdir -p $(HANDOFF)
	$(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF) --release 1.4 --runs "$(HANDOFF_ECO4_RUNS)" \
	  --signoff-dir $(SIGNOFF_DIR) \
	  --report fec_tile=$(SIGNOFF_DIR)/fec_tile-$(ECO3_NAME)/report.json --report fec_array=$(SIGNOFF_DIR)/fec_array-$(ECO4_NAME)/report.json \
	  --level fec_tile-$(ECO3_NAME)=$(TILE_ECO3) --level fec_array-$(ECO4_NAME)=$(ARRAY_ECO4) \
	  --missing "SRAM layouts: the kit's fakeram_256x64 and fakeram7_64x256 have no layout, so both GDS files hold them as empty cells" \
	  --note "1.4: a configuration with polynomial 1 zero is rejected with code 2; the fix is made in metal only on the routed 1.3 top (M1 to M3, V1 and V2), with the pins, abstract and timing budgets of 1.3; the tile is the tile of 1.3" \
	  --note "changes: fec_array.changes.txt lists the layers changed, each spare used (instance, master, place in um), each pin connected or moved, the tie nets that lost pins, and each net made, extended or routed again" \
	  --note "spares: each level's spares.txt lists every spare and tie cell (instance, master, place in um, orientation, tie net); the top's last column says which spares the fix uses, and the rest have their inputs tied low and their outputs open" \
	  --note "SPEF: each level is extracted once, with the kit's one extraction rule file (rcx_patterns.rules), and that SPEF serves SS, TT and FF" \
	  --note "Liberty: each corner is written from the routed level in a session of that corner alone, from constraints without driving cells" \
	  --note "SDC: each mode's constraints are read on the routed level and written back with the reference pin of the mean clock arrival resolved" \
	  --note "fec_array: the GDS contains the tile's, and the netlist and SPEF hold the four tiles as instances of fec_tile, which the tile's own netlist and SPEF complete" \
	  --note "fec_tile: the budget SDC states the budgets of each port group in both modes (set budget_mode to func or shift before reading it)" \
	  --note "htree: the top's clock stage sources htree.tcl and then htree_routing.tcl on the placed top" \
	  $(HANDOFF_ECO4_FILES)

# Picture of the fix: the cells near it and the wires of the nets it routed
.PHONY: fix-image
fix-image: $(ARRAY_ECO4)/6_final.def $(ARRAY_ECO4)/5_route.odb scripts/fix_image.tcl
	sed -n 's/^net [a-z]* //p' $(ARRAY_ECO4)/reports/fix_changes.txt > $(ARRAY_ECO4)/reports/fix_nets.txt
	sed -n -e 's/^spare \([^ ]*\) .*/\1/p' -e 's|^move \([^/]*\)/.*|\1|p' $(ARRAY_ECO4)/reports/fix_changes.txt > $(ARRAY_ECO4)/reports/fix_cells.txt
	DEF_FILE=$(ARRAY_ECO4)/6_final.def FIX_NETS=$(ARRAY_ECO4)/reports/fix_nets.txt FIX_CELLS=$(ARRAY_ECO4)/reports/fix_cells.txt \
	FIX_IMAGE_MARGIN=4 IMAGE=doc/images/fec_array_fix_1.4.png \
	ADDITIONAL_LEFS="$(TILE_ECO3)/views/fec_tile.lef" QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit scripts/fix_image.tcl > $(ARRAY_ECO4)/logs/fix_image.log 2>&1 \
	  || { tail -n 5 $(ARRAY_ECO4)/logs/fix_image.log; exit 1; }
	grep -E "^(image|FAIL)" $(ARRAY_ECO4)/logs/fix_image.log
