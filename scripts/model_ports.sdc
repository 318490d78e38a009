# times in ps, loads in fF

# The timing models are compared with the netlist under these constraints alone: the functional clocks, zero port
# delays, the constraints' output load, no driver, no uncertainty and no derates, which is how write_timing_model
# times the block.

# clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]

# test inputs
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# loads
set_load 5 [all_outputs]

# main clock ports
set_input_delay -clock clk 0 [get_ports {req_valid req_data* fill_valid fill_data* res_ready scan_in* rst_n}]
set_output_delay -clock clk 0 [get_ports {req_ready fill_ready res_valid res_data* scan_out*}]

# ahb slave
set_input_delay -clock hclk 0 [get_ports {hresetn hsel htrans* hwrite hsize* haddr* hwdata* hready}]
set_output_delay -clock hclk 0 [get_ports {hrdata* hreadyout hresp}]

# The models have no hold arc for rst_n, whose hold the functional constraints do not check.
set_false_path -hold -from [get_ports rst_n]
