# Receiver slice, functional mode (also the implementation flow's constraints)

# Port query that stops on a pattern matching nothing, so that a renamed port fails the read
proc ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched [get_ports -quiet $pattern]
    if {[llength $matched] == 0} { error "no port matches $pattern" }
    lappend found {*}$matched
  }
  return $found
}

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 7.30 [ports clk]
create_clock -name clk_reg -period 20.0 [ports clk_reg]
set_clock_uncertainty -setup 0.22 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk clk_reg}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test mode off
# Sign-off holds scan off in this mode. The flow leaves scan_en and scan_mode free, so that placement and
# repair also see the shift paths and fix their hold.
if {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [ports scan_en]
  set_case_analysis 0 [ports scan_mode]
}

# Drivers and loads at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Samples from the front end, west edge, 65% of the core clock
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 4.75 [ports {smp_valid smp_iq* smp_tag*}]
set_input_delay {*}$core -min 0.0 [ports {smp_valid smp_iq* smp_tag*}]
set_output_delay {*}$core -max 4.75 [ports smp_ready]
set_output_delay {*}$core -min 0.0 [ports smp_ready]

# Decoded blocks to the MAC, east edge, 45% of the core clock
set_input_delay {*}$core -max 3.3 [ports dec_ready]
set_input_delay {*}$core -min 0.0 [ports dec_ready]
set_output_delay {*}$core -max 3.3 [ports {dec_valid dec_data* dec_last}]
set_output_delay {*}$core -min 0.0 [ports {dec_valid dec_data* dec_last}]

# Register port, south edge, 40% of the register clock
set register [at_mean_arrival clk_reg]
set_input_delay {*}$register -max 8.0 [ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register -min 0.0 [ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register -max 8.0 [ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0.0 [ports {reg_ack reg_rdata*}]

# Scan ports, south edge, 40% of the clock of each chain: chains 0 to 6 on clk, chain 7 on clk_reg
set_input_delay {*}$core -max 2.92 [ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0.0 [ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 2.92 [ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$register -max 8.0 [ports {scan_in[7]}]
set_input_delay {*}$register -min 0.0 [ports {scan_in[7]}]
set_output_delay {*}$register -max 8.0 [ports {scan_out[7]}]
set_output_delay {*}$register -min 0.0 [ports {scan_out[7]}]

# Asynchronous resets
# rst_n and rst_reg_n are asserted at any time and released through reset synchronizers (and straight to the
# registers while scan_mode is high), so their paths are bounded to one core period instead of timed against a clock.
set_max_delay 7.30 -ignore_clock_latency -from [ports {rst_n rst_reg_n}]
set_false_path -hold -from [ports {rst_n rst_reg_n}]

# Scan enable and test mode (flow only)
# scan_en changes only between shift and capture, when the tester holds both clocks for at least one 40 ns test
# cycle. Its input delay counts from clk's mean arrival, which the paths into clk_reg registers (chain 7) cannot
# take back, so in the flow they get one register-clock period. scan_mode changes only on entering or leaving
# test, so its paths, which reach every reset pin through the reset bypass, get that period too. Sign-off holds
# both constant in both modes, where neither bound applies.
if {!([info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE])} {
  set_max_delay 20.0 -from [ports scan_en] -to [get_clocks clk_reg]
  set_max_delay 20.0 -from [ports scan_mode]
}

# Crossings between clk and clk_reg
# The two clocks are asynchronous. Every path between them ends at a synchronizer's first stage (sync_cell and
# reset_sync stage1) or at a register that takes values held stable by the request and acknowledge handshake
# (the register file's copy of the access, the register port's copy of the read data). Each is bounded to one
# core period, well inside the two synchronizer cycles that the handshake waits.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
