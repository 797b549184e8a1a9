# Writes the gate-level netlist of a database for the scan shift simulation.
# Inputs from the environment: DB (database), OUT_DIR (netlist.v and cells.v are written there).
read_db $::env(DB)
set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)

# masters in use
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}

# taps, fill and decap carry no signal
set physical {}
dict for {name master} $masters {
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $out_dir/netlist.v

# The kit has behavioral models for the R flavor alone. L and SL cells have the
# same function, so they are mapped to it.
# Flops get 20 ps from clock to output in a wrapper. With zero delay a flop behind
# a clock gate or buffers sees its clock a few delta cycles late and samples the
# new value of its neighbour.
set mapped [dict create]
set wrappers {}
set cells ""
dict for {name master} $masters {
  if {[$master isBlock] || $name in $physical} {
    continue
  }
  if {![regexp {^(\w+)_ASAP7_75t_(L|R|SL)$} $name -> base]} {
    error "scan_shift_netlist: no model for $name"
  }
  set model ${base}_ASAP7_75t_R
  if {![regexp {^(SDF|DFF|DHL|DLL)} $base]} {
    dict set mapped $name $model
    continue
  }

  set wrapper ${base}_delayed
  dict set mapped $name $wrapper
  if {$wrapper in $wrappers} {
    continue
  }
  lappend wrappers $wrapper
  set ports {}
  set declarations {}
  set connections {}
  set delays {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    lappend ports $pin
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend declarations "  output $pin;" "  wire ${pin}_cell;"
      lappend connections ".$pin\(${pin}_cell\)"
      lappend delays "  assign #20 $pin = ${pin}_cell;"
    } else {
      lappend declarations "  input $pin;"
      lappend connections ".$pin\($pin\)"
    }
  }
  append cells "module $wrapper ([join $ports {, }]);\n"
  append cells "[join $declarations \n]\n"
  append cells "  $model model ([join $connections {, }]);\n"
  append cells "[join $delays \n]\n"
  append cells "endmodule\n\n"
}

set file [open $out_dir/cells.v w]
puts $file "`timescale 1ps/1ps\n"
puts -nonewline $file $cells
close $file

# instance masters renamed to the models
set file [open $out_dir/netlist.v r]
set text [read $file]
close $file
set file [open $out_dir/netlist.v w]
foreach line [split $text \n] {
  if {[regexp {^ (\w+) } $line -> name] && [dict exists $mapped $name]} {
    set line " [dict get $mapped $name][string range $line [expr {[string length $name] + 1}] end]"
  }
  puts $file $line
}
close $file

set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    incr flops
  }
}
puts "scan_shift_netlist: [llength [$block getInsts]] instances, $flops scan flops, [llength $wrappers] flop wrappers, physical cells left out: [join $physical {, }]"
