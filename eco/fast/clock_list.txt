# Clock changes of the speed grade: leaf driver, delay cell ahead of its input, reason
# Written by eco/fast/leaves.tcl from final.odb at 833.3 ps and committed;
# eco/fast/clock.tcl applies it as written.
u_result_buf.u_load_gate.u_icg_leaf1 BUFx2_ASAP7_75t_L {earliest port registers (port-register skew)}
u_result_buf.u_shift_gate.u_icg_leaf16 BUFx2_ASAP7_75t_L {earliest port registers (port-register skew)}
u_pe_array.u_pair_gate.u_icg_leaf2 BUFx2_ASAP7_75t_L {captures u_pe_array.pair_q[61]_reg/D at -19.3 ps at SS}
{u_rotator.g_row\[0\].u_row_gate.u_icg_leaf19} BUFx2_ASAP7_75t_L {captures u_pe_array.win_row[66]_reg/D at -19.1 ps at SS}
u_pe_array.u_pair_gate.u_icg_leaf3 BUFx2_ASAP7_75t_L {captures u_pe_array.pair_q[62]_reg/D at -19.0 ps at SS}
clkbuf_strip_156 BUFx2_ASAP7_75t_L {captures cost[93]_reg/D at -18.6 ps at SS}
clkbuf_strip_111 BUFx2_ASAP7_75t_L {captures cost[434]_reg/D at -17.2 ps at SS}
u_pe_array.u_pair_gate.u_icg_leaf4 BUFx2_ASAP7_75t_L {captures u_pe_array.pair_q[17]_reg/D at -16.9 ps at SS}
u_pe_array.u_pair_gate.u_icg_leaf6 BUFx2_ASAP7_75t_L {captures u_pe_array.pair_q[26]_reg/D at -16.4 ps at SS}
clkbuf_strip_149 BUFx2_ASAP7_75t_L {captures cost[871]_reg/D at -15.2 ps at SS}
clkbuf_strip_112 BUFx2_ASAP7_75t_L {captures cost[264]_reg/D at -14.1 ps at SS}
clkbuf_strip_141 BUFx2_ASAP7_75t_L {captures cost[757]_reg/D at -13.7 ps at SS}
clkbuf_strip_125 BUFx2_ASAP7_75t_L {captures cost[131]_reg/D at -13.0 ps at SS}
clkbuf_strip_116 BUFx2_ASAP7_75t_L {captures cost[473]_reg/D at -12.7 ps at SS}
clkbuf_strip_117 BUFx2_ASAP7_75t_L {captures cost[207]_reg/D at -12.0 ps at SS}
clkbuf_strip_145 BUFx2_ASAP7_75t_L {captures u_merge.addend_a[17]_reg/D at -11.8 ps at SS}
clkbuf_strip_153 BUFx2_ASAP7_75t_L {captures cost[947]_reg/D at -11.3 ps at SS}
clkbuf_strip_124 BUFx2_ASAP7_75t_L {captures cost[491]_reg/D at -10.8 ps at SS}
clkbuf_strip_157 BUFx2_ASAP7_75t_L {captures cost[112]_reg/D at -9.1 ps at SS}
clkbuf_strip_140 BUFx2_ASAP7_75t_L {captures cost[776]_reg/D at -8.2 ps at SS}
clkbuf_strip_152 BUFx2_ASAP7_75t_L {captures cost[927]_reg/D at -7.1 ps at SS}
clkbuf_strip_115 BUFx2_ASAP7_75t_L {captures cost[435]_reg/D at -6.7 ps at SS}
