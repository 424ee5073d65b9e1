/^create_clock -name pclk /d
