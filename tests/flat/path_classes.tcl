# -----------------------------------------------------------------------------
# path_classes.tcl : failing setup paths by start and end unit
# -----------------------------------------------------------------------------

proc paths_fail {message} {
    puts "PATHS FAIL: $message"
    exit 1
}

# Settings
set level [expr {[info exists ::env(FLAT_LEVEL)] ? $::env(FLAT_LEVEL) : "flat"}]
set needed [dict create flat {TOP_DIR SLICE_DIR} slice SLICE_DIR top {TOP_DIR VIEWS_DIR}]
if {![dict exists $needed $level]} { paths_fail "unknown level $level" }
foreach key [list MODE CORNER SDC REPORT {*}[dict get $needed $level]] {
    if {![info exists ::env(FLAT_$key)] || $::env(FLAT_$key) eq ""} { paths_fail "missing FLAT_$key" }
}
lassign [lmap key {MODE CORNER SDC REPORT TOP_DIR SLICE_DIR VIEWS_DIR} {
    expr {[info exists ::env(FLAT_$key)] ? $::env(FLAT_$key) : ""}}] mode corner sdc report top slice views
if {$corner ni {slow fast}} { paths_fail "unknown corner $corner" }
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_256x32_c2_bm_bist

# Inputs of the level
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib]
set top_spef   $top/parasitics/$cell_corner.spef
set slice_spef $slice/parasitics/$cell_corner.spef
switch -- $level {
    flat  { set netlists [list $slice/layout/final.v $top/layout/final.v] ; set spefs [list $top_spef $slice_spef] }
    slice { set netlists [list $slice/layout/final.v] ; set spefs [list $slice_spef] }
    top   { set netlists [list $top/layout/final.v] ; set spefs [list $top_spef]
            lappend libraries $views/tlc_slice_$corner.lib }
}
foreach input [list {*}$libraries {*}$netlists {*}$spefs $sdc] {
    if {![file exists $input]} { paths_fail "missing $input" }
}

foreach library $libraries { read_liberty $library }
foreach netlist $netlists { read_verilog $netlist }
link_design [expr {$level eq "slice" ? "tlc_slice" : "tlc"}]
read_spef [lindex $spefs 0]
if {$level eq "flat"} {
    foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
        read_spef -path $instance $slice_spef
    }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Unit of a start or end pin: the instance path down to the unit, a macro
# (or partition view) itself, or a port's bus
proc unit_of {pin} {
    if {[$pin is_top_level_port]} { return "port [regsub {\[\d+\]$} [get_full_name $pin] {}]" }
    set name [get_full_name [$pin instance]]
    if {![string match sg13g2_* [get_name [[$pin instance] liberty_cell]]]} { return $name }
    regexp {^(?:(.*)/)?([^/.]*)} $name -> parent unit
    return [string trimleft $parent/$unit /]
}

# Delay split of one path from its full report with input pins. A pin line
# on another instance than the line before is a wire, the first cell arc is
# the clock-to-output, and the parts must add up to the report's times.
proc split_path {end} {
    sta::redirect_string_begin
    sta::report_path_end $end
    set text [sta::redirect_string_end]
    set parts [dict create launch_edge 0 launch 0 capture_edge 0 capture 0 input 0 output 0 clock_out 0 \
        logic 0 logic_cells 0 buffer 0 buffer_cells 0 wire 0 uncertainty 0 crpr 0 setup 0]
    set side launch
    set index 0
    set previous ""
    set n {(-?\d+\.\d+) +}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^(Startpoint:|Endpoint:|Path Group:|Path Type:|Delay +Time|-+$|\()} $line]} {
            continue
        } elseif {[regexp "^(?:$n)?${n}\[v^\] +(\\S+) +\\((\\S+)\\)$" $line -> delay - pin type]} {
            if {$side eq "capture"} continue
            set instance [expr {$type in {in out} ? $pin : [file dirname $pin]}]
            if {$index == 0 || ($index == 1 && $instance eq $previous)} {
                set kind clock_out
            } elseif {$instance ne $previous} {
                set kind wire
            } else {
                set cell [lindex [get_lib_cells -quiet */$type] 0]
                set kind [expr {$cell ne "" && [$cell is_buffer] ? "buffer" : "logic"}]
                dict incr parts ${kind}_cells
            }
            dict set parts $kind [expr {[dict get $parts $kind] + $delay}]
            set previous $instance
            incr index
        } elseif {[regexp "^${n}data (arrival|required) time$" $line -> time key]
                  || [regexp "^${n}(slack) \\((VIOLATED|MET)\\)$" $line -> time key]} {
            if {![dict exists $parts $key]} { dict set parts $key $time }
            set side capture
        } elseif {[regexp "^${n}${n}(?:\[v^\] +)?(.+)$" $line -> delay - what]} {
            switch -regexp -- $what {
                {^clock \S+ \((rise|fall) edge\)$}      { dict set parts ${side}_edge $delay }
                {^clock (network delay|source latency)} { dict set parts $side [expr {[dict get $parts $side] + $delay}] }
                {^max_delay$}                           { dict set parts capture_edge $delay }
                {^input external delay$}                { dict set parts input $delay }
                {^output external delay$}               { dict set parts output [expr {-$delay}] }
                {^clock uncertainty$}                   { dict set parts uncertainty [expr {-$delay}] }
                {^clock reconvergence pessimism$}       { dict set parts crpr $delay }
                {^library (setup|recovery) time$}       { dict set parts setup [expr {-$delay}] }
                default { paths_fail "unparsed line in the path to [get_full_name [get_property $end endpoint]]: $line" }
            }
        } else {
            paths_fail "unparsed line in the path to [get_full_name [get_property $end endpoint]]: $line"
        }
    }
    dict with parts {
        if {![info exists arrival] || ![info exists required] || ![info exists slack]
            || abs($launch_edge + $launch + $input + $clock_out + $logic + $buffer + $wire - $arrival) > 0.002
            || abs($capture_edge + $capture - $uncertainty + $crpr - $setup - $output - $required) > 0.002} {
            paths_fail "delay split of the path to [get_full_name [get_property $end endpoint]] does not add up"
        }
    }
    return $parts
}

# Summary
set file [open $report w]
puts $file "level $level mode $mode corner $corner constraints $sdc"
foreach {label format value} [list setup_wns_ns %.3f [worst_slack -max] setup_tns_ns %.3f [total_negative_slack -max] \
        hold_wns_ns %.3f [worst_slack -min] hold_tns_ns %.3f [total_negative_slack -min] \
        endpoints %d [sta::endpoint_count] setup_failing %d [sta::endpoint_violation_count max] \
        hold_failing %d [sta::endpoint_violation_count min]] {
    puts $file [format "%-17s $format" $label $value]
}

# Worst path of every setup endpoint under the threshold, by class; with
# the default of 0 these are the failing endpoints
set threshold [expr {[info exists ::env(FLAT_CLASS_SLACK)] ? $::env(FLAT_CLASS_SLACK) : 0.0}]
set worst [dict create]
foreach end [find_timing_paths -path_delay max -slack_max $threshold -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
    if {$slack < $threshold && (![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0])} {
        dict set worst $endpoint [list $slack $end]
    }
}
if {$threshold == 0.0 && [dict size $worst] != [sta::endpoint_violation_count max]} {
    paths_fail "[dict size $worst] failing endpoints found, the timer counts [sta::endpoint_violation_count max]"
}
set classes [dict create]
dict for {endpoint entry} $worst {
    set end [lindex $entry 1]
    dict lappend classes [list [unit_of [get_property $end startpoint]] [unit_of [get_property $end endpoint]]] $entry
}
set rows {}
dict for {class entries} $classes {
    set entries [lsort -real -index 0 $entries]
    set total [tcl::mathop::+ 0.0 {*}[lmap entry $entries {lindex $entry 0}]]
    lappend rows [list [lindex $entries 0 0] $total [llength $entries] {*}$class [lindex $entries 0 1]]
}
set rows [lsort -real -index 0 $rows]

puts $file [format "\nSetup endpoints under %.3f ns by class (ns):" $threshold]
puts $file [format "%-3s %-36s %-36s %8s %8s %6s" # start end wns tns count]
set number 0
foreach row $rows {
    puts $file [format "%-3d %-36s %-36s %8.3f %8.3f %6d" [incr number] {*}[lrange $row 3 4] {*}[lrange $row 0 2]]
}

# report_path_end keeps the format of the last report_checks.
sta::redirect_string_begin
report_checks -path_delay max -format full -fields {input_pins} -digits 5
sta::redirect_string_end
puts $file "\nWorst path of each class (ns), skew as capture less launch, logic and buffers as delay/cells:"
puts $file [format "%-3s %6s %6s %6s %6s %12s %12s %6s %6s %6s %6s %6s %6s %7s" \
    # launch capture skew clk-q logic/n buf/n wire in out setup unc crpr slack]
set number 0
foreach row $rows {
    set end [lindex $row 5]
    set parts [split_path $end]
    dict with parts {}
    puts $file [format "%-3d %6.3f %6.3f %+6.3f %6.3f %7.3f/%-4d %7.3f/%-4d %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f %7.3f" \
        [incr number] $launch $capture [expr {$capture - $launch}] $clock_out $logic $logic_cells \
        $buffer $buffer_cells $wire $input $output $setup $uncertainty $crpr $slack]
    puts $file "    [get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
}

# Memory paths, to the functional inputs and from the outputs
set macros [get_cells -quiet -hierarchical -filter "ref_name == $sram" *]
if {[llength $macros] && $mode eq "shift"} {
    puts $file "\nmemory paths not timed: scan shift holds the memories' functional ports still"
} elseif {[llength $macros]} {
    set inputs [lmap pin [get_pins -of_objects $macros -filter "direction == input"] {get_full_name $pin}]
    set outputs [get_pins -of_objects $macros -filter "direction == output"]
    foreach label {to from} found [list \
            [find_timing_paths -path_delay max -sort_by_slack -to [get_pins [lsearch -all -inline -regexp $inputs {/[AB]_(?!BIST|CLK)[^/]*$}]]] \
            [find_timing_paths -path_delay max -sort_by_slack -through $outputs]] {
        if {![llength $found]} { paths_fail "no timed path $label the memories" }
        set found [lindex $found 0]
        puts $file [format "\nmemory paths %-4s worst setup %.3f ns: %s -> %s" $label [get_property $found slack] \
            [get_full_name [get_property $found startpoint]] [get_full_name [get_property $found endpoint]]]
    }
}

sta::redirect_string_begin
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
set ends [sta::redirect_string_end]

# Transitions by region and kind
# The timer computes no edge on a net held by case analysis, while sign-off's
# electrical check does, so the case values on the ports are lifted first.
foreach port [all_inputs] {
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} { unset_case_analysis $port }
}
array set slew {}
foreach instance [sta::network_leaf_instances] {
    set region [expr {$level eq "slice" || [string match u_slice* [get_full_name $instance]] ? "partition" : "top"}]
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        set key "$region [expr {[sta::is_clock $pin] ? "clock" : "data"}]"
        set value [get_property $pin slew_max]
        if {$value ne "" && (![info exists slew($key)] || $value > [lindex $slew($key) 0])} {
            set slew($key) [list $value [get_full_name $pin]]
        }
    }
    $pins finish
}
puts $file ""
foreach key [lsort [array names slew]] {
    puts $file [format "worst %-15s transition %.3f ns at %s" $key {*}$slew($key)]
}
puts $file [format "transition violations %d\n\n%s" [sta::max_slew_violation_count] $ends]
close $file

puts [format "path classes %s %s %s: %d classes, %d failing setup endpoints" $level $mode $corner \
    [llength $rows] [dict size $worst]]
puts "PATHS DONE"
