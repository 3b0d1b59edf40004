# Estimated parasitics of a placed level

puts "estimate_parasitics: $::env(LEVEL) from $::env(DATABASE)"
if {![file readable $::env(DATABASE)]} {
    puts "FAIL  estimate_parasitics: no file $::env(DATABASE)"
    exit 1
}

# Read the technology, the cells and the database
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(DATABASE)

# Estimate from the placement, and write the netlist that the SPEF names
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
write_verilog $::env(NETLIST_FILE)
puts "estimate_parasitics: wrote $::env(SPEF_FILE) and $::env(NETLIST_FILE)"
