# Scan shift and reset checks

# The final netlists by default; SCAN_STAGE=3_place takes the placed ones
SCAN_STAGE ?= 6_final
SCAN_TILE_NETLIST ?= $(TILE)/$(SCAN_STAGE).v
SCAN_ARRAY_NETLIST ?= $(ARRAY)/$(SCAN_STAGE).v

# Faults for the failing runs: SCAN_BREAK=swap or tie cuts a chain of the
# simulated copy, RESET_CYCLES=0 never asserts rst_n
SCAN_BREAK ?=
RESET_CYCLES ?= 4

.PHONY: scan-shift scan-shift-tile scan-shift-array reset-xcheck extrinsic-unit

scan-shift: scan-shift-tile scan-shift-array

scan-shift-tile:
	SIMULATOR='$(simulate_four_state)' SCAN_TILE_NETLIST=$(SCAN_TILE_NETLIST) \
	  scripts/run_scan_shift.sh $(if $(SCAN_BREAK),--break $(SCAN_BREAK)) tile

scan-shift-array:
	SIMULATOR='$(simulate_four_state)' SCAN_TILE_NETLIST=$(SCAN_TILE_NETLIST) \
	  SCAN_ARRAY_NETLIST=$(SCAN_ARRAY_NETLIST) scripts/run_scan_shift.sh $(if $(SCAN_BREAK),--break $(SCAN_BREAK)) array

reset-xcheck:
	SIMULATOR='$(simulate_four_state)' scripts/run_reset_xcheck.sh --reset-cycles $(RESET_CYCLES)

# The extrinsic unit alone against the model, on the patched copy of 1.1 by
# default. EXTRINSIC_RTL names another RTL folder, such as 1.0's rtl.
EXTRINSIC_RTL ?= $(ECO_SOURCES)/rtl
EXTRINSIC_BENCH ?= $(ECO_SOURCES)/tb

extrinsic-unit:
	SIMULATOR='$(simulate_four_state)' scripts/run_extrinsic_unit.sh --rtl $(EXTRINSIC_RTL) --bench $(EXTRINSIC_BENCH)
