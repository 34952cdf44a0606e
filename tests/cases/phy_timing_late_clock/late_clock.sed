/pin (dp_clk)/,/^    }/ s/values ("0.00")/values ("300.00")/
