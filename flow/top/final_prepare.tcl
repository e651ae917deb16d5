# ===========================================================================
# final_prepare.tcl : resistance of the power-only layers
# ===========================================================================

# The platform gives M8 and M9 no resistance, and the final report's drop
# analysis stops on that (PSM-0021). Values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
