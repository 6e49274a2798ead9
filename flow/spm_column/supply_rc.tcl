# Supply mesh resistance for the drop analysis
# The platform gives M8 and M9 no resistance, and the analysis stops on them;
# the values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
