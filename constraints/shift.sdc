# scan shift: every clock at 10 ns, scan_mode and scan_en high; budgets and crossings as in func
# func.sdc times every port at the tester's 4 ns here and leaves out the reset bounds and the
# scan ports' false paths; each exception's reason stands beside it there
set scan_shift 1
source [file join [file dirname [info script]] func.sdc]
