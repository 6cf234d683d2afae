source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# TEST CONTROLS
# Hold scan_en at 0 so that the scan flops take their data inputs and the clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode at 0 so that the logic sees the synchronized resets, not the raw reset pins.
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM MACROS
# The SRAM views are characterized at TT only. Their delays are scaled by the spread of the
# kit's LVT and SLVT flops from TT (clock to output: at most 1.52 times at SS, at least 0.70
# times at FF, over the whole table) with the 5% OCV on top, and their setup and hold times
# take the larger factor at every corner, which makes both checks harder.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.60 $sram_cells
set_timing_derate -early -cell_delay 0.665 $sram_cells
set_timing_derate -late -cell_check 1.60 $sram_cells
set_timing_derate -early -cell_check 1.60 $sram_cells

# Port delays count from the mean clock arrival at the registers
set core_reference [at_mean_arrival clk]
set apb_reference [at_mean_arrival pclk]

# NOC, ADJACENT ROUTER
set noc_inputs [get_ports {noc_req_ready noc_rsp_valid noc_rsp_tag* noc_rsp_data*}]
set noc_outputs [get_ports {noc_req_valid noc_req_flit* noc_rsp_credit}]
set_input_delay {*}$core_reference -max 470 $noc_inputs
set_input_delay {*}$core_reference -min 0 $noc_inputs
set_output_delay {*}$core_reference -max 470 $noc_outputs
set_output_delay {*}$core_reference -min 0 $noc_outputs

# LOCAL MEMORY WRITE PORT
set lmem_inputs [get_ports lmem_wr_ready]
set lmem_outputs [get_ports {lmem_wr_valid lmem_wr_addr* lmem_wr_data*}]
set_input_delay {*}$core_reference -max 590 $lmem_inputs
set_input_delay {*}$core_reference -min 0 $lmem_inputs
set_output_delay {*}$core_reference -max 590 $lmem_outputs
set_output_delay {*}$core_reference -min 0 $lmem_outputs

# SEMAPHORE PORTS
set sem_inputs [get_ports {sem_req_valid* sem_req_op* sem_req_id* sem_req_value*}]
set sem_outputs [get_ports {sem_req_ready* sem_rsp_valid* sem_rsp_ok* sem_rsp_value*}]
set_input_delay {*}$core_reference -max 640 $sem_inputs
set_input_delay {*}$core_reference -min 0 $sem_inputs
set_output_delay {*}$core_reference -max 640 $sem_outputs
set_output_delay {*}$core_reference -min 0 $sem_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_reference -max 4000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 4000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# SCAN PORTS
# Chains 0 to 14 on clk
set core_scan_in [get_ports {scan_in[14:0]}]
set core_scan_out [get_ports {scan_out[14:0]}]
set_input_delay {*}$core_reference -max 470 $core_scan_in
set_input_delay {*}$core_reference -min 0 $core_scan_in
set_output_delay {*}$core_reference -max 470 $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out

# Chain 15 on pclk
set_input_delay {*}$apb_reference -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_reference -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_reference -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_reference -min 0 [get_ports {scan_out[15]}]

# RESETS
# Bound rst_n at the release flops to one clk period. It is asynchronous, and u_core_reset
# synchronizes its release on clk.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells -hierarchical *u_core_reset?release_q*]

# Bound presetn at the release flops to one pclk period. It is asynchronous, and u_apb_reset
# synchronizes its release on pclk.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_cells -hierarchical *u_apb_reset?release_q*]

# APB BRIDGE, PCLK TO CLK
# The request enters the two-flop synchronizer u_req_sync. Bound it to one clk period and
# drop its hold check, because pclk and clk have no phase relation.
set request_sync [get_cells -hierarchical *u_req_sync?meta_q*]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to $request_sync
set_false_path -hold -from [get_clocks pclk] -to $request_sync

# Address, write data and direction are held while the request is high, and the core samples
# them only after u_req_sync. Bound them to one clk period and drop their hold check.
set held_request [get_pins -hierarchical *u_apb?hold_*_q*/CLK]
set_max_delay 1176 -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# APB BRIDGE, CLK TO PCLK
# The acknowledge enters the two-flop synchronizer u_ack_sync. Bound it to one pclk period
# and drop its hold check, because clk and pclk have no phase relation.
set acknowledge_sync [get_cells -hierarchical *u_ack_sync?meta_q*]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# The core running status enters the two-flop synchronizer u_run_sync. Bound it to one pclk
# period and drop its hold check, because clk and pclk have no phase relation.
set running_sync [get_cells -hierarchical *u_run_sync?meta_q*]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to $running_sync
set_false_path -hold -from [get_clocks clk] -to $running_sync

# Read data and error flag are held while the acknowledge is high, and the bridge samples
# them only after u_ack_sync. Bound them to one pclk period and drop their hold check.
set held_response [get_pins -hierarchical {*u_apb?rdata_q*/CLK *u_apb?error_q*/CLK}]
set_max_delay 10000 -ignore_clock_latency -from $held_response -to [get_clocks pclk]
set_false_path -hold -from $held_response -to [get_clocks pclk]
