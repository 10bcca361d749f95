# ptw functional mode

# Create the clocks
create_clock -name core_clk -period 925.926 [get_ports core_clk]
create_clock -name cfg_clk -period 1851.852 -waveform {0 925.926} [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have only a typical view, so they get twice the standard derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256 */fakeregfile_128x64}]

# Hold scan shift off
# Functional mode runs with scan_en low, so the scan muxes and the clock gates' test pins stay idle.
set_case_analysis 0 [get_ports scan_en]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the registers' mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Pixel timing input
set_input_delay {*}$core_outside -max 325 [get_ports tg_*]
set_input_delay {*}$core_outside -min 0 [get_ports tg_*]

# Pixel output
set_output_delay {*}$core_outside -max 370 [get_ports px_*]
set_output_delay {*}$core_outside -min 0 [get_ports px_*]

# AXI4 read port
# The burst length, size and type outputs are constant (8-beat INCR bursts of 16 bytes) and carry no path.
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rresp* m_axi_rlast}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arcache* m_axi_arprot* m_axi_rready}]
set_input_delay {*}$core_outside -max 465 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 465 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# AXI4-Lite register port
# The response outputs are constant, because every access is answered with OKAY.
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_input_delay {*}$cfg_outside -max 930 $axil_inputs
set_input_delay {*}$cfg_outside -min 0 $axil_inputs
set_output_delay {*}$cfg_outside -max 930 $axil_outputs
set_output_delay {*}$cfg_outside -min 0 $axil_outputs

# Resets at half a period
set_input_delay {*}$core_outside -max 462.963 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside -max 925.926 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]

# Scan ports at half a period
set_input_delay {*}$core_outside -max 462.963 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max 462.963 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
