# Resistance of M8 and M9 for the power grid analysis, from the kit's extraction rules
# The platform leaves both at zero, and the analysis then stops (PSM-0021).

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
