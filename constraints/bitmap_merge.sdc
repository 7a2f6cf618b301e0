# ============================================================================
# bitmap_merge.sdc    Clock and port budgets of the merge partition
# ============================================================================
# Read through a mode file, which sets sdc_mode and the case analysis.
# Times are in ps and loads in fF.

# ============================================================================
# Mode figures
# ============================================================================

switch -- $sdc_mode {
    func - flow {
        set clk_period    1000
        set clk_setup       30
    }
    capture - shift {
        set clk_period   10000
        set clk_setup      100
    }
    default {
        error "bitmap_merge.sdc: unknown mode $sdc_mode"
    }
}
set hold_uncertainty 8

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup $clk_setup        [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty [get_clocks clk]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The bitmap bank macros have a typical view only, so they take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Drivers and loads
# ============================================================================
# Every port meets a register at both ends, across a channel that the top
# buffers. A mid-size repeater drives each input, and each output sees a
# repeater's input and a short run of channel wire.

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
# Each partition keeps 40% of the period on its side of a port and the channel
# takes 20%, so the outside of every port is 60% (600 ps at 1 GHz). Budgets
# count from the mean clock arrival at the port registers.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port_budget [expr {0.6 * $clk_period}]

# Budget of one interface, both ways
proc budget_interface {reference budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $budget [get_ports $inputs]
        set_input_delay {*}$reference -min 0       [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $budget [get_ports $outputs]
        set_output_delay {*}$reference -min 0       [get_ports $outputs]
    }
}

# Reset and test
budget_interface $core $port_budget {core_reset scan_en test_mode scan_in[*]} \
                                    {scan_out[*]}

# Configuration bus and row-group descriptors
budget_interface $core $port_budget {cfg_valid cfg_addr[*] cfg_data[*]} {}
budget_interface $core $port_budget \
    {desc_valid desc_slot[*] desc_row_group[*] desc_live[*] desc_error} {}

# Links from the lanes
budget_interface $core $port_budget \
    {link_valid[*] link_slot[*] link_column[*] link_word[*] link_half[*] link_data[*] link_last[*] link_error[*] link_rows[*]} \
    {link_credit[*]}

# Bitmap output and slot credits
budget_interface $core $port_budget {out_credit} \
    {out_valid out_data[*] out_user[*] out_last slot_free}
