# the stock synthesis script with two commands wrapped, so that every RTL
# register reaches the netlist as its own flops under its own name

# state machines keep their RTL encoding
proc synth {args} {
  yosys synth -nofsm {*}$args
}

# mapped flops are never merged, so the keep of the canonicalize step comes
# off here, and flops that nothing reads are still removed
proc dfflibmap {args} {
  yosys setattr -unset keep -unset rtl_register a:rtl_register
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
