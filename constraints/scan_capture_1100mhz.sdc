# scan_capture at the 1.1 GHz grade
source constraints/grade_1100mhz.sdc
source constraints/scan_capture.sdc
