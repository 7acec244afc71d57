# ==============================================================================
# common.sdc
# Clocks, environment and crossings shared by both modes
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ------------------------------------------------------------------------------
# APB clock
# ------------------------------------------------------------------------------

create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold  10  [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode pins
# ------------------------------------------------------------------------------

# Scan enable and test mode are static within a mode and select it: both 0 in
# func, both 1 in scan_shift.
set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their delays get twice the
# margin of the cells, which are timed at their own corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# ------------------------------------------------------------------------------
# APB crossing
# ------------------------------------------------------------------------------

# The bridge crosses by request and acknowledge through two-flop synchronizers,
# and address, data and read data stay stable while a request is pending. Paths
# between the clocks therefore need only a bound on their spread, one core
# period, which is well inside the two synchronizer stages. Hold does not apply
# between unrelated clocks.
set crossing_bound 1000
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n and presetn are asserted asynchronously and released through
# synchronizers in their own domains, and presetn also reaches clk through a
# plain two-flop synchronizer. Assertion takes PREADY and every clk ready and
# valid low through the synchronizer clears and one gate, without a clock edge.
# Each reset is bounded to one period of its own clock, outside delay included,
# and hold does not apply to an asynchronous input.
set_max_delay -ignore_clock_latency $clk_period  -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]

# presetn also feeds the data pin of the plain synchronizer in the clk domain,
# which the timer leaves unconstrained without an arrival. The port therefore
# carries the APB budget as its outside delay, and the bound above still holds.
set_input_delay {*}[at_mean_arrival pclk] -min 0    [get_ports presetn]
set_input_delay {*}[at_mean_arrival pclk] -max 4000 [get_ports presetn]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chain 15 holds the pclk flops and the other fifteen the clk flops, so that no
# chain changes clock.
set pclk_chain 15
set core_scan  {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain != $pclk_chain} {
        lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
set apb_scan [list "scan_in\[$pclk_chain\]" "scan_out\[$pclk_chain\]"]

# ------------------------------------------------------------------------------
# Port budget helper
# ------------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers, which outside
# holds as the words that at_mean_arrival returns.
proc set_port_budget {outside budget ports} {
    set inputs  [get_ports -filter "direction == input" $ports]
    set outputs [get_ports -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -min 0       $inputs
        set_input_delay {*}$outside -max $budget $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -min 0       $outputs
        set_output_delay {*}$outside -max $budget $outputs
    }
}
