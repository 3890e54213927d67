# ----------------------------------------------------------------------------
# verify.mk: verification and CI targets of mra
# ----------------------------------------------------------------------------


.PHONY: ci model-test function xcheck resets

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

model-test:
	python3 -m pytest -q -p no:cacheprovider model/

# ----------------------------------------------------------------------------
# Function: lock, design, bench and mutants through sign-off
# ----------------------------------------------------------------------------

# The goals are judged by make signoff: the die area goal needs the layout,
# and a goal whose figure is missing is an error.
function:
	signoff run signoff/mra.toml -j $(SIGNOFF_JOBS) --out build/signoff/function \
	  --only lock,design,bench,mutants,coverage

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

xcheck:
	tests/xcheck/run.sh

# ----------------------------------------------------------------------------
# Mid-cycle reset check
# ----------------------------------------------------------------------------

resets:
	tests/resets/run.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model-test function xcheck resets ci-flow
