# swaps every second regular-Vt cell to its super-low-Vt twin and writes the copy
read_db $::env(DB)
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)R$} $name -> stem] || [$inst isDoNotTouch]} {
    continue
  }
  incr count
  if {$count % 2} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
write_db $::env(OUT)
