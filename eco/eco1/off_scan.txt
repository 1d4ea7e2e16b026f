# Written by the eco-netlist step of flow/Makefile from the netlist patch: the new plain flops,
# which stay off the scan chains.
u_lms.g_conv\[0\].prev_clean\[1\]$_DFF_P_
u_lms.g_conv\[0\].prev_clean\[2\]$_DFF_P_
u_lms.g_conv\[0\].prev_clean\[3\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[20\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[21\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[22\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[23\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[24\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[25\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[26\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[27\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[28\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[29\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[30\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[31\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[32\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[33\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[34\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[35\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[36\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[37\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[38\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[39\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[40\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[41\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[42\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[43\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[44\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[45\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[46\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[47\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[48\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[49\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[50\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[51\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[52\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[53\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[54\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[55\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[56\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[57\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[58\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[59\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[60\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[61\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[62\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[63\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[64\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[65\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[66\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[67\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[68\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[69\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[70\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[71\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[72\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[73\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[74\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[75\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[76\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[77\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[78\]$_DFF_P_
u_lms.g_conv\[0\].prev_z\[0\]\[79\]$_DFF_P_
u_lms.g_conv\[0\].skew_count_now$_SDFF_PP0_
u_lms.g_conv\[0\].skew_d_sign\[0\]\[0\]$_DFF_P_
u_lms.g_conv\[0\].skew_d_sign\[0\]\[1\]$_DFF_P_
u_lms.g_conv\[0\].skew_d_sign\[1\]\[0\]$_DFF_P_
u_lms.g_conv\[0\].skew_d_sign\[1\]\[1\]$_DFF_P_
u_lms.g_conv\[0\].skew_d_sign\[2\]\[0\]$_DFF_P_
u_lms.g_conv\[0\].skew_d_sign\[2\]\[1\]$_DFF_P_
u_lms.g_conv\[0\].skew_d_sign\[3\]\[0\]$_DFF_P_
u_lms.g_conv\[0\].skew_d_sign\[3\]\[1\]$_DFF_P_
u_lms.g_conv\[0\].skew_frame$_DFF_P_
u_lms.g_conv\[0\].word_clean\[0\]$_DFF_P_
u_lms.g_conv\[0\].word_clean\[1\]$_DFF_P_
u_lms.g_conv\[0\].word_clean\[2\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[0\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[10\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[11\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[12\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[13\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[14\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[15\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[16\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[17\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[18\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[19\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[1\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[20\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[21\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[22\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[23\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[24\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[25\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[27\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[28\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[29\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[2\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[30\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[31\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[32\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[33\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[34\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[35\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[36\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[37\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[38\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[39\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[3\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[40\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[41\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[42\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[43\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[44\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[45\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[46\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[47\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[48\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[49\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[4\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[50\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[5\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[6\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[7\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[8\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[0\]\[9\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[0\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[10\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[11\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[12\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[13\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[14\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[15\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[16\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[17\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[18\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[19\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[1\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[20\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[21\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[22\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[23\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[24\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[25\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[27\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[28\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[29\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[2\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[30\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[31\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[32\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[33\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[34\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[35\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[36\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[37\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[38\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[39\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[3\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[40\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[41\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[42\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[43\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[44\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[45\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[46\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[47\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[48\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[49\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[4\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[50\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[5\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[6\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[7\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[8\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[1\]\[9\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[0\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[10\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[11\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[12\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[13\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[14\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[15\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[16\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[17\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[18\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[19\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[1\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[20\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[21\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[22\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[23\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[24\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[25\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[27\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[28\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[29\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[2\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[30\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[31\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[32\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[33\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[34\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[35\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[36\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[37\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[38\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[39\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[3\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[40\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[41\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[42\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[43\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[44\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[45\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[46\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[47\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[48\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[49\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[4\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[50\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[5\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[6\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[7\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[8\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[2\]\[9\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[0\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[10\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[11\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[12\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[13\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[14\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[15\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[16\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[17\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[18\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[19\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[1\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[20\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[21\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[22\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[23\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[25\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[26\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[27\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[28\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[29\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[2\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[30\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[31\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[32\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[33\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[34\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[35\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[36\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[37\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[38\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[39\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[3\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[40\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[41\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[42\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[43\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[44\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[45\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[46\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[47\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[48\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[49\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[4\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[50\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[5\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[6\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[7\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[8\]$_DFF_P_
u_lms.g_conv\[0\].word_cubic\[3\]\[9\]$_DFF_P_
u_lms.g_conv\[0\].word_skew_counted\[0\]$_DFF_P_
u_lms.g_conv\[0\].word_skew_counted\[1\]$_DFF_P_
u_lms.g_conv\[0\].word_skew_counted\[2\]$_DFF_P_
u_lms.g_conv\[0\].word_skew_counted\[3\]$_DFF_P_
u_lms.g_conv\[1\].prev_clean\[1\]$_DFF_P_
u_lms.g_conv\[1\].prev_clean\[2\]$_DFF_P_
u_lms.g_conv\[1\].prev_clean\[3\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[20\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[21\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[22\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[23\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[24\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[25\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[26\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[27\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[28\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[29\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[30\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[31\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[32\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[33\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[34\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[35\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[36\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[37\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[38\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[39\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[40\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[41\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[42\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[43\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[44\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[45\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[46\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[47\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[48\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[49\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[50\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[51\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[52\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[53\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[54\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[55\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[56\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[57\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[58\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[59\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[60\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[61\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[62\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[63\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[64\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[65\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[66\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[67\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[68\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[69\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[70\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[71\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[72\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[73\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[74\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[75\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[76\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[77\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[78\]$_DFF_P_
u_lms.g_conv\[1\].prev_z\[0\]\[79\]$_DFF_P_
u_lms.g_conv\[1\].skew_count_now$_SDFF_PP0_
u_lms.g_conv\[1\].skew_d_sign\[0\]\[0\]$_DFF_P_
u_lms.g_conv\[1\].skew_d_sign\[0\]\[1\]$_DFF_P_
u_lms.g_conv\[1\].skew_d_sign\[1\]\[0\]$_DFF_P_
u_lms.g_conv\[1\].skew_d_sign\[1\]\[1\]$_DFF_P_
u_lms.g_conv\[1\].skew_d_sign\[2\]\[0\]$_DFF_P_
u_lms.g_conv\[1\].skew_d_sign\[2\]\[1\]$_DFF_P_
u_lms.g_conv\[1\].skew_d_sign\[3\]\[0\]$_DFF_P_
u_lms.g_conv\[1\].skew_d_sign\[3\]\[1\]$_DFF_P_
u_lms.g_conv\[1\].skew_frame$_DFF_P_
u_lms.g_conv\[1\].word_clean\[0\]$_DFF_P_
u_lms.g_conv\[1\].word_clean\[1\]$_DFF_P_
u_lms.g_conv\[1\].word_clean\[2\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[0\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[10\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[11\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[12\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[13\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[14\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[15\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[16\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[17\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[18\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[19\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[1\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[20\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[21\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[22\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[23\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[24\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[25\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[27\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[28\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[29\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[2\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[30\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[31\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[32\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[33\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[34\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[35\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[36\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[37\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[38\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[39\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[3\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[40\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[41\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[42\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[43\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[44\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[45\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[46\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[47\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[48\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[49\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[4\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[50\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[5\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[6\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[7\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[8\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[0\]\[9\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[0\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[10\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[11\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[12\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[13\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[14\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[15\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[16\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[17\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[18\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[19\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[1\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[20\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[21\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[22\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[23\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[24\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[25\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[27\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[28\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[29\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[2\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[30\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[31\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[32\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[33\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[34\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[35\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[36\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[37\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[38\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[39\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[3\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[40\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[41\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[42\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[43\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[44\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[45\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[46\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[47\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[48\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[49\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[4\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[50\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[5\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[6\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[7\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[8\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[1\]\[9\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[0\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[10\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[11\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[12\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[13\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[14\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[15\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[16\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[17\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[18\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[19\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[1\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[20\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[21\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[22\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[23\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[24\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[25\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[27\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[28\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[29\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[2\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[30\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[31\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[32\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[33\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[34\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[35\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[36\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[37\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[38\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[39\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[3\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[40\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[41\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[42\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[43\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[44\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[45\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[46\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[47\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[48\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[49\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[4\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[50\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[5\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[6\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[7\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[8\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[2\]\[9\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[0\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[10\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[11\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[12\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[13\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[14\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[15\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[16\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[17\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[18\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[19\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[1\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[20\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[21\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[22\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[23\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[25\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[26\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[27\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[28\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[29\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[2\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[30\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[31\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[32\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[33\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[34\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[35\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[36\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[37\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[38\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[39\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[3\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[40\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[41\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[42\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[43\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[44\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[45\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[46\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[47\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[48\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[49\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[4\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[50\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[5\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[6\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[7\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[8\]$_DFF_P_
u_lms.g_conv\[1\].word_cubic\[3\]\[9\]$_DFF_P_
u_lms.g_conv\[1\].word_skew_counted\[0\]$_DFF_P_
u_lms.g_conv\[1\].word_skew_counted\[1\]$_DFF_P_
u_lms.g_conv\[1\].word_skew_counted\[2\]$_DFF_P_
u_lms.g_conv\[1\].word_skew_counted\[3\]$_DFF_P_
u_reg_port.draining$_SDFFE_PP1P_
u_reg_port.flush_level$_SDFFE_PP1P_
u_reg_port.u_sync_flush.first$_DFF_P_
u_reg_port.u_sync_flush.q$_DFF_P_
u_reg_port.u_sync_flush_seen.first$_DFF_P_
u_reg_port.u_sync_flush_seen.q$_DFF_P_
u_round.state\[0\]$_SDFF_PP1_
u_round.state\[10\]$_SDFF_PP1_
u_round.state\[11\]$_SDFF_PP1_
u_round.state\[12\]$_SDFF_PP1_
u_round.state\[13\]$_SDFF_PP0_
u_round.state\[14\]$_SDFF_PP0_
u_round.state\[15\]$_SDFF_PP1_
u_round.state\[16\]$_SDFF_PP1_
u_round.state\[17\]$_SDFF_PP1_
u_round.state\[18\]$_SDFF_PP0_
u_round.state\[19\]$_SDFF_PP0_
u_round.state\[1\]$_SDFF_PP0_
u_round.state\[20\]$_SDFF_PP1_
u_round.state\[21\]$_SDFF_PP1_
u_round.state\[22\]$_SDFF_PP1_
u_round.state\[23\]$_SDFF_PP1_
u_round.state\[24\]$_SDFF_PP0_
u_round.state\[25\]$_SDFF_PP0_
u_round.state\[26\]$_SDFF_PP1_
u_round.state\[27\]$_SDFF_PP0_
u_round.state\[28\]$_SDFF_PP1_
u_round.state\[29\]$_SDFF_PP1_
u_round.state\[2\]$_SDFF_PP1_
u_round.state\[30\]$_SDFF_PP0_
u_round.state\[31\]$_SDFF_PP1_
u_round.state\[32\]$_SDFF_PP1_
u_round.state\[3\]$_SDFF_PP1_
u_round.state\[4\]$_SDFF_PP0_
u_round.state\[5\]$_SDFF_PP1_
u_round.state\[6\]$_SDFF_PP0_
u_round.state\[7\]$_SDFF_PP0_
u_round.state\[8\]$_SDFF_PP0_
u_round.state\[9\]$_SDFF_PP0_
