# the low-power revision: the block's clocks, budgets and exceptions, with
# revision B's hold uncertainty and transition, which it holds from its first
# layout
source [file join [file dirname [info script]] func.sdc]
source [file join [file dirname [info script]] revision_b.sdc]

# the spare cells need nothing here: their inputs, the flip-flop's clock among
# them, sit on tie cells, so no path starts or ends at a spare cell
