# ---------------------------------------------------------------------------
# cell_growth.tcl : routed cells by class against synthesis
# ---------------------------------------------------------------------------

read_db $::env(GROWTH_DB)
set block [ord::get_db_block]

# ---- synthesized cells ----------------------------------------------------

set synth_cells 0
set in [open $::env(GROWTH_SYNTH)]
while {[gets $in line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_[RLS]+|fakeram\S*)\s+\S+\s*\(} $line]} { incr synth_cells }
}
close $in
if {$synth_cells == 0} { error "cell_growth: no cells read from $::env(GROWTH_SYNTH)" }

# ---- classes --------------------------------------------------------------

# Classes by the names that each stage gives its cells. A name that no class
# claims counts as logic, which should match the synthesized count closely.
set classes {
    fill        {FILLER* DECAP*}
    tap         {TAP_* TAPCELL*}
    clock_tree  {clkbuf* clk_root* clk_trunk* clk_branch* clk_tap* ring_clk_root* clkload* *_clone_*}
    hold        {hold*}
    repair      {rebuffer* load_slew* fanout* split* wire* max_cap* max_length* remap* gate_clone* buffer* resize*}
    port        {port_buffer* input* output*}
    antenna     {ANTENNA*}
}
set counts [dict create]
foreach {class patterns} $classes { dict set counts $class 0 }
dict set counts logic 0

foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set found  logic
    foreach {class patterns} $classes {
        foreach pattern $patterns {
            if {[string match $pattern $name] || ($class in {fill tap antenna} && [string match $pattern $master])} {
                set found $class
                break
            }
        }
        if {$found ne "logic"} break
    }
    dict incr counts $found
}

# ---- hold buffers by the pin they protect ---------------------------------

# Each hold buffer is followed down its chain to the first cell that is not a
# hold buffer, and counted by that cell's pin.
set sinks [dict create]
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set current $inst
    set kind    unknown
    for {set depth 0} {$depth < 64} {incr depth} {
        set net {}
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "" || $net eq "NULL"} { set kind unconnected; break }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
        if {[llength $loads] != 1} { set kind "several loads"; break }
        set load   [lindex $loads 0]
        set target [$load getInst]
        if {[string match hold* [$target getName]]} { set current $target; continue }
        set pin [[$load getMTerm] getName]
        if {[[$target getMaster] isBlock]} {
            regsub {\[.*} $pin {} pin
            set kind "SRAM $pin"
        } elseif {[string match SDF* [[$target getMaster] getName]]} {
            set kind "flop $pin"
        } else {
            set kind "logic gate"
        }
        break
    }
    dict incr sinks $kind
}

# ---- report ---------------------------------------------------------------

set total [llength [$block getInsts]]
set out [open $::env(GROWTH_REPORT) w]
puts $out [format "%-22s %9d" "synthesized cells" $synth_cells]
puts $out [format "%-22s %9d" "routed cells" $total]
puts $out ""
puts $out [format "%-22s %9s %9s" class cells "of growth"]
set growth [expr {$total - [dict get $counts fill] - $synth_cells}]
foreach class [concat logic [dict keys $classes]] {
    set count [dict get $counts $class]
    set added [expr {$class eq "logic" ? $count - $synth_cells : $count}]
    set share [expr {$class eq "fill" ? "" : [format "%.1f%%" [expr {100.0 * $added / $growth}]]}]
    puts $out [format "%-22s %9d %9s" $class $count $share]
}
puts $out [format "%-22s %9d" "growth without fill" $growth]
puts $out ""
puts $out [format "%-22s %9s" "hold buffers before" cells]
foreach kind [lsort [dict keys $sinks]] {
    puts $out [format "%-22s %9d" $kind [dict get $sinks $kind]]
}
close $out
puts "cell_growth: wrote $::env(GROWTH_REPORT)"
