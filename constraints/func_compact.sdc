# the compact derivative: the block's clocks, budgets and exceptions, with
# revision B's hold uncertainty and transition, so that one layout serves
# either outcome of the aging review
source [file join [file dirname [info script]] func.sdc]
source [file join [file dirname [info script]] revision_b.sdc]

# the spare cells are not constrained here: their inputs, the flip-flop's clock
# among them, sit on tie cells, so no clock reaches the spare flip-flop and no
# path starts or ends at a spare cell
