# mode
# flow is the implementation's own mode: func's clock with scan_en and test_mode left free, so that repair sees shift paths too
if {[info exists ::env(MODE)]} {
    set ::sdc_mode $::env(MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set ::sdc_mode $::env(SIGNOFF_MODE)
} else {
    set ::sdc_mode func
}
if {$::sdc_mode ni {func bist shift flow}} {
    error "mshr_bank.sdc: unknown mode $::sdc_mode"
}

# clk
set period [expr {$::sdc_mode eq "shift" ? 10000 : 1250}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the buffer macros have a typical view only, so they take 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# test inputs
switch $::sdc_mode {
    func -
    bist {
        # functional capture: scan multiplexers pass D, clock gates follow their enables
        set_case_analysis 0 [get_ports scan_en]
        # test_mode only blocks the buffer writes during scan patterns
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        # Scan shift. scan_en stays free, timed as an input against the 10 ns clock by the port delays below. Held
        # at 1 it would leave every register behind a clock gate unclocked, since OpenSTA passes no clock edge
        # through a clock gate whose test enable is a constant 1. Free, both legs of every scan multiplexer are
        # timed at the shift period, and scan_en itself is timed to every SE pin and clock-gate test enable.
        # scan patterns must not write the buffer macros
        set_case_analysis 1 [get_ports test_mode]
    }
    flow {
        # The implementation's mode times the test inputs at the func period. They change only at the shift
        # clock's pace, 8 func periods, so they get that many cycles here and one in the shift mode proper.
        set_multicycle_path 8 -setup -from [get_ports {scan_en test_mode}]
        set_multicycle_path 7 -hold -from [get_ports {scan_en test_mode}]
    }
}
# bist holds nothing more than func. The BIST select is a register, and with it free, func already times
# both legs of every BIST multiplexer at the same period, so holding it at 1 could only remove paths.

# port drivers and loads
# the timing views are written without drivers, which write_timing_model would add to every arc
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets against the registers' mean clock arrival
# South ports get the die's 500 ps plus 40 ps for the top's port buffer and the 5 um strip beneath the partition.
# North ports get 600 ps, which covers the top register's clock-to-output, 200 um of repeated wire across the north
# band and the 40 ps uncertainty, and leaves the partition 610 ps from its pin to its own edge register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# L1 bank ports, south edge
set bank_inputs [get_ports {req_valid req_addr[*] req_tag[*] req_size[*] req_type req_data[*] req_mask[*]}]
set bank_outputs [get_ports {req_ready req_resp_valid req_replay ld_* fill_*}]
set_input_delay {*}$outside -max 540 $bank_inputs
set_input_delay {*}$outside -min 0 $bank_inputs
set_output_delay {*}$outside -max 540 $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs

# shared file, L2 and BIST channels, north edge
set channel_inputs [get_ports {sh_req_ready sh_rsp_* sh_rsv_grant l2rd_ready l2fill_* bist_mode bist_wr bist_rd bist_addr[*] bist_bg[*] bist_inv[*] bist_wmask[*] bist_clear}]
set channel_outputs [get_ports {sh_req_valid sh_req_op[*] sh_req_store sh_req_addr[*] sh_req_line[*] sh_req_sub_valid[*] sh_req_sub[*] sh_rsv_req l2rd_valid l2rd_addr[*] l2rd_line[*] bist_idle bist_fail[*]}]
set_input_delay {*}$outside -max 600 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max 600 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# reset and test, north edge
set test_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 600 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 600 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
