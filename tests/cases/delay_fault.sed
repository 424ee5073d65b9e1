s/^\( *delay_lo <= \)config_new\.delay_lo;/\1config_new.delay_lo + DELAY_W'(config_new.delay_lo == DELAY_W'(41));/
