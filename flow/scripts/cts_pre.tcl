# ----------------------------------------------------------------------------
# cts_pre.tcl : memory clocks and clock gates before the tree
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------
# The tree builder puts memories on a tree of their own that is clocked well
# ahead of the flip-flops, and hold repair then buffers every memory input.
# Their clock pins are taken off here and joined to the register tree after
# it is built (cts_post.tcl). Hardened partitions are no memories and stay on.

set block [ord::get_db_block]
set ::memory_clock_pins {}

foreach lib_cell [get_lib_cells -quiet -filter "is_memory==1" */*] {
  set master_name [get_name $lib_cell]
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name==$master_name" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {![get_property $pin is_clock]} {
        continue
      }
      set inst [$block findInst [get_full_name $cell]]
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}

utl::info FLW 940 "cts_pre.tcl: [llength $::memory_clock_pins] memory clock pins taken off their clock nets"

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# A clock gate sits high in the tree, so its enable sees the clock about
# 150 ps before the registers do, and the enables that come from input ports
# run short. The SLVT gate of the same drive takes 35 to 40 ps of setup at
# the slow corner, against 57 to 67 ps for the RVT one that the wrapper names.

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(ICGx\w+_ASAP7_75t_)(R|L)$} $master_name -> stem]} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
  incr swapped
}
utl::info FLW 942 "cts_pre.tcl: $swapped clock gates set to SLVT"
