# Tile libraries and design

# Read the technology, the cells and the SRAMs
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
set_thread_count $::env(THREADS)

# Read the netlist, or the database of the stage before
if {[info exists stage_input]} {
    read_db $stage_input
    set_routing_layers -signal M2-M5 -clock M2-M5
} else {
    read_verilog $::env(RESULTS_DIR)/1_synth.v
    link_design fec_tile
}

# Read the functional constraints and the wire values
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
