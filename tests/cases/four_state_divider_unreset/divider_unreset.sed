# Tie the clk_rec divider flop's reset pin high, so that it never leaves X
/[ \\]u_core\/u_clk_rst\/rec_phase[$ ]/,/);/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
