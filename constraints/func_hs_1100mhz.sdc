# func_hs at the 1.1 GHz grade
source constraints/grade_1100mhz.sdc
source constraints/func_hs.sdc
