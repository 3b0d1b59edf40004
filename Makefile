# Missinaibi-FEC build

include tools/tools.mk

.DELETE_ON_ERROR:
.SECONDARY:

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PM_W ?= 10

# Kit views of a corner, three threshold flavours; the flow works at SS
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS := SLVT LVT RVT
corner_libs = $(foreach vt,$(VT_FLAVOURS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export LIB_FILES := $(call corner_libs,SS)
export FAST_LIB_FILES := $(call corner_libs,FF)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SRAM_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x256.lib
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
PYTHON ?= $(or $(PYTHON_EXE),python3)

# Cells kept out of synthesis and repair: pin-starved sizes, scan flops and
# clock gates (placed by scan and by the RTL), and the one flop with Q only
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

export THREADS

# Sources of a level, from its design file
design_files = $(shell python3 -c 'import json,sys,os; print(" ".join(json.load(open(sys.argv[1]))["files"]) if os.path.exists(sys.argv[1]) else "")' $(1))

# Sources count by their content, not their dates, so that a new checkout
# of the same files rebuilds nothing. Each stage depends on a file that holds
# the hash of its sources and is written again only when that hash changes.
HASHES ?= build/hashes
sources = $(shell mkdir -p $(HASHES) && hash=$$(cat $(2) | md5sum | cut -d' ' -f1) && \
	{ [ -f $(HASHES)/$(1) ] && [ "$$(cat $(HASHES)/$(1))" = "$$hash" ] || echo $$hash > $(HASHES)/$(1); } && \
	echo $(HASHES)/$(1))

TILE ?= build/fec_tile
ARRAY ?= build/fec_array
TILE_DESIGN ?= designs/fec_tile.json
ARRAY_DESIGN ?= designs/fec_array.json
TILE_RTL = $(call design_files,$(TILE_DESIGN))
ARRAY_RTL = $(call design_files,$(ARRAY_DESIGN))
TILE_SDC := constraints/fec_tile.func.sdc constraints/fec_tile.shift.sdc constraints/fec_tile.sdc
ARRAY_SDC := constraints/fec_array.func.sdc constraints/fec_array.shift.sdc constraints/fec_array.sdc
SCAN_SCRIPT := flow/scan.tcl

.PHONY: tile tile-synth tile-floorplan tile-place tile-clock tile-route tile-final tile-gds tile-views tile-check tile-equivalence tile-image tile-counts
.PHONY: array array-synth array-synth-early array-floorplan array-place array-clock array-route array-final array-gds array-views array-check array-image array-counts
.PHONY: clean-tile clean-array

tile: tile-place tile-check
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-place: $(TILE)/3_place.odb
tile-clock: $(TILE)/4_clock.odb
tile-route: $(TILE)/5_route.odb
tile-final: $(TILE)/6_final.odb
tile-gds: $(TILE)/6_final.gds
tile-views: $(TILE)/views/fec_tile.lef $(TILE)/views/fec_tile_ss.lib $(TILE)/views/fec_tile_tt.lib $(TILE)/views/fec_tile_ff.lib
tile-check: $(TILE)/reports/check_floorplan.rpt $(TILE)/reports/check_placed.rpt
tile-equivalence: $(TILE)/equivalence/passed
tile-image: doc/images/fec_tile_routed.png

array: array-place array-check
array-synth: $(ARRAY)/1_synth.v tile-views
array-synth-early: $(ARRAY)/early/1_synth.v
array-floorplan: $(ARRAY)/2_floorplan.odb
array-place: $(ARRAY)/3_place.odb
array-clock: $(ARRAY)/4_clock.odb
array-route: $(ARRAY)/5_route.odb
array-final: $(ARRAY)/6_final.odb
array-gds: $(ARRAY)/6_final.gds
array-views: $(ARRAY)/views/fec_array.lef $(ARRAY)/views/fec_array_ss.lib $(ARRAY)/views/fec_array_tt.lib $(ARRAY)/views/fec_array_ff.lib
array-check: $(ARRAY)/reports/check_floorplan.rpt
array-image: doc/images/fec_array_routed.png

# Settings of each level for the layout scripts
$(TILE)/%: export DESIGN_NAME := fec_tile
$(TILE)/%: export RESULTS_DIR := $(TILE)
$(TILE)/%: export REPORTS_DIR := $(TILE)/reports
$(TILE)/%: export SDC_FILE := constraints/fec_tile.func.sdc
$(TILE)/%: export ADDITIONAL_LEFS := $(SRAM_LEFS)
$(TILE)/%: export ADDITIONAL_LIBS := $(SRAM_LIBS)
$(ARRAY)/%: export DESIGN_NAME := fec_array
$(ARRAY)/%: export RESULTS_DIR := $(ARRAY)
$(ARRAY)/%: export REPORTS_DIR := $(ARRAY)/reports
$(ARRAY)/%: export SDC_FILE := constraints/fec_array.func.sdc
$(ARRAY)/%: export ADDITIONAL_LEFS := $(TILE)/views/fec_tile.lef
$(ARRAY)/%: export ADDITIONAL_LIBS := $(TILE)/views/fec_tile_ss.lib
$(ARRAY)/%: export ADDITIONAL_FAST_LIBS := $(TILE)/views/fec_tile_ff.lib
$(ARRAY)/%: export TILE_LATENCY_FILE := $(TILE)/6_final_latency.txt

# Tile synthesis
$(TILE)/1_synth.v: $(call sources,tile_synth,$(TILE_RTL) $(TILE_DESIGN) $(TILE_SDC) $(SYNTH_SCRIPT))
	mkdir -p $(TILE)/logs $(TILE)/reports
	SYNTH_TOP=fec_tile SYNTH_FILES="$(TILE_RTL)" SYNTH_SDC=constraints/fec_tile.func.sdc \
	SYNTH_LIBS="$(LIB_FILES) $(SRAM_LIBS)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TILE)/reports/synth \
	SYNTH_STAGES=$(TILE)/synth_stages SYNTH_THREADS=$(THREADS) SYNTH_RESET=rst_n \
	SYNTH_PARAMETERS="PM_W=$(PM_W)" \
	$(call synthesize,$(TILE)/logs/1_synth.log)

# Cell counts over the accepted path-metric widths
tile-counts:
	for width in 10 11 12 13; do \
	  mkdir -p $(TILE)/counts/pm_w_$$width; \
	  SYNTH_TOP=fec_tile SYNTH_FILES="$(TILE_RTL)" SYNTH_SDC=constraints/fec_tile.func.sdc \
	  SYNTH_LIBS="$(LIB_FILES) $(SRAM_LIBS)" SYNTH_NETLIST=$(TILE)/counts/pm_w_$$width/fec_tile.v \
	  SYNTH_REPORTS=$(TILE)/counts/pm_w_$$width SYNTH_THREADS=$(THREADS) SYNTH_RESET=rst_n \
	  SYNTH_PARAMETERS="PM_W=$$width" \
	  $(call synthesize,$(TILE)/counts/pm_w_$$width/synth.log) || exit 1; \
	  echo "PM_W $$width: $$($(call synth_cell_count,$(TILE)/counts/pm_w_$$width/synth.log))"; \
	done

# Cell counts of the top's own logic, the tiles left as boxes
array-counts:
	for width in 10 11 12 13; do \
	  mkdir -p $(ARRAY)/counts/pm_w_$$width; \
	  SYNTH_TOP=fec_array SYNTH_FILES="$(ARRAY_RTL)" SYNTH_SDC=constraints/fec_array.func.sdc \
	  SYNTH_LIBS="$(LIB_FILES)" SYNTH_NETLIST=$(ARRAY)/counts/pm_w_$$width/fec_array.v \
	  SYNTH_REPORTS=$(ARRAY)/counts/pm_w_$$width SYNTH_THREADS=$(THREADS) SYNTH_BLACKBOXES=fec_tile \
	  SYNTH_PARAMETERS="PM_W=$$width" \
	  $(call synthesize,$(ARRAY)/counts/pm_w_$$width/synth.log) || exit 1; \
	  echo "PM_W $$width: $$($(call synth_cell_count,$(ARRAY)/counts/pm_w_$$width/synth.log))"; \
	done

# Units of each level as MODULE:PARAMETERS:INSTANCES, with the SRAM wrappers
# and clock gates inside the units that hold them
TILE_UNITS := fec_pe:PM_W=$(PM_W),LINK_COPY=0:4 fec_pe:PM_W=$(PM_W),LINK_COPY=1:12 \
	fec_shuffle:PM_W=$(PM_W):1 fec_bmu:PM_W=$(PM_W):1 fec_decision::1 \
	fec_tile_banks:PM_W=$(PM_W):1 fec_tile_alpha:PM_W=$(PM_W):1 fec_border_store:PM_W=$(PM_W):1 \
	fec_extrinsic:PM_W=$(PM_W):1 fec_tile_ctrl:PM_W=$(PM_W):1 fec_tile_turbo_seq::1
ARRAY_UNITS := fec_reset_ctrl::1 fec_parser::1 fec_clock_gate::1 fec_viterbi_sched::1 \
	fec_traceback::1 fec_output::1 fec_turbo_ctrl:PM_W=$(PM_W):1 fec_idle_ctrl::1
UNIT_COUNTS ?= build/unit_counts

# Cell counts of every unit synthesized alone, beside both levels synthesized
# flat with the same script, the top with its tiles as boxes
.PHONY: unit-counts
unit-counts:
	@mkdir -p $(UNIT_COUNTS)/fec_tile/flat $(UNIT_COUNTS)/fec_array/flat

	@echo "unit-counts: fec_tile flat"
	@SYNTH_TOP=fec_tile SYNTH_FILES="$(TILE_RTL)" SYNTH_SDC=constraints/fec_tile.func.sdc \
	SYNTH_LIBS="$(LIB_FILES) $(SRAM_LIBS)" SYNTH_NETLIST=$(UNIT_COUNTS)/fec_tile/flat/fec_tile.v \
	SYNTH_REPORTS=$(UNIT_COUNTS)/fec_tile/flat SYNTH_THREADS=$(THREADS) SYNTH_RESET=rst_n \
	SYNTH_PARAMETERS="PM_W=$(PM_W)" \
	$(call synthesize,$(UNIT_COUNTS)/fec_tile/flat/synth.log) \
	  || { tail -n 5 $(UNIT_COUNTS)/fec_tile/flat/synth.log; exit 1; }

	@echo "unit-counts: fec_array flat"
	@SYNTH_TOP=fec_array SYNTH_FILES="$(ARRAY_RTL)" SYNTH_SDC=constraints/fec_array.func.sdc \
	SYNTH_LIBS="$(LIB_FILES)" SYNTH_NETLIST=$(UNIT_COUNTS)/fec_array/flat/fec_array.v \
	SYNTH_REPORTS=$(UNIT_COUNTS)/fec_array/flat SYNTH_THREADS=$(THREADS) SYNTH_BLACKBOXES=fec_tile \
	SYNTH_PARAMETERS="PM_W=$(PM_W)" \
	$(call synthesize,$(UNIT_COUNTS)/fec_array/flat/synth.log) \
	  || { tail -n 5 $(UNIT_COUNTS)/fec_array/flat/synth.log; exit 1; }

	@for entry in $(addprefix fec_tile:,$(TILE_UNITS)) $(addprefix fec_array:,$(ARRAY_UNITS)); do \
	  level=$${entry%%:*}; rest=$${entry#*:}; module=$${rest%%:*}; rest=$${rest#*:}; parameters=$${rest%:*}; \
	  unit=$$module$$(echo "$$parameters" | tr , '\n' | grep -v -e '^PM_W=' -e '^$$' | tr 'A-Z=' 'a-z_' | sed 's/^/_/' | tr -d '\n'); \
	  folder=$(UNIT_COUNTS)/$$level/$$unit; \
	  echo "unit-counts: $$level $$unit"; \
	  mkdir -p $$folder; \
	  SYNTH_TOP=$$module SYNTH_FILES="$(ARRAY_RTL)" SYNTH_SDC=constraints/fec_unit.sdc \
	  SYNTH_LIBS="$(LIB_FILES) $(SRAM_LIBS)" SYNTH_NETLIST=$$folder/$$module.v \
	  SYNTH_REPORTS=$$folder SYNTH_THREADS=$(THREADS) \
	  SYNTH_PARAMETERS="$$(echo $$parameters | tr , ' ')" \
	  $(call synthesize,$$folder/synth.log) || { tail -n 5 $$folder/synth.log; exit 1; }; \
	done

	@$(PYTHON) scripts/unit_counts.py --folder $(UNIT_COUNTS) --boxes fakeram_256x64 fakeram7_64x256 fec_tile \
	  --report $(UNIT_COUNTS)/units.rpt $(addprefix fec_tile:,$(TILE_UNITS)) $(addprefix fec_array:,$(ARRAY_UNITS))

# Tile layout stages
$(TILE)/2_floorplan.odb: $(TILE)/1_synth.v $(call sources,tile_floorplan,flow/fec_tile/setup.tcl flow/fec_tile/floorplan.tcl flow/fec_tile/power_grid.tcl $(SCAN_SCRIPT) $(TILE_SDC))
	$(call layout,flow/fec_tile/floorplan.tcl,$(TILE)/logs/2_floorplan.log)

$(TILE)/3_place.odb: $(TILE)/2_floorplan.odb $(call sources,tile_place,flow/fec_tile/setup.tcl flow/fec_tile/place.tcl $(SCAN_SCRIPT))
	$(call layout,flow/fec_tile/place.tcl,$(TILE)/logs/3_place.log)

$(TILE)/4_clock.odb: $(TILE)/3_place.odb $(call sources,tile_clock,flow/fec_tile/setup.tcl flow/fec_tile/clock.tcl)
	$(call layout,flow/fec_tile/clock.tcl,$(TILE)/logs/4_clock.log)

$(TILE)/5_route.odb: $(TILE)/4_clock.odb $(call sources,tile_route,flow/fec_tile/setup.tcl flow/fec_tile/route.tcl tools/hooks/routed_repair.tcl)
	$(call layout,flow/fec_tile/route.tcl,$(TILE)/logs/5_route.log)

$(TILE)/6_final.odb $(TILE)/6_final.def $(TILE)/6_final.v $(TILE)/6_final.spef $(TILE)/6_final_latency.txt &: $(TILE)/5_route.odb $(call sources,tile_final,flow/fec_tile/setup.tcl flow/fec_tile/final.tcl)
	$(call layout,flow/fec_tile/final.tcl,$(TILE)/logs/6_final.log)

$(TILE)/6_final.gds: $(TILE)/6_final.def $(call sources,tile_gds,scripts/gds_merge.py)
	$(PYTHON) scripts/gds_merge.py --def $< --top fec_tile --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram.*' \
	  --out $@ > $(TILE)/logs/6_gds.log 2>&1 || (tail -n 5 $(TILE)/logs/6_gds.log; exit 1)

# Abstract and timing views of the routed tile for the top, one session a corner
$(TILE)/views/fec_tile.lef $(TILE)/views/fec_tile_ss.lib &: $(TILE)/6_final.odb $(call sources,tile_views,flow/fec_tile/views.tcl)
	mkdir -p $(TILE)/views
	VIEW_CORNER=ss $(call layout,flow/fec_tile/views.tcl,$(TILE)/logs/views_ss.log)

$(TILE)/views/fec_tile_%.lib: $(TILE)/6_final.odb $(call sources,tile_views,flow/fec_tile/views.tcl)
	mkdir -p $(TILE)/views
	VIEW_CORNER=$* LIB_FILES="$(call corner_libs,$(shell echo $* | tr a-z A-Z))" \
	$(call layout,flow/fec_tile/views.tcl,$(TILE)/logs/views_$*.log)

$(TILE)/reports/check_floorplan.rpt: $(TILE)/3_place.odb $(call sources,tile_check_floorplan,scripts/check_floorplan.tcl)
	LEVEL=fec_tile DATABASE=$(TILE)/3_place.odb $(call layout,scripts/check_floorplan.tcl,$(TILE)/logs/check_floorplan.log) \
	  || (grep -E "^(PASS|FAIL|check_floorplan)" $(TILE)/logs/check_floorplan.log; exit 1)
	grep -E "^(PASS|FAIL|check_floorplan)" $(TILE)/logs/check_floorplan.log | tee $@

# Flow guards: constraints that match nothing, unconstrained endpoints,
# illegal macros and unconnected supplies
$(TILE)/reports/check_placed.rpt: $(TILE)/3_place.odb $(call sources,tile_check_placed,scripts/check_placed.tcl $(TILE_SDC))
	LEVEL=fec_tile DATABASE=$(TILE)/3_place.odb SDC_FILES=constraints/fec_tile.func.sdc \
	  $(call layout,scripts/check_placed.tcl,$(TILE)/logs/check_placed.log) \
	  || (grep -E "^(PASS|FAIL|check_placed| +un)" $(TILE)/logs/check_placed.log; exit 1)
	grep -E "^(PASS|FAIL|check_placed)" $(TILE)/logs/check_placed.log | tee $@

# Equivalence of the placed netlist with the RTL, scan held off
$(TILE)/equivalence/passed: $(TILE)/3_place.odb $(TILE)/1_synth.v $(call sources,tile_equivalence,flow/equivalence_netlist.tcl $(EQUIVALENCE_JOB_SCRIPT))
	rm -rf $(TILE)/equivalence && mkdir -p $(TILE)/equivalence/inputs
	$(call layout,flow/equivalence_netlist.tcl,$(TILE)/logs/equivalence_netlist.log)
	SYNTH_BLACKBOXES= $(call reference,fec_tile,$(TILE)/equivalence/inputs/reference.v,$(TILE)/logs/reference.log,-G PM_W=$(PM_W) $(TILE_RTL),scan_out)
	$(call equivalence_job,fec_tile,$(TILE)/equivalence,$(TILE)/synth_stages,$(TILE)/equivalence/job.yaml)
	$(call equivalence,$(TILE)/equivalence/job.yaml,$(TILE)/logs/equivalence.log) \
	  || (tail -n 5 $(TILE)/logs/equivalence.log; exit 1)
	touch $@

doc/images/fec_tile_routed.png: $(TILE)/6_final.def scripts/layout_image.tcl
	LEVEL=fec_tile DEF_FILE=$(TILE)/6_final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen ADDITIONAL_LEFS="$(SRAM_LEFS)" \
	openroad -no_splash -exit scripts/layout_image.tcl > $(TILE)/logs/image.log 2>&1
	convert $@ -colors 32 $@

# Array synthesis on the tile's abstract
$(ARRAY)/1_synth.v: $(call sources,array_synth,$(ARRAY_RTL) $(ARRAY_DESIGN) $(ARRAY_SDC) $(SYNTH_SCRIPT)) $(TILE)/views/fec_tile_ss.lib
	mkdir -p $(ARRAY)/logs $(ARRAY)/reports
	SYNTH_TOP=fec_array SYNTH_FILES="$(ARRAY_RTL)" SYNTH_SDC=constraints/fec_array.func.sdc \
	SYNTH_LIBS="$(LIB_FILES) $(TILE)/views/fec_tile_ss.lib" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ARRAY)/reports/synth \
	SYNTH_STAGES=$(ARRAY)/synth_stages SYNTH_THREADS=$(THREADS) SYNTH_BLACKBOXES=fec_tile \
	SYNTH_PARAMETERS="PM_W=$(PM_W)" \
	$(call synthesize,$(ARRAY)/logs/1_synth.log)

# Array synthesis with the tile as a black box, for the early sign-off of
# the top's constraints before the tile is routed
$(ARRAY)/early/1_synth.v: $(call sources,array_synth_early,$(ARRAY_RTL) $(ARRAY_DESIGN) $(ARRAY_SDC) $(SYNTH_SCRIPT))
	mkdir -p $(ARRAY)/early/logs
	SYNTH_TOP=fec_array SYNTH_FILES="$(ARRAY_RTL)" SYNTH_SDC=constraints/fec_array.func.sdc \
	SYNTH_LIBS="$(LIB_FILES)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ARRAY)/early/reports \
	SYNTH_THREADS=$(THREADS) SYNTH_BLACKBOXES=fec_tile SYNTH_PARAMETERS="PM_W=$(PM_W)" \
	$(call synthesize,$(ARRAY)/early/logs/1_synth.log)

# Array layout stages
$(ARRAY)/2_floorplan.odb: $(ARRAY)/1_synth.v $(TILE)/views/fec_tile.lef $(call sources,array_floorplan,flow/fec_array/setup.tcl flow/fec_array/floorplan.tcl flow/fec_array/power_grid.tcl $(SCAN_SCRIPT) $(ARRAY_SDC))
	$(call layout,flow/fec_array/floorplan.tcl,$(ARRAY)/logs/2_floorplan.log)

$(ARRAY)/3_place.odb: $(ARRAY)/2_floorplan.odb $(call sources,array_place,flow/fec_array/setup.tcl flow/fec_array/place.tcl flow/fec_array/scan_order.tcl $(SCAN_SCRIPT))
	$(call layout,flow/fec_array/place.tcl,$(ARRAY)/logs/3_place.log)

$(ARRAY)/4_clock.odb: $(ARRAY)/3_place.odb $(call sources,array_clock,flow/fec_array/setup.tcl flow/fec_array/clock.tcl flow/fec_array/htree.tcl tools/hooks/htree_routing.tcl) $(TILE)/views/fec_tile_ff.lib $(TILE)/6_final_latency.txt
	$(call layout,flow/fec_array/clock.tcl,$(ARRAY)/logs/4_clock.log)

$(ARRAY)/5_1_route.odb: $(ARRAY)/4_clock.odb $(call sources,array_route,flow/fec_array/setup.tcl flow/fec_array/route.tcl tools/hooks/routed_repair.tcl)
	$(call layout,flow/fec_array/route.tcl,$(ARRAY)/logs/5_1_route.log)

$(ARRAY)/5_route.odb: $(ARRAY)/5_1_route.odb $(call sources,array_route_shift,flow/fec_array/setup.tcl flow/fec_array/route_shift.tcl tools/hooks/routed_repair.tcl $(ARRAY_SDC))
	$(call layout,flow/fec_array/route_shift.tcl,$(ARRAY)/logs/5_2_route_shift.log)

$(ARRAY)/6_final.odb $(ARRAY)/6_final.def $(ARRAY)/6_final.v $(ARRAY)/6_final.spef &: $(ARRAY)/5_route.odb $(call sources,array_final,flow/fec_array/setup.tcl flow/fec_array/final.tcl)
	$(call layout,flow/fec_array/final.tcl,$(ARRAY)/logs/6_final.log)

$(ARRAY)/6_final.gds: $(ARRAY)/6_final.def $(TILE)/6_final.gds $(call sources,array_gds,scripts/gds_merge.py)
	$(PYTHON) scripts/gds_merge.py --def $< --top fec_array --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(TILE)/views/fec_tile.lef --gds $(CELL_GDS) $(TILE)/6_final.gds \
	  --out $@ > $(ARRAY)/logs/6_gds.log 2>&1 || (tail -n 5 $(ARRAY)/logs/6_gds.log; exit 1)

# Abstract and timing views of the routed top for the device, one session a
# corner, each with the tile's view of that corner
$(ARRAY)/views/fec_array.lef $(ARRAY)/views/fec_array_ss.lib &: $(ARRAY)/6_final.odb $(call sources,array_views,flow/fec_array/views.tcl)
	mkdir -p $(ARRAY)/views
	VIEW_CORNER=ss $(call layout,flow/fec_array/views.tcl,$(ARRAY)/logs/views_ss.log)

$(ARRAY)/views/fec_array_%.lib: $(ARRAY)/6_final.odb $(TILE)/views/fec_tile_%.lib $(call sources,array_views,flow/fec_array/views.tcl)
	mkdir -p $(ARRAY)/views
	VIEW_CORNER=$* LIB_FILES="$(call corner_libs,$(shell echo $* | tr a-z A-Z))" ADDITIONAL_LIBS=$(TILE)/views/fec_tile_$*.lib \
	$(call layout,flow/fec_array/views.tcl,$(ARRAY)/logs/views_$*.log)

$(ARRAY)/reports/check_floorplan.rpt: $(ARRAY)/3_place.odb $(call sources,array_check_floorplan,scripts/check_floorplan.tcl)
	LEVEL=fec_array DATABASE=$(ARRAY)/3_place.odb $(call layout,scripts/check_floorplan.tcl,$(ARRAY)/logs/check_floorplan.log) \
	  || (grep -E "^(PASS|FAIL|check_floorplan)" $(ARRAY)/logs/check_floorplan.log; exit 1)
	grep -E "^(PASS|FAIL|check_floorplan)" $(ARRAY)/logs/check_floorplan.log | tee $@

# H-tree alone, rebuilt on a placed database, routed and measured. It runs
# on every call, since HTREE_DATABASE can name any copy of the top.
# HTREE_TILE names the tile whose views are read, HTREE_REPORTS the folder
# of the report and log.
HTREE_DATABASE ?= $(ARRAY)/3_place.odb
HTREE_TILE ?= $(TILE)
HTREE_REPORTS ?= $(ARRAY)/reports
.PHONY: array-htree
.PRECIOUS: $(HTREE_REPORTS)/htree.rpt
array-htree: $(HTREE_REPORTS)/htree.rpt
$(HTREE_REPORTS)/htree.rpt: $(HTREE_DATABASE) $(HTREE_TILE)/views/fec_tile_ff.lib $(HTREE_TILE)/views/fec_tile.lef FORCE
	mkdir -p $(HTREE_REPORTS)
	HTREE_DATABASE=$(HTREE_DATABASE) REPORTS_DIR=$(HTREE_REPORTS) ADDITIONAL_LEFS=$(HTREE_TILE)/views/fec_tile.lef \
	  ADDITIONAL_LIBS=$(HTREE_TILE)/views/fec_tile_ss.lib ADDITIONAL_FAST_LIBS=$(HTREE_TILE)/views/fec_tile_ff.lib \
	  $(call layout,flow/fec_array/htree_rebuild.tcl,$(HTREE_REPORTS)/htree.log) \
	  || { grep -E "^(PASS|FAIL|htree|Error)" $(HTREE_REPORTS)/htree.log; exit 1; }
	grep -E "^(PASS|FAIL)" $@

doc/images/fec_array_routed.png: $(ARRAY)/6_final.def scripts/layout_image.tcl
	LEVEL=fec_array DEF_FILE=$(ARRAY)/6_final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen ADDITIONAL_LEFS="$(TILE)/views/fec_tile.lef" \
	openroad -no_splash -exit scripts/layout_image.tcl > $(ARRAY)/logs/image.log 2>&1
	convert $@ -colors 32 $@

# Both levels of 1.0 from their sources to GDS, the ECO of 1.1, the swap of
# 1.2, the spares of 1.3 and the fix of 1.4 on them, the sign-off of 1.3 and
# 1.4, then the project's own checks on the 1.4 layout and the release
# checks that compare it with the releases before it.
# Each check runs even when one before it fails.
# SIGNOFF_FLAGS=--record renews the figures that the sign-off compares with.
# SIGNOFF_JOBS sets the sign-off's cores apart from the layout's threads,
# which stay fixed so that the layout repeats exactly.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)

# The release run signs off 1.3 and 1.4, whose tile is 1.3's, and holds
# 1.0 to 1.2 by the sums of their layouts; each of those still signs off
# with its own signoff run
SIGNOFF_CONFIGS ?= signoff/fec_tile-eco3.toml signoff/fec_array-eco3.toml signoff/fec_array-eco4.toml
OWN_CHECKS ?= scan-shift reset-xcheck flat-timing check-targets idle-power array-htree extrinsic-unit
RELEASE_CHECKS ?= release-sums tile-eco3-abstract array-eco4-abstract slack-compare flat-compare fix-paths spare-reach leakage-target
.PHONY: signoff
signoff:
	$(MAKE) tile-gds tile-views array-gds array-views eco eco2 eco3 eco4
	@start=$$(date +%s); status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(PIN) signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check $(ECO4_CHECK_SETTINGS) || { echo "$$check FAILED"; status=1; }; \
	done; \
	for check in $(RELEASE_CHECKS); do \
	  $(MAKE) $$check || { echo "$$check FAILED"; status=1; }; \
	done; \
	echo "sign-off and own checks took $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Each stage writes its DEF beside the database
%.def: %.odb ;

clean-tile:
	rm -rf $(TILE)

clean-array:
	rm -rf $(ARRAY)

# Run a script of your own on a level's settings: make tile-run SCRIPT=FILE
.PHONY: tile-run array-run
tile-run: $(TILE)/run/$(notdir $(SCRIPT))
array-run: $(ARRAY)/run/$(notdir $(SCRIPT))
$(TILE)/run/% $(ARRAY)/run/%: FORCE
	mkdir -p $(dir $@)
	$(call layout,$(SCRIPT),$@.log)
.PHONY: FORCE
FORCE:

include scripts/verification.mk
include scripts/targets.mk
include scripts/power.mk
include scripts/handoff.mk
include scripts/eco.mk
include scripts/eco2.mk
include scripts/eco3.mk
include scripts/eco4.mk
