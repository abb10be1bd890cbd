namespace eval metal_eco {
  variable problems {}
  variable touched {}
  variable roles {
    inv1 INVx1 inv2 INVx2 buf2 BUFx2 buf4 BUFx4 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2
    xor2 XOR2x1 xnor2 XNOR2x1 aoi21 AOI21x1 oai21 OAI21x1 aoi22 AOI22x1 oai22 OAI22x1 mux2 AO22x1
    flop SDFHx1 tielo TIELOx1 tiehi TIEHIx1
  }
}

foreach name {ECO_START ECO_LIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "metal ECO: set $name"
  }
}
set eco_dir [file dirname [file normalize [info script]]]
set start_db [file normalize $::env(ECO_START)]
set eco_list [file normalize $::env(ECO_LIST)]
set start_sdc [file rootname $start_db].sdc
set out_dir [file normalize [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : $::env(RESULTS_DIR)}]]
set threads [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
foreach file [list $start_db $start_sdc $eco_list] {
  if {![file exists $file]} {
    error "metal ECO: $file does not exist"
  }
}
if {$start_db eq [file join $out_dir 6_1_fill.odb]} {
  error "metal ECO: the start database is the output $start_db"
}
set_thread_count $threads

# HELPERS
proc metal_eco::refuse {line message} {
  variable problems
  lappend problems "line $line: $message"
}

# Names in the list are written as in the Verilog netlist, without the
# backslashes that odb keeps before brackets and slashes of hierarchical names.
proc metal_eco::index_names {block} {
  variable nets
  variable insts
  array unset nets
  array unset insts
  foreach net [$block getNets] {
    lappend nets([string map {\\ ""} [$net getName]]) $net
  }
  foreach inst [$block getInsts] {
    lappend insts([string map {\\ ""} [$inst getName]]) $inst
  }
}

proc metal_eco::find_net {name} {
  variable nets
  if {![info exists nets($name)] || [llength $nets($name)] != 1} {
    return NULL
  }
  return [lindex $nets($name) 0]
}

proc metal_eco::find_inst {name} {
  variable insts
  if {![info exists insts($name)] || [llength $insts($name)] != 1} {
    return NULL
  }
  return [lindex $insts($name) 0]
}

proc metal_eco::find_iterm {name} {
  set split [string last / $name]
  if {$split < 1} {
    return NULL
  }
  set inst [find_inst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

proc metal_eco::pin_name {iterm} {
  return "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc metal_eco::signal_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}

proc metal_eco::has_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return 1
    }
  }
  return 0
}

# A spare is named spare_<group>_<role>, has its role's master, is fixed, and is
# free: no output has a load, and every input is on its group's tie-low net
# (or tie-high net). Returns the group and role, or records why not.
proc metal_eco::free_spare {line name} {
  variable roles
  set pattern "^spare_(.+)_([join [dict keys $roles] |])$"
  if {![string match spare_* $name]} {
    refuse $line "$name is not a spare cell (spare cells are named spare_<group>_<role>)"
    return ""
  }
  if {![regexp $pattern $name -> group role]} {
    refuse $line "$name is not a spare of the convention (no role [join [dict keys $roles] {, }] ends its name)"
    return ""
  }
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    refuse $line "$name does not exist in the start database"
    return ""
  }
  set master [[$inst getMaster] getName]
  set expected "[dict get $roles $role]_ASAP7_75t_L"
  if {$master ne $expected} {
    refuse $line "$name is $master, but the role $role takes $expected"
    return ""
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    refuse $line "$name is [$inst getPlacementStatus], but spares are FIRM"
    return ""
  }
  if {$role in {tielo tiehi}} {
    return [list $group $role]
  }
  set ties [list "spare_${group}_low" "spare_${group}_high"]
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        refuse $line "$name is already in use: its output $pin drives [string map {\\ ""} [$net getName]]"
        return ""
      }
    } elseif {$net eq "NULL"} {
      refuse $line "$name is not a free spare: its input $pin is not connected"
      return ""
    } elseif {[string map {\\ ""} [$net getName]] ni $ties} {
      refuse $line "$name is already in use: its input $pin is on [string map {\\ ""} [$net getName]]"
      return ""
    }
  }
  return [list $group $role]
}

# Each spare serves one line, except that connect lines may share a spare pin
# by pin.
proc metal_eco::claim {line name what} {
  variable claims
  if {[info exists claims($name)]} {
    lassign $claims($name) other kind
    if {$what eq "whole" || $kind eq "whole" || $what in $claims($name,pins)} {
      refuse $line "$name is already in use by line $other of the list"
      return 0
    }
    lappend claims($name,pins) $what
    return 1
  }
  set claims($name) [list $line [expr {$what eq "whole" ? "whole" : "pins"}]]
  set claims($name,pins) [list $what]
  return 1
}

proc metal_eco::check_net {line name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    refuse $line "no net $name in the start database"
    return NULL
  }
  if {[$net getSigType] in {POWER GROUND}} {
    refuse $line "$name is a supply net"
    return NULL
  }
  if {[regexp {^spare_.+_(low|high)$} $name]} {
    refuse $line "$name is a tie net of the spares"
    return NULL
  }
  return $net
}

# A lone * stands for every instance load of the net, which keeps a list free of
# the gate names that change from one synthesis to the next.
proc metal_eco::check_sinks {line net sinks} {
  variable moved
  set found {}
  if {$sinks eq "*"} {
    if {$net eq ""} {
      refuse $line "* needs a net whose loads move"
      return {}
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {[info exists moved($iterm)]} {
          refuse $line "[pin_name $iterm] is moved by line $moved($iterm) already"
        }
        set moved($iterm) $line
        lappend found $iterm
      }
    }
    if {![llength $found]} {
      refuse $line "[string map {\\ ""} [$net getName]] has no loads"
    }
    return $found
  }
  foreach name $sinks {
    set iterm [find_iterm $name]
    if {$iterm eq "NULL"} {
      refuse $line "no pin $name in the start database"
      continue
    }
    if {![$iterm isInputSignal]} {
      refuse $line "$name is not an input pin"
      continue
    }
    if {$net ne "" && [$iterm getNet] ne $net} {
      refuse $line "$name is not on [string map {\\ ""} [$net getName]]"
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      refuse $line "$name is not connected"
      continue
    }
    if {[info exists moved($iterm)]} {
      refuse $line "$name is moved by line $moved($iterm) already"
      continue
    }
    set moved($iterm) $line
    lappend found $iterm
  }
  if {![llength $sinks]} {
    refuse $line "no sink pins are named"
  }
  return $found
}

proc metal_eco::mark {net} {
  variable touched
  if {$net ne "NULL" && $net ni $touched} {
    lappend touched $net
  }
}

# The spares and their tie nets are dont_touch. It is lifted for each
# reconnection and put back after it.
proc metal_eco::move {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  set nets {}
  foreach other [list [$iterm getNet] $net] {
    if {$other ne "NULL"} {
      mark $other
      lappend nets $other [$other isDoNotTouch]
      $other setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  foreach {other other_held} $nets {
    $other setDoNotTouch $other_held
  }
}

proc metal_eco::output_iterm {inst} {
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "metal ECO: [$inst getName] has no output"
}

proc metal_eco::input_iterm {inst} {
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "metal ECO: [$inst getName] has no input"
}

proc metal_eco::new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "metal ECO: cannot create the net $name"
  }
  mark $net
  return $net
}

# The nearest leaf net of a free-running clock: a clock net that drives
# register clock pins and that traces back to a port through buffers and
# inverters alone, so that a spare flop is never put behind a clock gate.
proc metal_eco::free_running {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[input_iterm $inst] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc metal_eco::nearest_leaf {block inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set distance ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"
          && ![string match ICG* [$master getName]] && ![string match spare_* [[$iterm getInst] getName]]} {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        set here [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$distance eq "" || $here < $distance} {
          set distance $here
        }
      }
    }
    if {$distance ne "" && ($best eq "" || $distance < $best_distance) && [free_running $net]} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal ECO: no free-running clock leaf net for [$inst getName]"
  }
  return $best
}

# LOAD
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $start_db
read_sdc $start_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
metal_eco::index_names $block
puts "Metal ECO: $start_db with the list $eco_list"

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                                     [$inst getPlacementStatus]]
}

# PARSE AND VALIDATE
# Every line is checked against the start database before anything changes, and
# one problem refuses the whole list.
set commands {}
set handle [open $eco_list]
set number 0
while {[gets $handle text] >= 0} {
  incr number
  regsub {#.*$} $text "" text
  set words [regexp -all -inline {\S+} $text]
  if {![llength $words]} {
    continue
  }
  set words [lassign $words kind]
  switch -- $kind {
    buffer {
      if {[llength $words] < 3} {
        metal_eco::refuse $number "buffer needs a spare, a net and at least one sink pin"
        continue
      }
      set sinks [lassign $words spare net_name]
      set spare_info [metal_eco::free_spare $number $spare]
      if {$spare_info ne ""} {
        if {[lindex $spare_info 1] ni {buf2 buf4}} {
          metal_eco::refuse $number "$spare is no buffer"
        }
        metal_eco::claim $number $spare whole
      }
      set net [metal_eco::check_net $number $net_name]
      if {$net ne "NULL"} {
        set sinks [metal_eco::check_sinks $number $net $sinks]
      }
      lappend commands [list $number buffer $spare $net_name $sinks]
    }
    invpair {
      if {[llength $words] < 4} {
        metal_eco::refuse $number "invpair needs two spares, a net and at least one sink pin"
        continue
      }
      set sinks [lassign $words first second net_name]
      foreach spare [list $first $second] {
        set spare_info [metal_eco::free_spare $number $spare]
        if {$spare_info ne ""} {
          if {[lindex $spare_info 1] ni {inv1 inv2}} {
            metal_eco::refuse $number "$spare is no inverter"
          }
          metal_eco::claim $number $spare whole
        }
      }
      set net [metal_eco::check_net $number $net_name]
      if {$net ne "NULL"} {
        set sinks [metal_eco::check_sinks $number $net $sinks]
      }
      lappend commands [list $number invpair [list $first $second] $net_name $sinks]
    }
    connect {
      if {[llength $words] < 2} {
        metal_eco::refuse $number "connect needs a spare pin and a net"
        continue
      }
      set sinks [lassign $words spare_pin net_name]
      set split [string last / $spare_pin]
      set spare [string range $spare_pin 0 [expr {$split - 1}]]
      set pin [string range $spare_pin [expr {$split + 1}] end]
      if {$split < 1} {
        metal_eco::refuse $number "$spare_pin is not of the form spare_<group>_<role>/PIN"
        continue
      }
      set spare_info [metal_eco::free_spare $number $spare]
      if {$spare_info eq ""} {
        continue
      }
      lassign $spare_info group role
      if {$role in {tielo tiehi}} {
        metal_eco::refuse $number "$spare is a tie cell of its group; connect inputs to spare_${group}_high or spare_${group}_low"
        continue
      }
      set iterm [[metal_eco::find_inst $spare] findITerm $pin]
      if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        metal_eco::refuse $number "$spare has no signal pin $pin"
        continue
      }
      metal_eco::claim $number $spare $pin
      if {[$iterm isOutputSignal]} {
        if {[metal_eco::find_net $net_name] ne "NULL"} {
          metal_eco::refuse $number "$net_name exists already; an output is connected to a new net with its sinks"
        } elseif {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $net_name]} {
          metal_eco::refuse $number "$net_name is no plain name for a new net"
        } else {
          set sinks [metal_eco::check_sinks $number "" $sinks]
        }
      } else {
        if {[llength $sinks]} {
          metal_eco::refuse $number "sink pins are named only with an output pin"
        }
        if {$net_name in [list spare_${group}_high spare_${group}_low]} {
          if {[metal_eco::find_net $net_name] eq "NULL"} {
            metal_eco::refuse $number "no net $net_name in the start database"
          }
        } else {
          metal_eco::check_net $number $net_name
        }
      }
      lappend commands [list $number connect $spare_pin $net_name $sinks $role]
    }
    default {
      metal_eco::refuse $number "unknown command $kind (buffer, invpair or connect)"
    }
  }
}
close $handle

if {![llength $commands] && ![llength $metal_eco::problems]} {
  metal_eco::refuse $number "the list holds no command"
}
if {[llength $metal_eco::problems]} {
  foreach problem $metal_eco::problems {
    puts "Metal ECO refused: [file tail $eco_list] $problem"
  }
  puts "Metal ECO: the list is refused ([llength $metal_eco::problems] problems); nothing is written"
  exit 1
}
puts "Metal ECO: [llength $commands] commands accepted"

# EDITS
set eco_pins {}
set flops {}
foreach command $commands {
  lassign $command number kind spare net_name sinks role
  switch -- $kind {
    buffer {
      set inst [metal_eco::find_inst $spare]
      set net [metal_eco::find_net $net_name]
      set output [metal_eco::new_net $block ${spare}_out]
      metal_eco::move [metal_eco::input_iterm $inst] $net
      metal_eco::move [metal_eco::output_iterm $inst] $output
      foreach sink $sinks {
        metal_eco::move $sink $output
      }
      lappend eco_pins [metal_eco::output_iterm $inst]
    }
    invpair {
      lassign $spare first second
      set first_inst [metal_eco::find_inst $first]
      set second_inst [metal_eco::find_inst $second]
      set net [metal_eco::find_net $net_name]
      set middle [metal_eco::new_net $block ${first}_out]
      set output [metal_eco::new_net $block ${second}_out]
      metal_eco::move [metal_eco::input_iterm $first_inst] $net
      metal_eco::move [metal_eco::output_iterm $first_inst] $middle
      metal_eco::move [metal_eco::input_iterm $second_inst] $middle
      metal_eco::move [metal_eco::output_iterm $second_inst] $output
      foreach sink $sinks {
        metal_eco::move $sink $output
      }
      lappend eco_pins [metal_eco::output_iterm $second_inst]
    }
    connect {
      set iterm [metal_eco::find_iterm $spare]
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set output [metal_eco::new_net $block $net_name]
        metal_eco::move $iterm $output
        foreach sink $sinks {
          metal_eco::move $sink $output
        }
        lappend eco_pins $iterm
      } else {
        metal_eco::move $iterm [metal_eco::find_net $net_name]
      }
      if {$role eq "flop" && $inst ni $flops} {
        lappend flops $inst
      }
    }
  }
  puts "Metal ECO: line $number: $kind $spare $net_name [llength $sinks] sinks"
}

# A spare flop in use takes its clock from the nearest free-running leaf net,
# unless the list connected its clock pin itself.
foreach inst $flops {
  foreach iterm [metal_eco::signal_iterms $inst] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_* [$net getName]]} {
      set leaf [metal_eco::nearest_leaf $block $inst]
      puts "Metal ECO: [$inst getName] clocked from [$leaf getName]"
      metal_eco::move $iterm $leaf
    }
  }
}

# CELLS
# The edits change connections alone, so every cell must be where it was.
set changed 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $placed [$inst getName]]} {
    puts "Metal ECO: [$inst getName] was added"
    incr changed
  } elseif {[dict get $placed [$inst getName]] ne $now} {
    puts "Metal ECO: [$inst getName] changed from [dict get $placed [$inst getName]] to $now"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $placed]} {
  error "metal ECO: cells were added, removed, moved or resized; a metal-only change leaves them as they are"
}

# ROUTING
# The wires of every touched net are taken up. A session of its own then
# routes the touched nets alone between ECO_BOTTOM_LAYER and ECO_TOP_LAYER,
# and its new wires are copied into this edited database, so that no other
# net and no layer above the top one changes. Written back by the router, the
# held nets would lose the TAPER flags of their pin stubs.
foreach net $metal_eco::touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
file mkdir $out_dir $::env(OBJECTS_DIR)
set edited [file join $::env(OBJECTS_DIR) 5_3_metal_eco_edited.odb]
set touched_file [file join $::env(OBJECTS_DIR) metal_eco_touched.txt]
set pins_file [file join $::env(OBJECTS_DIR) metal_eco_pins.txt]
write_db $edited
set handle [open $touched_file w]
foreach net $metal_eco::touched {
  puts $handle [$net getName]
}
close $handle
set handle [open $pins_file w]
foreach iterm $eco_pins {
  puts $handle "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
close $handle

set drc_report [file join $::env(REPORTS_DIR) 5_route_metal_eco_drc.rpt]
file delete $drc_report [file join $out_dir 6_1_fill.odb]
set ::env(ECO_EDITED) $edited
set ::env(ECO_TOUCHED) $touched_file
set ::env(ECO_PINS) $pins_file
set ::env(ECO_ROUTED) [file join $out_dir 6_1_fill.odb]
set ::env(ECO_DRC_REPORT) $drc_report
set ::env(ECO_START_SDC) $start_sdc
set ::env(ECO_LIST_FILE) $eco_list
set ::env(ECO_START_DB) $start_db
foreach {name default} {ECO_BOTTOM_LAYER M2 ECO_TOP_LAYER M4 ECO_ROUTE_END_ITERATION 2} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $default
  }
}
set ::env(ECO_THREADS) $threads
set started [clock seconds]
exec openroad -python -no_splash -exit [file join $eco_dir route_held.py] >@ stdout 2>@ stderr
puts "Metal ECO: [llength $metal_eco::touched] nets routed on $::env(ECO_BOTTOM_LAYER) to $::env(ECO_TOP_LAYER) in [expr {[clock seconds] - $started}] s"
exec openroad -no_init -no_splash -exit [file join $eco_dir metal_eco_check.tcl] >@ stdout 2>@ stderr
