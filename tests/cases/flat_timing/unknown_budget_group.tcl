# ============================================================================
# unknown_budget_group.tcl : a budget group that names no partition pin
# ============================================================================

# Its row in budgets.txt would be empty, so the session must stop (exit 2)
lappend budget_groups corr_nothing {func} corr {nothing_*}
