/^ *- spare_40_NAND2_1 /d
