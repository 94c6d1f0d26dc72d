# ---------------------------------------------------------------------------
# settings.tcl : sizes, layers and grid of the top, by stage
# ---------------------------------------------------------------------------

# ===========================================================================
# Floorplan
# ===========================================================================
set core_margin       10.0  ;# die edge to core, all sides
set spine_width      600.0  ;# from a partition's pin edge to the notch
set channel_limit     40.0  ;# widest plain channel between partitions of one arm
set control_height   210.0  ;# control strip under u_slice0
set pin_raster         3.36 ;# partition pin raster, 7 vertical and 8 horizontal tracks

# placement regions
set spine_band       120.0  ;# depth of each partition's spine registers
set raw_depth         80.0  ;# raw input registers along the notch edges
set raw_length       150.0
set arm_length       250.0  ;# arm sums beside u_slice0 and u_slice2
set output_length    150.0  ;# output register at the long arm's end
set region_fill        0.60 ;# share of a region that gates may fill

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
set notch_halo         2.0  ;# cells keep this distance to the notch

# ===========================================================================
# Power grid
# ===========================================================================
set rail_width         0.44 ;# Metal1 rails of the rows
set topmetal2_spacing  5.0  ;# TM2.bR, lines wider than 5 um

# ===========================================================================
# Scan
# ===========================================================================
set scan_core_chains {20 21 22 23 24 25 26 27}  ;# clk flops of the top
set scan_port_chains {28}                       ;# cfg_clk flops
set scan_max_length  800
set scan_band        30.0  ;# serpentine band height along a chain
# Synchronizers and the reset registers of the partitions and of the output
# registers stay out of the chains.
set scan_kept        {*sync.stage* u_spine*.slice_rst_n* u_sample_out.local_rst_n*}
set sync_first_stage {*sync.stage1*}

# ===========================================================================
# Placement
# ===========================================================================
set placement_density  0.60
# Extracted slews came out 1.34 times the global route's estimate on the
# median pin and 1.64 times at the 90th percentile, so repair before routing
# keeps 40% of the transition limit in hand.
set placed_electrical_margin 40
set region_adopt_margin 10.0 ;# new cells this close to a region join it
set stray_limit        50.0 ;# a buffer farther from its pins goes back

# buffer trees of the widest nets, the core reset among them
set tree_threshold     64   ;# sinks beyond which a net gets its own tree
set tree_fanout         8   ;# the kit's fanout limit
set tree_leaf_cell     sg13g2_buf_4
set tree_upper_cell    sg13g2_buf_16

# ===========================================================================
# Spare cells and revision sources
# ===========================================================================
# Every register of the top has a spare group within its area's radius (um).
# The control corner's groups stand closer, and the seed registers get
# groups of inverters alone besides, so that a reset-value change as wide as
# release 1.2's (162 registers, 324 inverters) finds two free inverters
# within the ECO's reach of every register.
set spare_prefix     spare_
set spare_kinds      {{sg13g2_inv_1 8} {sg13g2_nand2_1 2} {sg13g2_nor2_1 2} {sg13g2_mux2_1 1}
                      {sg13g2_buf_8 1} {sg13g2_dfrbpq_1 1}}
set spare_tie        {sg13g2_tielo L_LO}
set spare_tie_fanout 8
#                    area    registers                                                  radius  clock    kinds
set spare_areas      {{corner {u_reg_file.* u_code_gen*.* u_frame.* u_bist.* u_reset.*}      50.0  clk}
                      {seeds  {u_reg_file.g_seed*}                                           60.0  clk     {{sg13g2_inv_1 8}}}
                      {path   {u_junction.* u_spine*.* u_arm_*.* u_sample_in.* u_sample_out.*} 100.0  clk}
                      {port   {u_reg_port.*}                                                  100.0  cfg_clk}}

# tie cells of the revision byte, both values of every bit
set revision_sources u_reg_file.u_revision.*

# ===========================================================================
# Clock tree
# ===========================================================================
set clock_buffers         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer     sg13g2_buf_16
set clock_leaf_size        8    ;# the kit's fanout limit
set clock_leaf_diameter   60.0
set clock_repeater_pitch  800.0  ;# um, largest distance between trunk buffers
set clock_tap_offset       60.0  ;# um, taps in front of the partitions' clk pins
set clock_pad_buffer      sg13g2_buf_8
set clock_pad_delay        0.10  ;# ns, one pad buffer at the slow corner
# The output region's registers drive the cleaned-sample ports, whose hold is
# read against the mean arrival over every register with the whole insertion
# delay derated, so they are clocked later; those ports keep over 2 ns of
# setup.
set clock_group_offsets    {output 0.10}
set clock_max_skew         0.15
set hold_margin            0.05
# Setup margin after the tree, for what routing and the slow corner's
# maximum RC add
set setup_margin           0.30

# ===========================================================================
# Routing
# ===========================================================================
# Share of global-route capacity held back on each layer. Metal2 carries the
# cells' pin access and Metal3 the most crossings.
# The clock's trunk, which reaches no register, runs on Metal5 across and
# Metal4 or TopMetal1 along the arms.
set clock_trunk_layers       Metal4-TopMetal1
set clock_trunk_width        {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1}
set clock_trunk_spacing      {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1}
set route_adjustments        {Metal2 0.50 Metal3 0.30 Metal4 0.10 Metal5 0.10 TopMetal1 0.10}
set detail_layer_min         Metal1
set antenna_cell             sg13g2_antennanp
set antenna_margin           10   ;# percent below the antenna ratios
set antenna_rounds           4    ;# the last adds diodes at the pins left
set routed_repair_rounds     6
set routed_setup_margin      0.45 ;# ns, for the slow corner's maximum RC
set routed_hold_margin       0.10 ;# ns, for sign-off's extraction at fast
set routed_electrical_margin 30   ;# percent of the slew and capacitance limits
# Plain fill alone: the kit's decap cells break rule M1.b.
set fill_cells               {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ===========================================================================
# Metal-only ECO by spare cells
# ===========================================================================
set eco_spare_inverter       sg13g2_inv_1
set eco_spare_reach        100.0 ;# um, farthest spare that a changed register may take

# ===========================================================================
# ECO on the routed database
# ===========================================================================
# Weak drivers with slow edges on paths within this slack are upsized.
set eco_slack_limit          0.50 ;# ns, on the flow's extraction
# A drive-1 buffer at the start of the 2.9 mm path from u_spine3 to the long
# arm's sum read 0.35 ns at sign-off and cost that path its slack; the
# flow's extraction reads such edges about 1.3 times faster.
set eco_slew_limit           0.25 ;# ns, output slew of a driver to upsize
set eco_path_count           400
set eco_transition_share     0.60 ;# of the data transition limit, on the flow's extraction
set eco_rounds               3    ;# extraction, passes and incremental route
set joint_rounds             3    ;# read-back checks, each rerouting the nets it names
set eco_cluster_radius     300.0  ;# um, loads within it share a repeater
set eco_upsize               {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4}
