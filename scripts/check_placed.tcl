# Placed-design health: constraints, macros and supplies, for one mode

set failures 0
proc verdict {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

foreach name {CHECK_DEF CHECK_SDC CHECK_LEFS CHECK_LIBS CHECK_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL inputs: $name is not set"
        exit 1
    }
}
set mode $::env(CHECK_MODE)
set macro_count [expr {[info exists ::env(CHECK_MACRO_COUNT)] ? $::env(CHECK_MACRO_COUNT) : 20}]

# Library and layout
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Record every object query that comes back empty while the SDC is read.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::original_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::original_COMMAND {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::empty_queries "COMMAND $args"
        }
        return $found
    }]
}
set ::env(SIGNOFF_MODE) $mode
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename ::original_$command $command
}
verdict "sdc_matches/$mode" [expr {[llength $empty_queries] == 0}] \
    [expr {[llength $empty_queries] == 0 ? "every query in the constraints matches an object" :
           "[llength $empty_queries] match nothing: [join [lrange $empty_queries 0 5] {; }]"}]

# Unconstrained endpoints
# The timer passes no edge through a clock gate whose test enable is held at 1, so in shift mode
# every gated register would read as unclocked. The ports named in CHECK_FREE_PORTS are let go
# for this check alone, which times both the scan and the functional paths.
if {[info exists ::env(CHECK_FREE_PORTS)]} {
    foreach port $::env(CHECK_FREE_PORTS) {
        unset_case_analysis [get_ports $port]
    }
}
set clocked [llength [all_clocks]]
sta::with_output_to_variable unconstrained {
    check_setup -verbose -unconstrained_endpoints
}
# An endpoint that only a set_max_delay bounds (a reset synchronizer's first stage, say) is listed
# by the timer but is constrained, so it is taken off the list here.
set open_endpoints {}
set bounded 0
foreach line [split $unconstrained "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning*" $name]} {
        continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
        set pins [get_ports -quiet $name]
    }
    set ends {}
    if {[llength $pins] > 0} {
        set ends [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    }
    if {[llength $ends] > 0 && [[lindex $ends 0] is_path_delay]} {
        incr bounded
    } else {
        lappend open_endpoints $name
    }
}
verdict "endpoints/$mode" [expr {$clocked > 0 && [llength $open_endpoints] == 0}] \
    [expr {[llength $open_endpoints] == 0 ?
           "$clocked clocks, no unconstrained endpoint ($bounded bounded by set_max_delay alone)" :
           "[llength $open_endpoints] unconstrained: [join [lrange $open_endpoints 0 5] {; }]"}]

# Macros placed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [expr {int([[ord::get_db_tech] getManufacturingGrid])}]
if {$grid <= 0} {
    set grid 1
}
set macros {}
set faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" &&
        [$inst getPlacementStatus] ne "FIXED"} {
        lappend faults "$name is [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend faults "$name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
verdict "macros/$mode" [expr {[llength $macros] == $macro_count && [llength $faults] == 0}] \
    [expr {[llength $faults] == 0 ? "[llength $macros] of $macro_count macros fixed inside the core, apart" :
           [join [lrange $faults 0 5] {; }]}]

# Supply pins on supply nets
set open 0
set examples {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {[llength $examples] < 5} {
                lappend examples "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
verdict "supplies/$mode" [expr {$open == 0}] \
    [expr {$open == 0 ? "every supply pin on a supply net" : "$open supply pins open: [join $examples {, }]"}]

exit [expr {$failures > 0}]
