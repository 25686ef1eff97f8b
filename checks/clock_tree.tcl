# Clock insertion delay and skew at the slow corner, on a database with a built tree
set script_dir [file dirname [file normalize [info script]]]
set clock_name [expr {[info exists ::env(PSET_CLOCK)] ? $::env(PSET_CLOCK) : "clk_core"}]
set limit [expr {[info exists ::env(PSET_LIMIT)] ? $::env(PSET_LIMIT) : 3.5}]
set sdc_file [expr {[info exists ::env(PSET_SDC)] ? $::env(PSET_SDC) : \
  [file join $script_dir .. flow constraints pset_func.sdc]}]
set ::env(PSET_CONSTRAINTS) [file join $script_dir .. flow constraints]

source [file join $script_dir slow_corner.tcl]

# Slow corner only, as sign-off reads it
set spef_file [expr {[info exists ::env(PSET_SPEF)] ? $::env(PSET_SPEF) : ""}]
set parasitics [load_slow_corner clock/input $::env(PSET_IN) $sdc_file $spef_file \
  [file join $::env(PSET_WORK) clock_tree.spef]]
set block [ord::get_db_block]

# Sinks: clock pins of registers and SRAMs in the clock's domain, clock gates aside
set clock [get_clocks $clock_name]
if {$clock eq ""} {
  fail clock/input "no clock $clock_name in $sdc_file"
}
set latencies {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
  if {$clock_name ni [lmap pin_clock [get_property $pin clocks] { get_name $pin_clock }]} {
    continue
  }
  if {[string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail clock/latency "no arrival at [get_full_name $pin]"
  }
  lappend latencies [list $arrival $pin]
}
if {![llength $latencies]} {
  fail clock/latency "no register or SRAM clock pin on $clock_name"
}

set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
set earliest_pin [get_full_name $earliest_pin]
set latest_pin [get_full_name $latest_pin]
set sum 0.0
foreach entry $latencies {
  set sum [expr {$sum + [lindex $entry 0]}]
}
set mean [expr {$sum / [llength $latencies]}]
set srams 0
foreach entry $latencies {
  incr srams [string match {*/clk[01]} [get_full_name [lindex $entry 1]]]
}

# Every connected SRAM clock pin must be among the sinks, or the SRAM views were not read.
set sram_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk0 clk1} && [$iterm getNet] ne "NULL"} {
        incr sram_pins
      }
    }
  }
}
if {$srams != $sram_pins} {
  fail clock/sinks "$srams of $sram_pins SRAM clock pins timed as $clock_name sinks"
}

puts "INFO clock/parasitics: $parasitics"
puts [format "INFO clock/sinks: %d clock pins on %s, %d of them on SRAMs" [llength $latencies] $clock_name $srams]
puts [format "INFO clock/latency: min %.3f ns at %s, max %.3f ns at %s, mean %.3f ns" \
  $earliest $earliest_pin $latest $latest_pin $mean]
puts [format "INFO clock/skew: %.3f ns between the latest and the earliest sink" [expr {$latest - $earliest}]]
report_clock_skew

# Latest arrival without the OCV and aging derates, for comparison
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}
set plain 0.0
foreach entry $latencies {
  set plain [expr {max($plain, [get_property [lindex $entry 1] arrival_max_rise])}]
}
puts [format "INFO clock/underated: %.3f ns at the latest sink without the OCV and aging derates" $plain]
set ok [expr {$latest <= $limit}]
puts [format "%s clock/insertion: %.3f ns at the latest sink, limit %.3f ns" [expr {$ok ? "PASS" : "FAIL"}] $latest $limit]
exit [expr {!$ok}]
