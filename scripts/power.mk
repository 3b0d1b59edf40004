# Idle standard-cell power against full load

POWER ?= build/idle_power
IDLE_LIMIT ?= 0.15

# Routed netlists with extracted parasitics by default. POWER_PARASITICS=placement
# takes the placed netlists and the placer's wire estimates instead.
POWER_PARASITICS ?= extracted
POWER_TILE_SPEF ?= $(TILE)/6_final.spef
POWER_ARRAY_SPEF ?= $(ARRAY)/6_final.spef
POWER_TILE_DATABASE ?= $(TILE)/3_place.odb
POWER_ARRAY_DATABASE ?= $(ARRAY)/3_place.odb
POWER_TILE_VIEW ?= $(TILE)/views/fec_tile_ss.lib
POWER_TILE_LEF ?= $(TILE)/views/fec_tile.lef
POWER_BENCH ?= tb
ifeq ($(POWER_PARASITICS),placement)
POWER_TILE_NETLIST ?= $(TILE)/3_place.v
POWER_ARRAY_NETLIST ?= $(ARRAY)/3_place.v
POWER_INPUTS = $(POWER_TILE_DATABASE) $(POWER_ARRAY_DATABASE) $(POWER_TILE_LEF) $(POWER_TILE_VIEW)
else
POWER_TILE_NETLIST ?= $(TILE)/6_final.v
POWER_ARRAY_NETLIST ?= $(ARRAY)/6_final.v
POWER_INPUTS = $(POWER_TILE_SPEF) $(POWER_ARRAY_SPEF) $(POWER_TILE_VIEW)
endif

# Windows of the workload run in clock cycles from the start: Viterbi decoding,
# turbo decoding of the first pair, and the idle stretch up to the run's end
POWER_PERIOD_PS := 1111
VITERBI_WINDOW ?= 4000
TURBO_WINDOW ?= 17000
IDLE_WINDOW ?= 33300
LOAD_CYCLES ?= 400

# Start 100 ps after a falling edge, clear of the rising edge the window counts from
window_start = $(shell echo $$(( $(1) * $(POWER_PERIOD_PS) + 100 )))

# Simulate the workload and write the activity of one window: $(call power_window,NAME,CYCLE,CYCLES)
power_window = echo "simulating the workload for the $(1) window from cycle $(2)" && \
	$(call simulate_activity,$(POWER)/sources.f,fec_idle_power_tb,\
	+test=workload +power_window=$(1) +power_from_ps=$(call window_start,$(2)) +power_cycles=$(3),\
	$(POWER)/$(1).saif,fec_idle_power_tb.bench.dut,$(call window_start,$(2)),$(POWER)/logs/$(1).log) \
	&& grep -E "^(POWER|BENCH)" $(POWER)/logs/$(1).log \
	|| (grep -E "POWER|MISMATCH|^(ERROR|FATAL)" $(POWER)/logs/$(1).log | head -n 10; echo "FAIL  $(1) window, see $(POWER)/logs/$(1).log"; exit 1)

TILE_SCOPES := $(foreach index,0 1 2 3,fec_idle_power_tb/bench/dut/u_tile$(index))

# Split the leakage of a measurement by threshold voltage, cell class and the
# tile's units, and leave its exit status in the shell variable split
POWER_TILE_RTL ?= rtl/fec_tile.sv
POWER_SWAPS ?=
split_leakage = $(PYTHON) scripts/leakage_split.py --power $(POWER) --tile-rtl $(POWER_TILE_RTL) \
	$(if $(POWER_SWAPS),--swaps $(POWER_SWAPS)) --out $(POWER)/leakage_split.rpt; split=$$?

.PHONY: idle-power leakage-split

idle-power:
	BENCH_DIR=$(POWER_BENCH) scripts/idle_power.sh prepare $(POWER) $(POWER_TILE_NETLIST) $(POWER_ARRAY_NETLIST) $(POWER_INPUTS)
	rm -f $(POWER)/*.saif $(POWER)/*.figures $(POWER)/idle_power.rpt $(POWER)/leakage_split.rpt \
	  $(POWER)/reports/*.instances.rpt $(POWER)/reports/*.cells.txt
	@$(call power_window,viterbi,$(VITERBI_WINDOW),$(LOAD_CYCLES))
	@$(call power_window,turbo,$(TURBO_WINDOW),$(LOAD_CYCLES))
	@$(call power_window,idle,$(IDLE_WINDOW),0)
	@grep -q "^BENCH PASS" $(POWER)/logs/idle.log || (echo "FAIL  the testbench did not pass on the netlists"; exit 1)
	@echo "measuring the tiles"
	@LEVEL=fec_tile SCOPES="$(TILE_SCOPES)" POWER_DIR=$(POWER) POWER_PARASITICS=$(POWER_PARASITICS) \
	  NETLIST=$(POWER_TILE_NETLIST) SPEF=$(POWER_TILE_SPEF) DATABASE=$(POWER_TILE_DATABASE) \
	  SDC_FILE=constraints/fec_tile.func.sdc ADDITIONAL_LIBS="$(SRAM_LIBS)" ADDITIONAL_LEFS="$(SRAM_LEFS)" \
	  $(call layout,scripts/idle_power.tcl,$(POWER)/logs/power_fec_tile.log); \
	  status=$$?; grep -E "^(ESTIMATE|FAIL|  |[a-z]+ window)" $(POWER)/logs/power_fec_tile.log; exit $$status
	@echo "measuring the top"
	@LEVEL=fec_array SCOPES=fec_idle_power_tb/bench/dut POWER_DIR=$(POWER) POWER_PARASITICS=$(POWER_PARASITICS) \
	  NETLIST=$(POWER_ARRAY_NETLIST) SPEF=$(POWER_ARRAY_SPEF) DATABASE=$(POWER_ARRAY_DATABASE) \
	  SDC_FILE=constraints/fec_array.func.sdc ADDITIONAL_LIBS=$(POWER_TILE_VIEW) \
	  ADDITIONAL_LEFS=$(POWER_TILE_LEF) \
	  $(call layout,scripts/idle_power.tcl,$(POWER)/logs/power_fec_array.log); \
	  status=$$?; grep -E "^(ESTIMATE|FAIL|  |[a-z]+ window)" $(POWER)/logs/power_fec_array.log; exit $$status
	@scripts/idle_power.sh report $(POWER) $(IDLE_LIMIT) $(POWER_PARASITICS) > $(POWER)/idle_power.rpt; \
	  status=$$?; cat $(POWER)/idle_power.rpt; \
	  echo "splitting the leakage"; $(split_leakage); \
	  [ $$status -eq 0 ] && [ $$split -eq 0 ]

# Split the leakage of a finished measurement again: make leakage-split POWER=DIR
leakage-split:
	@$(split_leakage); exit $$split
