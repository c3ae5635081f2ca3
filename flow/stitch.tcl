# ---------------------------------------------------------------------------
# stitch.tcl : scan chains stitched by placement
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- clock domains --------------------------------------------------------

# Each clock net is followed through buffers, inverters and clock gates down
# to the flops. A clock that reaches a flop at any pin but CLK stops the stage.
proc clocked_flops {block port} {
    set flops {}
    set nets  [list [[$block findBTerm $port] getNet]]
    set seen  [dict create]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[string match SDFH* [$master getName]]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    error "stitch: $port reaches [$inst getName] at a data pin"
                }
                lappend flops $inst
            } elseif {![$master isBlock]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $flops
}

set ring_flops [clocked_flops $block ring_clk]
set core_flops [clocked_flops $block clk]

set domain [dict create]
foreach inst $ring_flops { dict set domain $inst ring_clk }
foreach inst $core_flops {
    if {[dict exists $domain $inst]} { error "stitch: [$inst getName] is clocked by both clocks" }
    dict set domain $inst clk
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr scan_flops
    if {![dict exists $domain $inst]} { error "stitch: [$inst getName] is clocked by neither clock" }
}

# ---- order ----------------------------------------------------------------

# Flops are taken stripe by stripe from south to north, west to east in even
# stripes and east to west in odd ones, so that neighbours in a chain are
# neighbours on the die. Sixteen rows keep the hop along a stripe and the
# jump across it about equal at this flop density.
set stripe_height [expr {round(4.32 * $dbu)}]

proc serpentine {flops stripe_height} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set stripe [expr {$y / $stripe_height}]
        set along  [expr {$stripe % 2 ? -$x : $x}]
        lappend keyed [list $stripe $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Within each tile of a stripe, flops behind one clock gate follow each other,
# since a hop between two gated trees sees their skew and takes a hold buffer
# in most cases (18,451 hold buffers on scan inputs in R10). Whole groups in
# one serpentine tripled the scan wire of R10 and left global routing
# congested (R11). Tiles keep each hop within a tile's width.
set tile_width [expr {5 * $stripe_height}]
set keyed {}
foreach inst $core_flops {
    lassign [$inst getLocation] x y
    set stripe [expr {$y / $stripe_height}]
    set tile   [expr {$x / $tile_width}]
    set along  [expr {$stripe % 2 ? -$x : $x}]
    set tile   [expr {$stripe % 2 ? -$tile : $tile}]
    lappend keyed [list $stripe $tile [[[$inst findITerm CLK] getNet] getName] $along $inst]
}
set keyed [lsort -integer -index 3 $keyed]
set keyed [lsort -index 2 $keyed]
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]
set core_order [lmap item $keyed {lindex $item 4}]

# The core flops are cut into equal runs of that order, so every chain covers
# its own band of the die.
set core_chain_count 15
set ring_chain       15
set total            [llength $core_order]
set chains           [dict create]
set start            0
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set length [expr {$total / $core_chain_count + ($chain < $total % $core_chain_count)}]
    dict set chains $chain [lrange $core_order $start [expr {$start + $length - 1}]]
    incr start $length
}
dict set chains $ring_chain [serpentine $ring_flops $stripe_height]

# ---- synchroniser ends ----------------------------------------------------

# The last flop of a chain also drives scan_out, and a synchroniser's first
# stage must feed only its second stage. Such a flop trades places with the
# nearest earlier flop that is no first stage.
set first_stage_pattern {*_sync.first_stage*}
dict for {chain flops} $chains {
    set last [expr {[llength $flops] - 1}]
    if {![string match $first_stage_pattern [[lindex $flops $last] getName]]} continue
    for {set swap [expr {$last - 1}]} {$swap >= 0} {incr swap -1} {
        if {![string match $first_stage_pattern [[lindex $flops $swap] getName]]} break
    }
    if {$swap < 0} { error "stitch: chain $chain holds only synchroniser first stages" }
    set moved [lindex $flops $last]
    lset flops $last [lindex $flops $swap]
    lset flops $swap $moved
    dict set chains $chain $flops
}

# ---- stitch ---------------------------------------------------------------

dict for {chain flops} $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The scan output keeps the buffer that synthesis put on it; only its
    # input moves from the tie cell to the last flop.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "stitch: scan_out\[$chain\] is not driven by a buffer"
    }
    set buffer_input [$buffer findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
}

# ---- reports --------------------------------------------------------------

# chains.tsv lists every flop in shift order for the chain check and the
# shift simulation. Each flop inverts, so a chain of odd length inverts.
set list_file   [open $out_dir/chains.tsv w]
set report_file [open $out_dir/chains.rpt w]
puts $list_file   "chain\tposition\tflop\tclock\tx\ty"
puts $report_file [format "%-5s  %-8s  %6s  %9s  %-40s  %s" chain clock length hops_um first last]
set stitched 0
dict for {chain flops} [lsort -stride 2 -integer $chains] {
    set hops 0
    set last_location {}
    set position 0
    foreach inst $flops {
        lassign [$inst getLocation] x y
        if {$last_location ne ""} {
            lassign $last_location last_x last_y
            set hops [expr {$hops + abs($x - $last_x) + abs($y - $last_y)}]
        }
        set last_location [list $x $y]
        puts $list_file [format "%d\t%d\t%s\t%s\t%.3f\t%.3f" $chain $position [$inst getName] \
            [dict get $domain $inst] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr position
    }
    incr stitched [llength $flops]
    puts $report_file [format "%-5d  %-8s  %6d  %9.1f  %-40s  %s" $chain [dict get $domain [lindex $flops 0]] \
        [llength $flops] [expr {double($hops) / $dbu}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
puts $report_file "scan_flops $scan_flops stitched $stitched"
close $list_file
close $report_file

if {$stitched != $scan_flops} { error "stitch: $stitched of $scan_flops scan flops are on a chain" }
