slice-10-eco: supply vias at the SRAM pin edges
================================================

The top's first whole sign-off run (run top-07-route) found M4.S.2 markers
in every slice at ``x = 17.8 um``, the pin edge of the flipped tag SRAMs
``u_tag0`` (FN) and ``u_tag1`` (S). The SRAM's M4 supply rails end 24 nm
short of its signal pins. One M5 strap of the slice's grid runs over that
edge, so the grid's V4 via at the rail's end has an M4 pad 37 nm from the
router's wire on the pin beside it::

  M4 pad of the V4 via     17.725 .. 17.771 um
  router's wire on the pin 17.808 .. 25.077 um   (y 15.600 .. 15.624)

The slice's own whole run (at commit c93e893) passed its DRC, since it
draws 36 windows of the die and none lay there.

The fix is a scripted step on the routed database, before the final
database and GDS are written (``flow/slice/final_report.tcl``). It removes
every V4 supply via within 0.1 um of an SRAM's pin edge: 110 of them, on
the two tag SRAMs. Every SRAM rail keeps the vias under the other straps
that cross it, one every 2.7 um. The final DEF differs from the one before
by exactly those 110 via lines. The netlist, the timing views and the
slice's LEF are unchanged, so the top was not synthesized again, and its
final stage merged the new slice GDS.

Unchecked here: other windows of the slice's die than those drawn by its
sign-off run and by the top's.
