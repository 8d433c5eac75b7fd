# SRAM clock pins off the tree

# The tree builder gives macros a tree of their own, which clocked the SRAMs
# well away from the registers that write them and cost hold buffers on every
# input. Their clock pins come off the net here and go back on the register
# tree's leaves after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  lappend ::sram_clock_pins [list $iterm [$net getName]]
  $iterm disconnect
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"

# Clock wires on M5
# The platform's clock wire resistance is about M1's, while the tree runs on
# M4 and up.
set_wire_rc -clock -layer M5
