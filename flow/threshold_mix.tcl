# SLVT share of the cells

# Count every cell but taps, fill and SRAMs
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "threshold mix: SLVT %d of %d cells, %.1f%%" $slvt $cells $share]
if {$share > 35.0} {
  error "threshold mix: SLVT is over 35% of cells"
}
