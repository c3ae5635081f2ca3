# ---------------------------------------------------------------------------
# scan.tcl : swap of plain flops for scan flops
# ---------------------------------------------------------------------------

set out_dir $::env(STAGE_DIR)

read_db $::env(STAGE_INPUT)

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]

# ---- swap -----------------------------------------------------------------

# The router has no scan insertion. Each DFFHQN becomes the SDFH of the same
# drive and threshold, under the same name so that equivalence still pairs
# the registers. SE joins scan_en, and SI reads the flop's own QN until the
# chains are stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive threshold]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
    if {$scan_master eq "NULL"} { error "scan: no scan twin for $master_name" }

    set name   [$inst getName]
    set d_net  [[$inst findITerm D]   getNet]
    set clk    [[$inst findITerm CLK] getNet]
    set qn_net [[$inst findITerm QN]  getNet]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    [$scan_inst findITerm D]   connect $d_net
    [$scan_inst findITerm CLK] connect $clk
    [$scan_inst findITerm QN]  connect $qn_net
    [$scan_inst findITerm SE]  connect $scan_en
    [$scan_inst findITerm SI]  connect $qn_net
    incr swapped
}

global_connect

# ---- reports --------------------------------------------------------------

set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr plain }
}
set report [open $out_dir/scan.rpt w]
puts $report "scan_flops  $swapped"
puts $report "plain_flops $plain"
close $report
if {$plain > 0} { error "scan: $plain flops have no scan twin" }

write_db  $out_dir/scan.odb
write_def $out_dir/scan.def
