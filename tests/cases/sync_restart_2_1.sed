s/^\(reset	clk_[hl]s	\)29	/\121	/
s/^\(enable	clk_[hl]s	\)26	/\118	/
