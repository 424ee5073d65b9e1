# scan_shift at the 1.1 GHz grade
source constraints/grade_1100mhz.sdc
source constraints/scan_shift.sdc
