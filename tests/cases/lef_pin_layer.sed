# One AXI pin is moved from M4 to M6.
/^  PIN axi_awvalid$/,/^  END axi_awvalid$/s/LAYER M4 ;/LAYER M6 ;/
