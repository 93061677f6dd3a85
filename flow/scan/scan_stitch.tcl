# Scan chains stitched by placement

source [file join [file dirname [info script]] scan_procs.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set chains [scan::setting SCAN_CHAINS 4]
set block_clock_pin [scan::setting SCAN_BLOCK_CLOCK_PIN clk]
set max_spread [scan::setting SCAN_MAX_SPREAD 0.10]
set report_dir [scan::setting SCAN_REPORT_DIR [scan::setting REPORTS_DIR .]]
set dbu [$block getDbUnitsPerMicron]
set sync_pattern [scan::setting SCAN_SYNC_PATTERN $::scan::sync_first_stage_pattern]
set ::scan::elements [dict create]

# scan flops and their domains
set plain {}
set roots [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp $::scan::plain_flop_pattern $name]} {
    lappend plain [$inst getName]
    continue
  }
  if {![regexp $::scan::scan_flop_pattern $name]} {
    continue
  }
  # A flop's own output on SCD only holds the place of a chain.
  set scan_input [$inst findITerm SCD]
  set scan_net [$scan_input getNet]
  if {$scan_net ne "NULL"} {
    set own [lmap pin {Q Q_N} {scan::net_name [$inst findITerm $pin]}]
    if {[$scan_net getName] ni $own} {
      scan::fail "[$inst getName] already has its SCD on [$scan_net getName]"
    }
    $scan_input disconnect
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    scan::fail "[$inst getName] has no clock"
  }
  if {![dict exists $roots $clock]} {
    dict set roots $clock [scan::source $clock]
  }
  lassign [dict get $roots $clock] root inversions
  if {[regexp {^(undriven|loop)} $root]} {
    scan::fail "clock of [$inst getName] does not reach a root ($root)"
  }
  set meta [expr {[regexp $sync_pattern [scan::plain [$inst getName]]]
                  || [regexp $sync_pattern [scan::plain [scan::net_name [$inst findITerm Q]]]]}]
  set xy [scan::center $inst]
  dict set ::scan::elements [$inst getName] [dict create kind flop inst $inst root $root \
    edge [expr {$inversions ? "fall" : "rise"}] xy $xy exit $xy meta $meta clock $clock]
}
if {[llength $plain] > 0} {
  scan::fail "[llength $plain] flops without scan, such as [lindex $plain 0]: run scan_replace.tcl first"
}

# Clock gates must pass the clock in shift.
set enable_port [scan::setting SCAN_ENABLE_PORT scan_en]
foreach inst [$block getInsts] {
  if {[scan::master_kind [$inst getMaster]] ne "clock_gate"} {
    continue
  }
  set test_pin [$inst findITerm SCE]
  if {$test_pin eq "NULL" || [$test_pin getNet] eq "NULL"} {
    scan::fail "clock gate [$inst getName] has no test enable"
  }
  set source [lindex [scan::source [$test_pin getNet]] 0]
  if {$source ne $enable_port} {
    scan::fail "clock gate [$inst getName] takes its test enable from $source, not $enable_port"
  }
}

# hardened blocks with their own sub-chains
set block_lengths [dict create]
foreach path [scan::setting SCAN_BLOCK_ORDER ""] {
  set design ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    switch -- [lindex $line 0] {
      design { set design [lindex $line 1] }
      chain { dict set block_lengths $design [lindex $line 1] [lindex $line 4] }
    }
  }
  close $file
}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master findMTerm "scan_in\[0\]"] eq "NULL"} {
    continue
  }
  set master_name [$master getName]
  if {![dict exists $block_lengths $master_name]} {
    scan::fail "[$inst getName] has scan pins, but SCAN_BLOCK_ORDER gives no chains of $master_name"
  }
  set clock [[$inst findITerm $block_clock_pin] getNet]
  if {$clock eq "NULL"} {
    scan::fail "[$inst getName] has no clock on $block_clock_pin"
  }
  lassign [scan::source $clock] root inversions
  lappend blocks [$inst getName]
  for {set k 0} {$k < $chains} {incr k} {
    if {![dict exists $block_lengths $master_name $k]} {
      scan::fail "$master_name has no sub-chain $k"
    }
    dict set ::scan::elements "[$inst getName]/$k" [dict create kind block inst $inst root $root \
      edge [expr {$inversions ? "fall" : "rise"}] meta 0 clock $clock chain $k master $master_name \
      length [dict get $block_lengths $master_name $k] \
      xy [scan::iterm_xy [$inst findITerm "scan_in\[$k\]"]] exit [scan::iterm_xy [$inst findITerm "scan_out\[$k\]"]]]
  }
}

# domains, each a clock root and edge
set groups [dict create]
dict for {id element} $::scan::elements {
  if {[dict get $element kind] eq "flop"} {
    dict lappend groups [list [dict get $element root] [dict get $element edge]] $id
  }
}
if {[dict size $groups] == 0} {
  scan::fail "no scan flops"
}

# Chain k holds sub-chain k of every block. The top's own flops fill each
# chain to the same length: smaller domains go whole to the shortest chain
# where they fit, and the largest domain fills up, so a chain changes domain
# as seldom as possible.
set load [dict create]
set portion [dict create]
set target [dict create]
for {set k 0} {$k < $chains} {incr k} {
  dict set load $k 0
  dict set portion $k {}
}
dict for {id element} $::scan::elements {
  if {[dict get $element kind] eq "block"} {
    dict incr load [dict get $element chain] [dict get $element length]
  }
}
set total [expr {[dict size $::scan::elements] - [llength $blocks] * $chains}]
dict for {k count} $load {
  incr total $count
}
for {set k 0} {$k < $chains} {incr k} {
  dict set target $k [expr {$total / $chains + ($k < $total % $chains ? 1 : 0)}]
}

set by_size {}
dict for {key members} $groups {
  lappend by_size [list $key [llength $members]]
}
set by_size [lsort -integer -decreasing -index 1 $by_size]
set fill_key [lindex $by_size 0 0]

foreach entry [lrange $by_size 1 end] {
  set members [scan::strip_order [dict get $groups [lindex $entry 0]] ""]
  while {[llength $members] > 0} {
    set shortest 0
    for {set k 1} {$k < $chains} {incr k} {
      if {[dict get $load $k] < [dict get $load $shortest]} {
        set shortest $k
      }
    }
    set room [expr {[dict get $target $shortest] - [dict get $load $shortest]}]
    set take [llength $members]
    if {$room > 0 && $room < $take} {
      set take $room
    }
    dict lappend portion $shortest {*}[lrange $members 0 [expr {$take - 1}]]
    dict incr load $shortest $take
    set members [lrange $members $take end]
  }
}

set members [scan::strip_order [dict get $groups $fill_key] ""]
set need {}
set given 0
for {set k 0} {$k < $chains} {incr k} {
  set count [expr {max(0, [dict get $target $k] - [dict get $load $k])}]
  lappend need $count
  incr given $count
}
while {$given > [llength $members]} {
  set fullest -1
  for {set k 0} {$k < $chains} {incr k} {
    if {[lindex $need $k] > 0 && ($fullest < 0
        || [dict get $load $k] + [lindex $need $k] > [dict get $load $fullest] + [lindex $need $fullest])} {
      set fullest $k
    }
  }
  lset need $fullest [expr {[lindex $need $fullest] - 1}]
  incr given -1
}
for {set k 0} {$k < $chains} {incr k} {
  set count [lindex $need $k]
  dict lappend portion $k {*}[lrange $members 0 [expr {$count - 1}]]
  set members [lrange $members $count end]
}

# Order within a chain: falling-edge domains first, so that every edge change
# is a half-cycle path from a falling to a rising edge, then the rising-edge
# domains with the largest last. Each domain is walked in strips from the
# corner nearest the previous one.
set orders [dict create]
for {set k 0} {$k < $chains} {incr k} {
  set segments [dict create]
  foreach id [dict get $portion $k] {
    set element [dict get $::scan::elements $id]
    dict lappend segments [list [dict get $element root] [dict get $element edge]] $id
  }
  dict for {id element} $::scan::elements {
    if {[dict get $element kind] eq "block" && [dict get $element chain] == $k} {
      dict lappend segments [list [dict get $element root] [dict get $element edge]] $id
    }
  }
  set keys {}
  dict for {key members} $segments {
    set rank [expr {[lindex $key 1] eq "fall" ? 0 : 2}]
    if {$key eq $fill_key} {
      incr rank
    }
    lappend keys [list $key $rank [llength $members]]
  }
  set keys [lsort -integer -decreasing -index 2 $keys]
  set keys [lsort -integer -increasing -index 1 $keys]

  set start [scan::pin_xy [$block findBTerm "scan_in\[$k\]"]]
  set order {}
  foreach entry $keys {
    set members [scan::strip_order [dict get $segments [lindex $entry 0]] $start]
    lappend order $members
    set start [dict get $::scan::elements [lindex $members end] exit]
  }

  # A synchronizer's first stage must feed its own second stage alone, so it
  # never ends a domain's run of the chain, where it would drive scan_out, a
  # lockup latch or another domain's flop (u_tdm_sync's, on the chip at the
  # outline).
  for {set s 0} {$s < [llength $order]} {incr s} {
    set segment [lindex $order $s]
    if {![dict exists $::scan::elements [lindex $segment end]]
        || ![dict get $::scan::elements [lindex $segment end] meta]} {
      continue
    }
    set moved -1
    for {set i [expr {[llength $segment] - 2}]} {$i >= 0} {incr i -1} {
      if {![dict get $::scan::elements [lindex $segment $i] meta]} {
        set moved $i
        break
      }
    }
    if {$moved < 0} {
      scan::fail "chain $k has a domain whose scan flops are all synchronizer first stages"
    }
    set segment [concat [lreplace $segment $moved $moved] [list [lindex $segment $moved]]]
    lset order $s $segment
  }
  dict set orders $k $order
}

# stitching
set tie_high [$db findMaster $::scan::tie_high_master]
set lockup_master [$db findMaster $::scan::lockup_master]
set buffer [$db findMaster $::scan::buffer_master]
set lockups {}
set summary {}
set listing {}
for {set k 0} {$k < $chains} {incr k} {
  set net [scan::input_net $block "scan_in\[$k\]"]
  scan::check_pad $block "scan_in\[$k\]"
  set previous ""
  set length 0
  set flop_count 0
  set wire 0
  set xy [scan::pin_xy [$block findBTerm "scan_in\[$k\]"]]
  set lines {}
  foreach segment [dict get $orders $k] {
    set first [dict get $::scan::elements [lindex $segment 0]]
    if {$previous ne ""} {
      set before [dict get $::scan::elements $previous]
      if {[dict get $before edge] eq [dict get $first edge] && [dict get $before root] ne [dict get $first root]} {
        set name "scan_lockup_${k}_[llength $lockups]"
        set latch [odb::dbInst_create $block $lockup_master $name]
        set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
        set tie_net [scan::new_net $block "${name}_high"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm GATE_N] connect [dict get $before clock]
        [$latch findITerm D] connect $net
        set net [scan::new_net $block "${name}_q"]
        [$latch findITerm Q] connect $net
        foreach cell [list $latch $tie] {
          $cell setLocation {*}[dict get $before exit]
          $cell setPlacementStatus PLACED
        }
        lappend lockups [list $k $name $previous [dict get $before root] [lindex $segment 0] [dict get $first root]]
        lappend lines "lockup $name [dict get $before edge]"
      }
    }
    foreach id $segment {
      set element [dict get $::scan::elements $id]
      set inst [dict get $element inst]
      set wire [expr {$wire + [scan::distance $xy [dict get $element xy]]}]
      set xy [dict get $element exit]
      if {[dict get $element kind] eq "flop"} {
        [$inst findITerm SCD] connect $net
        set net [scan::net_of $block [$inst findITerm Q] scan_q]
        incr length
        incr flop_count
        lappend lines "flop [scan::plain [$inst getName]] [dict get $element edge]"
      } else {
        set chain [dict get $element chain]
        scan::attach [$inst findITerm "scan_in\[$chain\]"] $net
        set net [scan::net_of $block [$inst findITerm "scan_out\[$chain\]"] scan_block]
        incr length [dict get $element length]
        lappend lines "block [scan::plain [$inst getName]] [dict get $element master] $chain [dict get $element length]"
      }
      set previous $id
    }
  }
  set sink [scan::output_sink $block "scan_out\[$k\]"]
  scan::check_pad $block "scan_out\[$k\]"
  if {[scan::is_bterm $sink]} {
    # A port keeps its own net: a buffer takes the tie cell's place.
    set port_net [$sink getNet]
    scan::drop_drivers $port_net
    set cell [odb::dbInst_create $block $buffer "scan_out_buffer_$k"]
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $port_net
    $cell setLocation {*}$xy
    $cell setPlacementStatus PLACED
  } else {
    scan::attach $sink $net
  }
  set wire [expr {$wire + [scan::distance $xy [scan::pin_xy [$block findBTerm "scan_out\[$k\]"]]]}]
  set chain_lockups [llength [lsearch -all -index 0 $lockups $k]]
  lappend summary [list $k $length $flop_count [expr {$length - $flop_count}] $chain_lockups [expr {$wire / $dbu}]]
  lappend listing "chain $k scan_in\[$k\] scan_out\[$k\] $length" {*}$lines end
}

# report
set lengths [lmap row $summary {lindex $row 1}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$shortest > 0 ? double($longest - $shortest) / $shortest : 1.0}]

file mkdir $report_dir
set file [open [file join $report_dir scan_order.txt] w]
puts $file "design [$block getName]"
puts $file [join $listing "\n"]
close $file

set file [open [file join $report_dir scan_chains.rpt] w]
puts $file "Scan chains of [$block getName]\n"
puts $file [format "%-6s %-12s %-13s %7s %7s %10s %8s %9s" Chain "Scan in" "Scan out" Length Flops "In blocks" Lockups "Wire um"]
foreach row $summary {
  lassign $row k length flop_count block_count chain_lockups wire
  puts $file [format "%-6d %-12s %-13s %7d %7d %10d %8d %9.0f" $k "scan_in\[$k\]" "scan_out\[$k\]" \
    $length $flop_count $block_count $chain_lockups $wire]
}
puts $file [format "\nSpread %.1f%% (longest %d, shortest %d, limit %.0f%%)" \
  [expr {100 * $spread}] $longest $shortest [expr {100 * $max_spread}]]

puts $file "\nDomains"
puts $file [format "%-46s %-5s %6s  %s" "Clock root" Edge Flops Chains]
set chain_of [dict create]
dict for {k members} $portion {
  foreach id $members {
    dict set chain_of $id $k
  }
}
dict for {key members} $groups {
  set used [lsort -unique -integer [lmap id $members {dict get $chain_of $id}]]
  puts $file [format "%-46s %-5s %6d  %s" [lindex $key 0] [lindex $key 1] [llength $members] [join $used " "]]
}
foreach name $blocks {
  set element [dict get $::scan::elements "$name/0"]
  set sub_chains [lmap k [lsort -integer [dict keys [dict get $block_lengths [dict get $element master]]]] {
    dict get $block_lengths [dict get $element master] $k
  }]
  puts $file [format "%-46s %-5s %6s  %s" [dict get $element root] [dict get $element edge] - \
    "[scan::plain $name] ([dict get $element master]), sub-chains of [join $sub_chains {, }]"]
}

puts $file "\nLockup latches"
if {[llength $lockups] == 0} {
  puts $file "none"
} else {
  puts $file [format "%-6s %-18s %s" Chain Latch "From, to"]
}
foreach entry $lockups {
  lassign $entry k name from from_root to to_root
  puts $file [format "%-6d %-18s %s (%s), %s (%s)" $k $name [scan::plain $from] $from_root [scan::plain $to] $to_root]
}
close $file

utl::info FLW 9102 "scan: [llength $summary] chains of [join $lengths {, }], [llength $lockups] lockup latches, spread [format %.1f [expr {100 * $spread}]]%"
if {$spread > $max_spread} {
  scan::fail "chains differ by [format %.1f [expr {100 * $spread}]]%, more than [expr {100 * $max_spread}]%"
}
