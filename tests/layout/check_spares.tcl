# -----------------------------------------------------------------------------
# check_spares.tcl : spare groups of a routed level against their plan
# -----------------------------------------------------------------------------
# DEF=route.def SETTINGS=settings.tcl [LEFS=...] [SPARE_ALLOWANCE=um]
#     openroad -no_init -exit check_spares.tcl

source $::env(SETTINGS)

set kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
if {[info exists ::env(LEFS)]} {
    foreach lef $::env(LEFS) { read_lef $lef }
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {message} {
    lappend ::failures $message
    if {[llength $::failures] <= 20} { puts "FAIL: $message" }
}

# The plan: areas of registers, each with its radius; legalization may move
# a group and its registers by up to the allowance.
set allowance [expr {[info exists ::env(SPARE_ALLOWANCE)] ? $::env(SPARE_ALLOWANCE) : 10.0}]

# ===== Groups and their cells =====
set groups [dict create]
set kinds [dict create]
set area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}* $name]} continue
    if {![regexp "^(${spare_prefix}\[a-z\]+_\\d+)_(\[a-z0-9_\]+)_(\\d+)\$" $name -> group short index]} {
        fail "spare $name does not follow the naming of its group"
        continue
    }
    set master [$inst getMaster]
    dict lappend groups $group $inst
    dict incr kinds [$master getName]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$inst isPlaced]} { fail "spare $name is not placed" }

    # inputs tied low, outputs open, the flop's clock on a clock net
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {[string match sg13g2_tie* [$master getName]]} {
                if {$net eq "NULL"} { fail "tie cell $name drives no spare" }
            } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                fail "spare $name/$pin drives [$net getName]"
            }
        } elseif {$pin eq "CLK"} {
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} {
                fail "spare flop $name has no clock"
            }
        } else {
            set tied 0
            if {$net ne "NULL"} {
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"
                        && [string match ${group}_tie_* [[$driver getInst] getName]]} { set tied 1 }
                }
            }
            if {!$tied} { fail "spare $name/$pin is not tied low by its group" }
        }
    }
}

# every group holds its area's kinds and counts
dict for {group cells} $groups {
    set planned [dict create]
    set group_kinds $spare_kinds
    foreach area_plan $spare_areas {
        if {[string match "${spare_prefix}[lindex $area_plan 0]_*" $group] && [lindex $area_plan 4] ne ""} {
            set group_kinds [lindex $area_plan 4]
        }
    }
    foreach kind $group_kinds {
        lassign $kind master count
        dict set planned $master $count
    }
    set counts [dict create]
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {$master ne "sg13g2_tielo"} { dict incr counts $master }
    }
    dict for {master count} $planned {
        set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
        if {$have != $count} { fail "group $group holds $have $master, the plan $count" }
    }
}
if {![dict size $groups]} { fail "no spare group in $::env(DEF)" }

# ===== Distance from each register to its nearest group =====
proc centre_of {cells} {
    set x 0.0
    set y 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]
}
set centres [dict create]
dict for {group cells} $groups {
    dict set centres $group [centre_of $cells]
}

foreach area_plan $spare_areas {
    lassign $area_plan area_name patterns radius clock
    set bound [expr {($radius + $allowance) * $dbu}]
    set registers 0
    set farthest 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master findMTerm CLK] eq "NULL"} continue
        set name [$inst getName]
        if {[string match ${spare_prefix}* $name]} continue
        set member 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set member 1; break }
        }
        if {!$member} continue
        incr registers
        lassign [centre_of [list $inst]] x y
        set nearest 1e18
        dict for {group centre} $centres {
            lassign $centre gx gy
            set nearest [expr {min($nearest, hypot($gx - $x, $gy - $y))}]
        }
        set farthest [expr {max($farthest, $nearest)}]
        if {$nearest > $bound} {
            fail [format "register %s has no spare group within %.0f um (nearest %.1f um)" $name [expr {$bound / $dbu}] [expr {$nearest / $dbu}]]
        }
    }
    if {!$registers} { fail "no register matches the area $area_name" }
    puts [format "%-8s %5d registers, nearest group at most %6.1f um (bound %.0f um)" $area_name $registers \
        [expr {$farthest / $dbu}] [expr {$bound / $dbu}]]
}

# ===== Figures =====
puts [format "%-8s %5d groups" groups [dict size $groups]]
foreach master [lsort [dict keys $kinds]] {
    puts [format "%-18s %5d" $master [dict get $kinds $master]]
}
puts [format "%-18s %8.1f um2" area $area]

if {[llength $failures]} {
    puts "spare check: [llength $failures] failures"
    exit 1
}
puts "spare check: pass"
