# masters and connections before the round
proc record_design {} {
  global block
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return [dict create masters $masters connections [net_connections]]
}

proc net_connections {} {
  global block
  set connections [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set connections [$net getName] [lsort $terms]
  }
  return $connections
}

# A flavor swap keeps the footprint and the pins of the cell, since the flavors differ only
# in their implant layers, so its cell stays in place with its wires.
proc same_footprint {old new} {
  regsub {_ASAP7_75t_(R|L|SL)$} $old {} old_base
  regsub {_ASAP7_75t_(R|L|SL)$} $new {} new_base
  return [expr {$old_base eq $new_base}]
}

# Only new and resized cells move in legalization. Their nets and every net whose pins
# changed (a removed buffer joins two nets) are routed again.
proc route_changes {before stage} {
  global block build_dir signal_layers
  set masters [dict get $before masters]
  set connections [dict get $before connections]
  set changed_nets [dict create]
  set locked {}
  set swapped 0
  set placed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $masters $name] && [same_footprint [dict get $masters $name] $master]} {
      if {[dict get $masters $name] ne $master} {
        incr swapped
      }
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
    incr placed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  dict for {name terms} [net_connections] {
    if {![dict exists $connections $name] || [dict get $connections $name] ne $terms} {
      dict set changed_nets $name [$block findNet $name]
    }
  }
  puts "$stage: $swapped flavor swaps kept in place, $placed cells placed, [dict size $changed_nets] nets routed again"

  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  route_nets $changed_nets $stage
  place_fill
}

# The changed nets lose their wires and are routed again, every other net keeps its wire.
# The session must have started an incremental global route.
proc route_nets {changed_nets stage} {
  global block build_dir signal_layers
  dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  if {[dict size $changed_nets] == 0} {
    puts "$stage: no net to route"
    return
  }

  # Every net gets new guides, as in the route stage, in place of the ones the detailed
  # router saved from its wires, and unchanged nets keep their wires. The global router
  # routes only nets without wires, so the wires are detached while it runs.
  set wires {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    $net clearGuides
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
      lappend wires $net $wire
    }
  }
  set_global_routing_layer_adjustment $signal_layers 0.25
  global_route \
    -congestion_iterations 30 \
    -congestion_report_file $build_dir/reports/${stage}_congestion.rpt \
    -verbose
  foreach {net wire} $wires {
    $wire attach $net
  }

  # The router cuts its wires on gcell lines, where its work regions meet. A kept wire that
  # ends on a pin at such a line puts the pin into the regions on both sides, and as the
  # router's first pass covers every region, it stops (DRT-1231) in the one that holds none
  # of the pin's access points. Such nets are routed again as well.
  set names {}
  foreach net [nets_meeting_pins_on_gcell_lines] {
    odb::dbWire_destroy [$net getWire]
    lappend names [$net getName]
  }
  puts "$stage: [llength $names] more nets meet a pin on a gcell line and are routed again"

  # If the router still stops on a pin without access point, the nets of that cell lose
  # their wires and it runs again. After two such retries, or with no pin named, every
  # signal net is routed again along the new guides, as in the route stage.
  set retries 0
  while {[catch {detailed_route_locked $stage} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set inst NULL
    if {[regexp {Pin (\S+)/(\S+) does not have access point} $message -> inst_name pin]} {
      set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL" || $retries == 2} {
      puts "$stage: $message, every signal net is routed again"
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      detailed_route_locked $stage
      break
    }
    incr retries
    set names {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend names [$net getName]
      }
    }
    puts "$stage: no access point on $inst_name/$pin, retry $retries with the wires of $names removed"
  }
}

# signal nets with a wire that ends on one of their pins at a gcell line
proc nets_meeting_pins_on_gcell_lines {} {
  global block
  set grid [$block getGCellGrid]
  set lines_x [dict create]
  set lines_y [dict create]
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }

  set nets {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }

    # wire ends and vias on a line
    set points {}
    set on_line 0
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION} {
        set layer [$decoder getLayer]
        set on_line 0
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        set on_line [expr {[dict exists $lines_x $x] || [dict exists $lines_y $y]}]
        if {$on_line} {
          lappend points $x $y $layer
        }
      } elseif {$on_line && $opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        lappend points $x $y [$via getBottomLayer] $x $y [$via getTopLayer]
      } elseif {$on_line && $opcode == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
        lappend points $x $y [$via getBottomLayer] $x $y [$via getTopLayer]
      }
    }

    # pin shapes within half a wire width, as the router looks for them
    set found 0
    foreach iterm [$net getITerms] {
      foreach shape [$iterm getGeometries] {
        lassign $shape pin_layer rect
        set margin [expr {[$pin_layer getWidth] / 2}]
        foreach {x y layer} $points {
          if {$layer eq $pin_layer
              && $x >= [$rect xMin] - $margin && $x <= [$rect xMax] + $margin
              && $y >= [$rect yMin] - $margin && $y <= [$rect yMax] + $margin} {
            set found 1
          }
        }
      }
    }
    if {$found} {
      lappend nets $net
    }
  }
  return $nets
}

# fill every row, then tie the new cells to the supplies
# Each threshold flavor has its own implant layer, so every flavor's fillers are offered.
proc place_fill {} {
  filler_placement [concat {*}[lmap flavor {R L SL} {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
  check_placement -verbose
  global_connect
}

# With ECO_ROUTE_LOCK set, the router waits for that lock file, so that detailed routing
# of other runs on the machine does not overlap. flock holds the lock on the open file,
# which stays open here until the router ends.
proc detailed_route_locked {stage} {
  global build_dir
  set lock ""
  if {[info exists ::env(ECO_ROUTE_LOCK)] && $::env(ECO_ROUTE_LOCK) ne ""} {
    set lock [open $::env(ECO_ROUTE_LOCK) {RDWR CREAT}]
    exec flock -x 0 <@ $lock

    # The router takes about 17 GB, so it also waits for 24 GB of free memory.
    while {[exec awk {/^MemAvailable:/ {print $2}} /proc/meminfo] < 24 * 1024 * 1024} {
      after 60000
    }
  }

  # The error itself reads only DRT-1231, so the router's output is kept to name the pin.
  set output ""
  set failed [catch {
    tee -variable output [list detailed_route \
      -output_drc $build_dir/reports/${stage}_drc.rpt \
      -verbose 1]
  } message]
  if {$lock ne ""} {
    close $lock
  }
  if {$failed} {
    regexp {\[ERROR DRT-1231\][^\n]*} $output message
    error $message
  }
}

# nets of the scan enable and test mode trees, through their buffers and inverters
proc test_enable_nets {} {
  global block
  set nets [dict create]
  set queue [lmap port {scan_en test_mode} {[$block findBTerm $port] getNet}]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $nets]
}

# Long nets of many loads, the test-enable trees above all, reach their far ends slower in
# the extraction than in the placement estimate. In a repair on extracted parasitics their new
# nets have no parasitics, so these nets are also cut by length, and every other net is left
# alone.
proc repair_long_nets {nets max_length} {
  global block
  set repaired [dict create]
  foreach net $nets {
    dict set repaired [$net getName] 1
  }
  set untouched {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $repaired [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend untouched $net
    }
  }
  puts "long net repair: [dict size $repaired] nets"
  repair_design -max_wire_length $max_length
  foreach net $untouched {
    $net setDoNotTouch 0
  }
}

# nets with a load pin slower than the given slew at the slow corner
proc slow_nets {slew} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    if {[get_property $pin slew_max] > $slew} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set db_net [sta::sta_to_db_net $net]
        dict set nets [$db_net getName] $db_net
      }
    }
  }
  return [dict values $nets]
}

# The resizer puts a new hold buffer at the pin that drives the path, so the delay cell, the
# weakest driver of the kit, drives the whole wire to the delayed pin. On a chain step across
# the clock tree in run B11 (about 100 um) that gave 0.41 ns of slew at SS. Each new hold
# buffer is moved onto the pin that the buffers after it end on, so that the wire ahead of it
# stays with the path's own driver and the buffer drives only a short wire. Legalization then
# places it beside that pin. Moving it only adds wire delay ahead of the buffer, since the
# repair counted none on its new nets.
proc place_hold_buffers_at_loads {before} {
  global block
  set masters [dict get $before masters]
  set moved 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] || ![regexp {^hold[0-9]+$} $name]} {
      continue
    }
    set current $inst
    set target NULL
    for {set depth 0} {$depth < 16} {incr depth} {
      set output NULL
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set output $iterm
        }
      }
      if {$output eq "NULL"} {
        break
      }
      set net [$output getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
        break
      }
      set load [lindex $loads 0]
      set next [$load getInst]
      if {![dict exists $masters [$next getName]] && [regexp {^hold[0-9]+$} [$next getName]]} {
        set current $next
        continue
      }
      set target $load
      break
    }
    if {$target eq "NULL"} {
      incr kept
      continue
    }
    lassign [$target getAvgXY] found x y
    if {!$found} {
      lassign [[$target getInst] getLocation] x y
    }
    $inst setLocation $x $y
    incr moved
  }
  puts "hold buffers placed at their loads: $moved, left where the repair put them: $kept"
}

# enable nets of the given clock gates
proc gate_enable_nets {gates} {
  global block
  set nets [dict create]
  foreach name $gates {
    set net [[[$block findInst $name] findITerm ENA] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# the given nets that have a load pin slower than the given slew at the slow corner
proc slow_nets_of {nets slew} {
  set slow {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $slew} {
        lappend slow $net
        break
      }
    }
  }
  return $slow
}
