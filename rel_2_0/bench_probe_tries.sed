/k < 14 && (raised_at & lowered_at) != 9'h1FF;/s/k < 14 /k < 200 /
