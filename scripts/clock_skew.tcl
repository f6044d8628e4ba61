# Clock insertion delay and skew across the flat design

set measure_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# List the register clock pins on timed paths from the functional input ports
# or to the functional output ports. Timed paths are taken rather than a walk
# of the fanout, which in the router's timer stops where a port's net enters
# a slice.
proc functional_ports {ports skipped} {
  set kept {}
  foreach port $ports {
    set name [get_full_name $port]
    set matched 0
    foreach pattern $skipped {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      lappend kept $port
    }
  }
  return $kept
}

proc port_register_pins {skipped} {
  set pins {}
  set inputs [functional_ports [all_inputs] $skipped]
  foreach path [find_timing_paths -from $inputs -group_path_count 10000000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    foreach clock_pin [get_pins -quiet -of_objects [[$path pin] instance] -filter "is_register_clock"] {
      dict set pins [get_full_name $clock_pin] 1
    }
  }
  set outputs [functional_ports [all_outputs] $skipped]
  foreach path [find_timing_paths -to $outputs -group_path_count 10000000 -endpoint_path_count 1000 \
                  -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} {
      dict set pins [get_full_name $start] 1
    }
  }
  return $pins
}

# Find the registers on port paths
set skipped [measure_setting MEASURE_SKIPPED_PORTS]
measure_step "finding the registers on port paths"
set port_pins [port_register_pins $skipped]
measure_step "[dict size $port_pins] registers on port paths"

# Print each domain's register arrivals, late and midway between early and
# late. Macros and clock gates are no sinks of a tree.
proc is_sink {pin} {
  set instance [$pin instance]
  return [expr {![get_property $instance is_macro] && ![string match ICG* [get_property $instance ref_name]]}]
}

set measured {}
foreach clock [measure_setting MEASURE_CLOCKS] {
  if {![llength [get_clocks -quiet $clock]]} {
    measure_fail "no clock $clock in the constraints"
  }
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {![is_sink $pin]} {
      continue
    }
    set name [get_full_name $pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      continue
    }
    dict set measured $name 1
    set port [expr {[dict exists $port_pins $name] ? "port" : "inner"}]
    puts [format "ARRIVAL %s %.2f %.2f %s %s" $clock $late [expr {($early + $late) / 2.0}] $port $name]
    incr count
  }
  measure_step "$clock: $count register clock pins"
}

# List the registers that no measured clock reaches on a rising edge
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[is_sink $pin] && ![dict exists $measured [get_full_name $pin]]} {
    incr unclocked
    if {$unclocked <= 10} {
      measure_step "no rising clock arrival at [get_full_name $pin]"
    }
  }
}
puts "RESULT unclocked_registers $unclocked"
