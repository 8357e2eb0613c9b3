# Synthesis of one level with gatesyn; tools.mk passes the settings as pairs of words
set settings [dict merge {blackbox {} defines {} threads 8 mode func} $argv]
foreach key {top out files resets sdc std_lib macro_libs tech_lef dont_use clock_gate sdc_dir} {
    if {![dict exists $settings $key]} {
        error "synth.tcl: missing setting '$key'"
    }
}
set out [dict get $settings out]
file mkdir $out
set_thread_count [dict get $settings threads]

# libraries
read_liberty [dict get $settings std_lib]
foreach lib [dict get $settings macro_libs] {
    read_liberty $lib
}

# The technology LEF gives the wire estimate; without it the library's wire
# load model is taken, which more than doubles a block of this size.
read_lef -tech [dict get $settings tech_lef]

# cells outside the approved list
set barred {}
set list [open [dict get $settings dont_use]]
foreach line [split [read $list] "\n"] {
    set name [lindex [split [string trim $line] "\t "] 0]
    if {$name ne "" && ![string match "#*" $name]} {
        lappend barred $name
    }
}
close $list
if {![llength $barred]} {
    error "synth.tcl: empty dont-use list [dict get $settings dont_use]"
}
set_dont_use $barred

# sources
set read_options [list -top [dict get $settings top]]
foreach module [dict get $settings blackbox] {
    lappend read_options -blackbox $module
}
# build settings such as a level's metal revision, as NAME=VALUE
foreach define [dict get $settings defines] {
    lappend read_options -define $define
}
# Units kept as modules, with logic still optimized over their borders, for
# the area table; the netlist of the flow is built flat.
if {[dict exists $settings units] && [dict get $settings units]} {
    set_keep_hierarchy -all -across
}
read_rtl {*}$read_options {*}[dict get $settings files]

set_reset_inputs [dict get $settings resets]

# registers stay by name for the RTL comparison
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# Inferred gates use the kit's scan-enabled cell; its test pin is tied low here
# and joined to scan_en when the chains are stitched.
set_clock_gating -cells [dict get $settings clock_gate]

# constraints of the functional mode
set ::env(SDC_MODE) [dict get $settings mode]
read_sdc -read_dir [dict get $settings sdc_dir] [dict get $settings sdc]

# Both tie cells of every revision cell stay, so that a metal-only change
# can join the bit's net to the other one. Without dont_touch the cell that
# drives nothing is removed.
set revision_cells [get_cells -hierarchical {*.u_revision}]
if {[llength $revision_cells] != 24} {
    error "synth.tcl: [llength $revision_cells] revision cells found, where each level has 24"
}
set_dont_touch $revision_cells

synthesize -stages $out/stages
write_hints $out/hints

# results
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
