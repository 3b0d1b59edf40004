# Metal-only fix of release 1.4

# The edit, and the sum of the routed 1.3 top that it starts from
FIX_EDIT := eco/poly1-zero.fix
FIX_START_SUM := eco/fec_array-1.3.sum

# New wires on M1 to M3 only. The nets that the fix extends keep their
# wires on every layer; blockages with holes of this margin (um) around
# those wires keep the router under M3 while it loads them.
FIX_ROUTE_LAYERS := M1-M3
FIX_CHANGED_LAYERS := M1 V1 M2 V2 M3
FIX_HOLE_MARGIN := 0.2

# Nets within these margins (ps) of the worst setup and hold slack are
# kept out of the fix, as in the spare stage
FIX_SETUP_MARGIN := 10
FIX_HOLD_MARGIN := 10

# New wires keep this far (um) from the clock, port and near-critical
# nets' wires within the window (um) around the fix's pins, and farther
# from the last clock nets of the registers nearest the mean arrival
FIX_WINDOW := 20
FIX_KEEPOUT := 0.3
FIX_REFERENCE_COUNT := 20
FIX_REFERENCE_KEEPOUT := 2.0
