# ---------------------------------------------------------------------------
# synth.tcl   Gate-level synthesis of the chip
# ---------------------------------------------------------------------------
# gatesyn tools/synth.tcl TOP FILE_LIST SDC NETLIST STAGES REPORTS

lassign $argv top file_list sdc_file netlist stages reports
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 8

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The standard cells come first because the first library sets the time and
# capacitance units. The SRAM views come last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Wires from the technology LEF, so that no wire-load model is used
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Cells left to later steps
# Pads are only instantiated, or input pads would be used as buffers. Scan
# flops come from the scan step, delay cells from hold repair, and clock gates
# only from the RTL wrapper. The latch with reset stays free for the one
# latch of the RTL.
set_dont_use {
    sg13g2_IOPad*
    sg13g2_sdf*
    sg13g2_lgcp_*
    sg13g2_slgcp_*
    sg13g2_dlygate*
    sg13g2_dll*
    sg13g2_dlhq_*
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_sighold
    sg13g2_antennanp
    sg13g2_fill_*
    sg13g2_decap_*
}

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------

# Registers keep their RTL names and polarity until the outline is frozen, so
# that equivalence and the RTL comparison can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Flat names keep the hierarchy with slashes, as the constraints name them
set_flatten_separator /

# Bits of unpacked arrays are counted over the whole array, as slang names
# them for the RTL comparison. Named by element, the one-bit tags of the
# leg's CORDIC (stage_tag[0:8]) took the names of the reversed stages there,
# and the comparison paired each stage with the wrong one.
read_rtl -top $top -arrays bits {*}[split [string trim [read [set list [open $file_list]]]] \n]
close $list
link_design $top

# Wrapped kit cells (pads, clock gates, clock muxes, latches) stay as
# instantiated, also supply pads and gates whose enable is constant.
set_dont_touch [get_cells -hierarchical *u_cell]

# The revision code's tie pairs stay as instantiated, the unchosen cell of
# each pair too, and the read logic behind them is built for a signal, so
# that a metal change can move each bit (rtl/revision_code.sv).
set_dont_touch [get_cells -hierarchical {*u_revision*u_high *u_revision*u_low}]

read_sdc -read_dir [file dirname $sdc_file] $sdc_file

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The adders and the sequential divider are built for a 6.0 ns period, so
# that about 2.5 ns of the 8.51 ns period is left for placement and wires.
# At the real period the sizing spends that margin on area, and the first
# placement missed by 3.4 ns.
synthesize -stages $stages -period 6.0

file mkdir $reports
report_results          > $reports/results.rpt
report_cell_usage       > $reports/cells.rpt
report_design_area      > $reports/area.rpt
report_worst_slack -max > $reports/slack.rpt
report_worst_slack -min >> $reports/slack.rpt
report_checks -path_delay max -group_path_count 5 > $reports/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

write_netlist $netlist
