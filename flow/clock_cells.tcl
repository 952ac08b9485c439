# Clock tree cells out of reach of timing repair
# In run 17 the repair after the tree swapped five trunk buffers to LVT after the
# port step had balanced the stream port registers. That moved the mean clk
# arrival 34 ps earlier at SS and left the port registers up to 53 ps from it.
# The likely source is the repair's critical VT swap, whose fanin cone runs back
# through the launching flops into the tree; we did not confirm it in the tool.

proc clock_cells_dont_touch {flag} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch $flag
        incr count
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 952 "no clock net drivers found"
  }
  utl::report "clock cells with dont_touch $flag: $count"
}
