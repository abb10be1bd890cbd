set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Follows a net back through buffers and clock gates to the port that drives it.
proc driving_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
      return ""
    }
    set inst [[lindex $drivers 0] getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc output_net {block inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $term connect $net
  }
  return $net
}

# A first synchronizer stage may be metastable after capture, so a chain must not unload through it. The last flop
# that is not one is moved to the end.
proc end_off_first_stage {order} {
  set index [expr {[llength $order] - 1}]
  while {$index >= 0 && [regexp {(^|\.)stage_1(\$|$)} [[lindex $order $index] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    error "every flop of a chain is a synchronizer's first stage"
  }
  return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# TILES
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dsp_tile"} {
    continue
  }
  if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> row]} {
    error "no row index in the name of [$inst getName]"
  }
  dict set tiles $row $inst
}
set tile_count [dict size $tiles]
for {set row 0} {$row < $tile_count} {incr row} {
  if {![dict exists $tiles $row]} {
    error "no tile in row $row"
  }
}
set main_chains [llength [lsearch -all [lmap term [[[dict get $tiles 0] getMaster] getMTerms] {$term getName}] {scan_in\[*\]}]]
set fabric_chain $main_chains
if {[$block findBTerm "scan_in\[$fabric_chain\]"] eq "NULL" || [$block findBTerm "scan_in\[[expr {$fabric_chain + 1}]\]"] ne "NULL"} {
  error "the segment needs exactly [expr {$main_chains + 1}] scan_in ports, one per tile chain and one for fabric_clk"
}

# TILE CHAIN LENGTHS
# The tile's stitch report gives each chain's flop and inversion count. Its total must match the scan flops of the
# tile netlist that the segment is built with, so that a report of another tile run is not taken.
set tile_chain_counts [dict create]
set file [open $::env(TILE_SCAN_CHAINS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain ([0-9]+) \S+ \S+ flops ([0-9]+) inversions ([0-9]+)$} $line -> chain flops inversions]} {
    dict set tile_chain_counts $chain [list $flops $inversions]
  }
}
close $file
set reported 0
for {set chain 0} {$chain < $main_chains} {incr chain} {
  if {![dict exists $tile_chain_counts $chain]} {
    error "$::env(TILE_SCAN_CHAINS) has no line for chain $chain"
  }
  incr reported [lindex [dict get $tile_chain_counts $chain] 0]
}
set file [open [file join $::env(TILE_VIEWS) dsp_tile.v]]
# The tile's spare flops are on no chain.
set netlist_flops [regexp -all -line {^\s*SDF\w+\s+(?!spare_)} [read $file]]
close $file
if {$reported != $netlist_flops} {
  error "$::env(TILE_SCAN_CHAINS) lists $reported tile flops, the tile netlist in $::env(TILE_VIEWS) has $netlist_flops"
}

# FLOPS BY CLOCK AND ROW
set pitch [expr {double([$die dy]) / $tile_count}]
set rows [dict create]
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    error "[$inst getName] has its SE off scan_en"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set clock [driving_port [[$inst findITerm CLK] getNet]]
  switch -- $clock {
    clk {
      set row [expr {min($tile_count - 1, max(0, int(($y - [$die yMin]) / $pitch)))}]
      dict lappend rows $row [list $x $y $inst]
    }
    fabric_clk {
      lappend fabric_flops [list $x $y $inst]
    }
    default {
      error "cannot trace the clock of [$inst getName] to clk or fabric_clk"
    }
  }
}

# MAIN CHAIN ORDER
# Each row's flops are shared out in vertical stripes, west to east in chain order like the tile pins. A chain leaves
# the top tile at the north edge, descends the east halves of its stripes to the south of the segment and climbs the
# west halves back to its scan_out port at the north end of the west edge.
set descents [dict create]
set ascents [dict create]
for {set row 0} {$row < $tile_count} {incr row} {
  set flops {}
  if {[dict exists $rows $row]} {
    set flops [lsort -integer -index 0 [dict get $rows $row]]
  }
  set count [llength $flops]
  for {set chain 0} {$chain < $main_chains} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $count / $main_chains}] [expr {($chain + 1) * $count / $main_chains - 1}]]
    set half [expr {[llength $stripe] / 2}]
    dict lappend ascents $chain {*}[lrange $stripe 0 [expr {$half - 1}]]
    dict lappend descents $chain {*}[lrange $stripe $half end]
  }
}

set order [dict create]
for {set chain 0} {$chain < $main_chains} {incr chain} {
  set path [concat [lsort -integer -decreasing -index 1 [dict get $descents $chain]] \
                   [lsort -integer -index 1 [dict get $ascents $chain]]]
  set members [lmap flop $path {lindex $flop 2}]
  if {[llength $members] > 0} {
    set members [end_off_first_stage $members]
  }
  dict set order $chain $members
}

# MAIN CHAIN STITCHING
# The tiles stay linked exactly as the RTL connects them, from the scan_in port through u_tile[0] up to the top tile,
# so that every tile input keeps its functional net. The segment flops follow the top tile, and the last of them
# drives the scan_out port: from the top tile's latch, opened at the falling edge, the port missed its 555 ps budget
# by up to 45 ps at placement. The first segment flop needs no lockup latch of its own, because the latch at the top
# tile's scan_out passes new data only after the falling edge and so leaves it half a period of hold margin. SDFH has
# QN only, so every segment flop inverts once, and each tile adds the inversions of its own chain.
set report [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
for {set chain 0} {$chain < $main_chains} {incr chain} {
  set lines {}
  lassign [dict get $tile_chain_counts $chain] tile_flops tile_inversions
  for {set row 0} {$row < $tile_count} {incr row} {
    set tile [dict get $tiles $row]
    set tile_input [$tile findITerm "scan_in\[$chain\]"]
    set net [$tile_input getNet]
    if {$row == 0} {
      set expected "port scan_in\[$chain\]"
      set found [expr {$net eq "NULL" ? "" : "port [driving_port $net]"}]
    } else {
      set expected "[[dict get $tiles [expr {$row - 1}]] getName]/scan_out\[$chain\]"
      set found ""
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] eq "OUTPUT"} {
            set found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          }
        }
      }
    }
    if {$found ne $expected} {
      error "[$tile getName]/scan_in\[$chain\] is reached from '$found', expected $expected"
    }
    lappend lines "  [$tile getName] scan_in\[$chain\] scan_out\[$chain\] flops $tile_flops inversions $tile_inversions"
  }

  # The top tile's scan_out net keeps its loads, the port buffer, which move to the last flop's output.
  set members [dict get $order $chain]
  if {[llength $members] > 0} {
    set top_tile [dict get $tiles [expr {$tile_count - 1}]]
    set tile_output [$top_tile findITerm "scan_out\[$chain\]"]
    set port_net [$tile_output getNet]
    if {$port_net eq "NULL" || [llength [$port_net getBTerms]] > 0} {
      error "[$top_tile getName]/scan_out\[$chain\] does not reach its port through a buffer"
    }
    set port_loads [lmap iterm [$port_net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
    $tile_output disconnect
    set previous [odb::dbNet_create $block "[$top_tile getName]_scan_out_$chain"]
    $tile_output connect $previous
    foreach inst $members {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [output_net $block $inst]
      lappend lines "  [$inst getName]"
    }
    foreach iterm $port_loads {
      $iterm disconnect
      $iterm connect $previous
    }
    if {[llength [$port_net getITerms]] == 0} {
      odb::dbNet_destroy $port_net
    }
  }

  set flop_count [expr {[llength $members] + $tile_count * $tile_flops}]
  set inversions [expr {[llength $members] + $tile_count * $tile_inversions}]
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $flop_count inversions $inversions"
  puts $report [join $lines "\n"]
  utl::info FLW 912 "Chain $chain holds $tile_count tiles and [llength $members] segment flops, $flop_count flops in all."
}

# FABRIC CHAIN ORDER
# The chain climbs the segment through bands of four rows, going east in one band and west in the next.
if {[llength $fabric_flops] == 0} {
  error "no scan flops on fabric_clk"
}
set band [expr {round(4 * 0.27 * $dbu)}]
set keyed {}
foreach flop $fabric_flops {
  lassign $flop x y inst
  set level [expr {($y - [$core yMin]) / $band}]
  lappend keyed [list $level [expr {$level % 2 ? -$x : $x}] $inst]
}
set fabric_order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

set fabric_order [end_off_first_stage $fabric_order]

# FABRIC CHAIN PORTS
# scan_in[4] has no load in the RTL and scan_out[4] is tied low, so neither got a port buffer. The tie cell and the
# buffer that synthesis put after it go, and each port gets a buffer at its pin.
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
if {$port_buffer_master eq "NULL"} {
  error "no BUFx2_ASAP7_75t_L master"
}
set in_term [$block findBTerm "scan_in\[$fabric_chain\]"]
set out_term [$block findBTerm "scan_out\[$fabric_chain\]"]
if {$out_term eq "NULL"} {
  error "no port scan_out\[$fabric_chain\]"
}
set in_net [$in_term getNet]
if {$in_net eq "NULL"} {
  set in_net [odb::dbNet_create $block "scan_in_port_$fabric_chain"]
  $in_term connect $in_net
}
if {[llength [$in_net getITerms]] > 0} {
  error "scan_in\[$fabric_chain\] already has loads"
}
set out_net [$out_term getNet]
set net $out_net
while {$net ne "NULL"} {
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} {
    error "scan_out\[$fabric_chain\] has [llength $drivers] drivers on [$net getName]"
  }
  set driver [[lindex $drivers 0] getInst]
  set master_name [[$driver getMaster] getName]
  if {![regexp {^(TIELO|BUF)} $master_name]} {
    error "scan_out\[$fabric_chain\] is driven by [$driver getName] ($master_name), not by a tie cell"
  }
  set input_net [expr {[string match BUF* $master_name] ? [[$driver findITerm A] getNet] : "NULL"}]
  odb::dbInst_destroy $driver
  if {$net ne $out_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  if {$input_net ne "NULL" && [llength [$input_net getITerms]] > 1} {
    break
  }
  set net $input_net
}

set buffered {}
foreach {term name} [list $in_term scan_in_buffer_$fabric_chain $out_term scan_out_buffer_$fabric_chain] {
  set buffer [odb::dbInst_create $block $port_buffer_master $name]
  set pin_box [$term getBBox]
  set x [expr {max([$core xMin], [$pin_box xMin])}]
  set y [expr {max([$core yMin], ([$pin_box yMin] + [$pin_box yMax]) / 2)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend buffered $buffer
}
lassign $buffered in_buffer out_buffer
[$in_buffer findITerm A] connect $in_net
set previous [odb::dbNet_create $block "scan_in_buffered_$fabric_chain"]
[$in_buffer findITerm Y] connect $previous

# FABRIC CHAIN STITCHING
foreach inst $fabric_order {
  set scan_input [$inst findITerm SI]
  $scan_input disconnect
  $scan_input connect $previous
  set previous [output_net $block $inst]
}
[$out_buffer findITerm A] connect $previous
[$out_buffer findITerm Y] connect $out_net

set count [llength $fabric_order]
puts $report "chain $fabric_chain scan_in\[$fabric_chain\] scan_out\[$fabric_chain\] flops $count inversions $count"
foreach inst $fabric_order {
  puts $report "  [$inst getName]"
}
close $report
utl::info FLW 912 "Chain $fabric_chain holds $count fabric_clk flops."
