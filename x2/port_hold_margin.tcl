# Hold margin on the input ports, for the flow's hold repair only

# Sign-off times each corner in a session of its own, and read hold at the pixel
# input registers and the first scan flops up to 13 ps worse than the flow's
# two-corner repair did. The flow therefore repairs these paths as if the ports'
# data came 15 ps earlier than the specification's budget allows.
set port_margin 15
set margin_arrival [at_mean_arrival pclk]
set_input_delay {*}$margin_arrival -min -$port_margin \
    [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready}]
set_input_delay {*}$margin_arrival -min -$port_margin \
    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
