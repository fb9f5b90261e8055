# M8 AND M9 RESISTANCE
# The platform's layer table gives M8 and M9 no resistance, and the drop
# analysis stops with PSM-0021 without one.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
