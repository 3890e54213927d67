# ----------------------------------------------------------------------------
# flow.sdc: flow entry to the implementation constraints
# ----------------------------------------------------------------------------
# The flow copies its SDC into the results folder before reading it, which
# would break the relative sourcing inside the constraints. Every flow step
# runs from the project root, so the committed file is sourced from there.

source constraints/mra_flow.sdc
