# ============================================================================
# eco1_cells.tcl : boxes of the ECO 1 gates in the final database
# ============================================================================

source flow/dambulla_lmse/setup.tcl
source flow/lib/flow.tcl

read_physical
read_db $build_dir/final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set file [open $build_dir/reports/eco1_cells.txt w]
set count 0
foreach inst [$block getInsts] {
  if {![string match eco1_cell_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $file [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
  incr count
}
close $file
if {$count == 0} {
  fail "no gate of ECO 1 in $build_dir/final.odb"
}
puts "eco1: $count gates written to $build_dir/reports/eco1_cells.txt"
