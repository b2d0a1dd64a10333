# Mashamo-MET functional mode

# Mode straps
# Hold test_mode low so that every clock mux passes its functional clock.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low because shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# Core clock
create_clock -name clk_core -period 7.405 [get_ports clk_core]
# Stop clk_core at the test input of the sample and host clock muxes. Their arcs carry no condition, so case
# analysis on test_mode alone would let clk_core reach the sample and host flops as a second clock.
set_disable_timing -from A1 -to X [get_cells -filter "ref_name == sg13g2_mux2_1" u_core/u_clk_rst/*/u_cell]

# Amplitude dividers
# Give the paths from the divisor register into the dividers' remainder and quotient bits two core cycles. The divisor
# changes only on a divide start, which restarts both dividers, and their first cycle after a start only compares, so no
# step takes a difference on the edge after the divisor changes. The proof is formal/divider_multicycle.sby (make proof).
set divisor_registers [get_cells {u_core/u_est_update/divisor*}]
set divider_steps [get_cells {u_core/u_est_update/u_divider_*/remainder* u_core/u_est_update/u_divider_*/bits*}]
set_multicycle_path -setup 2 -from $divisor_registers -to $divider_steps
# Keep their hold check on the launch edge.
set_multicycle_path -hold 1 -from $divisor_registers -to $divider_steps

# Record clock, one divider flop on the ungated core branch
# Define the divided clock on the buffer after the divider flop, because the tree builder stops on a clock defined at a register output.
create_generated_clock -name clk_rec_div -source [get_ports clk_core] -master_clock clk_core -divide_by 2 \
    [get_pins u_core/u_clk_rst/u_rec_buf/u_cell/X]
create_generated_clock -name clk_rec -source [get_pins u_core/u_clk_rst/u_rec_buf/u_cell/X] -master_clock clk_rec_div \
    -divide_by 1 [get_ports clk_rec]

# Sample clock
create_clock -name clk_smp -period 22.216 [get_ports clk_smp]

# Host clock
create_clock -name clk_spi -period 100.0 [get_ports clk_spi]

# Margins
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_fanout 8 [current_design]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Sample bus
set sample_inputs [get_ports {smp_data[*] smp_mark}]
set_input_delay -clock clk_smp -max 8.0 $sample_inputs
set_input_delay -clock clk_smp -min 1.5 $sample_inputs
# Bound the paths from smp_data[7:0] into the scan data pins of the chain heads to one core period after
# the 8 ns input delay. The flops' Liberty checks their scan data pin whatever scan_en holds, but with
# scan_en at 0 the pin never reaches a flop's output in this mode, so the bound only keeps the crossing
# bounded. The shift mode times these paths as the scan inputs.
set_max_delay 15.405 -ignore_clock_latency -from [get_ports {smp_data[*]}] -to [get_pins -hierarchical */SCD]
# Drop their hold check, which the bound above replaces.
set_false_path -hold -from [get_ports {smp_data[*]}] -to [get_pins -hierarchical */SCD]

# Record bus
set record_outputs [get_ports {rec_data[*] rec_parity rec_valid rec_epoch_irq}]
set_output_delay -clock clk_rec -max 5.5 $record_outputs
set_output_delay -clock clk_rec -min -2.0 $record_outputs
# Move the hold check of the record outputs one core cycle back. The formatter changes them only on the core edge that
# drops clk_rec, half a record period after the rising edge that the host samples on, so a launch on the rising edge never occurs.
set_multicycle_path -hold 1 -from [get_clocks clk_core] -to $record_outputs

# Host interface
set host_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock clk_spi -max 40.0 $host_inputs
set_input_delay -clock clk_spi -min 0.0 $host_inputs
set_output_delay -clock clk_spi -max 40.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]

# Reset
# Bound the reset pad to one core period, and leave release timing to the synchronizers, because rst_n is asynchronous to every clock.
set_max_delay 7.405 -ignore_clock_latency -from [get_ports rst_n]
# Drop the hold check of the asynchronous reset input, which the bound above replaces.
set_false_path -hold -from [get_ports rst_n]

# Sample to core crossing
# Bound the FIFO words and Gray pointers to one core period, so that each pointer bit settles before the receiving synchronizer samples twice.
set_max_delay 7.405 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_max_delay 7.405 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
# Give the FIFO's stored words two core periods. A word is written on the clk_smp edge that also moves the write
# pointer, and the reader acts on it only after the pointer has passed both synchronizer flops, which is more than
# two core periods after that edge.
set_max_delay 14.81 -ignore_clock_latency -from [get_cells {u_core/u_smp_if/u_fifo/words*}] -to [get_clocks clk_core]
# Drop hold across the sample crossing, because the two clocks have no fixed phase.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]

# Host to core crossing
# Bound the host words and handshakes to one core period, because they are held stable until the synchronized handshake is seen.
set_max_delay 7.405 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_max_delay 7.405 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
# Bound spi_cs_n into the core synchronizer to one core period after the host's 40 ns input delay. The crossing bound
# above would count that delay against 7.405 ns, since the port is also timed against clk_spi.
set_max_delay 47.405 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk_core]
# Drop hold across the host crossing, because clk_spi is asynchronous to the core.
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]
