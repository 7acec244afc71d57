# ==============================================================================
# congestion_grid.tcl
# Global route capacity and usage by gcell
# ==============================================================================

read_db $::env(GRT_ODB)

set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "ERROR no gcell grid in $::env(GRT_ODB)"
  exit 1
}
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]

# One line a gcell and layer: layer, column, row, capacity, usage. Gcells
# without tracks or wires are left out.
set out [open $::env(GRID_FILE) w]
puts $out "grid $columns $rows"
set lines 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set capacity [$grid getCapacity $layer $x $y]
      set usage [$grid getUsage $layer $x $y]
      if {$capacity != 0 || $usage != 0} {
        puts $out "$name $x $y $capacity $usage"
        incr lines
      }
    }
  }
}
close $out

if {$lines == 0} {
  puts "ERROR gcell grid of $::env(GRT_ODB) holds no capacity or usage"
  exit 1
}
puts "congestion grid: $columns x $rows gcells, $lines entries"
