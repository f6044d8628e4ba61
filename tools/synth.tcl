# Synthesis of one level

# Read the words: key=value settings, then the sources
set settings [dict create threads 8 blackbox {} effort medium margin 0.05]
set libraries {}
set sources {}
foreach word $argv {
    if {[regexp {^lib=(.*)$} $word -> value]} {
        lappend libraries $value
    } elseif {[regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        dict set settings $key $value
    } else {
        lappend sources $word
    }
}
foreach key {top sdc out} {
    if {![dict exists $settings $key]} {
        error "synth.tcl needs $key=..."
    }
}
set top [dict get $settings top]
set out [dict get $settings out]
file mkdir $out
puts "synth: $top into $out"

set_thread_count [dict get $settings threads]

# Read the libraries in the order given, since the first one sets the units
read_liberty {*}$libraries

# Bar the weak cells, the scan flops that scan insertion places, and DFFHQx4,
# which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}

# Keep every register under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer clock gates from register enables
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Read the design
set rtl_options [list -top $top]
foreach module [dict get $settings blackbox] {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$sources
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# The slices tie their scan outputs low until scan insertion, which a black
# box without a timing view hides, so their feedthrough to the top's scan
# outputs is cut here.
foreach module [dict get $settings blackbox] {
    if {![llength [get_lib_cells -quiet */$module]]} {
        set_case_analysis 0 [get_pins */scan_out*]
    }
}

# Port budgets count from the mean clock arrival at the registers, so the
# clocks are taken as ideal at the registers rather than at their ports.
set_clock_latency 0 [all_clocks]

# Aim 5% beyond the grade between registers, to leave room for placement and
# the clock tree.
set_layout_estimate -figures [list derate [dict get $settings margin]]

# Synthesize with the stages and hints that the equivalence check follows
file delete -force $out/hints
synthesize -effort [dict get $settings effort] -stages $out/hints
write_hints $out/hints
write_netlist $out/$top.v
write_register_record $out/registers.tsv
puts "synth: netlist written"

# Report results, cells and the worst paths
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 30 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt
report_check_types -violators > $out/electrical.txt

# Count cells by kind and threshold voltage
set counts [dict create cells 0 flops 0 gated 0 clock_gates 0 macros 0 RVT 0 LVT 0 SLVT 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {[string match fakeram* $master] || $master in [dict get $settings blackbox]} {
        dict incr counts macros
        continue
    }
    switch -glob -- $master {
        *_SL { dict incr counts SLVT }
        *_L { dict incr counts LVT }
        *_R { dict incr counts RVT }
    }
    if {[string match ICG* $master]} {
        dict incr counts clock_gates
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
        dict incr counts flops
        set clock_pin [get_pins -of_objects $cell -filter {is_register_clock == 1}]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter {direction == output}]
        if {[llength $driver] && [string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
            dict incr counts gated
        }
    }
}

set logic [expr {max(1, [dict get $counts cells] - [dict get $counts macros])}]
set report [open $out/counts.txt w]
puts $report "cells [dict get $counts cells]"
puts $report "macros [dict get $counts macros]"
puts $report "flops [dict get $counts flops]"
puts $report "clock_gates [dict get $counts clock_gates]"
puts $report [format "gated_flops_pct %.1f" [expr {100.0 * [dict get $counts gated] / max(1, [dict get $counts flops])}]]
foreach vt {RVT LVT SLVT} {
    puts $report [format "%s_pct %.1f" $vt [expr {100.0 * [dict get $counts $vt] / $logic}]]
}

# The estimate counts the buffers that layout adds on wide nets, which the
# plain timing of the netlist leaves out.
set estimate [open $out/estimate.txt]
regexp {slack (-?[0-9.]+)} [read $estimate] -> estimated_slack
close $estimate
puts $report "slack_estimate_ps $estimated_slack"
puts $report [format "slack_unbuffered_ps %.1f" [worst_slack]]
close $report
puts "synth: [dict get $counts cells] cells, [dict get $counts flops] flops, slack by the layout estimate $estimated_slack ps"
