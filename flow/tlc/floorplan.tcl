# ---------------------------------------------------------------------------
# floorplan.tcl : L-shaped top, partitions, notch, pins and regions
# ---------------------------------------------------------------------------
set stage_input ""
source [file join [file dirname [info script]] setup.tcl]
if {$constraint_warnings} {
    stop_flow "$constraint_warnings constraint(s) matched nothing"
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# ===========================================================================
# Partition outline and supply pins
# ===========================================================================
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend partitions [$inst getName] }
}
set partitions [lsort $partitions]
if {$partitions ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
    stop_flow "expected u_slice0 to u_slice3 as blocks, found {$partitions}"
}
set master [[$block findInst u_slice0] getMaster]
set partition_width  [um [$master getWidth]]
set partition_height [um [$master getHeight]]

# A signal pin of the partition as reference for track alignment, and the
# period of its TopMetal1 supply straps.
set reference_pin ""
set supply_centres {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set centre_x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
            set centre_y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
            if {[$mterm getSigType] eq "POWER" && [[$shape getTechLayer] getName] eq "TopMetal1"} {
                lappend supply_centres $centre_x
            } elseif {[$mterm getSigType] eq "SIGNAL" && $reference_pin eq ""} {
                set reference_pin [list [$mterm getName] $centre_x $centre_y]
            }
        }
    }
}
set supply_centres [lsort -real $supply_centres]
if {[llength $supply_centres] < 2} {
    stop_flow "tlc_slice has fewer than two TopMetal1 power straps"
}
set supply_period [expr {[lindex $supply_centres 1] - [lindex $supply_centres 0]}]

# The turned partitions share the top's TopMetal2 straps, so they stand one
# whole number of supply periods apart; the remainder is the channel.
set channel [expr {ceil($partition_width / $supply_period - 1e-9) * $supply_period - $partition_width}]
set channel [expr {round($channel * 1000) / 1000.0}]
if {$channel > $channel_limit} {
    stop_flow [format "channel of %.2f um for a supply period of %.2f um exceeds %.1f um" \
        $channel $supply_period $channel_limit]
}

# ===========================================================================
# Partition positions
# ===========================================================================
# Short arm along the left edge, pins facing right; long arm along the
# bottom, pins facing up.
# The core starts on the first whole site and row inside the margin.
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite CoreSite]] ne "NULL" && $found ne ""} { set site $found }
}
set site_width  [um [$site getWidth]]
set site_height [um [$site getHeight]]
set core_x [expr {ceil($core_margin / $site_width - 1e-9) * $site_width}]
set core_y [expr {ceil($core_margin / $site_height - 1e-9) * $site_height}]

set short_arm_x $core_x
set long_arm_y  $core_y
set notch_x     [expr {$short_arm_x + $partition_height + $spine_width}]
set notch_y     [expr {$long_arm_y + $partition_height + $spine_width}]

set plan [dict create \
    u_slice0 [list R270 $short_arm_x [expr {$core_y + $control_height}]] \
    u_slice1 [list R270 $short_arm_x [expr {$core_y + $control_height + $partition_width + $channel}]] \
    u_slice2 [list R0   $notch_x $long_arm_y] \
    u_slice3 [list R0   [expr {$notch_x + $partition_width + $channel}] $long_arm_y]]

# Moves a position up and right until the reference pin sits on the
# vertical and the horizontal track grid.
proc on_tracks {orient x y} {
    global reference_pin partition_width track_pitch_x track_pitch_y
    lassign $reference_pin name pin_x pin_y
    if {$orient eq "R0"} {
        set centre_x [expr {$x + $pin_x}]
        set centre_y [expr {$y + $pin_y}]
    } else {
        set centre_x [expr {$x + $pin_y}]
        set centre_y [expr {$y + $partition_width - $pin_x}]
    }
    set shift_x [expr {ceil($centre_x / $track_pitch_x - 1e-6) * $track_pitch_x - $centre_x}]
    set shift_y [expr {ceil($centre_y / $track_pitch_y - 1e-6) * $track_pitch_y - $centre_y}]
    list [expr {round(($x + $shift_x) * 1000) / 1000.0}] [expr {round(($y + $shift_y) * 1000) / 1000.0}]
}

# u_slice1 keeps its distance to u_slice0 exactly, so both stay in step
# with the supply straps.
set placed {}
foreach name {u_slice0 u_slice2 u_slice3} {
    lassign [dict get $plan $name] orient x y
    dict set placed $name [list $orient {*}[on_tracks $orient $x $y]]
}
lassign [dict get $placed u_slice0] orient x y
dict set placed u_slice1 [list R270 $x [expr {round(($y + $partition_width + $channel) * 1000) / 1000.0}]]
lassign [dict get $placed u_slice1] orient x y
lassign [on_tracks R270 $x $y] snapped_x snapped_y
if {abs($snapped_x - $x) > 0.001 || abs($snapped_y - $y) > 0.001} {
    stop_flow "u_slice1 pins fall off the tracks at a channel of $channel um"
}

# ===========================================================================
# Die, core and rows
# ===========================================================================
# whole sites and rows up to the far partitions, the same margin beyond
set right [expr {[lindex [dict get $placed u_slice3] 1] + $partition_width}]
set top   [expr {[lindex [dict get $placed u_slice1] 2] + $partition_width}]
set core_width  [expr {ceil(($right - $core_x) / $site_width  - 1e-9) * $site_width}]
set core_height [expr {ceil(($top   - $core_y) / $site_height - 1e-9) * $site_height}]
set die_width   [expr {round((2 * $core_x + $core_width)  * 1000) / 1000.0}]
set die_height  [expr {round((2 * $core_y + $core_height) * 1000) / 1000.0}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

foreach layer $lower_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $routing_layer_min-$routing_layer_max

foreach name [dict keys $placed] {
    lassign [dict get $placed $name] orient x y
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}
require_legal_blocks

# one row of space above and beside the partitions, where no strap reaches
cut_rows -halo_width_x $site_height -halo_width_y $site_height

# ===========================================================================
# Receive front end in the inner corner
# ===========================================================================
# Rows, cells and wires of every layer stay out of the notch.
set notch [list $notch_x $notch_y $die_width $die_height]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMax]] <= $notch_y || [um [$box xMax]] <= $notch_x} continue
    set site [$row getSite]
    set sites [expr {int(([dbu $notch_x] - [$box xMin]) / [$site getWidth])}]
    set keep [list [$row getName] $site [$box xMin] [$box yMin] [$row getOrient] [$row getDirection] $sites [$row getSpacing]]
    odb::dbRow_destroy $row
    if {[lindex $keep 6] > 0} {
        odb::dbRow_create $block {*}$keep
    }
}
# Cells keep a small halo from the notch, whose obstruction covers the cut
# layers too, so that vias on their pins keep their spacing to it.
create_blockage -region [list [expr {$notch_x - $notch_halo}] [expr {$notch_y - $notch_halo}] $die_width $die_height]
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    odb::dbObstruction_create $block $layer {*}[lmap value $notch { dbu $value }]
}

# The plain channels between partitions of one arm carry only wires.
foreach {lower upper} {u_slice0 u_slice1 u_slice2 u_slice3} {
    set low  [[$block findInst $lower] getBBox]
    set high [[$block findInst $upper] getBBox]
    if {[$high yMin] > [$low yMax]} {
        set channel_box [list [$low xMin] [$low yMax] [$low xMax] [$high yMin]]
    } else {
        set channel_box [list [$low xMax] [$low yMin] [$high xMin] [$low yMax]]
    }
    set blockage [odb::dbBlockage_create $block {*}$channel_box]
    $blockage setSoft
}

# ===========================================================================
# Pins
# ===========================================================================
# Places a list of ports along one edge: side is left, right, notch_left
# (vertical notch edge) or notch_bottom (horizontal notch edge); start is the
# first coordinate along the edge and step the direction.
proc place_port_row {ports side start step} {
    global die_width notch_x notch_y pin_length pin_tracks notch_pin_inset
    global pin_layers_on_vertical_edges pin_layers_on_horizontal_edges
    global track_pitch_x track_pitch_y
    set vertical_edge [expr {$side in {left right notch_left}}]
    if {$vertical_edge} {
        set layers $pin_layers_on_vertical_edges
        set pitch  [expr {$pin_tracks * $track_pitch_y}]
    } else {
        set layers $pin_layers_on_horizontal_edges
        set pitch  [expr {$pin_tracks * $track_pitch_x}]
    }
    set spot [expr {round($start / $pitch) * $pitch}]
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch -- $side {
            left         { set location [list [expr {$pin_length / 2}] $spot] }
            right        { set location [list [expr {$die_width - $pin_length / 2}] $spot] }
            notch_left   { set location [list [expr {$notch_x - $notch_pin_inset - $pin_length / 2}] $spot] }
            notch_bottom { set location [list $spot [expr {$notch_y - $notch_pin_inset - $pin_length / 2}]] }
        }
        if {$vertical_edge} {
            set size [list $pin_length 0.2]
        } else {
            set size [list 0.2 $pin_length]
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        incr index
        # two layers share one spot, then the row moves on
        if {$index % [llength $layers] == 0} {
            set spot [expr {$spot + $step * $pitch}]
        }
    }
}

proc bus_bits {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# raw samples: receivers 0 to 3 on the vertical notch edge, 4 to 7 on the
# horizontal one, each receiver's I and Q bits together
set raw_vertical {raw_valid}
set raw_horizontal {}
for {set receiver 0} {$receiver < 8} {incr receiver} {
    set first [expr {12 * $receiver}]
    set bits [concat [bus_bits raw_i $first [expr {$first + 11}]] [bus_bits raw_q $first [expr {$first + 11}]]]
    if {$receiver < 4} {
        lappend raw_vertical {*}$bits
    } else {
        lappend raw_horizontal {*}$bits
    }
}
set corner_clearance 10.0
place_port_row $raw_vertical   notch_left   [expr {$notch_y + $corner_clearance}] 1
place_port_row $raw_horizontal notch_bottom [expr {$notch_x + $corner_clearance}] 1

# cleaned samples at the right end of the long arm, beside the spine
set clean_ports [list clean_valid]
for {set receiver 0} {$receiver < 8} {incr receiver} {
    set first [expr {12 * $receiver}]
    lappend clean_ports {*}[bus_bits clean_i $first [expr {$first + 11}]] {*}[bus_bits clean_q $first [expr {$first + 11}]]
}
set spine_top [um [[[$block findInst u_slice3] getBBox] yMax]]
place_port_row $clean_ports right [expr {$spine_top + $corner_clearance}] 1

# control, frame, register port and test pins on the left edge beside the
# control corner
set control_ports {clk rst_n cfg_clk cfg_rst_n frame_start}
lappend control_ports {*}[bus_bits frame_profile 0 3]
lappend control_ports reg_req reg_write reg_ack
lappend control_ports {*}[bus_bits reg_addr 0 11] {*}[bus_bits reg_wdata 0 31] {*}[bus_bits reg_rdata 0 31]
lappend control_ports test_mode scan_en
set scan_width [llength [get_ports scan_in*]]
lappend control_ports {*}[bus_bits scan_in 0 [expr {$scan_width - 1}]] {*}[bus_bits scan_out 0 [expr {$scan_width - 1}]]
place_port_row $control_ports left [expr {$core_y + $corner_clearance}] 1

# every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    stop_flow "[llength $unplaced] port(s) without a pin, first [lindex $unplaced 0]"
}

# ===========================================================================
# Placement regions
# ===========================================================================
# Boxes are derived from the partitions' pin edges; the first pattern that
# matches an instance decides its region.
set slice_box {}
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
    set box [[$block findInst $name] getBBox]
    dict set slice_box $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lassign [dict get $slice_box u_slice0] s0_left s0_bottom s0_right s0_top
lassign [dict get $slice_box u_slice1] s1_left s1_bottom s1_right s1_top
lassign [dict get $slice_box u_slice2] s2_left s2_bottom s2_right s2_top
lassign [dict get $slice_box u_slice3] s3_left s3_bottom s3_right s3_top
set band_x [expr {$s0_right + $spine_band}]
set band_y [expr {$s2_top + $spine_band}]

set regions [list \
    raw_inputs {u_sample_in*}  [list [list [expr {$notch_x - $raw_depth}] $notch_y $notch_x [expr {$notch_y + $raw_length}]] \
                                     [list $notch_x [expr {$notch_y - $raw_depth}] [expr {$notch_x + $raw_length}] $notch_y]] \
    spine0     {u_spine0*}     [list [list $s0_right $s0_bottom $band_x $s0_top]] \
    spine1     {u_spine1*}     [list [list $s1_right $s1_bottom [expr {$s1_right + $spine_band}] $s1_top]] \
    spine2     {u_spine2*}     [list [list $s2_left $s2_top $s2_right $band_y]] \
    spine3     {u_spine3*}     [list [list $s3_left $s3_top $s3_right [expr {$s3_top + $spine_band}]]] \
    arm_short  {u_arm_short*}  [list [list $band_x $notch_y [expr {$notch_x - $raw_depth}] [expr {$notch_y + $arm_length}]]] \
    arm_long   {u_arm_long*}   [list [list $notch_x $band_y [expr {$notch_x + $arm_length}] [expr {$notch_y - $raw_depth}]]] \
    junction   {u_junction*}   [list [list $band_x $band_y $notch_x $notch_y]] \
    output     {u_sample_out*} [list [list [expr {$s3_right - $output_length}] $band_y $s3_right $notch_y]] \
    control    {u_reset* u_reg_port* u_reg_file* u_frame* u_code_gen* u_bist*} \
                               [list [list $s0_left $core_y $notch_x $s0_bottom] \
                                     [list $band_x $s0_bottom $notch_x $band_y]]]

set members {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    foreach {region patterns boxes} $regions {
        if {[lsearch -exact [lmap pattern $patterns { string match $pattern $name }] 1] >= 0} {
            dict lappend members $region $inst
            break
        }
    }
}
foreach {region patterns boxes} $regions {
    if {![dict exists $members $region]} {
        stop_flow "region $region: no instance matches {$patterns}"
    }
    set fence [odb::dbRegion_create $block $region]
    $fence setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $fence {*}[lmap value $box { dbu $value }]
    }
    set group [odb::dbGroup_create $fence $region]
    foreach inst [dict get $members $region] { $group addInst $inst }
}

foreach region [$block getRegions] {
    puts [format "region %-10s %5d cells" [$region getName] [llength [[lindex [$region getGroups] 0] getInsts]]]
}

puts [format "die %.2f x %.2f um, notch from (%.2f, %.2f), channel %.2f um" \
    $die_width $die_height $notch_x $notch_y $channel]
foreach name [dict keys $placed] {
    puts "$name [dict get $placed $name]"
}
save_stage 1_floorplan
