# ============================================================================
# scan_en_west.tcl
# Moves the scan_en pin to the west edge
# ============================================================================

set bterm [[ord::get_db_block] findBTerm scan_en]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    odb::dbBox_destroy $box
    set middle [expr {[[[ord::get_db_block] getDieArea] yMax] / 2}]
    odb::dbBox_create $bpin $layer 0 $middle $height [expr {$middle + $width}]
  }
}
