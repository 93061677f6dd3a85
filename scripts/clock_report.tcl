# Clock arrivals and clock nets of a database with a built clock tree, dumped for clock_report.py
proc fail {message} {
  puts "CLOCK REPORT ERROR: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# inputs
foreach name {CLOCK_ODB CLOCK_SDC CLOCK_LIBERTY CLOCK_DUMP} {
  if {[setting $name] eq ""} { fail "$name is not set" }
}
set spef [setting CLOCK_SPEF]
set flow_rc [expr {[setting FLOW_HOME] ne "" ? "$::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl" : ""}]
set rc [setting CLOCK_RC $flow_rc]
if {$spef eq "" && $rc eq ""} { fail "no SPEF and no RC settings for the estimate (CLOCK_RC or FLOW_HOME)" }
foreach file [list $::env(CLOCK_ODB) $::env(CLOCK_SDC) {*}$::env(CLOCK_LIBERTY) [expr {$spef ne "" ? $spef : $rc}]] {
  if {![file isfile $file]} { fail "$file not found" }
}

if {[catch {
  read_db $::env(CLOCK_ODB)
  foreach liberty $::env(CLOCK_LIBERTY) { read_liberty $liberty }
  read_sdc $::env(CLOCK_SDC)
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    read_spef $spef
  } else {
    source $rc
    estimate_parasitics -placement
  }
} message]} {
  fail $message
}

set names [setting CLOCK_NAMES]
if {$names eq ""} {
  foreach clock [all_clocks] { lappend names [get_name $clock] }
}
if {![llength $names]} { fail "no clock in $::env(CLOCK_SDC)" }

set dump [open $::env(CLOCK_DUMP) w]
puts $dump "parasitics\t[expr {$spef ne "" ? "from $spef" : "estimated from placement"}]"

# macros, which are no sinks of the tree
set block [ord::get_db_block]
set macro_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { dict set macro_masters [$master getName] 1 }
}

proc edge_time {clock edge} {
  set index [expr {$edge eq "rise" ? 0 : 1}]
  return [sta::time_sta_ui [lindex [$clock waveform] $index]]
}

# Every flop and SRAM of the kit takes the rising edge at its clock pin, so
# the pin's late rising arrival less the time of the clock edge that caused
# it is the insertion delay. A register on the falling edge has an inverter
# in its clock path.
proc latency {pin clock edge} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "[get_full_name $pin] has no clock arrival ($arrival)"
  }
  return [expr {$arrival - [edge_time $clock $edge]}]
}

# get_nets gives NULL, not nothing, on an unconnected pin
proc pin_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  return [expr {$net eq "NULL" ? "" : $net}]
}

# register clock pins
set clocks {}
foreach name $names {
  if {[catch {set clock [get_clocks -quiet $name]}] || [llength $clock] != 1} {
    puts $dump "clock\t$name\tundefined"
    continue
  }
  lappend clocks $clock
  puts $dump "clock\t$name\t[get_property $clock period]"
  foreach edge {rise fall} {
    foreach pin [all_registers -clock_pins -edge_triggered -${edge}_clock $clock] {
      set cell [get_cells -of_objects $pin]
      if {[dict exists $macro_masters [get_property $cell ref_name]]} { continue }
      puts $dump "register\t$name\t[get_full_name $cell]\t[latency $pin $clock $edge]"
    }
  }
}

# Clock nets, traced from each clock's sources through buffer, inverter, mux
# and clock gate arcs (the unate ones). Register and macro clock arcs are edge
# arcs, so the trace ends there. Antenna diodes have no output and are counted
# apart, as the fanout limit leaves them out.
set traced [dict create]
set drives [dict create]
foreach clock $clocks {
  set name [get_name $clock]
  set queue {}
  foreach source [get_property $clock sources] {
    if {[sta::Pin_is_top_level_port $source]} {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "clock source [get_full_name $source] has no net" }
      lappend queue [get_nets [[$bterm getNet] getName]]
    } else {
      set net [pin_net $source]
      if {$net ne ""} { lappend queue $net }
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set net_name [get_full_name $net]
    if {[dict exists $traced $net_name]} { continue }
    dict set traced $net_name 1

    set driver -
    set loads {}
    set diodes 0
    set port_loads 0
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "input"} { set driver [get_full_name $port] } else { incr port_loads }
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver [get_full_name $pin]
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![dict exists $drives $master]} {
        dict set drives $master [llength [get_pins -quiet -of_objects $cell -filter "direction==output"]]
      }
      if {[dict get $drives $master]} { lappend loads $pin } else { incr diodes }
    }
    puts $dump "net\t$name\t$net_name\t$driver\t[expr {[llength $loads] + $port_loads}]\t$diodes"

    foreach pin $loads {
      if {[dict exists $macro_masters [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
      foreach edge [get_timing_edges -from $pin] {
        if {[get_property $edge sense] ni {positive_unate negative_unate}} { continue }
        set output [get_property $edge to_pin]
        if {$output eq $pin || [get_property $output direction] ne "output"} { continue }
        set next [pin_net $output]
        if {$next ne ""} { lappend queue $next }
      }
    }
  }
}

# macro clock pins, and the registers that take an SRAM's read data
set data_pins [dict create]
foreach pin [all_registers -data_pins] { dict set data_pins [get_full_name $pin] 1 }
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {![dict exists $macro_masters $master]} { continue }
  foreach pin [get_pins -of_objects $cell] {
    set port [get_property $pin lib_pin_name]
    if {!($master eq "lane" && $port eq "clk") && !([string match RM_IHPSG13_* $master] && $port in {A_CLK B_CLK})} {
      continue
    }
    set pin_clocks [get_property $pin clocks]
    if {![llength $pin_clocks]} {
      puts $dump "macro\t[get_full_name $cell]\t$port\t$master\t-\t-"
      continue
    }
    set clock [lindex $pin_clocks 0]
    puts $dump "macro\t[get_full_name $cell]\t$port\t$master\t[get_name $clock]\t[latency $pin $clock rise]"
    if {$master eq "lane"} { continue }

    set side [string index $port 0]
    foreach output [get_pins -of_objects $cell] {
      if {![string match "${side}_DOUT*" [get_property $output lib_pin_name]]} { continue }
      set net [pin_net $output]
      if {$net eq ""} { continue }
      foreach load [get_pins -of_objects $net] {
        if {[dict exists $data_pins [get_full_name $load]]} {
          puts $dump "read\t[get_full_name $cell]\t$port\t[get_full_name [get_cells -of_objects $load]]"
        }
      }
    }
  }
}

puts $dump "end"
close $dump
