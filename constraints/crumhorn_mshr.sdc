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
    error "crumhorn_mshr.sdc: unknown mode $::sdc_mode"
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The kit's slew limit (320 ps) on every pin, the partitions' inputs too. The partition's timing views give its
# pins no limit, so no repair saw them: on the extracted wires of the build of commit bec3d7d, 127 nets into the
# partitions (shared-file responses and BIST settings, up to 293 um and unbuffered) reached up to 1.53 ns at their
# pins, while the kit's cell pins were within 38 ps of the limit. With it, the placement's repair on that build's
# global placement buffered 152 nets and ended with none over (run record 16).
set_max_transition 320 [current_design]

# port budgets against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# L1 bank ports, south edge
set bank_inputs [get_ports {b*_req_valid b*_req_addr[*] b*_req_tag[*] b*_req_size[*] b*_req_type b*_req_data[*] b*_req_mask[*]}]
set bank_outputs [get_ports {b*_req_ready b*_req_resp_valid b*_req_replay b*_ld_* b*_fill_*}]
set_input_delay {*}$outside -max 500 $bank_inputs
set_input_delay {*}$outside -min 0 $bank_inputs
set_output_delay {*}$outside -max 500 $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs

# L2 request and response channels, south edge at the east end
set l2_inputs [get_ports {l2_req_ready l2_rsp_*}]
set l2_outputs [get_ports {l2_req_valid l2_req_type l2_req_id[*] l2_req_addr[*]}]
set_input_delay {*}$outside -max 680 $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set_output_delay {*}$outside -max 680 $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

# reset and test, north edge
set test_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 500 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 500 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
