# The registers of the modulator's one-cycle recursion, shared by the placement
# and clock tree stages: the digit registers of the four slots (their own copies
# of every slot's digits), and every register that starts a path into them.

# registers that start a path into the given input pins, through any
# combinational cells
proc fanin_registers {iterms} {
  set seen [dict create]
  set found [dict create]
  set waiting $iterms
  while {[llength $waiting]} {
    set waiting [lassign $waiting iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set inst [$other getInst]
      if {[dict exists $seen $inst]} continue
      dict set seen $inst 1
      if {[[$inst getMaster] isSequential]} {
        dict set found $inst 1
      } elseif {![[$inst getMaster] isBlock]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend waiting $input
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# the slots' digit registers, first and second digits
proc digit_registers {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match "u_modulator/g_slot*held_*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 348} {
    error "expected 348 digit registers in the modulator's slots, found [llength $found]"
  }
  return $found
}

# the digit registers' input registers: the digit registers and their mask
# copies, the near and comb field registers, the samples, the far rows and the
# step (1,258 registers)
proc quantizer_input_registers {block} {
  set found [fanin_registers [lmap inst [digit_registers $block] {$inst findITerm D}]]
  if {[llength $found] != 1258} {
    error "expected 1258 registers that start a path into the digit registers, found [llength $found]"
  }
  return $found
}
