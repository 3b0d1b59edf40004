# Spare cells of release 1.3

# Spare clusters, in groups that each share a tie cell: a spare flop and a
# clock gate with their clock pins tied, then the gates that fixes use most
SPARE_FLOP := flop:SDFHx1_ASAP7_75t_R
SPARE_GATE := icg:ICGx1_ASAP7_75t_R
SPARE_GROUPS := $(SPARE_FLOP) | $(SPARE_GATE) | xor:XOR2x1_ASAP7_75t_R xnor:XNOR2x1_ASAP7_75t_R | \
	aoi:AOI22x1_ASAP7_75t_R oai:OAI22x1_ASAP7_75t_R | nand:NAND2x1_ASAP7_75t_R nor:NOR2x1_ASAP7_75t_R | \
	buf:BUFx2_ASAP7_75t_R inva:INVx2_ASAP7_75t_R invb:INVx2_ASAP7_75t_R
SPARE_TIE := TIELOx1_ASAP7_75t_R
SPARE_FLOPS := tied

# Cluster centres in um: an 8 x 7 grid over the tile's core, and at the top
# six places along each band and the channel with the spine's own column
TILE_SPARE_X := 9.781 28.263 46.745 65.226 83.708 102.190 120.671 139.153
TILE_SPARE_Y := 8.601 24.724 40.847 56.970 73.093 89.216 105.339
ARRAY_SPARE_X := 25.8 77.4 129.0 154.935 180.9 232.5 284.1
ARRAY_SPARE_Y := 5.4 36.3 93.3 130.668 162.9 219.9 254.586

# Nets within these margins (ps) of the worst setup and hold slack at SS
# and FF, the clock nets and the nets at the ports are kept clear on M1 to
# M5, and the last clock nets of the registers nearest the mean arrival,
# which the port budgets count from, by far more
SPARE_SETUP_MARGIN := 10
SPARE_HOLD_MARGIN := 10
SPARE_KEEPOUT := 0.3
SPARE_KEEPOUT_LAYERS := M1 M2 M3 M4 M5
SPARE_REFERENCE_COUNT := 20
SPARE_REFERENCE_KEEPOUT := 2.0

# Tie nets stay on M1 and M2, under every clock wire's layers
SPARE_ROUTE_LAYERS := M1-M2

