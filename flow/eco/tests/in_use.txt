# refused: spare_s0_3_buf2 is already in use
buffer spare_s0_3_buf2 u_slice[0].u_dsp_slice/fresh_addend[63] u_slice[0].u_dsp_slice/m3_addend[63]$_DFF_P_/D
buffer spare_s0_3_buf2 u_slice[1].u_dsp_slice/fresh_addend[63] u_slice[1].u_dsp_slice/m3_addend[63]$_DFF_P_/D
