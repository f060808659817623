proc must_match {objects description} {
    if {![llength $objects]} { error "no $description in the design" }
    return $objects
}

proc crossing_registers {clock pattern} {
    set found {}
    foreach register [all_registers -clock $clock -cells] {
        if {[string match $pattern [get_full_name $register]]} { lappend found $register }
    }
    return [must_match $found "$clock register named $pattern"]
}

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.5 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only
set sram_cells [must_match [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8] "SRAM library cell"]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl

# apb_clk to core_clk
set core_first_stages [crossing_registers core_clk *sync_stage1_reg*]
set core_payload [crossing_registers apb_clk *u_access_cdc*payload_q*]

# access request and response acknowledge into two-flop synchronizers. The clocks are asynchronous, so a
# synchronized signal has no hold relation and only its delay is bounded
set_max_delay 9.042 -ignore_clock_latency -from [get_clocks apb_clk] -to $core_first_stages
set_false_path -hold -from [get_clocks apb_clk] -to $core_first_stages

# the access payload is held from its request until the acknowledge returns and is captured two core_clk
# edges after the synchronized request at the earliest, so a bound of one period keeps it ahead of the capture
set_max_delay 9.042 -ignore_clock_latency -from $core_payload -to [get_clocks core_clk]
set_false_path -hold -from $core_payload -to [get_clocks core_clk]

# core_clk to apb_clk
set apb_first_stages [crossing_registers apb_clk *sync_stage1_reg*]
set apb_payload [crossing_registers core_clk *u_response_cdc*payload_q*]

# access acknowledge, response request and the core reset state into two-flop synchronizers, bounded to
# one apb_clk period with no hold relation
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks core_clk] -to $apb_first_stages
set_false_path -hold -from [get_clocks core_clk] -to $apb_first_stages

# the response payload is held until its acknowledge returns and is captured after the synchronized request,
# so one apb_clk period bounds it
set_max_delay 20.0 -ignore_clock_latency -from $apb_payload -to [get_clocks apb_clk]
set_false_path -hold -from $apb_payload -to [get_clocks apb_clk]
