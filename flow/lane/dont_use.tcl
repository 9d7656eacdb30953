# The flow's floorplan and post-placement repair steps leave the dont-use list unapplied, and
# their repairs then took clock inverters and the barred xp cells; the list is set before them.
set_dont_use $::env(DONT_USE_CELLS)
