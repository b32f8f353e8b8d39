# ==============================================================================
# isq_top_flow.sdc
# Top constraints for placement and repair
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------

create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------------------
# Clock hclk
# ------------------------------------------------------------------------------

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Dispatch
# Flat timing counts the input budget from the mean arrival over every
# register, the slices' included, which is about 13 ps earlier at FF than the
# top's own mean. Hold on these inputs is therefore repaired against -10 ps.
set_input_delay {*}$core -max 530 [get_ports disp_*]
set_input_delay {*}$core -min -10 [get_ports disp_*]

# Issue
set_output_delay {*}$core -max 590 [get_ports iss_*]
set_output_delay {*}$core -min 0   [get_ports iss_*]

# Credit return and wakeup
set_output_delay {*}$core -max 590 [get_ports {cred_return* wake_*}]
set_output_delay {*}$core -min 0   [get_ports {cred_return* wake_*}]

# AHB-Lite
set fabric_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready}]
set_input_delay  {*}$fabric -max 1250 $fabric_inputs
set_input_delay  {*}$fabric -min 0    $fabric_inputs
set_output_delay {*}$fabric -max 1250 [get_ports {ahb_readyout ahb_rdata* ahb_resp}]
set_output_delay {*}$fabric -min 0    [get_ports {ahb_readyout ahb_rdata* ahb_resp}]

# Fabric reset
set_input_delay  {*}$fabric -max 1250 [get_ports hresetn]
set_input_delay  {*}$fabric -min 0    [get_ports hresetn]

# isq_csr forces the AHB-Lite outputs to the idle response while hresetn is
# low. The release moves none of them, because the state behind them is idle
# after a reset of one edge or more, so the rising hresetn reaches no output.
# The bench asserts this at every release (isq_ahb_monitor).
set_false_path -rise_from [get_ports hresetn] -to [get_ports {ahb_readyout ahb_rdata* ahb_resp}]
# AHB-Lite lets the reset be asserted asynchronously, so the falling hresetn
# has no edge to be timed from. The outputs settle to the idle response
# within the gates' delay, and the fabric, in reset with it, takes no
# response until the release.
set_false_path -fall_from [get_ports hresetn] -to [get_ports {ahb_readyout ahb_rdata* ahb_resp}]

# Scan chains 0 to 72 run on clk and chain 73 on hclk. The tester captures
# scan_out only in the shift mode, with scan_en high at the shift clock. In
# the functional mode each scan output carries the last register of its chain
# to no receiver, so it is held to the clock period alone (no output delay).
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 73} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core   -max 600 $core_scan_in
set_input_delay  {*}$core   -min 0   $core_scan_in
set_output_delay {*}$core   -max 0   $core_scan_out
set_output_delay {*}$core   -min 0   $core_scan_out
set_input_delay  {*}$fabric -max 600 [get_ports {scan_in[73]}]
set_input_delay  {*}$fabric -min 0   [get_ports {scan_in[73]}]
set_output_delay {*}$fabric -max 0   [get_ports {scan_out[73]}]
set_output_delay {*}$fabric -min 0   [get_ports {scan_out[73]}]

# Test controls are left free here, so that shift paths get hold repair.
set_input_delay {*}$core -max 300 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0   [get_ports {scan_en test_mode}]

# Both controls are constant in the sign-off modes and switch only at the
# shift clock, so their setup is given four clk periods, as in the slice's
# flow constraints. Timed against one period, scan_en reached the scan
# enables of the whole spine through about 700 ps of buffers and wire, and
# on the global route of clean build J it set the worst slack (-178.3 ps at
# SS) and failed 1,746 endpoints, test_mode 329 more, ahead of every
# functional path (-35.5 ps), and the route's repair spent itself on them.
# The hold check stays on the same edge. Their paths to hclk registers would
# fall under the crossing bound below, which takes precedence over a
# multicycle path, so they get the same four clk periods as a bound of their
# own. The shift simulation (scripts/shift_sim) runs both clocks and asserts
# that no edge of either comes within four clk periods of a change of either
# control.
set_multicycle_path 4 -setup -from [get_ports {scan_en test_mode}]
set_multicycle_path 3 -hold  -from [get_ports {scan_en test_mode}]
set_max_delay 4704 -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks hclk]

# ------------------------------------------------------------------------------
# Asynchronous reset
# ------------------------------------------------------------------------------

# rst_n is asynchronous and enters through the two-stage reset synchronizer.
# The zero input delay only anchors its paths, which the bound below times.
set_input_delay {*}$core 0 [get_ports rst_n]
# One clk period bounds the delay from rst_n to the first stage.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk, and the synchronizer absorbs it.
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# Crossings between clk and hclk
# ------------------------------------------------------------------------------

# The acknowledge and the core reset state reach hclk through isq_sync, and
# the counter holding register is read only after the synchronized
# acknowledge. One clk period bounds their skew at the receiving flops.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The clocks are asynchronous, so a hold check from clk to hclk has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# EARLY_EN, COUNT_CLEAR, the counter run level and the counter request reach
# clk through isq_sync. The run level (COUNT_EN and not COUNT_CLEAR) is formed
# in a register on hclk, so a cycle of skew between it and COUNT_CLEAR can
# delay a count but never add one. One clk period bounds the delay to the
# first stage.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check from hclk to clk has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
