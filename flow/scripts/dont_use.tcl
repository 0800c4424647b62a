# Barred cells

# Bar the level's cells in steps that the stock flow leaves without
set_dont_use $::env(DONT_USE_CELLS)
