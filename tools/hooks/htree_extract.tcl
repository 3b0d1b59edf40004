# H-tree extraction

# Extract the tree's routed nets while every other net is still unrouted.
# The extraction counts each unrouted net as a fault of the layout and keeps
# nothing unless it is told to go on.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
