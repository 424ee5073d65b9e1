s/^\( *result <= shifted\[OUT_W-1:0\]\);/\1 ^ OUT_W'(1);/
