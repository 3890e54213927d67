# ----------------------------------------------------------------------------
# mra.toml: sign-off configuration of the mra level
# ----------------------------------------------------------------------------

include = "signoff/mra.limits.toml"
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/results/ihp-sg13g2/mra/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/mra/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/mra/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mra_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mra_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The chain ports carry no data in functional mode and are referred to
# core_clk there with no budget of their own.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the back end after synthesis"

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------

[[fault]]
name    = "xcheck_valid_no_reset"
patch   = "tests/faults/xcheck_valid_no_reset.patch"
command = "tests/xcheck/run.sh"
says    = "unknown after reset"
