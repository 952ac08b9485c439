# Clock tree cells out of reach of timing repair
# The repair's critical VT swap takes the fanin cone of its worst endpoints, and
# that cone runs back through the launching flops into the clock tree. In run 17
# it swapped five trunk buffers to LVT after the port step had balanced the
# stream port registers, which moved the mean clk arrival 34 ps earlier at SS
# and left the port registers up to 53 ps from it.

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
