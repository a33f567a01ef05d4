# Lane fences off after global placement, then the spare cells
# The fences only steer global placement: repair buffers join no group, and
# inside a fence they found no room (run P2 missed rck by 44 ps at global
# route with the fences kept, against 22 ps without any).
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[string match lane* [$group getName]]} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[string match lane* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}
source [file dirname [info script]]/../spare_cells.tcl
