# Release 1.2: threshold-voltage swaps on the routed 1.1 layout

ECO2_NAME := eco2
TILE_ECO2 ?= build/fec_tile-$(ECO2_NAME)
ARRAY_ECO2 ?= build/fec_array-$(ECO2_NAME)

# A cell is swapped only if every path through it keeps this much setup
# slack at SS in both modes, and this much hold slack at FF, or loses none
SETUP_GUARD ?= 30
HOLD_GUARD ?= 15

.PHONY: tile-eco2 tile-eco2-gds tile-eco2-views array-eco2 array-eco2-views eco2 vt-variants tile-eco2-abstract

tile-eco2: $(TILE_ECO2)/6_final.odb
tile-eco2-gds: $(TILE_ECO2)/6_final.gds
tile-eco2-views: $(TILE_ECO2)/views/fec_tile.lef $(TILE_ECO2)/views/fec_tile_ss.lib $(TILE_ECO2)/views/fec_tile_tt.lib $(TILE_ECO2)/views/fec_tile_ff.lib
array-eco2: $(ARRAY_ECO2)/6_final.gds
array-eco2-views: $(ARRAY_ECO2)/views/fec_array.lef $(ARRAY_ECO2)/views/fec_array_ss.lib $(ARRAY_ECO2)/views/fec_array_tt.lib $(ARRAY_ECO2)/views/fec_array_ff.lib
eco2: tile-eco2-gds tile-eco2-views array-eco2 array-eco2-views

# Settings of the tile's swap, as for the tile
$(TILE_ECO2)/%: export DESIGN_NAME := fec_tile
$(TILE_ECO2)/%: export RESULTS_DIR := $(TILE_ECO2)
$(TILE_ECO2)/%: export REPORTS_DIR := $(TILE_ECO2)/reports
$(TILE_ECO2)/%: export SDC_FILE := constraints/fec_tile.func.sdc
$(TILE_ECO2)/%: export ADDITIONAL_LEFS := $(SRAM_LEFS)
$(TILE_ECO2)/%: export ADDITIONAL_LIBS := $(SRAM_LIBS)

# Settings of the top's swap, on the swapped tile's views
$(ARRAY_ECO2)/%: export DESIGN_NAME := fec_array
$(ARRAY_ECO2)/%: export RESULTS_DIR := $(ARRAY_ECO2)
$(ARRAY_ECO2)/%: export REPORTS_DIR := $(ARRAY_ECO2)/reports
$(ARRAY_ECO2)/%: export SDC_FILE := constraints/fec_array.func.sdc
$(ARRAY_ECO2)/%: export ADDITIONAL_LEFS := $(TILE_ECO2)/views/fec_tile.lef
$(ARRAY_ECO2)/%: export ADDITIONAL_LIBS := $(TILE_ECO2)/views/fec_tile_ss.lib
$(ARRAY_ECO2)/%: export ADDITIONAL_FAST_LIBS := $(TILE_ECO2)/views/fec_tile_ff.lib

# One session of the swap on a level, in one mode and corner:
# $(call swap_step,LEVEL,FOLDER,START,STEP,MODE,CORNER,IN,OUT,CORNER_MACRO_LIBS)
swap_step = mkdir -p $(2)/logs $(2)/reports && \
	SWAP_STEP=$(4) SWAP_MODE=$(5) SWAP_CORNER=$(6) SWAP_IN=$(7) SWAP_OUT=$(8) \
	SDC_FILE=constraints/$(1).$(5).sdc SWAP_START=$(3)/6_final.odb \
	SWAP_SPEF=$(3)/6_final.spef SWAP_START_SUM=eco/$(1)-1.1.sum SETUP_GUARD=$(SETUP_GUARD) HOLD_GUARD=$(HOLD_GUARD) \
	LIB_FILES="$(call corner_libs,$(shell echo $(6) | tr a-z A-Z))" ADDITIONAL_LIBS="$(9)" \
	$(call layout,flow/vt_swap.tcl,$(2)/logs/swap_$(4)_$(5)_$(6).log) \
	|| { grep -E "^(FAIL|Error)" $(2)/logs/swap_$(4)_$(5)_$(6).log; exit 1; }; \
	grep -E "^(swap:|FAIL)" $(2)/logs/swap_$(4)_$(5)_$(6).log

SWAP_SOURCES := flow/vt_swap.tcl flow/vt_swap_flat.tcl

# Flat check of a level's list on the 1.1 top and a given tile, in one mode
# and corner: $(call flat_check,LEVEL,FOLDER,TILE_FOLDER,MODE,CORNER,IN,OUT)
flat_check = DESIGN_NAME=$(1) SWAP_MODE=$(4) SWAP_CORNER=$(5) SWAP_LIST=$(6) SWAP_OUT=$(7) \
	SETUP_GUARD=$(SETUP_GUARD) HOLD_GUARD=$(HOLD_GUARD) \
	LIB_FILES="$(call corner_libs,$(shell echo $(5) | tr a-z A-Z))" ADDITIONAL_LIBS="$(SRAM_LIBS)" \
	TILE_NETLIST=$(3)/6_final.v TILE_SPEF=$(3)/6_final.spef \
	ARRAY_NETLIST=$(ARRAY_ECO)/6_final.v ARRAY_SPEF=$(ARRAY_ECO)/6_final.spef \
	$(call layout,flow/vt_swap_flat.tcl,$(2)/logs/swap_flat_$(4)_$(5).log) \
	|| { grep -E "^(FAIL|Error)" $(2)/logs/swap_flat_$(4)_$(5).log; exit 1; }; \
	grep -E "^(swap:|FAIL)" $(2)/logs/swap_flat_$(4)_$(5).log

# Decide the swaps in functional mode at SS, time them alone in the other
# modes and corners, then flat with the other level in all four, and drop
# at each step what fails there: $(call swap_list,LEVEL,FOLDER,START,TILE_FOLDER,SS_MACRO_LIBS,FF_MACRO_LIBS)
swap_list = \
	$(call swap_step,$(1),$(2),$(3),decide,func,ss,,$(2)/swaps_decided.txt,$(5)) && \
	$(call swap_step,$(1),$(2),$(3),check,func,ff,$(2)/swaps_decided.txt,$(2)/swaps_func_ff.txt,$(6)) && \
	$(call swap_step,$(1),$(2),$(3),check,shift,ss,$(2)/swaps_func_ff.txt,$(2)/swaps_shift_ss.txt,$(5)) && \
	$(call swap_step,$(1),$(2),$(3),check,shift,ff,$(2)/swaps_shift_ss.txt,$(2)/swaps_alone.txt,$(6)) && \
	$(call flat_check,$(1),$(2),$(4),func,ss,$(2)/swaps_alone.txt,$(2)/swaps_flat_func_ss.txt) && \
	$(call flat_check,$(1),$(2),$(4),func,ff,$(2)/swaps_flat_func_ss.txt,$(2)/swaps_flat_func_ff.txt) && \
	$(call flat_check,$(1),$(2),$(4),shift,ss,$(2)/swaps_flat_func_ff.txt,$(2)/swaps_flat_shift_ss.txt) && \
	$(call flat_check,$(1),$(2),$(4),shift,ff,$(2)/swaps_flat_shift_ss.txt,$(2)/swaps.txt)

# The tile's list, checked flat in the 1.1 top
$(TILE_ECO2)/swaps.txt: $(TILE_ECO)/6_final.odb $(TILE_ECO)/6_final.spef $(call sources,tile_swap,$(SWAP_SOURCES) flow/fec_tile/setup.tcl $(TILE_SDC) $(ARRAY_SDC) eco/fec_tile-1.1.sum)
	$(call swap_list,fec_tile,$(TILE_ECO2),$(TILE_ECO),$(TILE_ECO),$(SRAM_LIBS),$(SRAM_LIBS))

$(TILE_ECO2)/6_final.odb $(TILE_ECO2)/6_final.def $(TILE_ECO2)/6_final.v $(TILE_ECO2)/6_final.spef $(TILE_ECO2)/6_final.sdc $(TILE_ECO2)/6_final_latency.txt &: $(TILE_ECO2)/swaps.txt
	$(call swap_step,fec_tile,$(TILE_ECO2),$(TILE_ECO),write,func,ss,$(TILE_ECO2)/swaps.txt,,$(SRAM_LIBS))
	$(call same_wires,$(TILE_ECO)/6_final.spef,$(TILE_ECO2)/6_final.spef)

# Every net of the new extraction must keep the total capacitance that 1.1
# gave it. The networks themselves differ only in the order of a few nodes
# and in the sixth digit, and the cells' names in them carry the new flavour.
same_wires = grep '^\*D_NET' $(1) > $(2).start && grep '^\*D_NET' $(2) > $(2).end && \
	if [ -s $(2).start ] && cmp -s $(2).start $(2).end; then \
	echo "PASS  $$(wc -l < $(2).end) nets of $(2) keep the capacitance of $(1)"; rm -f $(2).start $(2).end; \
	else echo "FAIL  the nets of $(2) differ from those of $(1)"; exit 1; fi

$(TILE_ECO2)/6_final.gds: $(TILE_ECO2)/6_final.def $(call sources,tile_eco2_gds,scripts/gds_merge.py)
	$(PYTHON) scripts/gds_merge.py --def $< --top fec_tile --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram.*' \
	  --out $@ > $(TILE_ECO2)/logs/6_gds.log 2>&1 || (tail -n 5 $(TILE_ECO2)/logs/6_gds.log; exit 1)

# Views of the swapped tile, one session a corner
$(TILE_ECO2)/views/fec_tile.lef $(TILE_ECO2)/views/fec_tile_ss.lib &: $(TILE_ECO2)/6_final.odb $(call sources,tile_eco2_views,flow/fec_tile/views.tcl)
	mkdir -p $(TILE_ECO2)/views
	VIEW_CORNER=ss $(call layout,flow/fec_tile/views.tcl,$(TILE_ECO2)/logs/views_ss.log)

$(TILE_ECO2)/views/fec_tile_%.lib: $(TILE_ECO2)/6_final.odb $(call sources,tile_eco2_views,flow/fec_tile/views.tcl)
	mkdir -p $(TILE_ECO2)/views
	VIEW_CORNER=$* LIB_FILES="$(call corner_libs,$(shell echo $* | tr a-z A-Z))" \
	$(call layout,flow/fec_tile/views.tcl,$(TILE_ECO2)/logs/views_$*.log)

# The tile's abstract must be that of 1.1
tile-eco2-abstract: $(TILE_ECO2)/views/fec_tile.lef
	@if cmp -s $(TILE_ECO)/views/fec_tile.lef $<; then echo "PASS  $< equals $(TILE_ECO)/views/fec_tile.lef"; \
	else echo "FAIL  $< differs from $(TILE_ECO)/views/fec_tile.lef"; exit 1; fi

# The same steps on the top, whose 1.1 layout is that of 1.0, with the
# swapped tile
$(ARRAY_ECO2)/swaps.txt: $(ARRAY_ECO)/6_final.odb $(ARRAY_ECO)/6_final.spef $(TILE_ECO2)/6_final.v $(TILE_ECO2)/views/fec_tile_ss.lib $(TILE_ECO2)/views/fec_tile_ff.lib $(call sources,array_swap,$(SWAP_SOURCES) flow/fec_array/setup.tcl $(ARRAY_SDC) eco/fec_array-1.1.sum)
	$(call swap_list,fec_array,$(ARRAY_ECO2),$(ARRAY_ECO),$(TILE_ECO2),$(TILE_ECO2)/views/fec_tile_ss.lib,$(TILE_ECO2)/views/fec_tile_ff.lib)

$(ARRAY_ECO2)/6_final.odb $(ARRAY_ECO2)/6_final.def $(ARRAY_ECO2)/6_final.v $(ARRAY_ECO2)/6_final.spef $(ARRAY_ECO2)/6_final.sdc &: $(ARRAY_ECO2)/swaps.txt
	$(call swap_step,fec_array,$(ARRAY_ECO2),$(ARRAY_ECO),write,func,ss,$(ARRAY_ECO2)/swaps.txt,,$(TILE_ECO2)/views/fec_tile_ss.lib)
	$(call same_wires,$(ARRAY_ECO)/6_final.spef,$(ARRAY_ECO2)/6_final.spef)

$(ARRAY_ECO2)/6_final.gds: $(ARRAY_ECO2)/6_final.def $(TILE_ECO2)/6_final.gds $(TILE_ECO2)/views/fec_tile.lef $(call sources,array_eco2_gds,scripts/gds_merge.py)
	$(PYTHON) scripts/gds_merge.py --def $< --top fec_array --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(TILE_ECO2)/views/fec_tile.lef --gds $(CELL_GDS) $(TILE_ECO2)/6_final.gds \
	  --out $@ > $(ARRAY_ECO2)/logs/6_gds.log 2>&1 || (tail -n 5 $(ARRAY_ECO2)/logs/6_gds.log; exit 1)

$(ARRAY_ECO2)/views/fec_array.lef $(ARRAY_ECO2)/views/fec_array_ss.lib &: $(ARRAY_ECO2)/6_final.odb $(TILE_ECO2)/views/fec_tile_ss.lib $(call sources,array_eco2_views,flow/fec_array/views.tcl)
	mkdir -p $(ARRAY_ECO2)/views
	VIEW_CORNER=ss $(call layout,flow/fec_array/views.tcl,$(ARRAY_ECO2)/logs/views_ss.log)

$(ARRAY_ECO2)/views/fec_array_%.lib: $(ARRAY_ECO2)/6_final.odb $(TILE_ECO2)/views/fec_tile_%.lib $(call sources,array_eco2_views,flow/fec_array/views.tcl)
	mkdir -p $(ARRAY_ECO2)/views
	VIEW_CORNER=$* LIB_FILES="$(call corner_libs,$(shell echo $* | tr a-z A-Z))" ADDITIONAL_LIBS=$(TILE_ECO2)/views/fec_tile_$*.lib \
	$(call layout,flow/fec_array/views.tcl,$(ARRAY_ECO2)/logs/views_$*.log)

# The kit's variants of every master that the swap used must share size,
# site, pins and obstructions
vt-variants: $(TILE_ECO2)/swaps.txt $(ARRAY_ECO2)/swaps.txt scripts/vt_variants.py
	awk '{ print $$(NF - 1); print $$NF }' $(TILE_ECO2)/swaps.txt $(ARRAY_ECO2)/swaps.txt | sort -u > $(ARRAY_ECO2)/swapped_masters.txt
	$(PYTHON) scripts/vt_variants.py $(SC_LEF) --cells $(ARRAY_ECO2)/swapped_masters.txt

# Pictures of the tile coloured by threshold voltage, before and after
VT_IMAGE_LEFS = $(SC_LEF) $(SRAM_LEFS)
doc/images/fec_tile_vt_1.1.png: $(TILE_ECO)/6_final.def scripts/vt_image.py
	$(PYTHON) scripts/vt_image.py --def $< --lef $(VT_IMAGE_LEFS) --out $@ --title "fec_tile 1.1 by threshold voltage"

doc/images/fec_tile_vt_1.2.png: $(TILE_ECO2)/6_final.def scripts/vt_image.py
	$(PYTHON) scripts/vt_image.py --def $< --lef $(VT_IMAGE_LEFS) --out $@ --title "fec_tile 1.2 by threshold voltage"

.PHONY: vt-images
vt-images: doc/images/fec_tile_vt_1.1.png doc/images/fec_tile_vt_1.2.png

# The project's own checks on the 1.2 layout: the swapped netlists,
# parasitics and views, and the benches of 1.1
ECO2_CHECK_SETTINGS = \
	SCAN_TILE_NETLIST=$(TILE_ECO2)/6_final.v SCAN_ARRAY_NETLIST=$(ARRAY_ECO2)/6_final.v \
	SCAN_BUILD=$(abspath $(ARRAY_ECO2))/scan_sim RESET_BUILD=$(abspath $(ARRAY_ECO2))/scan_sim \
	DESIGN_FILE=designs/fec_array-eco1.json \
	TARGETS_DIR=$(ARRAY_ECO2)/targets TARGETS_TILE_LEF=$(TILE_ECO2)/views/fec_tile.lef \
	TARGETS_TILE_VIEW=$(TILE_ECO2)/views/fec_tile_ss.lib \
	TILE_DATABASE=$(TILE_ECO2)/6_final.odb TILE_SPEF=$(TILE_ECO2)/6_final.spef TILE_NETLIST=$(TILE_ECO2)/6_final.v \
	ARRAY_DATABASE=$(ARRAY_ECO2)/6_final.odb ARRAY_SPEF=$(ARRAY_ECO2)/6_final.spef ARRAY_NETLIST=$(ARRAY_ECO2)/6_final.v \
	POWER=$(ARRAY_ECO2)/idle_power POWER_BENCH=$(ECO_SOURCES)/tb POWER_SWAPS=$(TILE_ECO2)/swaps.txt \
	POWER_TILE_NETLIST=$(TILE_ECO2)/6_final.v POWER_ARRAY_NETLIST=$(ARRAY_ECO2)/6_final.v \
	POWER_TILE_SPEF=$(TILE_ECO2)/6_final.spef POWER_ARRAY_SPEF=$(ARRAY_ECO2)/6_final.spef \
	POWER_TILE_VIEW=$(TILE_ECO2)/views/fec_tile_ss.lib POWER_TILE_LEF=$(TILE_ECO2)/views/fec_tile.lef \
	HTREE_DATABASE=$(ARRAY_ECO)/3_place.odb HTREE_TILE=$(TILE_ECO2) HTREE_REPORTS=$(ARRAY_ECO2)/reports \
	EXTRINSIC_RTL=$(ECO_SOURCES)/rtl EXTRINSIC_BENCH=$(ECO_SOURCES)/tb EXTRINSIC_BUILD=$(abspath $(ARRAY_ECO2))/unit_sim

# Run one own check on the 1.2 layout: make eco2-check CHECK=flat-timing
.PHONY: eco2-check
eco2-check:
	$(MAKE) $(CHECK) $(ECO2_CHECK_SETTINGS)

# Hand-off of 1.2: the swapped tile's views, and the top's with it
$(TILE_ECO2)/views/fec_tile_%.sdc: $(TILE_ECO2)/6_final.odb $(TILE_ECO2)/6_final.spef \
	  $(call sources,tile_eco2_mode_sdc,scripts/write_mode_sdc.tcl $(TILE_SDC))
	mkdir -p $(TILE_ECO2)/views
	SDC_FILE=constraints/fec_tile.$*.sdc MODE_SDC=$@ \
	$(call layout,scripts/write_mode_sdc.tcl,$(TILE_ECO2)/logs/mode_sdc_$*.log)

$(ARRAY_ECO2)/views/fec_array_%.sdc: $(ARRAY_ECO2)/6_final.odb $(ARRAY_ECO2)/6_final.spef $(TILE_ECO2)/views/fec_tile.lef \
	  $(TILE_ECO2)/views/fec_tile_ss.lib $(call sources,array_eco2_mode_sdc,scripts/write_mode_sdc.tcl $(ARRAY_SDC))
	mkdir -p $(ARRAY_ECO2)/views
	SDC_FILE=constraints/fec_array.$*.sdc MODE_SDC=$@ \
	$(call layout,scripts/write_mode_sdc.tcl,$(ARRAY_ECO2)/logs/mode_sdc_$*.log)

HANDOFF ?= build/handoff
HANDOFF_12 ?= build/handoff-1.2
HANDOFF_ECO2_RUNS ?= eco-2 (the swap and its sign-off), release-3 (make signoff of the release commit)
HANDOFF_ECO2_FILES = \
	$(call level_views,fec_array,$(ARRAY_ECO2)) \
	$(call level_views,fec_tile,$(TILE_ECO2)) \
	fec_tile/fec_tile.budget.sdc=constraints/fec_tile.budget.sdc \
	htree/htree.tcl=flow/fec_array/htree.tcl \
	htree/htree_routing.tcl=tools/hooks/htree_routing.tcl

.PHONY: handoff-1.2
# Copy every view of release 1.2 into one folder and list them with their checksums
handoff-1.2: $(foreach pair,$(HANDOFF_ECO2_FILES),$(lastword $(subst =, ,$(pair)))) scripts/handoff_manifest.py
	rm -rf $(HANDOFF_12)/fec_array $(HANDOFF_12)/fec_tile $(HANDOFF_12)/htree $(HANDOFF_12)/MANIFEST.txt
	mkdir -p $(HANDOFF_12)
	$(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF_12) --release 1.2 --runs "$(HANDOFF_ECO2_RUNS)" \
	  --signoff-dir $(SIGNOFF_DIR) \
	  --report fec_tile=$(SIGNOFF_DIR)/fec_tile-$(ECO2_NAME)/report.json --report fec_array=$(SIGNOFF_DIR)/fec_array-$(ECO2_NAME)/report.json \
	  --level fec_tile-$(ECO2_NAME)=$(TILE_ECO2) --level fec_array-$(ECO2_NAME)=$(ARRAY_ECO2) \
	  --missing "SRAM layouts: the kit's fakeram_256x64 and fakeram7_64x256 have no layout, so both GDS files hold them as empty cells" \
	  --note "1.2: cells of both levels were swapped to variants of higher threshold voltage with the same footprint and pins; no cell moved, no wire changed, and the tile's LEF and pins are those of 1.1" \
	  --note "SPEF: each level is extracted once, with the kit's one extraction rule file (rcx_patterns.rules), and that SPEF serves SS, TT and FF" \
	  --note "Liberty: each corner is written from the routed level in a session of that corner alone, from constraints without driving cells" \
	  --note "SDC: each mode's constraints are read on the routed level and written back with the reference pin of the mean clock arrival resolved" \
	  --note "fec_array: the GDS contains the tile's, and the netlist and SPEF hold the four tiles as instances of fec_tile, which the tile's own netlist and SPEF complete" \
	  --note "fec_tile: the budget SDC states the budgets of each port group in both modes (set budget_mode to func or shift before reading it)" \
	  --note "htree: the top's clock stage sources htree.tcl and then htree_routing.tcl on the placed top" \
	  $(HANDOFF_ECO2_FILES)
