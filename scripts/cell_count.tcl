# ----------------------------------------------------------------------------
# cell_count.tcl  Standard cells of a database, without taps
# ----------------------------------------------------------------------------
# Usage: DB=build/REV/5_1_global_route.odb openroad -no_init -exit scripts/cell_count.tcl
# Counts the instances of CORE masters other than the tap cells, and those
# named hold* (the resizer's hold buffers).
read_db $::env(DB)
set block [ord::get_db_block]
set n 0; set std 0; set hold 0; set buf 0
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m getType] ne "CORE" && ![string match CORE* [$m getType]]} continue
  if {[string match TAPCELL* [$m getName]]} continue
  incr std
  if {[string match hold* [$inst getName]]} { incr hold }
}
puts "std cells (no taps) $std, hold-named $hold"
