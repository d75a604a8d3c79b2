set_thread_count $::env(THREADS)
source flow/handoff/corner.tcl

read_db $::env(FINAL_DB)
read_parasitics

# The project constraints propagate the clocks and measure the port budgets only once the tree is built.
set ::clock_tree_built 1
read_mode_sdc $::env(PROJECT_SDC)
worst_slacks $::env(SLACK)

