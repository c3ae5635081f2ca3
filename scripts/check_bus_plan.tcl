# ---------------------------------------------------------------------------
# check_bus_plan.tcl : bank bus stations held to the bus plan
# ---------------------------------------------------------------------------

source flow/settings.tcl

set design_file $::env(BUS_PLAN_DESIGN)
set table_file  $::env(BUS_PLAN_TABLE)
set report_file $::env(BUS_PLAN_REPORT)
set spef_file   [expr {[info exists ::env(BUS_PLAN_SPEF)] ? $::env(BUS_PLAN_SPEF) : ""}]

# Placement rules
set bank_reach 50.0

set bank_stations   {bank_command sram bank_read}
set centre_stations {issue centre operand result centre_write row_write}

# ---- design ---------------------------------------------------------------

foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty $lib }
if {[file extension $design_file] eq ".def"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
    read_def $design_file
} else {
    read_db $design_file
}
set block [ord::get_db_block]

# Before the tree the clock port feeds several thousand sinks directly.
set clock_net   [[$block findBTerm clk] getNet]
set clock_built [expr {[llength [$clock_net getITerms]] < 100}]
if {$clock_built} { set ::clock_tree_built 1 }
read_sdc $::env(FUNC_SDC)
if {$clock_built} { set_propagated_clock [all_clocks] }

# ---- parasitics -----------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Routed or placed
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getWire] ne ""} { set routed 1; break }
}

if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "SPEF [file tail $spef_file]"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set parasitics "extracted from the routed wires"
} else {
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set parasitics "global routing estimate (set_wire_rc, set_layer_rc)"
}

# ---- floorplan geometry ---------------------------------------------------

set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Station centroids and boxes

proc cell_centre {cell} {
    global dbu
    set box [[sta::sta_to_db_inst $cell] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

proc centroid {cells} {
    set x 0.0
    set y 0.0
    foreach cell $cells {
        lassign [cell_centre $cell] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]
}

proc cells_box {cells} {
    global dbu
    set box {1e9 1e9 -1e9 -1e9}
    foreach cell $cells {
        set inst_box [[sta::sta_to_db_inst $cell] getBBox]
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$inst_box xMin] / $dbu)}] [expr {min($y0, [$inst_box yMin] / $dbu)}] \
                      [expr {max($x1, [$inst_box xMax] / $dbu)}] [expr {max($y1, [$inst_box yMax] / $dbu)}]]
    }
    return $box
}

proc box_distance {point box} {
    lassign $point x y
    lassign $box x0 y0 x1 y1
    expr {max(0.0, $x0 - $x, $x - $x1) + max(0.0, $y0 - $y, $y - $y1)}
}

# Bank boxes
set bank_box {}
for {set bank 0} {$bank < 12} {incr bank} {
    set macros [get_cells -quiet "u_store.g_*\[$bank\].u_bank.g_macro*"]
    if {[llength $macros] != 3} { error "check_bus_plan: bank $bank has [llength $macros] macros, not 3" }
    dict set bank_box $bank [cells_box $macros]
}

# Centre region
set band_bottom [tcl::mathfunc::max {*}[lmap bank {6 7 8 9 10 11} { lindex [dict get $bank_box $bank] 3 }]]
set band_top    [tcl::mathfunc::min {*}[lmap bank {0 1 2 3 4 5} { lindex [dict get $bank_box $bank] 1 }]]
set gap_west    [tcl::mathfunc::max {*}[lmap bank {6 7 8} { lindex [dict get $bank_box $bank] 2 }]]
set gap_east    [tcl::mathfunc::min {*}[lmap bank {9 10 11} { lindex [dict get $bank_box $bank] 0 }]]
set centre_box  [list $gap_west $band_bottom $gap_east $band_top]

# Placement rule of one station
proc station_miss {station bank point} {
    global bank_stations centre_stations bank_box centre_box bank_reach
    if {$station in $bank_stations} {
        set distance [box_distance $point [dict get $bank_box $bank]]
        if {$distance > $bank_reach} { return [format "%s %.0f um from bank %s" $station $distance $bank] }
    } elseif {$station in $centre_stations} {
        set distance [box_distance $point $centre_box]
        if {$distance > 0.0} { return [format "%s %.0f um outside the centre" $station $distance] }
    } else {
        error "check_bus_plan: unknown station $station"
    }
    return ""
}

# ---- worst path -----------------------------------------------------------

# Wire length by layer
proc wire_lengths {wire} {
    set lengths {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [$decoder getPoint]
            if {[llength $last]} {
                set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict incr lengths [[$decoder getLayer] getName] $length
            }
            set last $point
        }
    }
    return $lengths
}

# Routed nets are measured on their wires, globally routed ones on their guides.
proc net_lengths {net} {
    set db_net [sta::sta_to_db_net $net]
    set wire [$db_net getWire]
    if {$wire ne "NULL" && $wire ne ""} { return [wire_lengths $wire] }
    set lengths {}
    foreach guide [$db_net getGuides] {
        set box [$guide getBox]
        dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
    return $lengths
}

# Repeaters and layers up to the launch
proc path_facts {path_end launch} {
    set repeaters {}
    set lengths {}
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {[$pin is_driver]} {
            dict for {layer length} [net_lengths [$pin net]] { dict incr lengths $layer $length }
        }
        if {[dict exists $launch [get_full_name $inst]]} break
        if {[regexp {^(BUF|INV|HB)} [get_property $inst ref_name]]} { dict set repeaters [get_full_name $inst] 1 }
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $lengths]
    set layers [lsort [lmap {layer length} [lrange $ranked 0 3] { set layer }]]
    list [dict size $repeaters] [expr {[llength $layers] ? [join $layers /] : "-"}]
}

# ---- table ----------------------------------------------------------------

set table  [open $table_file]
set header {}
set rows   {}
while {[gets $table line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![llength $header]} {
        set header [split $line ,]
        continue
    }
    set row {}
    foreach key $header value [split $line ,] { dict set row $key $value }
    lappend rows $row
}
close $table

# ---- segments -------------------------------------------------------------

# Report header
set report [open $report_file w]
proc say {text} {
    global report
    puts $text
    puts $report $text
}

say "design      $design_file"
say "table       $table_file"
say "parasitics  $parasitics"
say "clocks      [expr {$clock_built ? {propagated} : {ideal (no clock tree)}}]"
lassign $centre_box x0 y0 x1 y1
say [format "centre      x %.2f to %.2f, y %.2f to %.2f um" $x0 $x1 $y0 $y1]
say [format "bank reach  %.0f um" $bank_reach]
say ""
set columns "%-10s %-5s %-4s %-12s %-12s %6s %6s %7s %8s %8s %-7s %-7s %s"
say [format $columns "" "" "" "" "" "" "" "" repeaters "" layers "" ""]
say [format $columns bus bank bits from to length max slack planned found planned used result]

set failures 0
foreach row $rows {
    dict with row {}
    set misses {}
    set from_cells [get_cells -quiet $from_instance_pattern]
    set to_cells   [get_cells -quiet $to_instance_pattern]
    if {![llength $from_cells] || ![llength $to_cells]} {
        lappend misses "no instance matches [expr {[llength $from_cells] ? $to_station : $from_station}]"
        set length  -
        set slack   -
        set counted -
        set layers  -
    } else {
        set from_point [centroid $from_cells]
        set to_point   [centroid $to_cells]
        foreach station [list $from_station $to_station] point [list $from_point $to_point] {
            set miss [station_miss $station $bank $point]
            if {$miss ne ""} { lappend misses $miss }
        }
        set length [expr {abs([lindex $from_point 0] - [lindex $to_point 0]) + abs([lindex $from_point 1] - [lindex $to_point 1])}]
        if {$length > $max_length_um} { lappend misses [format "length %.0f um over %s" $length $max_length_um] }

        set path_ends [find_timing_paths -from $from_cells -to $to_cells -path_delay max -group_path_count 1 -endpoint_path_count 1]
        if {![llength $path_ends]} {
            lappend misses "no timed path"
            set slack   -
            set counted -
            set layers  -
        } else {
            # Clock gate enables may end in a path group of their own.
            set path_end [lindex $path_ends 0]
            foreach other $path_ends {
                if {[$other slack] < [$path_end slack]} { set path_end $other }
            }
            set slack [format %.1f [expr {[$path_end slack] * 1e12}]]
            if {$slack < 0} { lappend misses "negative slack" }
            set launch {}
            foreach cell $from_cells { dict set launch [get_full_name $cell] 1 }
            lassign [path_facts $path_end $launch] counted layers
        }
        set length [format %.0f $length]
    }
    set result [expr {[llength $misses] ? "FAIL [join $misses {, }]" : "ok"}]
    if {[llength $misses]} { incr failures }
    say [format $columns $bus $bank $width $from_station $to_station $length $max_length_um $slack \
        $planned_repeaters $counted $layer_pair $layers $result]
}

say ""
say "Length is the Manhattan distance in um between the station centroids. Slack is the worst"
say "setup slack in ps between the stations. Repeaters (buffers and inverters) and layers are"
say "counted on that worst path, and the two layers with the most wire on it are listed."
if {$failures} {
    say "bus-plan: FAIL, $failures of [llength $rows] segments"
    close $report
    exit 1
}
say "bus-plan: PASS, [llength $rows] segments"
close $report
