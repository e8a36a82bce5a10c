# design
set design becard_vtp
set parameters {LANES 4}
set core_clock clk

# kit
set std_prefix sky130_fd_sc_hd__
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_gate_min_flops 8
set port_driver sky130_fd_sc_hd__buf_4
set port_load_pf 0.010

# corners: setup at ss with maximum RC, hold at ff with minimum RC
set corner_libs {
    slow sky130_fd_sc_hd__ss_100C_1v60.lib
    fast sky130_fd_sc_hd__ff_n40C_1v95.lib
}
set synth_lib sky130_fd_sc_hd__ss_100C_1v60.lib

# mapping target: the period less the placement stage's uncertainty
set abc_delay_ps 11000

# constraints
set flow_sdc constraints/becard_vtp_func.sdc
set free_ports {test_mode scan_en}
set setup_uncertainty 0.375
set stage_setup_margin {place 1.0 cts 0.6 route 0.0}

# floorplan
set die_size {2514.82 1572.16}
set utilisation 0.46
set aspect 1.6
set channel_min 15.0
set inner_channel_min 40.0
set west_end_units {u_intake}
set east_end_units {u_kinematics u_formatter}

# scan: chains 0 to 6 on clk, chain 7 on ring_clk
set scan_chains {clk 7 ring_clk 1}
set sync_first_stage *stage1_reg
set scan_enable_fanout 32
set scan_enable_buffer sky130_fd_sc_hd__buf_8

# clock tree and hold
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set hold_margin 0.1

# routing
set signal_layers {met1 met4}
set clock_layers {met3 met4}
set supply_layer met5
set route_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
