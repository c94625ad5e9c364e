# SRAM PIN EDGE
# The SRAM's M4 supply rails end 24 nm short of its signal pins. Where an M5
# strap crosses a rail's end, the grid's V4 via and its M4 pad stand 37 nm
# from the router's wire on the pin, under the 40 nm spacing of M4 (M4.S.2).
# Those vias are removed. Each rail keeps the vias of the other straps that
# cross it, one every 2.7 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(0.1 * $dbu)}]

set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set low ""
  set high ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {$low eq "" || [$box xMin] < $low} { set low [$box xMin] }
    if {$high eq "" || [$box xMax] > $high} { set high [$box xMax] }
  }
  set outline [$inst getBBox]
  lappend bands [list [expr {$low - $reach}] [expr {$high + $reach}] [$outline yMin] [$outline yMax]]
}

set removed 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {![string match *45* [$via getName]]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach band $bands {
        lassign $band x_low x_high y_low y_high
        if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
utl::info FLW 641 "Removed $removed V4 supply vias at the SRAMs' pin edges."
