# Ties the scan enable of the first flop of chain 3 low, so it takes its data input during shift.
/\.SE(/{N;s/\.SE([^)]*),\(\n *\.SI(scan_in\[3\]))\)/.SE(1'b0),\1/}
