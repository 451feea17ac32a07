# The flow's repair step after placement sets no cells apart, so the kit's
# weak and scan-only cells are barred here.
set_dont_use $::env(DONT_USE_CELLS)
