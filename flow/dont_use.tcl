# Barred cells

# The setup repair after placement reads no list of its own, so bar the flow's cells here.
set_dont_use $::env(DONT_USE_CELLS)
