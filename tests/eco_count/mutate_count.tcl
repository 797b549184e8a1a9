read_db $::env(DB)
set db [ord::get_db]
set block [ord::get_db_block]

# 1000 flavor swaps, 1000 resizes, 600 new cells and 400 removed cells: 3,000 changes
set swaps 0
set resizes 0
set removals 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "NOR2x1_ASAP7_75t_R" && $swaps < 1000} {
    $inst swapMaster [$db findMaster NOR2x1_ASAP7_75t_L]
    incr swaps
  } elseif {$master eq "INVx1_ASAP7_75t_R" && $resizes < 1000} {
    $inst swapMaster [$db findMaster INVx2_ASAP7_75t_R]
    incr resizes
  } elseif {$master eq "AO21x1_ASAP7_75t_R" && $removals < 400} {
    odb::dbInst_destroy $inst
    incr removals
  }
}
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 600} {incr index} {
  odb::dbInst_create $block $buffer eco_count_added_$index
}
puts "mutated: $swaps swaps, $resizes resizes, $removals removals, 600 additions"
write_db $::env(OUT)
