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
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SRAM_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x256.lib

# Cells kept out of synthesis and repair: pin-starved sizes, scan flops and
# clock gates (placed by scan and by the RTL), and the one flop with Q only
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

export THREADS

# Sources of a level, from its design file
design_files = $(shell python3 -c 'import json,sys,os; print(" ".join(json.load(open(sys.argv[1]))["files"]) if os.path.exists(sys.argv[1]) else "")' $(1))

TILE ?= build/fec_tile
ARRAY ?= build/fec_array
TILE_DESIGN ?= designs/fec_tile.json
ARRAY_DESIGN ?= designs/fec_array.json
TILE_RTL = $(call design_files,$(TILE_DESIGN))
ARRAY_RTL = $(call design_files,$(ARRAY_DESIGN))
TILE_SDC := constraints/fec_tile.func.sdc constraints/fec_tile.shift.sdc constraints/fec_tile.sdc
ARRAY_SDC := constraints/fec_array.func.sdc constraints/fec_array.shift.sdc constraints/fec_array.sdc
SCAN_SCRIPT := flow/scan.tcl

.PHONY: tile tile-synth tile-floorplan tile-place tile-clock tile-views tile-check tile-equivalence tile-image tile-counts
.PHONY: array array-synth array-floorplan array-place array-check array-image array-counts
.PHONY: clean-tile clean-array

tile: tile-place tile-check
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-place: $(TILE)/3_place.odb
tile-clock: $(TILE)/4_clock.odb
tile-views: $(TILE)/views/fec_tile.lef $(TILE)/views/fec_tile_ss.lib $(TILE)/views/fec_tile_tt.lib $(TILE)/views/fec_tile_ff.lib
tile-check: $(TILE)/reports/check_floorplan.rpt $(TILE)/reports/check_placed.rpt
tile-equivalence: $(TILE)/equivalence/passed
tile-image: doc/images/fec_tile_placed.png

array: array-place array-check
array-synth: $(ARRAY)/1_synth.v tile-views
array-floorplan: $(ARRAY)/2_floorplan.odb
array-place: $(ARRAY)/3_place.odb
array-check: $(ARRAY)/reports/check_floorplan.rpt
array-image: doc/images/fec_array_placed.png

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

# Tile synthesis
$(TILE)/1_synth.v: $(TILE_RTL) $(TILE_DESIGN) $(TILE_SDC) $(SYNTH_SCRIPT)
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
	  echo "PM_W $$width: $$(grep -o 'FLOW-040\] [0-9]* cells' $(TILE)/counts/pm_w_$$width/synth.log)"; \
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
	  echo "PM_W $$width: $$(grep -o 'FLOW-040\] [0-9]* cells' $(ARRAY)/counts/pm_w_$$width/synth.log)"; \
	done

# Tile layout stages
$(TILE)/2_floorplan.odb: $(TILE)/1_synth.v flow/fec_tile/setup.tcl flow/fec_tile/floorplan.tcl flow/fec_tile/power_grid.tcl $(SCAN_SCRIPT) $(TILE_SDC)
	$(call layout,flow/fec_tile/floorplan.tcl,$(TILE)/logs/2_floorplan.log)

$(TILE)/3_place.odb: $(TILE)/2_floorplan.odb flow/fec_tile/setup.tcl flow/fec_tile/place.tcl $(SCAN_SCRIPT)
	$(call layout,flow/fec_tile/place.tcl,$(TILE)/logs/3_place.log)

$(TILE)/4_clock.odb: $(TILE)/3_place.odb flow/fec_tile/setup.tcl flow/fec_tile/clock.tcl
	$(call layout,flow/fec_tile/clock.tcl,$(TILE)/logs/4_clock.log)

# Abstract and timing views of the placed tile for the top, one session a corner
$(TILE)/views/fec_tile.lef $(TILE)/views/fec_tile_ss.lib &: $(TILE)/3_place.odb flow/fec_tile/views.tcl
	mkdir -p $(TILE)/views
	VIEW_CORNER=ss $(call layout,flow/fec_tile/views.tcl,$(TILE)/logs/views_ss.log)

$(TILE)/views/fec_tile_%.lib: $(TILE)/3_place.odb flow/fec_tile/views.tcl
	mkdir -p $(TILE)/views
	VIEW_CORNER=$* LIB_FILES="$(call corner_libs,$(shell echo $* | tr a-z A-Z))" \
	$(call layout,flow/fec_tile/views.tcl,$(TILE)/logs/views_$*.log)

$(TILE)/reports/check_floorplan.rpt: $(TILE)/3_place.odb scripts/check_floorplan.tcl
	LEVEL=fec_tile DATABASE=$(TILE)/3_place.odb $(call layout,scripts/check_floorplan.tcl,$(TILE)/logs/check_floorplan.log) \
	  || (grep -E "^(PASS|FAIL|check_floorplan)" $(TILE)/logs/check_floorplan.log; exit 1)
	grep -E "^(PASS|FAIL|check_floorplan)" $(TILE)/logs/check_floorplan.log | tee $@

# Flow guards: constraints that match nothing, unconstrained endpoints,
# illegal macros and unconnected supplies
$(TILE)/reports/check_placed.rpt: $(TILE)/3_place.odb scripts/check_placed.tcl $(TILE_SDC)
	LEVEL=fec_tile DATABASE=$(TILE)/3_place.odb SDC_FILES=constraints/fec_tile.func.sdc \
	  $(call layout,scripts/check_placed.tcl,$(TILE)/logs/check_placed.log) \
	  || (grep -E "^(PASS|FAIL|check_placed| +un)" $(TILE)/logs/check_placed.log; exit 1)
	grep -E "^(PASS|FAIL|check_placed)" $(TILE)/logs/check_placed.log | tee $@

# Equivalence of the placed netlist with the RTL, scan held off
$(TILE)/equivalence/passed: $(TILE)/3_place.odb $(TILE)/1_synth.v flow/equivalence_netlist.tcl tools/eqcheck_job.sh
	rm -rf $(TILE)/equivalence && mkdir -p $(TILE)/equivalence/inputs
	$(call layout,flow/equivalence_netlist.tcl,$(TILE)/logs/equivalence_netlist.log)
	SYNTH_BLACKBOXES= $(call reference,fec_tile,$(TILE)/equivalence/inputs/reference.v,$(TILE)/logs/reference.log,-G PM_W=$(PM_W) $(TILE_RTL),scan_out)
	sh tools/eqcheck_job.sh fec_tile $(TILE)/equivalence $(TILE)/synth_stages > $(TILE)/equivalence/job.yaml
	$(call equivalence,$(TILE)/equivalence/job.yaml,$(TILE)/logs/eqcheck.log) \
	  || (tail -n 5 $(TILE)/logs/eqcheck.log; exit 1)
	touch $@

doc/images/fec_tile_placed.png: $(TILE)/3_place.def scripts/layout_image.tcl
	LEVEL=fec_tile DEF_FILE=$(TILE)/3_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen ADDITIONAL_LEFS="$(SRAM_LEFS)" \
	openroad -no_splash -exit scripts/layout_image.tcl > $(TILE)/logs/image.log 2>&1
	convert $@ -colors 32 $@

# Array synthesis on the tile's abstract
$(ARRAY)/1_synth.v: $(ARRAY_RTL) $(ARRAY_DESIGN) $(ARRAY_SDC) $(SYNTH_SCRIPT) $(TILE)/views/fec_tile_ss.lib
	mkdir -p $(ARRAY)/logs $(ARRAY)/reports
	SYNTH_TOP=fec_array SYNTH_FILES="$(ARRAY_RTL)" SYNTH_SDC=constraints/fec_array.func.sdc \
	SYNTH_LIBS="$(LIB_FILES) $(TILE)/views/fec_tile_ss.lib" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ARRAY)/reports/synth \
	SYNTH_STAGES=$(ARRAY)/synth_stages SYNTH_THREADS=$(THREADS) SYNTH_BLACKBOXES=fec_tile \
	SYNTH_PARAMETERS="PM_W=$(PM_W)" \
	$(call synthesize,$(ARRAY)/logs/1_synth.log)

# Array layout stages
$(ARRAY)/2_floorplan.odb: $(ARRAY)/1_synth.v $(TILE)/views/fec_tile.lef flow/fec_array/setup.tcl flow/fec_array/floorplan.tcl flow/fec_array/power_grid.tcl $(SCAN_SCRIPT) $(ARRAY_SDC)
	$(call layout,flow/fec_array/floorplan.tcl,$(ARRAY)/logs/2_floorplan.log)

$(ARRAY)/3_place.odb: $(ARRAY)/2_floorplan.odb flow/fec_array/setup.tcl flow/fec_array/place.tcl $(SCAN_SCRIPT)
	$(call layout,flow/fec_array/place.tcl,$(ARRAY)/logs/3_place.log)

$(ARRAY)/reports/check_floorplan.rpt: $(ARRAY)/3_place.odb scripts/check_floorplan.tcl
	LEVEL=fec_array DATABASE=$(ARRAY)/3_place.odb $(call layout,scripts/check_floorplan.tcl,$(ARRAY)/logs/check_floorplan.log) \
	  || (grep -E "^(PASS|FAIL|check_floorplan)" $(ARRAY)/logs/check_floorplan.log; exit 1)
	grep -E "^(PASS|FAIL|check_floorplan)" $(ARRAY)/logs/check_floorplan.log | tee $@

doc/images/fec_array_placed.png: $(ARRAY)/3_place.def scripts/layout_image.tcl
	LEVEL=fec_array DEF_FILE=$(ARRAY)/3_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen ADDITIONAL_LEFS="$(TILE)/views/fec_tile.lef" \
	openroad -no_splash -exit scripts/layout_image.tcl > $(ARRAY)/logs/image.log 2>&1
	convert $@ -colors 32 $@

# Each stage writes its DEF beside the database
%.def: %.odb ;

clean-tile:
	rm -rf $(TILE)

clean-array:
	rm -rf $(ARRAY)

include scripts/verification.mk
