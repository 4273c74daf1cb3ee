# Global route settings

# Read the layer adjustments again, and keep the banned cells out of the repairs at this stage
source $::env(FASTROUTE_TCL)
set_dont_use $::env(ECO_BANNED_CELLS)
