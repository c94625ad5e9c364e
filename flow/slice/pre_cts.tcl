# CLOCK WIRE ESTIMATE
# The tree is routed on M4 to M6. M5's resistance is about 19 ohm/um,
# against the 51 ohm/um of the platform's average clock wire.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# Left on core_clk, the SRAMs would get a tree of their own, balanced apart
# from the registers. Their clock pins leave the clock net here, and
# post_cts.tcl hangs each on the register tree beside it.
set block [ord::get_db_block]
set ::slice_sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    error "pre_cts.tcl: [$inst getName]/clk is not connected"
  }
  lappend ::slice_sram_clocks [list [$inst getName] [$net getName]]
  $clock_pin disconnect
}
if {[llength $::slice_sram_clocks] != 8} {
  error "pre_cts.tcl: [llength $::slice_sram_clocks] SRAM clock pins, expected 8"
}
puts "pre_cts.tcl: [llength $::slice_sram_clocks] SRAM clock pins taken off the clock net"
