set stage $::env(SWEEP_STAGE)
set out $::env(SWEEP_OUT)
suppress_message STA 1212

# LIBRARIES
if {$stage eq "power"} {
  foreach lib $::env(SWEEP_LIBS) {
    read_liberty $lib
  }
}

read_db $::env(SWEEP_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY STRAPS
if {$stage eq "straps"} {
  set die [$block getDieArea]
  set table [open $out/straps.tsv w]
  puts $table "die\t[expr {double([$die xMax]) / $dbu}]\t[expr {double([$die yMax]) / $dbu}]"
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        puts $table [join [list $name [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] \t]
      }
    }
  }
  close $table
  puts "SWEEP STRAPS END"
}

# INSTANCE POWER
if {$stage eq "power"} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SWEEP_SPEF)] 1]
  read_spef $::env(SWEEP_SPEF)
  sta::set_path_divider /
  source $::env(SWEEP_SDC)

  # Sign-off's activity file names pins with dots for hierarchy.
  namespace eval ::so {}
  set file [open $::env(SWEEP_ACTIVITY)]
  while {[gets $file line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
      eval $line
    }
  }
  close $file
  set annotated 0
  foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
      set name [string map {\\ {} / .} [get_full_name $object]]
      if {[info exists ::so::activity($name)]} {
        $setter $object {*}$::so::activity($name)
        incr annotated
      }
    }
  }
  if {!$annotated} {
    error "no pin of the design is named in $::env(SWEEP_ACTIVITY)"
  }

  set table [open $out/power_raw.tsv w]
  puts $table "instance\tmaster\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [$db_inst getName] [[$db_inst getMaster] getName] [lindex $power 3]] \t]
  }
  close $table
  puts "SWEEP POWER END annotated $annotated"
}

# STATIC DROP
if {$stage eq "ir"} {
  foreach {layer ohms} $::env(SWEEP_OHMS) {
    [$tech findLayer $layer] setResistance $ohms
  }
  set_pdnsim_net_voltage -net VDD -voltage $::env(SWEEP_VOLTS)
  set_pdnsim_net_voltage -net VSS -voltage 0

  set file [open $::env(SWEEP_POWER)]
  gets $file
  set count 0
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name master watts
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name in $::env(SWEEP_ODB)"
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    incr count
  }
  close $file
  puts "SWEEP POWER SET $count"

  # The solver feeds a net at its block pins, so the pins become plain wires and each job's feed boxes become the pin.
  set ports {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
      }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
      set port [odb::dbBTerm_create $net sweep_source_$name]
    }
    dict set ports $name $port
  }

  set jobs [open $::env(SWEEP_JOBS)]
  while {[gets $jobs line] >= 0} {
    lassign $line tag name boxes
    puts "SWEEP BEGIN $tag"
    set pin [odb::dbBPin_create [dict get $ports $name]]
    set file [open $boxes]
    while {[gets $file box] >= 0} {
      lassign $box layer x0 y0 x1 y1
      odb::dbBox_create $pin [$tech findLayer $layer] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    close $file
    $pin setPlacementStatus FIRM
    analyze_power_grid -net $name -voltage_file $out/$tag.voltage.csv
    odb::dbBPin_destroy $pin
    puts "SWEEP END $tag"
  }
  close $jobs
}
