# Mashamo-MET scan shift mode

# Mode strap
# Hold test_mode high so that every flop runs on clk_core. scan_en stays free, so shift and capture paths are both timed.
set_case_analysis 1 [get_ports test_mode]

# Shift clock
create_clock -name clk_core -period 40.0 [get_ports clk_core]

# Record clock, one divider flop on the ungated core branch
# Define the divided clock on the buffer after the divider flop, because the tree builder stops on a clock defined at a register output.
create_generated_clock -name clk_rec_div -source [get_ports clk_core] -master_clock clk_core -divide_by 2 \
    [get_pins u_core/u_clk_rst/u_rec_buf/u_cell/X]
create_generated_clock -name clk_rec -source [get_pins u_core/u_clk_rst/u_rec_buf/u_cell/X] -master_clock clk_rec_div \
    -divide_by 1 [get_ports clk_rec]

# Margins
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_fanout 8 [current_design]

# Tester drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Scan inputs and control
set tester_inputs [get_ports {smp_data[*] smp_mark spi_cs_n spi_mosi scan_en}]
set_input_delay -clock clk_core -max 10.0 $tester_inputs
set_input_delay -clock clk_core -min 0.0 $tester_inputs

# Scan outputs
set tester_outputs [get_ports {rec_data[*] rec_parity rec_valid rec_epoch_irq spi_miso}]
set_output_delay -clock clk_core -max 10.0 $tester_outputs
set_output_delay -clock clk_core -min 0.0 $tester_outputs

# Reset
# Bound the reset pad to one shift period, because in test mode it drives every asynchronous reset directly.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
# Drop the hold check of the asynchronous reset input, which the bound above replaces.
set_false_path -hold -from [get_ports rst_n]
