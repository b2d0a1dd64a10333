# Record bus paths kept from repair

# A session with both corners gives clk_rec, a clock generated behind a register, the latency of one corner
# against data of the other, so repair here chases misses that sign-off, one corner at a time, does not see.
# Keep the nets from the record flops to the pads as placed; sign-off times them.
foreach pad {rec_parity rec_valid rec_epoch_irq} {
    set_dont_touch [get_nets -of_objects [get_pins u_pad_$pad/u_cell/c2p]]
}
for {set bit 0} {$bit < 8} {incr bit} {
    set_dont_touch [get_nets -of_objects [get_pins u_scan_out_$bit/u_cell/X]]
    set_dont_touch [get_nets -of_objects [get_pins u_scan_out_$bit/u_cell/A0]]
}
