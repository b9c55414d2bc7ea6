# The flow's cell bars, for steps that repair before the flow sets them itself
set_dont_use $::env(DONT_USE_CELLS)
