# ---------------------------------------------------------------------------
# settings.tcl : sizes, layers and grid of the top, by stage
# ---------------------------------------------------------------------------

# ===========================================================================
# Floorplan
# ===========================================================================
set core_margin       10.0  ;# die edge to core, all sides
set spine_width      450.0  ;# from a partition's pin edge to the notch
set channel_limit     40.0  ;# widest plain channel between partitions of one arm
set control_height   210.0  ;# control strip under u_slice0
set pin_raster         3.36 ;# partition pin raster, 7 vertical and 8 horizontal tracks

# placement regions
set spine_band       120.0  ;# depth of each partition's spine registers
set raw_depth         60.0  ;# raw input registers along the notch edges
set raw_length       150.0
set arm_length       250.0  ;# arm sums beside u_slice0 and u_slice2
set output_length    150.0  ;# output register at the long arm's end

# ===========================================================================
# Tracks and routing layers
# ===========================================================================
set lower_layers      {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x      0.48
set track_pitch_y      0.42
set routing_layer_min Metal2
set routing_layer_max TopMetal1

# pins: horizontal layers on the vertical edges, vertical ones on the others
set pin_layers_on_vertical_edges   {Metal3 Metal5}
set pin_layers_on_horizontal_edges {Metal2 Metal4}
set pin_length         1.0
set pin_tracks         2    ;# tracks between neighbouring pins of one layer
set notch_pin_inset    0.5  ;# notch pins keep the layer's spacing to its blockage

# ===========================================================================
# Power grid
# ===========================================================================
set rail_width         0.44 ;# Metal1 rails of the rows
set topmetal2_spacing  5.0  ;# TM2.bR, lines wider than 5 um

# ===========================================================================
# Placement
# ===========================================================================
set placement_density  0.60
set region_adopt_margin 10.0 ;# new cells this close to a region join it

# ===========================================================================
# Clock tree
# ===========================================================================
set clock_buffers         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer     sg13g2_buf_16
set clock_leaf_size        8    ;# the kit's fanout limit
set clock_leaf_diameter   60.0
set clock_buffer_distance 200.0
set clock_max_skew         0.15
set hold_margin            0.05
