# register arrays become flip-flops here, as the RTL reads them, so that each
# word keeps its own flops and names through synthesis
memory_collect
memory_map

# equal registers stay apart: keep holds every flop that the RTL did not mark
# itself until the liberty mapping, where flow/synth.tcl takes it off again
select -set registers t:$*dff* a:keep %d
setattr -set keep 1 -set rtl_register 1 @registers
select -clear
