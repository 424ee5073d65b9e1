/^ *all_valid = beat_valid & valid_q\[1\] & valid_q\[2\] & valid_q\[3\] & valid_q\[4\] & valid_q\[5\];/s/= beat_valid & .*;/= valid_q[5];/
