# func_ls at the 1.1 GHz grade
source constraints/grade_1100mhz.sdc
source constraints/func_ls.sdc
