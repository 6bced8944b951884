# ---------------------------------------------------------------------------
# shift_hold.tcl   Hold repair of the scan shift and capture paths
# ---------------------------------------------------------------------------

source flow/corners.tcl

# The flow constraints hold test_mode at 0, so the paths that only test mode
# clocks (tester inputs, the scan inputs and the reset bypass against
# core_clk) get their hold repair here, from the shift constraints.
set sdc constraints/shift.sdc
load_corner_checkpoint 5_clock_tree
read_constraints_after_tree
puts "shift: [apply_sram_hold_margin] SRAM clock pins with the extra hold margin"

estimate_parasitics -placement
report_corner_slack shift_before
report_checks -path_delay min -group_path_count 5 -format end

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
save_checkpoint 5_1_shift_hold

estimate_parasitics -placement
report_corner_slack shift_after
report_checks -path_delay min -group_path_count 5 -format end
exit
