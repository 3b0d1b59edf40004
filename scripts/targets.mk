# Layout targets and flat timing

TARGETS_DIR ?= build/targets
TILE_DATABASE ?= $(TILE)/6_final.odb
ARRAY_DATABASE ?= $(ARRAY)/6_final.odb
TILE_SPEF ?= $(TILE)/6_final.spef
ARRAY_SPEF ?= $(ARRAY)/6_final.spef
TILE_NETLIST ?= $(TILE)/6_final.v
ARRAY_NETLIST ?= $(ARRAY)/6_final.v
TARGETS_TILE_LEF ?= $(TILE)/views/fec_tile.lef
TARGETS_TILE_VIEW ?= $(TILE)/views/fec_tile_ss.lib

# ESTIMATE names the levels (fec_tile, fec_array, or 1 for both) whose
# parasitics are estimated from the placed database in place of the
# extracted ones, for work before routing. The scripts then mark every
# figure that rests on them as an estimate.
ESTIMATE ?= 0
ESTIMATE_DIR = $(TARGETS_DIR)/estimate
estimated = $(filter $(1),$(if $(filter 1,$(ESTIMATE)),fec_tile fec_array,$(ESTIMATE)))
FLAT_TILE_SPEF = $(if $(call estimated,fec_tile),$(ESTIMATE_DIR)/fec_tile.spef,$(TILE_SPEF))
FLAT_TILE_NETLIST = $(if $(call estimated,fec_tile),$(ESTIMATE_DIR)/fec_tile.v,$(TILE_NETLIST))
FLAT_ARRAY_SPEF = $(if $(call estimated,fec_array),$(ESTIMATE_DIR)/fec_array.spef,$(ARRAY_SPEF))
FLAT_ARRAY_NETLIST = $(if $(call estimated,fec_array),$(ESTIMATE_DIR)/fec_array.v,$(ARRAY_NETLIST))

FLAT_RUNS := func:ss func:ff shift:ss shift:ff
FLAT_LIBS_ss = $(call corner_libs,SS)
FLAT_LIBS_ff = $(call corner_libs,FF)
TARGET_LINES := "^(PASS|FAIL|ESTIMATE|Error|check_targets|flat_timing|estimate_parasitics|      )"

.PHONY: flat-timing check-targets

# Flat timing in each mode and corner, every run to its end
flat-timing:
	mkdir -p $(TARGETS_DIR)/logs $(ESTIMATE_DIR)
ifneq ($(call estimated,fec_tile),)
	@echo "estimating parasitics of $(TILE_DATABASE)"
	@LEVEL=fec_tile DATABASE=$(TILE_DATABASE) SPEF_FILE=$(FLAT_TILE_SPEF) NETLIST_FILE=$(FLAT_TILE_NETLIST) \
	ADDITIONAL_LEFS="$(SRAM_LEFS)" ADDITIONAL_LIBS="$(SRAM_LIBS)" \
	  $(call layout,scripts/estimate_parasitics.tcl,$(TARGETS_DIR)/logs/estimate_tile.log) \
	  || { grep -E $(TARGET_LINES) $(TARGETS_DIR)/logs/estimate_tile.log; exit 1; }
endif
ifneq ($(call estimated,fec_array),)
	@echo "estimating parasitics of $(ARRAY_DATABASE)"
	@LEVEL=fec_array DATABASE=$(ARRAY_DATABASE) SPEF_FILE=$(FLAT_ARRAY_SPEF) NETLIST_FILE=$(FLAT_ARRAY_NETLIST) \
	ADDITIONAL_LEFS="$(TARGETS_TILE_LEF)" ADDITIONAL_LIBS="$(TARGETS_TILE_VIEW)" \
	  $(call layout,scripts/estimate_parasitics.tcl,$(TARGETS_DIR)/logs/estimate_array.log) \
	  || { grep -E $(TARGET_LINES) $(TARGETS_DIR)/logs/estimate_array.log; exit 1; }
endif
	@status=0; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  log=$(TARGETS_DIR)/logs/flat_$${mode}_$${corner}.log; \
	  if [ $$corner = ff ]; then libs="$(FLAT_LIBS_ff)"; else libs="$(FLAT_LIBS_ss)"; fi; \
	  echo "flat timing, $$mode mode at $$corner, log $$log"; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner LIB_FILES="$$libs" ADDITIONAL_LIBS="$(SRAM_LIBS)" \
	  ARRAY_NETLIST=$(FLAT_ARRAY_NETLIST) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  ARRAY_SPEF=$(FLAT_ARRAY_SPEF) TILE_SPEF=$(FLAT_TILE_SPEF) \
	  ESTIMATED_LEVELS="$(call estimated,fec_tile fec_array)" REPORTS_DIR=$(TARGETS_DIR)/reports \
	    $(call layout,scripts/flat_timing.tcl,$$log) || status=1; \
	  grep -E $(TARGET_LINES) $$log; \
	done; \
	exit $$status

# Targets of the tile, then of the top and the whole array. The top's run
# reads the tile's counts, so a stale copy is removed first.
check-targets:
	mkdir -p $(TARGETS_DIR)/logs
	@rm -f $(TARGETS_DIR)/fec_tile.figures; \
	status=0; \
	LEVEL=fec_tile DATABASE=$(TILE_DATABASE) SPEF_FILE=$(TILE_SPEF) ESTIMATE=$(if $(call estimated,fec_tile),1,0) \
	FIGURES_FILE=$(TARGETS_DIR)/fec_tile.figures ADDITIONAL_LEFS="$(SRAM_LEFS)" ADDITIONAL_LIBS="$(SRAM_LIBS)" \
	  $(call layout,scripts/check_targets.tcl,$(TARGETS_DIR)/logs/check_targets_tile.log) || status=1; \
	grep -E $(TARGET_LINES) $(TARGETS_DIR)/logs/check_targets_tile.log; \
	LEVEL=fec_array DATABASE=$(ARRAY_DATABASE) TILE_FIGURES=$(TARGETS_DIR)/fec_tile.figures ESTIMATE=0 \
	ADDITIONAL_LEFS="$(TARGETS_TILE_LEF)" ADDITIONAL_LIBS= \
	  $(call layout,scripts/check_targets.tcl,$(TARGETS_DIR)/logs/check_targets_array.log) || status=1; \
	grep -E $(TARGET_LINES) $(TARGETS_DIR)/logs/check_targets_array.log; \
	exit $$status
