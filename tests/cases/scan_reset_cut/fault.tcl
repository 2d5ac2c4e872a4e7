# The filter's read_valid, which holds its value between strips, loses the reset pin
# nearest to its D input
set fault reset
set reset core_rst_n
set register u_control.read_valid*
