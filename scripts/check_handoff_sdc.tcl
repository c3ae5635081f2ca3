# ---------------------------------------------------------------------------
# check_handoff_sdc.tcl : hand-off SDC is plain and reads cleanly
# ---------------------------------------------------------------------------

set sdc_file $::env(SDC_CHECK_FILE)

# ---- plain SDC ------------------------------------------------------------

# Every line is a comment or one SDC command with literal values. Queries
# name objects only, and nothing is left to Tcl: no variable, procedure,
# sourced file or computed value.
set commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_propagated_clock
    set_case_analysis set_driving_cell set_load set_input_transition set_timing_derate
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_disable_timing set_clock_groups set_max_transition set_max_capacitance set_max_fanout
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks}
set faults {}
set count 0
set in [open $sdc_file]
set number 0
while {[gets $in line] >= 0} {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} continue
    incr count
    set command [lindex [split [string trim $line]] 0]
    if {$command ni $commands} { lappend faults "line $number: $command is not an SDC command of this file" }

    # Names in braces are literal, so only the rest of the line is searched.
    set outside $line
    while {[regsub -all {\{[^{}]*\}} $outside {} outside]} {}
    if {[regexp {[$;\\]} $outside]} { lappend faults "line $number: a variable, a second command or a continuation" }
    foreach {whole query} [regexp -all -inline {\[\s*([A-Za-z_]+)} $outside] {
        if {$query ni $queries} { lappend faults "line $number: \[$query\] is not an object query" }
    }
}
close $in
if {$count == 0} { lappend faults "no command at all" }

# ---- reading --------------------------------------------------------------

foreach lib [concat $::env(SDC_CHECK_LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty $lib }
read_db $::env(SDC_CHECK_DB)

# The timer's messages are captured while the file is read. A probe shows
# that a warning is caught at all.
with_output_to_variable probe { get_ports sdc_check_no_such_port }
if {![string match "*WARNING*" $probe]} { lappend faults "the timer's warnings are not captured" }
set read_error [catch { with_output_to_variable messages { read_sdc $sdc_file } } result]
if {$read_error} { lappend faults "read_sdc stopped: [lindex [split $result \n] 0]" }
foreach message [split $messages \n] {
    if {[regexp {WARNING|ERROR|Error|Warning} $message]} { lappend faults "timer: $message" }
}

# ---- verdict --------------------------------------------------------------

if {[llength $faults]} {
    puts "sdc check: FAIL [file tail $sdc_file], [llength $faults] faults"
    foreach fault [lrange $faults 0 19] { puts "  $fault" }
    exit 1
}
puts "sdc check: PASS [file tail $sdc_file], $count commands read without a message"
