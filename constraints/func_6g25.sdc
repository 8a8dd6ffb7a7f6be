# the 6.25 Gb/s grade: link_clk at 156.25 MHz, with every figure that follows the link period
# (the reset bound among them) taken from it; the other clocks and the port budgets are the block's
set link_period_ns 6.4
source [file join [file dirname [info script]] func.sdc]

# one layout serves either outcome of the aging review, so the grade holds revision B's
# hold uncertainty and transition from its first layout
source [file join [file dirname [info script]] revision_b.sdc]
