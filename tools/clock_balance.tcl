# Clock tree balance after an edit

# Even out the standing tree by skew alone, since the port budgets do not yet follow it.
repair_clock_tree -no_timing
