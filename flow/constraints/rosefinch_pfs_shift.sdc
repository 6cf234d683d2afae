source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# TEST CONTROLS
# Hold scan_en at 1 so that every scan flop takes its scan input and every clock gate
# is open.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode at 1 so that rst_n and presetn drive the core and APB resets directly.
set_case_analysis 1 [get_ports test_mode]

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

# CORE PORTS ON CLK
# The tester drives rst_n like any other input, because test_mode routes it straight to the
# core reset. Chains 0 to 14 hold the clk flops.
set core_inputs [get_ports {rst_n scan_in[14:0] noc_req_ready noc_rsp_valid noc_rsp_tag* noc_rsp_data*
                            lmem_wr_ready sem_req_valid* sem_req_op* sem_req_id* sem_req_value*}]
set core_outputs [get_ports {scan_out[14:0] noc_req_valid noc_req_flit* noc_rsp_credit
                             lmem_wr_valid lmem_wr_addr* lmem_wr_data*
                             sem_req_ready* sem_rsp_valid* sem_rsp_ok* sem_rsp_value*}]
set_input_delay {*}$core_reference -max 4000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 4000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# APB PORTS ON PCLK
# Chain 15 holds the pclk flops, and presetn reaches the APB reset directly.
set apb_inputs [get_ports {presetn scan_in[15] apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {scan_out[15] apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_reference -max 4000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 4000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# APB BRIDGE, PCLK TO CLK
# The request enters the two-flop synchronizer u_req_sync. Bound it to one period and drop its
# hold check, because the two tester clocks are not balanced against each other.
set request_sync [get_cells -hierarchical *u_req_sync?meta_q*]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to $request_sync
set_false_path -hold -from [get_clocks pclk] -to $request_sync

# Address, write data and direction are held while the request is high, and the core samples
# them only after u_req_sync. Bound them to one period and drop their hold check.
set held_request [get_pins -hierarchical *u_apb?hold_*_q*/CLK]
set_max_delay 10000 -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# APB BRIDGE, CLK TO PCLK
# The acknowledge enters the two-flop synchronizer u_ack_sync. Bound it to one period and drop
# its hold check, because the two tester clocks are not balanced against each other.
set acknowledge_sync [get_cells -hierarchical *u_ack_sync?meta_q*]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# The core running status enters the two-flop synchronizer u_run_sync. Bound it to one period
# and drop its hold check, because the two tester clocks are not balanced against each other.
set running_sync [get_cells -hierarchical *u_run_sync?meta_q*]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to $running_sync
set_false_path -hold -from [get_clocks clk] -to $running_sync

# Read data and error flag are held while the acknowledge is high, and the bridge samples
# them only after u_ack_sync. Bound them to one period and drop their hold check.
set held_response [get_pins -hierarchical {*u_apb?rdata_q*/CLK *u_apb?error_q*/CLK}]
set_max_delay 10000 -ignore_clock_latency -from $held_response -to [get_clocks pclk]
set_false_path -hold -from $held_response -to [get_clocks pclk]
