# Shift constraints without hold between the clocks

# Drop hold on every path between the clocks' registers, which leaves each crossing's first stage unchecked
set_false_path -hold -from [all_registers -clock ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks ring_clk]
