# refused: u_slice[0].u_dsp_slice/m2_fp$_DFF_P_ is not a spare cell
buffer u_slice[0].u_dsp_slice/m2_fp$_DFF_P_ u_slice[0].u_dsp_slice/fresh_addend[63] u_slice[0].u_dsp_slice/m3_addend[63]$_DFF_P_/D
