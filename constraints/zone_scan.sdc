# ============================================================================
# zone_scan.sdc    Clocks, port budgets and crossings of the top
# ============================================================================
# Read through a mode file, which sets sdc_mode and the case analysis.
# Times are in ps and loads in fF.

# ============================================================================
# Mode figures
# ============================================================================

# Crossings between the clocks keep the functional core period in every mode
set crossing_bound 1000

switch -- $sdc_mode {
    func - flow {
        set clk_period    1000
        set hclk_period   2500
        set clk_setup       30
        set hclk_setup      75
    }
    capture - shift {
        set clk_period   10000
        set hclk_period  10000
        set clk_setup      100
        set hclk_setup     100
    }
    default {
        error "zone_scan.sdc: unknown mode $sdc_mode"
    }
}
set hold_uncertainty 8
set test_modes [expr {$sdc_mode in {capture shift}}]

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup $clk_setup        [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty [get_clocks clk]
set_clock_uncertainty -setup $hclk_setup       [get_clocks hclk]
set_clock_uncertainty -hold  $hold_uncertainty [get_clocks hclk]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The header FIFO macros have a typical view only, so they take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
# Budgets count from the mean clock arrival at the port registers.

source [file join [file dirname [info script]] zone_scan.reference.sdc]

if {$test_modes} {
    # The tester takes 40% of its period at every port, each way.
    set header_budget [expr {0.4 * $clk_period}]
    set page_budget   $header_budget
    set fetch_budget  $header_budget
    set bitmap_budget $header_budget
    set fabric_budget [expr {0.4 * $hclk_period}]
} else {
    set header_budget  400
    set page_budget    450
    set fetch_budget   450
    set bitmap_budget  400
    set fabric_budget 1100
}
set test_budget [expr {0.4 * $clk_period}]

# The flow holds every port 10 ps tighter for setup than the modes that
# sign-off reads. Its sessions carry the slow and the fast corner, so the
# register that at_mean_arrival picks as reference can lie a few ps from
# the slow corner's mean, from which sign-off counts with one corner a
# session (7.5 ps on the page inputs of the rebuilt top).
set setup_budget_margin [expr {$sdc_mode eq "flow" ? 10 : 0}]

# Budget of one interface, both ways
proc budget_interface {reference budget inputs outputs} {
    global setup_budget_margin
    set latest [expr {$budget + $setup_budget_margin}]
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $latest [get_ports $inputs]
        set_input_delay {*}$reference -min 0       [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $latest [get_ports $outputs]
        set_output_delay {*}$reference -min 0       [get_ports $outputs]
    }
}

# The flow gives the page data inputs and the bitmap outputs the late
# change's budgets (550 and 500 ps), so that the base carries the margin
# that the late change's ECO cannot add with the clock trees frozen. Their
# hold delay (about 95 ps at FF, most of it the derates on the clock
# latency of the reference register) fits beside 550 ps because the page
# port registers have no load enable and repair behind the tree uses LVT
# buffers. bmp_tready keeps 400 ps: 50 ps more left it 1 ps better in the
# base and no better at its later site.
# Sign-off's modes keep the base budgets.
if {$sdc_mode eq "flow"} {
    set page_data_budget  550
    set bitmap_out_budget 500
    set bitmap_in_budget  $bitmap_budget
} else {
    set page_data_budget  $page_budget
    set bitmap_out_budget $bitmap_budget
    set bitmap_in_budget  $bitmap_budget
}

# Core interfaces
budget_interface $core $header_budget     {hdr_tvalid hdr_tdata[*]} \
                                          {hdr_tready}
budget_interface $core $page_data_budget  {page_tvalid page_tdata[*] page_tid[*] page_tlast} {}
budget_interface $core $page_budget       {} {page_tready}
budget_interface $core $fetch_budget      {fetch_tready} \
                                          {fetch_tvalid fetch_tdata[*]}
budget_interface $core $bitmap_in_budget  {bmp_tready} {}
budget_interface $core $bitmap_out_budget {} {bmp_tvalid bmp_tdata[*] bmp_tuser[*] bmp_tlast}

# Fabric interface
# hresetn is timed for its release, which the AHB system makes in step with
# hclk. Its assertion can come at any time, and only flops that each take it
# on their own see it (specification, section 4.3).
budget_interface $fabric $fabric_budget \
    {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready} \
    {ahb_hreadyout ahb_hrdata[*] ahb_hresp}

# Test interface
if {$sdc_mode eq "flow"} {
    # The flow leaves scan_en and test_mode free under the functional clock,
    # but they change only at the 10 ns test period. Their paths get the
    # shift mode's budget and ten core periods for setup, with hold kept at
    # the launch edge, so the flow neither buffers scan_en across the die for
    # 1 GHz nor leaves shift hold unrepaired.
    set test_ports {scan_en test_mode}
    budget_interface $core 4000 $test_ports {}
    # The multicycles hold for core captures only. Paths into hclk registers
    # are bounded by the set_max_delay below and keep the hold check of
    # in-phase clocks, as in the test modes.
    set_multicycle_path -setup 10 -from [get_ports $test_ports] -to [get_clocks clk]
    set_multicycle_path -hold 9 -from [get_ports $test_ports] -to [get_clocks clk]
    # scan_en and test_mode also reach hclk registers, where the crossing bound
    # below would otherwise hold them to one core period. The test modes time
    # these paths with both clocks in phase, so the flow gives them the same
    # ten core periods.
    set_max_delay [expr {10 * $clk_period}] -from [get_ports $test_ports] -to [get_clocks hclk]
    # The scan data ports take the func mode's budget here, so that the flow
    # repairs their setup at 1 GHz, and keep the hold of the test modes.
    budget_interface $core $test_budget {scan_in[*]} {scan_out[*]}
} else {
    budget_interface $core $test_budget {scan_en test_mode scan_in[*]} \
                                        {scan_out[*]}
}

# ============================================================================
# Core reset
# ============================================================================

if {$sdc_mode eq "func"} {
    # rst_n is asynchronous and enters through a two-flop synchronizer. Only
    # its wire to the first stage is bounded, to one core period, and the
    # synchronizer settles what that stage captures.
    set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
    # Hold has no meaning for an asynchronous input into a synchronizer.
    set_false_path -hold -from [get_ports rst_n]
} else {
    # test_mode lets rst_n bypass the synchronizer, and the tester drives it in
    # step with clk. The flow times it so too, which also repairs hold on the
    # bypass before sign-off's test modes judge it.
    budget_interface $core $test_budget {rst_n} {}
}

# ============================================================================
# Crossings between clk and hclk
# ============================================================================
# The tester drives clk and hclk from one source, in phase, in the test
# modes. Shift pulses both clocks together, and every chain keeps to one
# clock root. Capture pulses clk or hclk in each capture cycle, never both
# (specification, section 9.1). A path from one clock's registers to the
# other's D pins is therefore never launched and captured on one edge, in
# any mode. SI pins stay out of these exceptions, so that a chain joining
# the two roots would still fail hold in shift.
set clk_registers  [all_registers -clock clk]
set hclk_registers [all_registers -clock hclk]
set clk_data_pins  [get_pins -of_objects $clk_registers -filter "lib_pin_name == D"]
set hclk_data_pins [get_pins -of_objects $hclk_registers -filter "lib_pin_name == D"]

if {!$test_modes} {
    # Fabric to core: req and close_req enter two-flop synchronizers, and the
    # configuration holding registers stay still while req is high, so the
    # shadow load is qualified by the synchronized req. One core period bounds
    # their skew below the synchronizer's two stages.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
    # Core to fabric: ack enters a two-flop synchronizer, and the counters and
    # flags are copied only while BUSY is 0, when the core holds them still.
    # One core period is well inside the synchronizer's two fabric periods.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
    # The top's chain of hclk registers takes its scan input and output
    # ports, which the tester drives and samples only in the test modes, in
    # phase with hclk. In func mode scan_en is 0, so such an input reaches
    # only SI pins whose multiplexer selects D, and the output shows a
    # register that nothing samples. One core period measured from the port's
    # reference register would already hold its 0.4 period budget and the
    # reference's latency; these ports are bounded to one fabric period, as
    # the fabric's own ports are. The top's own chains exist only once they
    # are stitched after placement, so the bounds wait for a load on their
    # first scan input.
    set own_chain_loads [get_pins -quiet -of_objects [get_nets -quiet {scan_in[0]}]]
    if {[llength $own_chain_loads]} {
        # The hclk chain's scan input, bounded to one fabric period as above.
        set_max_delay $hclk_period -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks hclk]
        # Same reason as above, from the chain's last hclk register to its port.
        set_max_delay $hclk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_ports {scan_out[*]}]
    }
} else {
    # Capture pulses one clock per capture cycle, so data that crosses from
    # one clock's registers to the other's D pins was launched at least one
    # test period before it is captured, by the last shift edge or an earlier
    # capture cycle. In shift, scan_en holds every D pin unselected. These
    # paths keep the functional bound of one core period, ignoring clock
    # latency, as the synchronizers and qualified copies above.
    set_max_delay $crossing_bound -ignore_clock_latency -from $hclk_registers -to $clk_data_pins
    # Same reason as above, from the core's registers to the fabric's.
    set_max_delay $crossing_bound -ignore_clock_latency -from $clk_registers -to $hclk_data_pins
}

if {$sdc_mode eq "func"} {
    # Hold between asynchronous clocks has no fixed edge to check against.
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
    # Hold between asynchronous clocks has no fixed edge to check against.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
} else {
    # No edge of the test modes launches and captures a path from one
    # clock's registers to the other's D pins, as above, and the flow shares
    # the test modes' exception. SI pins and ports keep their hold checks.
    set_false_path -hold -from $hclk_registers -to $clk_data_pins
    # Same reason as above, from the core's registers to the fabric's.
    set_false_path -hold -from $clk_registers -to $hclk_data_pins
}
