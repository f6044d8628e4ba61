# Automotive grade

namespace eval grade {

    # Grade figures
    variable ocv 0.05
    variable aging 0.04
    variable hold_extra 0.02
    variable typical_only 0.10
    variable data_transition 80
    variable clock_transition 50

    # Clock trunk layers by level, for the clock tree stage
    variable trunk_layers [dict create gsob_top {M6 M7} gsob_slice {M5 M6}]

    # Late factors multiply and early ones subtract, which is the stricter way
    # to stack each of them.
    variable cell_late [expr {(1.0 + $ocv) * (1.0 + $aging)}]
    variable clock_early [expr {1.0 - $ocv}]
    variable data_early [expr {1.0 - $ocv - $hold_extra}]

    # Derate standard cells and nets
    set_timing_derate -late -cell_delay $cell_late
    set_timing_derate -early -clock -cell_delay $clock_early
    set_timing_derate -early -data -cell_delay $data_early
    set_timing_derate -late -net_delay [expr {1.0 + $ocv}]
    set_timing_derate -early -net_delay [expr {1.0 - $ocv}]

    # The SRAM has only a typical view, so it takes 10% more on each side.
    variable sram [get_lib_cells -quiet */fakeram_256x128]
    if {[llength $sram]} {
        set_timing_derate -late -cell_delay [expr {(1.0 + $typical_only) * $cell_late}] $sram
        set_timing_derate -early -cell_delay [expr {$data_early - $typical_only}] $sram
    }

    # Limit transitions
    set_max_transition $data_transition [current_design]
    set_max_transition -clock_path $clock_transition [all_clocks]
}
