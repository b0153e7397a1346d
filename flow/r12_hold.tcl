# Hold is repaired to one margin on the scan inputs and another on every other endpoint. A shift
# path is a short local wire that routing hardly changes, while every scan input under the margin
# takes a buffer, so scan inputs get the smaller margin. The false path on them lasts for the second
# repair alone and is no constraint of the design. Hold delay for a macro input goes on the fill and
# BIST sources ahead of its multiplexer, not on the macro net that the read address shares, so the
# macro nets are kept out of the repair.
proc repair_hold_by_endpoint {margin scan_margin} {
  set macro_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match -nocase *clk [[$iterm getMTerm] getName]]} {
        lappend macro_nets [[$iterm getNet] getName]
      }
    }
  }
  set macro_nets [get_nets [lsort -unique $macro_nets]]
  set scan_inputs [get_pins -hierarchical */SI]

  set_dont_touch $macro_nets
  repair_timing -hold -hold_margin $scan_margin -verbose
  set_false_path -hold -to $scan_inputs
  repair_timing -hold -hold_margin $margin -verbose
  unset_path_exceptions -hold -to $scan_inputs
  unset_dont_touch $macro_nets
}
