# The flow's own repair step sets no cell restrictions, so they are set here.
set_dont_use $::env(DONT_USE_CELLS)
