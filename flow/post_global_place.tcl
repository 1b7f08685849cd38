source $::env(HOOKS)/scan_chains.tcl
source $::env(HOOKS)/scan_enable_tree.tcl
source $::env(HOOKS)/macro_buffers.tcl
