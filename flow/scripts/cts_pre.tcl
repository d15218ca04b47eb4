# Clock tree set-up

# Estimate clock wires as M5, where the tree is routed, rather than at the kit's average
set_wire_rc -clock -layer M5

# Take the checkpoint macros off the clock while the tree is built
# The tree builder would give them a tree of their own, clocked well ahead of the registers, so they
# are hung on the register tree afterwards.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts_pre: [$inst getName]/$pin is not connected"
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "cts_pre: took [llength $::macro_clock_pins] macro clock pins off the clock"
