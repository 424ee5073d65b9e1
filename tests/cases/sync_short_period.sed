s/^CLOCK  func_hs clk_hs period 909\.0$/CLOCK  func_hs clk_hs period 200.0/
