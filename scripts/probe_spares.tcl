# Edited copies for the spare check's probe (openroad; DEF, EDIT, SPARE, OUT)

source flow/setup.tcl
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set um [$block getDefUnits]
set spare [$block findInst $::env(SPARE)]
switch $::env(EDIT) {
  output { [$spare findITerm Y] connect [odb::dbNet_create $block probe_spare_output] }
  region {
    set xs {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[regexp {^csr\.} [$inst getName]]} { lappend xs [expr {([$box xMin] + [$box xMax]) / 2}] }
    }
    set xs [lsort -integer $xs]
    set edge [expr {[lindex $xs [expr {int(ceil(0.98 * ([llength $xs] - 1)))}]] + 10 * $um}]
    $spare setPlacementStatus PLACED
    set x [expr {$edge + 40 * $um - [[$spare getMaster] getWidth] / 2}]
    $spare setLocation $x [lindex [$spare getLocation] 1]
    $spare setPlacementStatus FIRM
  }
  scan {
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[regexp {^csr\.} [$inst getName]] && [string match SDFH* $master]} { set flop $inst; break }
    }
    set chain_pin [$flop findITerm SI]
    [$spare findITerm SI] connect [$chain_pin getNet]
    set stitch [odb::dbNet_create $block probe_spare_stitch]
    $chain_pin connect $stitch
    [$spare findITerm QN] connect $stitch
  }
  missing { odb::dbInst_destroy $spare }
  access { $spare setPlacementStatus PLACED; $spare setOrient R90; $spare setPlacementStatus FIRM }
}
write_def $::env(OUT)
