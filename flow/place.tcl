# ---------------------------------------------------------------------------
# place.tcl : timing-driven placement and design repair
# ---------------------------------------------------------------------------

source flow/settings.tcl
set out_dir $::env(STAGE_DIR)

# ---- design ---------------------------------------------------------------

foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty $lib }
read_db $::env(STAGE_INPUT)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The specification sets no fanout limit. This one makes the repairs build
# trees for the wide enables of the bank stations and operand registers.
set_max_fanout $max_fanout [current_design]

# ---- port buffers ---------------------------------------------------------

# An input that drives a logic gate, or an output that a logic gate drives,
# gets a buffer of its own, so that the SoC side sees one known cell there.
# So does an output whose net also feeds the driver of another output, since
# the timing model would otherwise carry its load into the other port's arcs
# (m_axi_wstrb[0] feeds the buffers of bits 15 to 1). Other ports that meet a
# flop, a buffer or an inverter are left alone, and the clock and scan ports
# are built elsewhere.
# The buffers are kept, since repair would otherwise remove them again.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[regexp {^(clk|ring_clk|scan_)} [$bterm getName]]} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set gates {}
    set port_drivers 0
    foreach iterm [$net getITerms] {
        if {!$input && [$iterm isInputSignal]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    foreach other [[$output getNet] getBTerms] {
                        if {[$other getIoType] eq "OUTPUT"} { incr port_drivers }
                    }
                }
            }
        }
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|DFF|SDF|ICG)} $master]} { lappend gates $master }
    }
    if {![llength $gates] && !$port_drivers} continue
    if {$input} {
        set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name port_buffer]
    } else {
        set buffer [insert_buffer -buffer_cell $port_buffer_cell -load_pins [get_ports [$bterm getName]] \
            -buffer_name port_buffer]
    }
    set_dont_touch $buffer
    incr port_buffers
}
puts "place: $port_buffers ports buffered"

# ---- bank stations --------------------------------------------------------

# The bank stations of every bus are held in a region along the bank's inner
# edge during global placement, because the placer otherwise draws them toward
# the centre, where their loads are. The clock gate of each station's
# registers joins them. The regions are removed again before legalisation,
# since the legaliser keeps every other cell out of them, and the clock and
# repair buffers of the stations then stood outside.
set plan [open flow/bus_plan.csv]
set header {}
set station_cells {}
while {$station_regions && [gets $plan line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![llength $header]} {
        set header [split $line ,]
        continue
    }
    set row {}
    foreach key $header value [split $line ,] { dict set row $key $value }
    foreach end {from to} {
        if {[dict get $row ${end}_station] ni {bank_command bank_read}} continue
        set cells [get_cells -quiet [dict get $row ${end}_instance_pattern]]
        if {![llength $cells]} {
            error "place: no instance matches the [dict get $row ${end}_station] station of bank [dict get $row bank]"
        }
        foreach cell $cells { dict set station_cells [dict get $row bank] [get_full_name $cell] 1 }
    }
}
close $plan

set station_cell_count 0
set station_groups {}
dict for {bank names} $station_cells {
    set members {}
    foreach name [dict keys $names] {
        set inst [$block findInst $name]
        dict set members $name $inst
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        foreach iterm [[$clock_pin getNet] getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match ICG* [[$driver getMaster] getName]]} {
                dict set members [$driver getName] $driver
            }
        }
    }

    # Region box from the bank's macros
    set macros [get_cells "u_store.g_*\[$bank\].u_bank.g_macro*"]
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach macro $macros {
        set box [[sta::sta_to_db_inst $macro] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set depth [expr {round($station_depth * [$block getDbUnitsPerMicron])}]
    if {$bank < 6} {
        set y1 $y0
        set y0 [expr {$y1 - $depth}]
    } else {
        set y0 $y1
        set y1 [expr {$y0 + $depth}]
    }

    set region [odb::dbRegion_create $block bank_station_$bank]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region bank_station_$bank]
    foreach inst [dict values $members] { $group addInst $inst }
    lappend station_groups $group $region
    incr station_cell_count [dict size $members]
}
puts "place: $station_cell_count station cells in [dict size $station_cells] bank regions"

# ---- global placement -----------------------------------------------------

foreach tie_pin [get_lib_pins {TIELOx1_ASAP7_75t_*/L TIEHIx1_ASAP7_75t_*/H}] {
    repair_tie_fanout -separation 2 $tie_pin
}

global_placement -timing_driven -density $place_density -skip_io

foreach {group region} $station_groups {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# ---- scan chains ----------------------------------------------------------

source flow/stitch.tcl

# ---- repair ---------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# ---- detailed placement ---------------------------------------------------

detailed_placement

# Legalisation moves the repair buffers, and a few long nets miss their slew
# limit again. The electrical repair then slows the long bank read buses, so
# timing repair and legalisation run once more after it.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# ---- reports --------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators    > $out_dir/electrical.rpt
report_design_area > $out_dir/summary.rpt
report_wns -digits 1 >> $out_dir/summary.rpt
report_tns -digits 1 >> $out_dir/summary.rpt

set threshold_count [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> threshold]} {
        dict incr threshold_count $threshold
    }
}
set summary [open $out_dir/summary.rpt a]
set cells [tcl::mathop::+ {*}[dict values $threshold_count]]
dict for {threshold count} $threshold_count {
    puts $summary [format "cells %-2s %6d  %5.1f %%" $threshold $count [expr {100.0 * $count / $cells}]]
}
close $summary

write_db  $out_dir/place.odb
write_def $out_dir/place.def
