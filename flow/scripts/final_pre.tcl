# Final report set-up

# Give M8 and M9 the extraction rules' resistance, because the kit has none and the drop analysis stops without it
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
