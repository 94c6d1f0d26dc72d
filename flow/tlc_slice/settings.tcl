# -----------------------------------------------------------------------------
# settings.tcl : tlc_slice layout settings by stage
# -----------------------------------------------------------------------------

set block        tlc_slice
set sram_master  RM_IHPSG13_2P_256x32_c2_bm_bist

# ===== Floorplan =====
# Utilization is (cells + macros) / core on the routed layout. The core is
# sized for the synthesized cells with their scan twins in place, grown by
# growth for the clock tree, repair and spares, which came to 15.4% on the
# layout closed at 6.666 ns.
set utilization  0.52
set growth       0.16

# Die margin around the core in um, on the site and row grid
set margin_x     12.00
set margin_y     15.12

# Macro arrangement in um: two columns of two, every macro flipped (MX) so
# that its pins face the pin edge on top. The gap takes nine sites beyond
# 120 um, which the die's 1,610,000 um2 goal leaves, since the reset subtree
# and the restart slot brought the cells to 52.0% of the former core.
set central_gap  124.32
set rear_channel 120.0
set macro_orient MX

# Keep-outs in um: a deep one beside each macro's pin edge, where its pins
# block Metal1 to Metal4, and a thin one along its other edges
set pin_keepout  10.0
set side_keepout 2.0

# Pins on the top edge
set pin_layers   {Metal2 Metal4}
set pin_raster   3.36
set pin_length   1.00

# Routing
set min_layer    Metal1
set max_layer    Metal5
set track_x      0.48
set track_y      0.42

# ===== Power grid =====
set rail_width   0.44
set top_width    4.00
set top_pitch    50.40
set top_offset   12.60
set sram_width   2.00
set sram_pitch   20.00
set sram_offset  5.00

# ===== Scan =====
set scan_chains      5
set scan_max_length  800
# Height in um of the bands of the serpentine along which flops are linked
set scan_band        30.0
# A chain must not end on the first stage of a synchronizer.
set sync_first_stage {*sync*.stage1*}

# ===== Placement =====
set place_density 0.60
# Depth in um of the band past each macro's pin keep-out that holds its read
# capture registers
set capture_band  40.0
# buffer tree of the partition's reset, small for area, and a faster one for
# the clears timed into the macros' pins and the outputs
set tree_fanout      8   ;# the kit's fanout limit
set tree_leaf_cell   sg13g2_buf_1
set tree_upper_cell  sg13g2_buf_4
set tree_early_cells {sg13g2_buf_4 sg13g2_buf_8}

# ===== Spare cells =====
# A group within the radius (um) of every register of the update engines,
# which hold the BIST path too. Inputs are tied low by the group's own tie
# cells; the flop sits on the clock.
set spare_prefix     spare_
#                    area    registers          radius  clock
set spare_areas      {{engine {u_lane*.u_engine.*} 200.0  clk}}
set spare_kinds      {{sg13g2_inv_1 4} {sg13g2_nand2_1 1} {sg13g2_nor2_1 1} {sg13g2_mux2_1 1}
                      {sg13g2_buf_8 1} {sg13g2_dfrbpq_1 1}}
set spare_tie        {sg13g2_tielo L_LO}
set spare_tie_fanout 8

# ===== Clock tree =====
# Skew of the whole tree in ns, which the tree builder would otherwise spend
# on timing
set clock_skew      0.15
set clock_buffers   {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root      sg13g2_buf_16
set clock_leaf_size 8
# Depth in um of the entry buffer below the clk pin
set entry_depth     8.0

# Macro subtree: a root at the macro's clock pins feeds the macro's clock
# gate and one parent buffer, which feeds eight leaves of eight capture
# registers. Skew in ns allowed among the capture registers of one macro.
set macro_root_cell   sg13g2_buf_8
set macro_parent_cell sg13g2_buf_16
set macro_leaf_cell   sg13g2_buf_4
set macro_leaves      8
set macro_skew        0.05

# Hold into IHP's SRAMs needs margin beyond the registers' own.
set hold_margin   0.10
# Rounds of repair on the extracted wires after detailed routing
set routed_repair_rounds 2

# ===== Routing =====
# Share of global-route capacity held back on each layer. Metal2 carries the
# pin access of every cell and Metal3 the most crossings, so those two keep
# the most room for the detailed router.
set route_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
# Worst setup slack in ns at global route below which no detailed route is
# made
set route_setup_floor -0.05
set antenna_cell      sg13g2_antennanp
set antenna_margin    10
# Plain fill alone: the kit's decap cells break rule M1.b.
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
