# The platform's RC table ends at M7, and the flow's drop analysis stops on the M8 and M9 mesh without a resistance
# (PSM-0021). These values serve the flow's own final report only. Sign-off extracts its own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
