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
# Released views
# ----------------------------------------------------------------------------
# The abstract, the Liberty models and the SDC of both modes in views/ are
# those that make views writes from the final database (make release-views).

[[rebuilt]]
committed = "views/*.lef"
built     = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built     = "build/views/*.sdc"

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
# Crossings
# ----------------------------------------------------------------------------
# The schemes of the implementation plan, section 7.2 (Crossings). Each
# crossing is also bounded in the SDC by set_max_delay -ignore_clock_latency
# at the faster clock's period, with set_false_path -hold.

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.wr_gray_q", "u_fifo.rd_gray_q", "u_fifo.rd_bin_q[4]",
          "u_fifo.overflow_gray_q", "u_host.req_level_q", "u_host.ack_level_q"]
reason = "Gray pointers of the sample FIFO (the top bit of the read pointer is one flop for its binary and Gray forms, which synthesis merges), the sticky overflow flag and the host request and acknowledge levels, each through a two-stage mra_sync"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "smp_rst_n", "host_rst_n"]
modes  = ["func"]
reason = "each raw reset pin asserts asynchronously and is released through a two-stage mra_reset_sync in every domain that it resets"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.g_entry[*].word_q"]
to     = ["u_fifo.rd_beat"]
reason = "FIFO words are read into the core-side register only at entries that the synchronised write pointer shows to be written"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress.held_slot_time"]
to     = ["u_window.slot_time"]
reason = "the slot time is held in smp_clk from the slot strobe and taken in core_clk when that strobe leaves the FIFO behind the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_host.held_we_q", "u_host.held_addr_q", "u_host.held_wdata_q"]
to     = ["u_host.request_write", "u_host.request_addr", "u_host.request_wdata"]
reason = "the host request is held in host_clk before its request level rises, and taken in core_clk on the synchronised level"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.response_rdata"]
to     = ["u_host.host_rdata"]
reason = "read data is loaded in core_clk at the edge at which the acknowledge level rises and holds until the next access, and is taken in host_clk on the synchronised level, two or more host_clk edges later"

[[crossing]]
scheme = "other"
from   = ["u_fifo.g_entry[*].word_q", "u_host.held_wdata_q"]
to     = ["scan_out"]
modes  = ["func"]
reason = "the stitching ends every chain of smp_clk on a FIFO word register and the chain of host_clk on a held write-data register (flow/scan_stitch.tcl); scan_out carries data only in shift mode, where every chain is clocked by scan_clk, and is referred to core_clk in functional mode with no budget of its own"

# ----------------------------------------------------------------------------
# Unit bench
# ----------------------------------------------------------------------------
# The event counters of mra_regs, past bits that no run of the top's bench
# reaches: STALL_COUNT never counts in the top, and bit 13 of RECORD_DROPS
# needs 8,192 dropped records. Sign-off mutates the flattened top, which this
# bench does not instantiate, so it adds to coverage and not to the mutants
# caught (implementation plan, section 11.1).

[[extra_bench]]
top      = "mra_regs_tb"
files    = ["tb/mra_regs_tb.sv"]
plusargs = ["+seed=1"]

# ----------------------------------------------------------------------------
# Constant outputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["res_data[47]", "res_data[58]", "res_data[59]", "res_data[60]", "res_data[61]", "res_data[62]", "res_data[63]"]
reason = "reserved bits of the result record, 0 in every record by the datasheet's record format"

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------

[[fault]]
name    = "xcheck_valid_no_reset"
patch   = "tests/faults/xcheck_valid_no_reset.patch"
command = "tests/xcheck/run.sh"
says    = "unknown after reset"

[[fault]]
name    = "reset_async_assert"
patch   = "tests/faults/reset_async_assert.patch"
command = "tests/resets/run.sh"
says    = "FAIL dut.core_rst_sync_n changed"

[[fault]]
name    = "record_drops_bit13"
patch   = "tests/faults/record_drops_bit13.patch"
command = "tests/regs/run.sh"
says    = "BENCH FAIL"

[[fault]]
name    = "scan_shift_enable_low"
build   = "python3 tests/faults/scan_sce_low.py build/flow/results/ihp-sg13g2/mra/base/6_final.v"
needs   = ["build/flow/results/ihp-sg13g2/mra/base/6_final.v"]
command = "python3 scripts/scan_shift.py build/flow/results/ihp-sg13g2/mra/base/6_final.v --out build/checks/fault_scan_shift"
says    = "scan_shift: FAIL"

[[fault]]
name    = "sram_offset_lost"
build   = "MRA_ODB=build/flow/results/ihp-sg13g2/mra/base/6_final.odb openroad -no_init -exit tests/faults/sram_offset_lost.tcl"
needs   = ["build/flow/results/ihp-sg13g2/mra/base/6_final.odb",
           "build/views/parasitics/slow_1p08V_125C.spef",
           "build/views/parasitics/typ_1p20V_25C.spef",
           "build/views/parasitics/fast_1p32V_m40C.spef"]
command = "scripts/clock_tree.sh build/flow/results/ihp-sg13g2/mra/base/6_final.odb build/checks/fault_clock_tree build/views/parasitics"
says    = "FAIL offset"

[[fault]]
name    = "hold_buffer_flood"
build   = "openroad -python -exit tests/faults/hold_flood.py -- build/flow/results/ihp-sg13g2/mra/base/6_final.odb"
needs   = ["build/flow/results/ihp-sg13g2/mra/base/6_final.odb"]
command = "openroad -python -exit scripts/hold_area.py -- --odb build/flow/results/ihp-sg13g2/mra/base/6_final.odb"
says    = "hold_area: FAIL"

[[fault]]
name    = "tm2_close_straps"
build   = "/opt/eda/bin/python3 tests/faults/tm2_close_straps.py build/flow/results/ihp-sg13g2/mra/base/6_final.gds"
needs   = ["build/flow/results/ihp-sg13g2/mra/base/6_final.gds"]
command = "/opt/eda/bin/python3 scripts/tm2_spacing.py build/flow/results/ihp-sg13g2/mra/base/6_final.gds"
says    = "tm2_spacing: FAIL"
