# usage: ODB=<database> openroad -exit scripts/cell_origins.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

# rules, first match wins: origin, step, name pattern, master pattern
set rules {
  fill      filler_placement  {^FILLER_}                                 {^FILLER}
  spare     spare_cells       {^spare_g[0-9]+_[a-z0-9]+$}                {.}
  tap       tapcell           {^TAP_}                                    {^TAPCELL_}
  tap       tapcell           {^PHY_EDGE_ROW_}                           {^TAPCELL_}
  clock     cts_sram_chain    {^clkbuf_ram_[0-9]+$}                      {^BUF}
  clock     clock_tree        {^clkbuf_}                                 {^BUF}
  clock     clock_tree        {^delaybuf_}                               {^BUF}
  clock     gate_clone        {^u_.*_clone[0-9]+$}                       {^ICG}
  hold      repair_hold       {^hold[0-9]+$}                             {^(HB|BUF)}
  repair    placement_buffer  {^place[0-9]+$}                            {^BUF}
  repair    long_wire         {^wire[0-9]+$}                             {^BUF}
  repair    max_length        {^max_length[0-9]+$}                       {^BUF}
  repair    load_slew         {^load_slew[0-9]+$}                        {^BUF}
  repair    rebuffer          {^rebuffer[0-9]+$}                         {^BUF}
  repair    split_load        {^split[0-9]+$}                            {^BUF}
  repair    clone             {^clone[0-9]+$}                            {.}
  port      buffer_ports      {^(input|output)[0-9]+$}                   {^BUF}
  port      scan_out_buffer   {^scan_out_buffer_[0-9]+$}                 {^BUF}
  port      scan_in_buffer    {^scan_in_buffer_[0-9]+$}                  {^BUF}
  scan      scan_stitch       {^scan_out_gate_[0-9]+$}                   {^AND2}
  macro     synthesis         {^u_}                                      {^fakeram}
  scan      scan_swap         {^(_[0-9]+_|u_.*)$}                        {^SDF[HL]x}
  logic     synthesis         {^(_[0-9]+_|u_.*)$}                        {.}
}

# counts by rule
set counts [dict create]
set unknown {}
set mismatched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set found 0
  foreach {origin step name_pattern master_pattern} $rules {
    if {![regexp $name_pattern $name]} {
      continue
    }
    if {![regexp $master_pattern $master]} {
      # synthesized names are told apart by their master
      if {$step in {synthesis scan_swap}} {
        continue
      }
      lappend mismatched "$name ($master) named as $step"
      set found 1
      break
    }
    dict incr counts "$origin $step"
    set found 1
    break
  }
  if {!$found} {
    lappend unknown "$name ($master)"
  }
}

# totals by origin
set order {logic scan clock hold repair port spare macro tap fill}
set totals [dict create]
foreach origin $order {
  dict set totals $origin 0
}
dict for {key count} $counts {
  dict incr totals [lindex $key 0] $count
}
set placed 0
foreach origin {logic scan clock hold repair port} {
  incr placed [dict get $totals $origin]
}

puts "cell origins of $::env(ODB)"
puts [format "%-8s %-18s %8s" origin step cells]
foreach origin $order {
  foreach key [lsort [dict keys $counts "$origin *"]] {
    puts [format "%-8s %-18s %8d" {*}$key [dict get $counts $key]]
  }
}
puts ""
foreach origin $order {
  puts [format "%-8s %8d" $origin [dict get $totals $origin]]
}
puts [format "placed cells, spare cells, macros, taps and fill aside: %d" $placed]
puts [format "spare cells: %d (%.2f%% of all placed cells)" [dict get $totals spare] \
  [expr {100.0 * [dict get $totals spare] / ($placed + [dict get $totals spare])}]]

if {[llength $mismatched]} {
  puts "instances whose master does not fit their name: [llength $mismatched]"
  foreach line [lrange $mismatched 0 19] {
    puts "  $line"
  }
}
if {[llength $unknown]} {
  puts "instances of no known origin: [llength $unknown]"
  foreach line [lrange $unknown 0 19] {
    puts "  $line"
  }
}
if {[llength $mismatched] || [llength $unknown]} {
  error "cell_origins: [expr {[llength $mismatched] + [llength $unknown]}] instances not classified"
}
