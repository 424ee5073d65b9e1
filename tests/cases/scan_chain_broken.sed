s/\.SI(scan_lockup_\([0-9]*\)_q)/.SI(1'b0)/
